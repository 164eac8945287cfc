DESIGN ?= msec_tx
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OUT ?= build/flow
THREADS ?= 8

RTL_FILES ?= $(filter-out rtl/clock_gate.sv,$(sort $(wildcard rtl/*.sv))) flow/clock_gate.v
FLOW_SDC ?= constraints/$(DESIGN).flow.sdc
# ABC maps for half the period: wires, derates, uncertainty and the flops
# take the rest after placement
ABC_DELAY ?= 450
UTILIZATION ?= 54
PLACE_DENSITY ?= 0.55
GLOBAL_PLACEMENT_ARGS ?= -timing_driven -routability_driven
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
GHASH_ACCUMULATOR ?= u_ghash.operand* u_ghash.partial*

export DESIGN PLATFORM_DIR OUT THREADS RTL_FILES FLOW_SDC ABC_DELAY UTILIZATION PLACE_DENSITY GLOBAL_PLACEMENT_ARGS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER GHASH_ACCUMULATOR

# liberty, unpacked once into the build folder
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
lib_names = $(foreach vt,L R SL,asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122 \
	asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120 asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123)
SS_LIBS = $(patsubst %,$(OUT)/lib/%.lib,$(call lib_names,SS))
FF_LIBS = $(patsubst %,$(OUT)/lib/%.lib,$(call lib_names,FF))
# typical cells serve the typical timing view alone
TT_LIBS = $(patsubst %,$(OUT)/lib/%.lib,$(call lib_names,TT))
SYNTH_LIBS = $(SS_LIBS)
SEQ_LIB = $(OUT)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
export SS_LIBS FF_LIBS TT_LIBS SYNTH_LIBS SEQ_LIB MACRO_LIBS

# pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: synth undriven floorplan pdn scan place report clean FORCE

synth: $(OUT)/synth.v
undriven: $(OUT)/undriven.rpt
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan.odb
place: $(OUT)/place.odb
report: $(OUT)/check_floorplan.rpt

$(OUT)/lib/%.lib:
	@mkdir -p $(dir $@)
	@if [ -f $(LIB_DIR)/$*.lib.gz ]; then zcat $(LIB_DIR)/$*.lib.gz > $@; else cp $(LIB_DIR)/$*.lib $@; fi

# a stage runs again when the content of its inputs or its settings change:
# each stamp holds their hashes and is rewritten only when they differ
define stamp
	@mkdir -p $(OUT)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, its log kept; on failure the log's end is shown
define run
	$(1) > $(OUT)/$(2).log 2>&1 || { tail -n 30 $(OUT)/$(2).log; exit 1; }
endef

SETUP = flow/setup.tcl

$(OUT)/synth.sha256: FORCE | $(SS_LIBS)
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(SYNTH_LIBS) $(MACRO_LIBS),$(DESIGN) $(ABC_DELAY))

$(OUT)/synth.v: $(OUT)/synth.sha256
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)

# nets that nothing drives are tied to 0 in synthesis; a read one must be a
# read past an array's last word that the specification names, since any
# other is a net that the rtl forgot to drive
$(OUT)/undriven.rpt: $(OUT)/synth.v flow/undriven.py doc/specification.rst
	python3 flow/undriven.py $(OUT)/undriven.json doc/specification.rst > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(OUT)/floorplan.sha256: $(OUT)/synth.v FORCE
	$(call stamp,$(OUT)/synth.v $(OUT)/plain_flops.txt flow/floorplan.tcl flow/scan_cells.tcl flow/pins.tcl $(SETUP),$(UTILIZATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(OUT)/floorplan.odb: $(OUT)/floorplan.sha256 | $(FF_LIBS) $(OUT)/undriven.rpt
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(OUT)/pdn.sha256: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(OUT)/floorplan.odb flow/pdn.tcl $(SETUP))

$(OUT)/pdn.odb: $(OUT)/pdn.sha256
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(OUT)/scan.sha256: $(OUT)/pdn.odb FORCE
	$(call stamp,$(OUT)/pdn.odb $(OUT)/plain_flops.txt flow/scan.tcl flow/scan_cells.tcl $(SETUP))

$(OUT)/scan.odb: $(OUT)/scan.sha256
	$(call run,$(OPENROAD) flow/scan.tcl,scan)

PLACE_INPUTS = $(OUT)/scan.odb $(OUT)/sync_flops.txt flow/place.tcl flow/mirror.tcl flow/stitch.tcl flow/density.tcl \
	flow/pins.tcl flow/scan_cells.tcl $(FLOW_SDC) constraints/$(DESIGN).func.sdc $(SETUP)

$(OUT)/place.sha256: $(OUT)/scan.odb FORCE
	$(call stamp,$(PLACE_INPUTS) $(SS_LIBS) $(FF_LIBS),$(PLACE_DENSITY) $(GLOBAL_PLACEMENT_ARGS) $(GHASH_ACCUMULATOR) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(OUT)/place.odb: $(OUT)/place.sha256
	$(call run,$(OPENROAD) flow/place.tcl,place)
	$(call run,MIRROR_IN=place_legal MIRROR_OUT=place $(OPENROAD) flow/mirror.tcl,place_mirror)

$(OUT)/check_floorplan.rpt: $(OUT)/place.odb FORCE
	$(call run,$(OPENROAD) flow/check_floorplan.tcl,check_floorplan)

clean:
	rm -rf $(OUT)

FORCE:

include flow/backend.mk
