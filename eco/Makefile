# release 1.1: the threshold event change, made as an ECO on release 1.0's
# final database; release 1.0's rtl, model, bench and scripts stay as they
# are, and the patches apply to a copy of them
include flow/Makefile

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_OUT = $(ECO)/flow
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/synth.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv model/*.py tb/Makefile tb/*.sv tb/gen/*.py tb/vectors/* tests/model/*.py tests/fixtures/*)) \
	design.json flow/synth.tcl
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(filter-out rtl/clock_gate.sv,$(sort $(wildcard rtl/*.sv)))) flow/clock_gate.v

.PHONY: eco-src eco-synth eco-undriven-negative eco-rerouted-test eco-hold-test eco-layout eco-finish eco-views eco-integration eco-compare-views

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_OUT)/synth.v
eco-layout: $(ECO_OUT)/eco.odb
eco-finish: $(ECO_OUT)/final.odb
eco-views: $(ECO_OUT)/final.gds $(ECO_OUT)/$(DESIGN).lef $(ECO_OUT)/$(DESIGN)_ss.lib $(ECO_OUT)/$(DESIGN)_tt.lib \
	$(ECO_OUT)/$(DESIGN)_ff.lib $(ECO_OUT)/$(DESIGN).func.sdc $(ECO_OUT)/$(DESIGN).shift.sdc
eco-integration: $(ECO_OUT)/integration.rpt

define eco_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_run
	@mkdir -p $(ECO_OUT)
	$(1) > $(ECO_OUT)/$(2).log 2>&1 || { tail -n 30 $(ECO_OUT)/$(2).log; exit 1; }
endef

# the patched copy with the vectors of the bench's new run, made by the
# copy's generator, and its design file with paths into the copy
$(ECO_SRC)/patched: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO_SRC)/tb/gen/generate.py threshold
	sed -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $(ECO)/design.json
	touch $@

# synthesis of the patched rtl
$(ECO_OUT)/synth.sha256: $(ECO_SRC)/patched FORCE | $(SS_LIBS)
	$(call eco_stamp,$(ECO_RTL) $(ECO_SRC)/flow/synth.tcl eco/undriven.py doc/specification.rst $(SYNTH_LIBS) $(MACRO_LIBS),$(DESIGN) $(ABC_DELAY))

$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.sha256
	$(call eco_run,OUT=$(ECO_OUT) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c $(ECO_SRC)/flow/synth.tcl,synth)

# the guard must stop synthesis on a net that a patch leaves undriven
ECO_NEGATIVE = $(ECO)/undriven_negative
eco-undriven-negative: $(ECO_SRC)/patched | $(SS_LIBS)
	rm -rf $(ECO_NEGATIVE)
	mkdir -p $(ECO_NEGATIVE)
	cp -r $(ECO_SRC)/rtl $(ECO_NEGATIVE)/
	patch -d $(ECO_NEGATIVE) -p1 -s < eco/tests/undriven.patch
	if OUT=$(ECO_NEGATIVE) RTL_FILES="$(patsubst $(ECO_SRC)/%,$(ECO_NEGATIVE)/%,$(ECO_RTL))" $(YOSYS) -c $(ECO_SRC)/flow/synth.tcl \
		> $(ECO_NEGATIVE)/synth.log 2>&1; then echo "synthesis passed an rtl with an undriven net"; exit 1; fi
	grep "not named by the specification" $(ECO_NEGATIVE)/synth.log

# the count of rerouted nets on inputs written for it: one net's wiring moved,
# none in a DEF against itself, and a DEF cut short stops it
REROUTED_TEST = eco/tests/rerouted
eco-rerouted-test:
	test "$$(python3 eco/rerouted.py $(REROUTED_TEST)/before.def $(REROUTED_TEST)/after.def)" = "n2"
	test -z "$$(python3 eco/rerouted.py $(REROUTED_TEST)/before.def $(REROUTED_TEST)/before.def)"
	if python3 eco/rerouted.py $(REROUTED_TEST)/before.def $(REROUTED_TEST)/cut.def; then \
		echo "a DEF cut short passed"; exit 1; fi

# the held route's DEF on inputs written for it: the net not changed gets
# FIXED wiring, the changed one keeps ROUTED and alone keeps its guide, and
# a DEF cut short stops it
HOLD_TEST = eco/tests/hold
eco-hold-test:
	@mkdir -p $(ECO)
	python3 eco/hold.py hold $(HOLD_TEST)/routed.def $(HOLD_TEST)/routed.guide $(HOLD_TEST)/changed.txt \
		$(ECO)/hold_test.def $(ECO)/hold_test.guide
	grep -A1 "^- n1 " $(ECO)/hold_test.def | grep -q "+ FIXED M2"
	grep -A1 "^- n2 " $(ECO)/hold_test.def | grep -q "+ ROUTED M2"
	test "$$(grep -c '^n[0-9]' $(ECO)/hold_test.guide)" = 1
	grep -q "^n2$$" $(ECO)/hold_test.guide
	if python3 eco/hold.py hold $(HOLD_TEST)/cut.def $(HOLD_TEST)/routed.guide $(HOLD_TEST)/changed.txt \
		$(ECO)/hold_cut.def $(ECO)/hold_cut.guide; then echo "a DEF cut short passed"; exit 1; fi

# the ECO on release 1.0's final database
ECO_REGISTERS ?= u_sa_table.threshold_match

$(ECO_OUT)/eco.sha256: $(OUT)/final.odb $(ECO_OUT)/synth.v FORCE
	$(call eco_stamp,$(OUT)/final.odb $(OUT)/final_ss.spef $(ECO_OUT)/synth.v $(wildcard eco/*.tcl eco/*.py) $(FLOW_SDC) $(SIGNOFF_SDC) $(BACKEND_SETUP),$(ECO_REGISTERS) $(SETUP_MARGIN) $(HOLD_MARGIN))

# then setup and hold of each mode, on the release and on the ECO's layout
ECO_REPORT = OUT=$(ECO_OUT) $(OPENROAD) eco/report.tcl
ECO_BEFORE = STAGE=before DATABASE=$(OUT)/final.odb PARASITICS=$(OUT)/final_ss.spef
ECO_AFTER = STAGE=after DATABASE=$(ECO_OUT)/eco.odb PARASITICS=$(ECO_OUT)/eco.spef
$(ECO_OUT)/eco.odb: $(ECO_OUT)/eco.sha256
	$(call eco_run,OUT=$(ECO_OUT) RELEASE=$(OUT) ECO_REGISTERS="$(ECO_REGISTERS)" $(OPENROAD) eco/eco.tcl,eco)
	$(call eco_run,$(ECO_BEFORE) MODE=func $(ECO_REPORT),report_before_func)
	$(call eco_run,$(ECO_BEFORE) MODE=shift $(ECO_REPORT),report_before_shift)
	$(call eco_run,$(ECO_AFTER) MODE=func $(ECO_REPORT),report_after_func)
	$(call eco_run,$(ECO_AFTER) MODE=shift $(ECO_REPORT),report_after_shift)

# database, netlists, parasitics and reports, as for release 1.0
$(ECO_OUT)/final.sha256: $(ECO_OUT)/eco.odb FORCE
	$(call eco_stamp,$(ECO_OUT)/eco.odb flow/finish.tcl flow/report.tcl $(FLOW_SDC) $(SIGNOFF_SDC) $(BACKEND_SETUP) $(RCX_RULES),$(GHASH_ACCUMULATOR))

$(ECO_OUT)/final.odb: $(ECO_OUT)/final.sha256
	$(call eco_run,OUT=$(ECO_OUT) $(OPENROAD) flow/finish.tcl,finish)
	$(call eco_run,OUT=$(ECO_OUT) MODE=func $(OPENROAD) flow/report.tcl,report_func)
	$(call eco_run,OUT=$(ECO_OUT) MODE=shift $(OPENROAD) flow/report.tcl,report_shift)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/gds.py
	$(call eco_run,OUT=$(ECO_OUT) $(PYTHON_EXE) flow/gds.py,gds)

$(ECO_OUT)/$(DESIGN)_ss.lib $(ECO_OUT)/$(DESIGN).lef &: $(ECO_OUT)/final.odb flow/views.tcl constraints/$(DESIGN).func.sdc
	$(call eco_run,OUT=$(ECO_OUT) CORNER=ss $(OPENROAD) flow/views.tcl,views_ss)

$(ECO_OUT)/$(DESIGN)_ff.lib: $(ECO_OUT)/final.odb flow/views.tcl constraints/$(DESIGN).func.sdc
	$(call eco_run,OUT=$(ECO_OUT) CORNER=ff $(OPENROAD) flow/views.tcl,views_ff)

$(ECO_OUT)/$(DESIGN)_tt.lib: $(ECO_OUT)/final.odb flow/views.tcl constraints/$(DESIGN).func.sdc $(TT_LIBS)
	$(call eco_run,OUT=$(ECO_OUT) CORNER=tt $(OPENROAD) flow/views.tcl,views_tt)

$(ECO_OUT)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(ECO_OUT)/final.odb
	cp $< $@

$(ECO_OUT)/integration_%.rpt: $(ECO_OUT)/final.odb $(ECO_OUT)/$(DESIGN).lef flow/integration.tcl constraints/$(DESIGN).func.sdc | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call eco_run,OUT=$(ECO_OUT) CORNER=$* $(OPENROAD) flow/integration.tcl,integration_$*)

$(ECO_OUT)/integration.rpt: $(ECO_OUT)/integration_ss.rpt $(ECO_OUT)/integration_tt.rpt $(ECO_OUT)/integration_ff.rpt
	cat $^ > $@

# the ECO's views keep release 1.0's outline and pins; the comparison must
# also fail on a copy of the ECO's LEF with one pin shape moved
eco-compare-views: $(ECO_OUT)/compare_views.rpt

$(ECO_OUT)/compare_views.rpt: $(OUT)/$(DESIGN).lef $(ECO_OUT)/$(DESIGN).lef eco/compare_views.py \
	$(foreach corner,ss tt ff,$(OUT)/$(DESIGN)_$(corner).lib $(ECO_OUT)/$(DESIGN)_$(corner).lib)
	python3 eco/compare_views.py --lef $(OUT)/$(DESIGN).lef $(ECO_OUT)/$(DESIGN).lef \
		$(foreach corner,ss tt ff,--lib $(OUT)/$(DESIGN)_$(corner).lib $(ECO_OUT)/$(DESIGN)_$(corner).lib) > $@.new
	sed '0,/RECT  /s/RECT  \([0-9]\)/RECT  9\1/' $(ECO_OUT)/$(DESIGN).lef > $(ECO_OUT)/moved_pin.lef
	if python3 eco/compare_views.py --lef $(OUT)/$(DESIGN).lef $(ECO_OUT)/moved_pin.lef > $(ECO_OUT)/moved_pin.rpt; then \
		echo "the comparison passed a LEF with a moved pin"; exit 1; fi
	grep "differs: LEF pin" $(ECO_OUT)/moved_pin.rpt
	mv $@.new $@
	cat $@
