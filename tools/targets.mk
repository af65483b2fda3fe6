# uses the variables of flow.mk, so it is included after it. The top is the
# one that TOP_BUILD, TOP_VARIANT and TOP_SIGNOFF name, as in the hand-off
FINAL_TOP_NETLIST ?= $(TOP_LAYOUT)/final.v
FINAL_PORT_NETLIST ?= $(BUILD)/drd_port/final.v
# sign-off's parasitics of the corner in the shell variable corner
signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef
FINAL_TOP_SPEF ?= $(call signoff_spef,$(TOP_SIGNOFF))
FINAL_PORT_SPEF ?= $(call signoff_spef,drd_port)
FINAL_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
FINAL_PORT_DEF ?= $(call results,drd_port)/6_final.def
REPORTS := $(BUILD)/reports

# timing reads the netlists written from the routed layouts, whose antenna
# diodes the parasitics name, and simulation the flow's netlists
TIMED_TOP_NETLIST ?= $(HANDOFF)/drd_top.v
TIMED_PORT_NETLIST ?= $(HANDOFF)/drd_port.v
FINAL_FLAT = TOP_NETLIST=$(TIMED_TOP_NETLIST) PORT_NETLIST=$(TIMED_PORT_NETLIST) \
	TOP_SPEF=$(FINAL_TOP_SPEF) PORT_SPEF=$(FINAL_PORT_SPEF) REPORTS=$(REPORTS)
BAD_FLAT = TOP_NETLIST=tests/cases/flat_bad_top.v PORT_NETLIST=tests/cases/flat_bad_port.v \
	TOP_SPEF=none PORT_SPEF=none REPORTS=$(BUILD)/cases/reports
LEAF_FLAT = TOP_NETLIST=tests/cases/leaf_gate_top.v PORT_NETLIST=tests/cases/leaf_gate_port.v \
	TOP_SPEF=none PORT_SPEF=none REPORTS=$(BUILD)/cases/leaf_reports

activity = WORKLOAD_SAIF=$(1)/workload.saif IDLE_SAIF=$(1)/idle.saif SAIF_SCOPE=power_tb/bench/dut

TARGET_CHECKS = flat-timing clock-targets trunk-report gated-share idle-power scan-enable utilization scan-shift four-state spares pins

.PHONY: targets targets-cases $(TARGET_CHECKS)

flat-timing clock-targets trunk-report gated-share idle-power scan-enable: $(TIMED_TOP_NETLIST) $(TIMED_PORT_NETLIST)

# one script in laypnr: $(1) script, $(2) environment, $(3) log; constraints
# that match nothing and parasitics of cells missing from the netlist fail
# it as well, except on the antenna diodes, which the netlist leaves out
define target_check
	mkdir -p $(dir $(3)) && cd $(PROJECT_ROOT) && $(2) $(ROUTER) -exit scripts/$(1).tcl > $(3) 2>&1; \
	code=$$?; \
	grep -E "^(check|FAIL|LISTED|flat|lclk|hclk|trunk|gated_share|idle_power|scan_enable|utilization) |^Error|\[ERROR" $(3); \
	if grep -E "STA-[0-9]+.*(not found|does nothing)" $(3); then code=1; fi; \
	if grep -E "WARNING STA-[0-9]+\] .*\.spef: " $(3) | grep -vi "antenna" | grep -m 3 .; then code=1; fi; \
	[ $$code -eq 0 ]
endef

# setup and hold across the hierarchy, one corner and mode a session
flat-timing:
	@status=0; for corner in slow fast; do for mode in func shift; do \
		$(call target_check,flat_timing,$(FINAL_FLAT) CORNER=$$corner MODE=$$mode,$(REPORTS)/flat_$${corner}_$$mode.log) || status=1; \
	done; done; exit $$status

# insertion and skew, judged at the slow corner and reported at the fast
# scan_en's arrival and edge at every scan-enable pin in shift, which
# sign-off holds constant
scan-enable:
	@status=0; for corner in slow fast; do \
		$(call target_check,scan_enable,$(FINAL_FLAT) CORNER=$$corner MODE=shift,$(REPORTS)/scan_enable_$$corner.log) || status=1; \
	done; exit $$status

clock-targets:
	@status=0; for corner in slow fast; do \
		$(call target_check,clock_targets,$(FINAL_FLAT) CORNER=$$corner MODE=func,$(REPORTS)/clock_$$corner.log) || status=1; \
	done; exit $$status

