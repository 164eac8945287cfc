FLOW_TARGETS = synth undriven floorplan pdn scan place report cts route eco finish gds lef liberty views integration loop-exceptions loop-exceptions-negative

.PHONY: $(FLOW_TARGETS) clean ci ci-unit ci-function ci-place ci-early ci-check undriven-negative \
	signoff signoff-run signoff-checks release excerpts digests \
	staging-mutants staging-mutants-negative

$(FLOW_TARGETS):
	$(MAKE) -f flow/Makefile $@

clean:
	$(MAKE) -f flow/Makefile clean

# the test command: model, unit benches and vectors, then the sign-off
# bench with coverage and mutants beside the flow through placement, then
# the early sign-off and the floorplan check on the placed database, then
# the staging-decode mutants against the sign-off bench
CI_OUT = build/ci

ci: ci-unit
	$(MAKE) -j 3 ci-function undriven-negative ci-place
	$(MAKE) ci-early ci-check
	$(MAKE) staging-mutants staging-mutants-negative
	@echo "ci: 8 passed, 0 failed"

ci-unit:
	python3 -m model.msec --selftest
	python3 -m unittest discover -s tests/model
	$(MAKE) -C tb check-vectors
	$(MAKE) -C tests/unit
	bash tests/unit/control/run.sh
	bash tests/unit/crossing/run.sh
	bash tests/unit/datapath/run.sh

ci-function:
	signoff run signoff/msec_tx.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/function

# the undriven-net guard must stop on an rtl that reads a net nothing drives
NEGATIVE = build/undriven_negative
undriven-negative:
	rm -rf $(NEGATIVE)
	mkdir -p $(NEGATIVE)
	cp -r rtl $(NEGATIVE)/
	patch -d $(NEGATIVE) -p1 -s < tests/undriven/undriven.patch
	$(MAKE) -f flow/Makefile synth OUT=$(NEGATIVE)/flow RTL_FILES="$(patsubst rtl/%,$(NEGATIVE)/rtl/%,$(filter-out rtl/clock_gate.sv,$(sort $(wildcard rtl/*.sv)))) flow/clock_gate.v"
	if python3 flow/undriven.py $(NEGATIVE)/flow/undriven.json doc/specification.rst > $(NEGATIVE)/undriven.log 2>&1; then \
		echo "the guard passed an rtl with an undriven net"; exit 1; fi
	grep "not named by the specification" $(NEGATIVE)/undriven.log

# every staging word written while busy: the sign-off bench must fail on
# each one-line mutant of the staging-address decode, and the script must
# fail on an equivalent rewrite that no bench can see
staging-mutants:
	python3 tests/staging/run.py --work build/staging

staging-mutants-negative:
	mkdir -p build
	if python3 tests/staging/run.py --mutants tests/staging/negative.txt --work build/staging_negative \
		> build/staging_negative.log 2>&1; then \
		cat build/staging_negative.log; echo "the script passed a mutant that the bench cannot see"; exit 1; fi
	grep "STAGING MUTANTS FAIL: 1 of 1 not caught" build/staging_negative.log

# global placement is routability-driven only here, to keep CI short; the
# check uses the same settings, so it finds every stage up to date
CI_FLOW = OUT=$(CI_OUT)/flow THREADS=8 GLOBAL_PLACEMENT_ARGS=-routability_driven

ci-place:
	$(MAKE) -f flow/Makefile place $(CI_FLOW)

ci-early:
	signoff run signoff/msec_tx.toml --early $(CI_OUT)/flow/place.odb -j 4 --out $(CI_OUT)/early

ci-check:
	$(MAKE) -f flow/Makefile report $(CI_FLOW)

# every stage to GDS and the hand-off views, then the sign-off run, the own
# checks and the integration figures; all parts run, and make fails where
# one fails
signoff: views
	$(MAKE) -k signoff-run signoff-checks integration

signoff-run:
	signoff run signoff/msec_tx.toml -j 8 --record

signoff-checks:
	$(MAKE) -C signoff/checks all

# the release bars, in a folder of their own
release:
	signoff run signoff/msec_tx.toml --release -j 8 --out build/release/msec_tx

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
