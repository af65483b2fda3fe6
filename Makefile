include tools/flow.mk
include tools/targets.mk

.PHONY: all bench bench-port bench-top placed ci

# every level to GDS, signed off, and the hand-off views, in order and
# stopping at the first failure
all:
	@for step in $(LEVEL_STEPS) handoff; do $(MAKE) --no-print-directory $$step || exit 1; done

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
# equivalence, each level's early sign-off (constraints and taps) on the DEF
# that CI placed, and the floorplan, scan and spare targets. The top is
# synthesized and placed against the placed partition's views, so CI need
# not route either level. The bad cases read the partition's LEF view, so
# they come after the top's placement
CI_STEPS = bench-port bench-top bench-cases place-port equivalence-port check-floorplan-port early-port \
	place-top early-top check-floorplan-top check-cases

# the bench's checks inside the design and the counters run, each on a
# patched copy of the RTL (tests/cases): the copies are built at once, and
# each run must end in BENCH FAIL on its own check
.PHONY: bench-cases
bench-cases:
	@mkdir -p $(BUILD)/cases/bench; \
	bash tests/cases/bench_case.sh $(BUILD)/cases/bench/reset_enable tests/cases/bench_reset_enable.patch resets \
		'partition [0-3]: clock_enable 1 at an LCLK edge' > $(BUILD)/cases/bench/reset_enable.txt 2>&1 & reset=$$!; \
	bash tests/cases/bench_case.sh $(BUILD)/cases/bench/store_gate_idle tests/cases/bench_store_gate_idle.patch merge \
		'merge and store gate: enable 1 after' > $(BUILD)/cases/bench/store_gate_idle.txt 2>&1 & gate=$$!; \
	bash tests/cases/bench_case.sh $(BUILD)/cases/bench/counters_wrap tests/cases/bench_counters_wrap.patch counters \
		'expected 65535' > $(BUILD)/cases/bench/counters_wrap.txt 2>&1 & wrap=$$!; \
	wait $$reset; reset=$$?; wait $$gate; gate=$$?; wait $$wrap; wrap=$$?; \
	cat $(BUILD)/cases/bench/reset_enable.txt $(BUILD)/cases/bench/store_gate_idle.txt $(BUILD)/cases/bench/counters_wrap.txt; \
	[ $$reset -eq 0 ] && [ $$gate -eq 0 ] && [ $$wrap -eq 0 ]

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step ABSTRACT_STAGE=3_place; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the own proof that sign-off's undecided survivor in the fine-timing sums
# changes no output, with its bad case (runs/mutant-1.rst)
.PHONY: formal
formal:
	bash tests/formal/run.sh
