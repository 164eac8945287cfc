RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_DIR ?= $(PLATFORM_DIR)/KLayout
PYTHON_EXE ?= python3
CLOCK_LAYERS ?= M5-M7
HOLD_MARGIN ?= 15
SETUP_MARGIN ?= 20
# the fakeram and fakeregfile macros have no layout in the kit
GDS_ALLOW_EMPTY ?= fake.*
# port registers whose clock the ECO brings earlier: the sign-off found
# this one 45.5 ps after the mean of the port registers at SS, over 44.45
ECO_EARLY_CLOCK ?= u_ingress.data_seen[20]$$_DFF_P_

export RCX_RULES KLAYOUT_DIR CLOCK_LAYERS HOLD_MARGIN SETUP_MARGIN GDS_ALLOW_EMPTY ECO_EARLY_CLOCK

.PHONY: cts route eco finish gds lef liberty views integration loop-exceptions loop-exceptions-negative

cts: $(OUT)/cts.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds
lef: $(OUT)/$(DESIGN).lef
liberty: $(OUT)/$(DESIGN)_ss.lib $(OUT)/$(DESIGN)_tt.lib $(OUT)/$(DESIGN)_ff.lib
views: gds lef liberty $(OUT)/$(DESIGN).func.sdc $(OUT)/$(DESIGN).shift.sdc
integration: $(OUT)/integration.rpt

BACKEND_SETUP = $(SETUP) flow/summary.tcl
SIGNOFF_SDC = constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

$(OUT)/cts.sha256: $(OUT)/place.odb FORCE
	$(call stamp,$(OUT)/place.odb flow/cts.tcl flow/cts_repair.tcl flow/mirror.tcl $(FLOW_SDC) $(SIGNOFF_SDC) $(BACKEND_SETUP) $(SS_LIBS) $(FF_LIBS),$(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN))

# the tree, then its repair in a fresh session with propagated clocks
$(OUT)/cts.odb: $(OUT)/cts.sha256
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
	$(call run,$(OPENROAD) flow/cts_repair.tcl,cts_repair)
	$(call run,MIRROR_IN=cts_legal MIRROR_OUT=cts $(OPENROAD) flow/mirror.tcl,cts_mirror)

$(OUT)/route.sha256: $(OUT)/cts.odb FORCE
	$(call stamp,$(OUT)/cts.odb flow/route.tcl $(FLOW_SDC) $(SIGNOFF_SDC) $(BACKEND_SETUP) $(RCX_RULES),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN))

# the routed database and its extracted parasitics, read by the ECO
$(OUT)/route.odb $(OUT)/route.spef &: $(OUT)/route.sha256
	$(call run,$(OPENROAD) flow/route.tcl,route)

$(OUT)/eco.sha256: $(OUT)/route.odb FORCE
	$(call stamp,$(OUT)/route.odb $(OUT)/route.spef flow/eco.tcl $(FLOW_SDC) $(SIGNOFF_SDC) $(BACKEND_SETUP),$(SETUP_MARGIN) $(HOLD_MARGIN) $(ECO_EARLY_CLOCK))

$(OUT)/eco.odb: $(OUT)/eco.sha256
	$(call run,$(OPENROAD) flow/eco.tcl,eco)

$(OUT)/final.sha256: $(OUT)/eco.odb FORCE
	$(call stamp,$(OUT)/eco.odb flow/finish.tcl flow/report.tcl $(FLOW_SDC) $(SIGNOFF_SDC) $(BACKEND_SETUP) $(RCX_RULES),$(GHASH_ACCUMULATOR))

# database, netlists, DEF and SPEF, then the reports of each mode
$(OUT)/final.odb: $(OUT)/final.sha256
	$(call run,$(OPENROAD) flow/finish.tcl,finish)
	$(call run,MODE=func $(OPENROAD) flow/report.tcl,report_func)
	$(call run,MODE=shift $(OPENROAD) flow/report.tcl,report_shift)

