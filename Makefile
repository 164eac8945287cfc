FLOW_TARGETS = synth floorplan pdn scan place report cts route eco finish gds lef liberty views integration loop-exceptions loop-exceptions-negative

# release 1.1, an ECO on release 1.0's final database
ECO_TARGETS = eco-src eco-synth eco-layout eco-finish eco-views eco-integration eco-compare-views eco-undriven-negative eco-rerouted-test eco-hold-test

.PHONY: $(FLOW_TARGETS) $(ECO_TARGETS) clean ci ci-unit ci-function ci-eco ci-place ci-early ci-check \
	signoff signoff-release signoff-run signoff-checks signoff-eco eco-signoff-run eco-signoff-checks release release-msec_tx release-msec_tx_eco excerpts eco-excerpts digests

$(FLOW_TARGETS):
	$(MAKE) -f flow/Makefile $@

$(ECO_TARGETS):
	$(MAKE) -f eco/Makefile $@

clean:
	$(MAKE) -f flow/Makefile clean

# the test command: model, unit benches and vectors, then the sign-off
# bench with coverage and mutants beside the flow through placement, then
# the early sign-off and the floorplan check on the placed database
CI_OUT = build/ci

ci: ci-unit
	$(MAKE) -j 3 ci-function ci-eco ci-place
	$(MAKE) ci-early ci-check
	@echo "ci: 6 passed, 0 failed"

ci-unit:
	python3 -m model.msec --selftest
	python3 -m unittest discover -s tests/model
	$(MAKE) -C tb check-vectors
	$(MAKE) -C tests/unit
	bash tests/unit/control/run.sh
	bash tests/unit/datapath/run.sh

ci-function:
	signoff run signoff/msec_tx.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/function

# the ECO's patched copy: its model and model tests, its synthesis guard,
# which must stop on an undriven net, and its bench, coverage and mutants
ci-eco: eco-undriven-negative eco-rerouted-test eco-hold-test
	cd build/eco/src && python3 -m model.msec --selftest
	cd build/eco/src && python3 -m unittest discover -s tests/model
	signoff run signoff/msec_tx_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/eco_function

# global placement is routability-driven only here, to keep CI short; the
# check uses the same settings, so it finds every stage up to date
CI_FLOW = OUT=$(CI_OUT)/flow THREADS=8 GLOBAL_PLACEMENT_ARGS=-routability_driven

ci-place:
	$(MAKE) -f flow/Makefile place $(CI_FLOW)

ci-early:
	signoff run signoff/msec_tx.toml --early $(CI_OUT)/flow/place.odb -j 4 --out $(CI_OUT)/early

ci-check:
	$(MAKE) -f flow/Makefile report $(CI_FLOW)

# release 1.0 through every stage to GDS and the hand-off views, then the
# ECO's layout stage, then release 1.0's sign-off run, own checks and
# integration figures, then the same for release 1.1. One at a time: the
# ECO's detailed route takes over 30 GB, and a sign-off run's RTL proof and
# layout checks over 20. All parts run, and make fails where one fails
signoff: views
	$(MAKE) eco-layout || { $(MAKE) -k signoff-release; exit 1; }
	$(MAKE) -k signoff-release; release=$$?; $(MAKE) -k signoff-eco && test $$release -eq 0

signoff-release:
	$(MAKE) -k signoff-run signoff-checks integration

signoff-run:
	signoff run signoff/msec_tx.toml -j 8 --record

signoff-checks:
	$(MAKE) -C signoff/checks all

signoff-eco: eco-views
	$(MAKE) -k eco-signoff-run eco-signoff-checks eco-integration eco-compare-views

eco-signoff-run:
	signoff run signoff/msec_tx_eco.toml -j 8 --record

ECO_CHECKS = CHECKS_FLOW=build/eco/flow CHECKS_DESIGN=build/eco/design.json CHECKS_WORK=build/eco/checks
eco-signoff-checks:
	$(ECO_CHECKS) $(MAKE) -C signoff/checks all ODB=build/eco/flow/final.odb