# trunk arrival at the regional gates and the gating checks, the hand-off
# report build/reports/trunk_CORNER.txt
trunk-report:
	@status=0; for corner in slow fast; do \
		$(call target_check,trunk_report,$(FINAL_FLAT) CORNER=$$corner MODE=func,$(REPORTS)/trunk_$$corner.log) || status=1; \
	done; exit $$status

gated-share:
	@corner=slow; $(call target_check,gated_share,$(FINAL_FLAT) CORNER=slow MODE=func,$(REPORTS)/gated_share.log)

# standard-cell power with every window closed against the workload, from
# the activity of both runs on the routed netlists
idle-power:
	@cd $(PROJECT_ROOT) && scripts/power_activity.sh $(FINAL_TOP_NETLIST) $(FINAL_PORT_NETLIST) $(BUILD)/power/final
	@corner=slow; $(call target_check,idle_power,$(FINAL_FLAT) $(call activity,$(BUILD)/power/final) CORNER=slow MODE=func,$(REPORTS)/idle_power.log)

utilization:
	@status=0; \
	$(call target_check,utilization,LEVEL=drd_port DEF=$(FINAL_PORT_DEF) MACROS="$(PORT_MACROS)",$(REPORTS)/utilization_port.log) || status=1; \
	$(call target_check,utilization,LEVEL=drd_top DEF=$(FINAL_TOP_DEF) MACROS="$(TOP_MACROS)",$(REPORTS)/utilization_top.log) || status=1; \
	exit $$status

scan-shift:
	@cd $(PROJECT_ROOT) && ROUTER=$(ROUTER) scripts/scan_shift.sh $(FINAL_TOP_NETLIST) $(FINAL_PORT_NETLIST) $(BUILD)/scan/final

# every run of the testbench in the simulator, as Verilator runs it in
# make bench
.PHONY: bench-sim
bench-sim:
	@cd $(PROJECT_ROOT) && bash tools/poppy_bench.sh

four-state:
	@cd $(PROJECT_ROOT) && tools/poppy_four_state.sh $(BUILD)/four_state/rtl

# the spare cells of each routed level against the specification's section
# "Spare cells"
SPARE_TOP_DEF ?= $(FINAL_TOP_DEF)
SPARE_PORT_DEF ?= $(FINAL_PORT_DEF)
spare_check = mkdir -p $(REPORTS) && cd $(PROJECT_ROOT) && LEVEL=$(1) DEF=$(2) MACROS="$(call macros,$(1))" \
	$(if $(filter drd_top,$(1)),PORT_LEF=$(BUILD)/drd_port/abstract/drd_port.lef) \
	$(ROUTER) -exit scripts/spare_check.tcl > $(3) 2>&1; code=$$?; \
	grep -E "^(check|FAIL|spare)" $(3); grep -q "^spare_check $(1): PASS" $(3) && [ $$code -eq 0 ]
# outline and every pin of each routed level as releases 1.0 and 1.1 had
# them (flow/LEVEL/pins.txt), so that a chip floorplan takes this release
# without change
pins:
	@cd $(PROJECT_ROOT) && status=0; \
	python3 scripts/pin_table.py $(FINAL_PORT_DEF) flow/drd_port/pins.txt || status=1; \
	python3 scripts/pin_table.py $(FINAL_TOP_DEF) flow/drd_top/pins.txt || status=1; \
	exit $$status