$(OUT)/final.gds: $(OUT)/final.odb flow/gds.py
	$(call run,$(PYTHON_EXE) flow/gds.py,gds)

# timing views one corner a session, so no corner borrows another's arcs;
# the slow session writes the abstract too
$(OUT)/$(DESIGN)_ss.lib $(OUT)/$(DESIGN).lef &: $(OUT)/final.odb flow/views.tcl constraints/$(DESIGN).func.sdc
	$(call run,CORNER=ss $(OPENROAD) flow/views.tcl,views_ss)

$(OUT)/$(DESIGN)_ff.lib: $(OUT)/final.odb flow/views.tcl constraints/$(DESIGN).func.sdc
	$(call run,CORNER=ff $(OPENROAD) flow/views.tcl,views_ff)

$(OUT)/$(DESIGN)_tt.lib: $(OUT)/final.odb flow/views.tcl constraints/$(DESIGN).func.sdc $(TT_LIBS)
	$(call run,CORNER=tt $(OPENROAD) flow/views.tcl,views_tt)

# sign-off constraints handed over as they are
$(OUT)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(OUT)/final.odb
	cp $< $@

# figures for the integration notes, one corner a session
$(OUT)/integration_ss.rpt: $(OUT)/final.odb $(OUT)/$(DESIGN).lef flow/integration.tcl constraints/$(DESIGN).func.sdc | $(SS_LIBS)
	$(call run,CORNER=ss $(OPENROAD) flow/integration.tcl,integration_ss)

$(OUT)/integration_tt.rpt: $(OUT)/final.odb flow/integration.tcl constraints/$(DESIGN).func.sdc | $(TT_LIBS)
	$(call run,CORNER=tt $(OPENROAD) flow/integration.tcl,integration_tt)

$(OUT)/integration_ff.rpt: $(OUT)/final.odb flow/integration.tcl constraints/$(DESIGN).func.sdc | $(FF_LIBS)
	$(call run,CORNER=ff $(OPENROAD) flow/integration.tcl,integration_ff)

$(OUT)/integration.rpt: $(OUT)/integration_ss.rpt $(OUT)/integration_tt.rpt $(OUT)/integration_ff.rpt
	cat $^ > $@

# slack of each GHASH loop pin with the func constraints and with their path
# exceptions dropped, which must agree
loop-exceptions: $(OUT)/ghash_loop_exceptions.rpt

$(OUT)/ghash_loop_exceptions.rpt: $(OUT)/final.odb flow/loop_exceptions.tcl constraints/$(DESIGN).func.sdc | $(SS_LIBS) $(FF_LIBS)
	$(call run,PASS=sdc $(OPENROAD) flow/loop_exceptions.tcl,loop_exceptions_sdc)
	$(call run,PASS=bare $(OPENROAD) flow/loop_exceptions.tcl,loop_exceptions_bare)

# with one multicycle path into the loop added, the report must fail
loop-exceptions-negative: $(OUT)/final.odb | $(SS_LIBS) $(FF_LIBS)
	{ cat constraints/$(DESIGN).func.sdc; echo 'set_multicycle_path 2 -setup -to [get_pins {u_ghash.operand[0]$$_DFF_P_/D}]'; } > $(OUT)/loop_negative.sdc
	$(call run,PASS=sdc LOOP_SDC=$(OUT)/loop_negative.sdc $(OPENROAD) flow/loop_exceptions.tcl,loop_exceptions_negative_sdc)
	if LOOP_SDC=$(OUT)/loop_negative.sdc PASS=bare $(OPENROAD) flow/loop_exceptions.tcl > $(OUT)/loop_exceptions_negative.log 2>&1; then \
		echo "the loop report passed constraints with an exception into the loop"; exit 1; fi
	grep "touched by a path exception" $(OUT)/loop_exceptions_negative.log
