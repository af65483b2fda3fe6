include tools/flow.mk
include tools/targets.mk
include tools/eco.mk

.PHONY: all bench bench-port bench-top placed ci early-top-netlist

# every level to GDS, signed off, and the hand-off views, in order and
# stopping at the first failure
all:
	@for step in $(LEVEL_STEPS) $(ECO_STEPS) handoff; do $(MAKE) --no-print-directory $$step || exit 1; done

placed: place-port place-top picture-port picture-top

# testbench on the RTL
bench:
	bash tb/run.sh

# sign-off groups that need only the sources, mutants and coverage included
bench-port:
	signoff run signoff/drd_port.toml --only lock,design,bench,coverage,mutants

bench-top:
	signoff run signoff/drd_top.toml --only lock,design,bench,coverage,mutants

# every landing: sources, the bench's checks inside the design on their
# patched copies, both levels through global placement with the partition's
# equivalence, both levels' constraints, the floorplan and scan targets, and
# the ECO's patched sources with their bench;
# the top is synthesized and placed against the placed partition's views,
# so CI need not route either level. The bad cases read the partition's LEF
# view, so they come after the top's placement
CI_STEPS = bench-port bench-top bench-cases place-port equivalence-port check-floorplan-port early-port early-top-netlist \
	place-top check-floorplan-top check-cases eco-cases eco-bench eco-bench-case eco-signoff-bench

# the bench's checks inside the design, each on a patched copy of the RTL
# (tests/cases): both copies are built at once, and each run must end in
# BENCH FAIL on its own check
.PHONY: bench-cases
bench-cases:
	@mkdir -p $(BUILD)/cases/bench; \
	bash tests/cases/bench_case.sh $(BUILD)/cases/bench/reset_enable tests/cases/bench_reset_enable.patch resets \
		'partition [0-3]: clock_enable 1 at an LCLK edge' > $(BUILD)/cases/bench/reset_enable.txt 2>&1 & reset=$$!; \
	bash tests/cases/bench_case.sh $(BUILD)/cases/bench/store_gate_idle tests/cases/bench_store_gate_idle.patch merge \
		'merge and store gate: enable 1 after' > $(BUILD)/cases/bench/store_gate_idle.txt 2>&1 & gate=$$!; \
	wait $$reset; reset=$$?; wait $$gate; gate=$$?; \
	cat $(BUILD)/cases/bench/reset_enable.txt $(BUILD)/cases/bench/store_gate_idle.txt; \
	[ $$reset -eq 0 ] && [ $$gate -eq 0 ]

# the ECO's own checks on bad inputs: a cone that reads a register the
# layout lacks, and a removed-cell list that the configuration does not hold
.PHONY: eco-cases
eco-cases:
	@mkdir -p $(BUILD)/cases/eco
	@if python3 scripts/eco_cones.py tests/cases/eco_layout.v tests/cases/eco_new_bad.v tests/cases/eco_registers.txt \
		$(BUILD)/cases/eco/patch.tsv $(BUILD)/cases/eco/report.txt; then echo "eco_cones: passed a bad input"; exit 1; fi
	@echo "eco_cones: fails as it must"
	@if python3 scripts/eco_except.py check tests/cases/eco_removed_bad.txt signoff/drd_top_eco.toml; then \
		echo "eco_except: passed a bad input"; exit 1; fi
	@echo "eco_except: fails as it must"

# the ECO's bench on release 1.0's RTL, where the counters wrap: the
# counters run must fail on them and every other run pass
.PHONY: eco-bench-case
eco-bench-case:
	@rm -rf $(BUILD)/cases/eco_release_1.0 && mkdir -p $(BUILD)/cases/eco_release_1.0
	@cp -r rtl tb model $(BUILD)/cases/eco_release_1.0/
	@patch -s -p1 -d $(BUILD)/cases/eco_release_1.0 < eco/counters_bench.patch
	@cd $(BUILD)/cases/eco_release_1.0 && bash tb/run.sh > run.log 2>&1; \
	grep -E "^[a-z_0-9]+ +(pass|FAIL)" run.log; \
	if ! grep -qE "^counters +FAIL" run.log || grep -E "^[a-z_0-9]+ +FAIL" run.log | grep -vqE "^counters "; then \
		echo "eco-bench-case: the counters run must fail alone on release 1.0's RTL"; exit 1; fi; \
	grep -m3 "BENCH FAIL.*expected 65535" build/tb/verilator/counters.log || { echo "eco-bench-case: no wrap reported"; exit 1; }; \
	echo "eco-bench-case: the counters run fails on release 1.0's RTL as it must"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step ABSTRACT_STAGE=3_place; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

early-top-netlist: synth-top
	signoff run signoff/drd_top.toml --early build/drd_top/synth/drd_top.v