# and the slack of the paths that a patch joins, held to release 3.0's
# shares (flow/LEVEL/spare_reach.txt) and listed inputs
# (flow/drd_top/patch_inputs.txt)
spare_slack = cd $(PROJECT_ROOT) && LEVEL=$(1) DEF=$(2) SPEF=$(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef \
	PORT_VIEWS=$(BUILD)/drd_port/abstract $(ROUTER) -exit scripts/spare_slack.tcl > $(4) 2>&1; code=$$?; \
	grep -E "^(FAIL|spare_slack)|^Error|\[ERROR" $(4); grep -q "^spare_slack $(1) every register" $(4) && [ $$code -eq 0 ]
spares:
	@status=0; \
	$(call spare_check,drd_port,$(SPARE_PORT_DEF),$(REPORTS)/spares_port.log) || status=1; \
	$(call spare_check,drd_top,$(SPARE_TOP_DEF),$(REPORTS)/spares_top.log) || status=1; \
	$(call spare_slack,drd_port,$(SPARE_PORT_DEF),drd_port,$(REPORTS)/spare_slack_port.log) || status=1; \
	$(call spare_slack,drd_top,$(SPARE_TOP_DEF),$(TOP_SIGNOFF),$(REPORTS)/spare_slack_top.log) || status=1; \
	exit $$status

# every check, each run even when one before it fails
targets:
	@passed=0; failed=0; \
	for check in $(TARGET_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "targets: $$check failed"; fi; \
	done; \
	echo "targets: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each check must fail on its bad input
must_fail = if $(1); then echo "$(2): the check passed a bad input"; exit 1; fi; echo "$(2): fails as it must"

targets-cases:
	@$(call must_fail,$(call target_check,flat_timing,$(BAD_FLAT) CORNER=slow MODE=func,$(BUILD)/cases/flat_timing.log),flat_timing)
	@$(call must_fail,$(call target_check,flat_timing,$(FINAL_FLAT) REPORTS=$(BUILD)/cases/reports SETUP_FLOOR=9.0 CORNER=slow MODE=func,$(BUILD)/cases/flat_timing_floor.log),flat_timing_floor); \
		grep -q "^FAIL flat_slow_func: setup slack .* below the floor of 9.000 ns$$" $(BUILD)/cases/flat_timing_floor.log || { echo "flat_timing_floor: failed without the floor's FAIL line"; exit 1; }
	@$(call must_fail,$(call target_check,clock_targets,$(BAD_FLAT) CORNER=slow MODE=func,$(BUILD)/cases/clock_targets.log),clock_targets)
	@$(call must_fail,$(call target_check,scan_enable,$(FINAL_FLAT) SCAN_EN_ARRIVAL=0.5 CORNER=slow MODE=shift,$(BUILD)/cases/scan_enable.log),scan_enable); \
		grep -q "^FAIL scan_enable slow: scan_en reaches .* later than 0.500 ns$$" $(BUILD)/cases/scan_enable.log || { echo "scan_enable: failed without the arrival's FAIL line"; exit 1; }
	@$(call must_fail,$(call target_check,trunk_report,$(BAD_FLAT) CORNER=slow MODE=func,$(BUILD)/cases/trunk_report.log),trunk_report)
	@$(call must_fail,$(call target_check,gated_share,$(BAD_FLAT) CORNER=slow MODE=func,$(BUILD)/cases/gated_share.log),gated_share)
	@$(call must_fail,$(call target_check,trunk_report,$(LEAF_FLAT) CORNER=slow MODE=func,$(BUILD)/cases/trunk_report_leaf.log),trunk_report_leaf); \
		grep -qF "FAIL trunk slow: no regional gate u_bank_gate.u_cell" $(BUILD)/cases/trunk_report_leaf.log \
		&& grep -qE "^FAIL trunk slow: gating setup slack -.* on gen_window\[0\]\.u_window_control\.u_clock_gate\.u_cell$$" $(BUILD)/cases/trunk_report_leaf.log \
		|| { echo "trunk_report_leaf: failed without the case's FAIL lines"; exit 1; }
	@$(call must_fail,$(call target_check,gated_share,$(LEAF_FLAT) CORNER=slow MODE=func,$(BUILD)/cases/gated_share_leaf.log),gated_share_leaf); \
		grep -q "^FAIL gated_share: " $(BUILD)/cases/gated_share_leaf.log || { echo "gated_share_leaf: failed without a FAIL line"; exit 1; }
	@cd $(PROJECT_ROOT) && scripts/power_activity.sh tests/cases/flat_bad_top.v tests/cases/flat_bad_port.v $(BUILD)/cases/power
	@$(call must_fail,$(call target_check,idle_power,$(BAD_FLAT) $(call activity,$(BUILD)/cases/power) CORNER=slow MODE=func,$(BUILD)/cases/idle_power.log),idle_power)
	@$(call must_fail,$(call target_check,idle_power,$(FINAL_FLAT) REPORTS=$(BUILD)/cases/reports WORKLOAD_SAIF=$(BUILD)/power/final/workload.saif IDLE_SAIF=$(BUILD)/power/final/workload.saif SAIF_SCOPE=power_tb/bench/dut CORNER=slow MODE=func,$(BUILD)/cases/idle_power_cap.log),idle_power_cap); \
		grep -q "^FAIL idle_power: .* above the cap of 3.68 mW$$" $(BUILD)/cases/idle_power_cap.log || { echo "idle_power_cap: failed without the cap's FAIL line"; exit 1; }
	@$(call must_fail,$(call target_check,utilization,LEVEL=drd_port DEF=tests/cases/utilization_sparse_port.def MACROS="$(PORT_MACROS)",$(BUILD)/cases/utilization.log),utilization)
	@$(call must_fail,$(call target_check,utilization,LEVEL=drd_port DEF=tests/cases/utilization_dense_port.def MACROS="$(PORT_MACROS)",$(BUILD)/cases/utilization_dense.log),utilization_dense)
	@$(call must_fail,cd $(PROJECT_ROOT) && ROUTER=$(ROUTER) scripts/scan_shift.sh tests/cases/flat_bad_top.v tests/cases/flat_bad_port.v $(BUILD)/cases/scan,scan_shift)
	@mkdir -p $(BUILD)/cases/four_state && cp $(PROJECT_ROOT)/rtl/top/drd_report_store.sv $(BUILD)/cases/four_state/ \
		&& patch -s $(BUILD)/cases/four_state/drd_report_store.sv $(PROJECT_ROOT)/tests/cases/four_state_no_reset.patch
	@$(call must_fail,cd $(PROJECT_ROOT) && tools/poppy_four_state.sh $(BUILD)/cases/four_state $(BUILD)/cases/four_state/drd_report_store.sv,four_state)
	@mkdir -p $(BUILD)/cases && cd $(PROJECT_ROOT) && DEF=$(SPARE_TOP_DEF) SPEF=$(BUILD)/signoff/$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		PORT_VIEWS=$(BUILD)/drd_port/abstract OUT=$(BUILD)/cases/spare_slow_top.def $(ROUTER) -exit tests/cases/spare_slow_top.tcl \
		> $(BUILD)/cases/spare_slow_top.log 2>&1 && grep "^slowed " $(BUILD)/cases/spare_slow_top.log
	@$(call must_fail,$(call spare_slack,drd_top,$(BUILD)/cases/spare_slow_top.def,$(TOP_SIGNOFF),$(BUILD)/cases/spare_slack_top.log),spare_slack); \
		pin=$$(sed -n 's/^slowed \(.*\) from .*/\1/p' $(BUILD)/cases/spare_slow_top.log); \
		grep -qF "FAIL spare_slack drd_top: $$pin slack " $(BUILD)/cases/spare_slack_top.log \
		|| { echo "spare_slack: failed without the slowed input's FAIL line"; exit 1; }

# [power] sources of each level's sign-off configuration, printed from the
# routed level
.PHONY: feed-points case-supply
feed-points:
	@for level in drd_port drd_top; do \
		echo "# $$level"; \
		cd $(PROJECT_ROOT) && LEVEL=$$level $(ROUTER) -exit scripts/feed_points.tcl 2>&1 | grep -E "^(sources|  \[|\]|FAIL)"; \
	done

# the bad case of the SRAM supply check, from the partition's floorplan
case-supply:
	cd $(PROJECT_ROOT) && RESULTS=$(call results,drd_port) $(ROUTER) -exit tests/cases/floorplan_supply_port.tcl

# area by kind of each routed level, for the specification's section
# "Area": the instances of every saved stage, then the routed cells with
# their slack and trees, then the breakdown (runs area-1 and area-3)
AREA_STAGES := 1_synth 2_1_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route_unrepaired 5_2_route 6_final
.PHONY: area-breakdown
area-breakdown:
	@mkdir -p $(REPORTS)/area/stages; status=0; \
	for level in drd_port drd_top; do \
		results=$(BUILD)/$$level/flow/results/ihp-sg13g2/$$level/base; \
		for stage in $(AREA_STAGES); do \
			cd $(PROJECT_ROOT) && ODB=$$results/$$stage.odb OUT=$(REPORTS)/area/stages/$$level.$$stage.txt \
				$(ROUTER) -exit scripts/stage_cells.tcl > $(REPORTS)/area/stages/$$level.$$stage.log 2>&1 \
				|| { echo "area-breakdown: no stage $$stage of $$level"; status=1; }; \
		done; \
		cd $(PROJECT_ROOT) && LEVEL=$$level DEF=$(BUILD)/$$level/final.def SPEF=$$results/6_final.spef \
			PORT_VIEWS=$(BUILD)/drd_port/abstract OUT=$(REPORTS)/area/$$level.cells.tsv \
			$(ROUTER) -exit scripts/area_cells.tcl > $(REPORTS)/area/$$level.cells.log 2>&1 \
			|| { echo "area-breakdown: $$level not timed"; tail -5 $(REPORTS)/area/$$level.cells.log; status=1; }; \
		cd $(PROJECT_ROOT) && python3 scripts/area_breakdown.py $$level $(REPORTS)/area/$$level.cells.tsv $(REPORTS)/area/stages \
			$(BUILD)/$$level/final.v $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef 0.402 > $(REPORTS)/area/$$level.txt \
			|| { cat $(REPORTS)/area/$$level.txt; status=1; }; \
		grep -E "^(area_breakdown|group)" $(REPORTS)/area/$$level.txt; \
	done; exit $$status