# the release bars on both blocks, each in a folder of its own, one after
# the other for memory
release:
	$(MAKE) -k release-msec_tx release-msec_tx_eco

release-msec_tx release-msec_tx_eco: release-%:
	signoff run signoff/$*.toml --release -j 8 --out build/release/$*

# the same for release 1.1: the worst paths of the ECO'd block's sign-off
# run, its layout picture and the paths into the changed register before and
# after the ECO, on the flow's extraction
eco-excerpts:
	python3 flow/excerpts.py build/signoff/msec_tx_eco $(RUN) runs/worst_paths_eco.rpt
	cp build/eco/flow/final.png runs/final_eco.png
	{ echo "paths into u_sa_table.threshold_match at SS, run $(RUN); written by eco/report.tcl on release 1.0's final database (before) and the ECO's database (after)"; \
	  for stage in before after; do echo; echo "=== $$stage"; grep -v "^\[WARNING" build/eco/flow/eco_$${stage}_registers.rpt; done; } > runs/threshold_compare.rpt

# the excerpts that runs/ keeps from a whole sign-off run: the worst path of
# each mode, corner and check, the GHASH accumulate loop after routing and
# against the exceptions, and the bench lines of the exit criteria
RUN ?= $(shell git rev-parse --short HEAD)
excerpts:
	python3 flow/excerpts.py build/signoff/msec_tx $(RUN) runs/worst_paths.rpt
	{ echo "GHASH accumulate loop at SS on the routed, extracted layout of run $(RUN); written by flow/report.tcl"; cat build/flow/final_ghash_loop.rpt; } > runs/ghash_loop_route.rpt
	cp build/flow/final.png runs/final.png
	{ echo "GHASH accumulate loop against the path exceptions of func mode, run $(RUN); written by flow/loop_exceptions.tcl"; cat build/flow/ghash_loop_exceptions.rpt; } > runs/ghash_loop_exceptions.rpt
	{ echo "sustained workload of the sign-off bench on the RTL, run $(RUN): figures and latency by frame size"; \
	  grep -E "^(FIGURE|latency,|line rate|BENCH)" "build/signoff/msec_tx/bench/run.test=workload.log"; } > runs/bench_workload.txt
	{ echo "errors run of the sign-off bench on the RTL, run $(RUN): the late ingress error and key parity error frames"; \
	  grep -E "^(error evidence|BENCH)" "build/signoff/msec_tx/bench/run.test=errors.log"; } > runs/bench_errors.txt
	test $$(grep -c "^error evidence" runs/bench_errors.txt) -eq 2
	test $$(grep -c "^latency," runs/bench_workload.txt) -ge 2

# digest of a DEF written from each stage's database, to compare two builds
# or two runs of one stage
DIGEST_STAGES = floorplan pdn scan global_place place cts_tree cts global_route detail_route route eco final
DIGEST_DIR ?= build/flow
digests:
	@rm -f $(DIGEST_DIR)/digests.txt
	@for stage in $(DIGEST_STAGES); do \
		test -f $(DIGEST_DIR)/$$stage.odb || continue; \
		DIGEST_ODB=$(DIGEST_DIR)/$$stage.odb DIGEST_DEF=$(DIGEST_DIR)/digest.def openroad -no_init -exit -threads 1 flow/digest.tcl \
			> $(DIGEST_DIR)/digest.log 2>&1 || { cat $(DIGEST_DIR)/digest.log; exit 1; }; \
		echo "$$stage $$(sha256sum < $(DIGEST_DIR)/digest.def | cut -c1-64)" >> $(DIGEST_DIR)/digests.txt; \
	done; rm -f $(DIGEST_DIR)/digest.def
	@cat $(DIGEST_DIR)/digests.txt
