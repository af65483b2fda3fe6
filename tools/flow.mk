FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(PROJECT_ROOT)/build
THREADS := 8
export FLOW_HOME PDK_ROOT PROJECT_ROOT

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
VIEWER := openroad
SIGNOFF := signoff

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PORT_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist

PORT_RTL := $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/port/*.sv)
TOP_RTL := $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/top/*.sv) $(PROJECT_ROOT)/rtl/port/drd_port.sv

results = $(BUILD)/$(1)/flow/results/ihp-sg13g2/$(1)/base
macros = $(if $(filter drd_port,$(1)),$(PORT_MACROS),$(TOP_MACROS))

# the router's tree builder trades skew for slack unless it is bounded
export CTS_EXTRA_ARGS := -max_skew 0.15

# the stock flow takes the netlist and constraints as its synthesis results
# and must never try to remake them
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

.PHONY: synth-port place-port abstract-port equivalence-port early-port picture-port
.PHONY: synth-top place-top early-top picture-top
.PHONY: cts-port route-port final-port cts-top route-top final-top
.PHONY: check-floorplan check-floorplan-port check-floorplan-top check-cases

# synthesis
$(BUILD)/drd_port/synth/drd_port.v: $(PORT_RTL) $(PROJECT_ROOT)/constraints/drd_port/func.sdc $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(SYNTHESIS) --run-record $(@D)/run.json tools/synth.tcl drd_port $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells" $(@D)/synth.log

$(BUILD)/drd_top/synth/drd_top.v: $(TOP_RTL) $(PROJECT_ROOT)/constraints/drd_top/func.sdc $(PROJECT_ROOT)/tools/synth.tcl $(BUILD)/drd_port/abstract/drd_port_slow.lib
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(SYNTHESIS) --run-record $(@D)/run.json tools/synth.tcl drd_top $(@D) $(BUILD)/drd_port/abstract/drd_port_slow.lib > $(@D)/synth.log 2>&1 \
		|| { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells" $(@D)/synth.log

$(BUILD)/drd_port/outline.mk: $(BUILD)/drd_port/synth/drd_port.v $(PROJECT_ROOT)/flow/scripts/outline.tcl $(PROJECT_ROOT)/flow/drd_port/pins.txt
	KEEP_OUTLINE=$(PROJECT_ROOT)/flow/drd_port/pins.txt tclsh $(PROJECT_ROOT)/flow/scripts/outline.tcl drd_port $(BUILD)/drd_port/synth/cells.txt $@

$(BUILD)/drd_top/outline.mk: $(BUILD)/drd_top/synth/drd_top.v $(PROJECT_ROOT)/flow/scripts/outline.tcl $(PROJECT_ROOT)/flow/drd_top/pins.txt $(BUILD)/drd_port/abstract/drd_port.lef
	KEEP_OUTLINE=$(PROJECT_ROOT)/flow/drd_top/pins.txt tclsh $(PROJECT_ROOT)/flow/scripts/outline.tcl drd_top $(BUILD)/drd_top/synth/cells.txt $@ $(BUILD)/drd_port/placed.def

# a new netlist or constraints file restarts the flow at its first stage,
# a changed hook of a level at that level's stage
FLOORPLAN_HOOKS_drd_port := scan_swap.tcl tracks.tcl routing.tcl macros_port.tcl rows.tcl pdn.tcl
FLOORPLAN_HOOKS_drd_top := scan_swap.tcl tracks.tcl routing.tcl macros_top.tcl rows.tcl rows_top.tcl pdn.tcl pdn_join.tcl
PLACE_HOOKS_drd_port := scan_stitch.tcl pins_port.tcl pins_keep.tcl placed_nets.tcl shared_ties.tcl spares.tcl spare_kinds.tcl place_repair.tcl
PLACE_HOOKS_drd_top := scan_stitch.tcl pins_top.tcl pins_keep.tcl port_buffers.tcl placed_nets.tcl sram_registers.tcl shared_ties.tcl wide_trees.tcl spares.tcl spare_kinds.tcl place_repair.tcl
CTS_HOOKS_drd_port := tree_port.tcl post_cts.tcl
CTS_HOOKS_drd_top := trunk.tcl ports_top.tcl balance_top.tcl patch_room.tcl spare_kinds.tcl

define handover
$(call results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

$(call results,$(1))/1_2_yosys.sdc: $(PROJECT_ROOT)/constraints/$(1)/flow.sdc $(PROJECT_ROOT)/constraints/$(1)/func.sdc \
		$(wildcard $(PROJECT_ROOT)/constraints/$(1)/patch.sdc $(PROJECT_ROOT)/flow/$(1)/patch_inputs.txt)
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

$(call results,$(1))/floorplan.stamp: $(PROJECT_ROOT)/flow/$(1)/config.mk $(BUILD)/$(1)/outline.mk \
		$(addprefix $(PROJECT_ROOT)/flow/scripts/,$(FLOORPLAN_HOOKS_$(1)))
	mkdir -p $$(@D)
	rm -f $$(@D)/2_1_floorplan.odb
	touch $$@

$(call results,$(1))/place.stamp: $(addprefix $(PROJECT_ROOT)/flow/scripts/,$(PLACE_HOOKS_$(1)))
	mkdir -p $$(@D)
	rm -f $$(@D)/3_1_place_gp_skip_io.odb
	touch $$@

$(call results,$(1))/cts.stamp: $(addprefix $(PROJECT_ROOT)/flow/scripts/,$(CTS_HOOKS_$(1)))
	mkdir -p $$(@D)
	rm -f $$(@D)/4_1_cts.odb
	touch $$@

$(call results,$(1))/route.stamp: $(PROJECT_ROOT)/flow/scripts/global_route.tcl $(PROJECT_ROOT)/tools/eco_route.tcl
	mkdir -p $$(@D)
	rm -f $$(@D)/5_1_grt.odb
	touch $$@
endef
$(eval $(call handover,drd_port))
$(eval $(call handover,drd_top))

synth-port: $(addprefix $(call results,drd_port)/,1_2_yosys.v 1_2_yosys.sdc floorplan.stamp place.stamp)
synth-top: $(addprefix $(call results,drd_top)/,1_2_yosys.v 1_2_yosys.sdc floorplan.stamp place.stamp)

# placement, its views and the checks that every landing must pass
define place_level
	$(call orfs,$(1)) place
	cd $(PROJECT_ROOT) && LEVEL=$(1) RESULTS=$(call results,$(1)) OUT=$(BUILD)/$(1) MACROS="$(call macros,$(1))" \
		$(ROUTER) -exit flow/scripts/export_placed.tcl > $(BUILD)/$(1)/export_placed.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/export_placed.log; exit 1; }
	grep -E "^(wns|tns|worst)" $(BUILD)/$(1)/reports/placed_summary.txt
	cd $(PROJECT_ROOT) && for mode in func shift; do \
		LEVEL=$(1) MODE=$$mode RESULTS=$(call results,$(1)) MACROS="$(call macros,$(1))" \
			MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(if $(filter drd_port,$(1)),Metal5,TopMetal1) \
			$(ROUTER) -exit scripts/check_placed.tcl > $(BUILD)/$(1)/check_placed_$$mode.log 2>&1; \
		status=$$?; \
		grep -E "^(check|FAIL)" $(BUILD)/$(1)/check_placed_$$mode.log; \
		if grep -E "STA-[0-9]+.*(not found|does nothing)" $(BUILD)/$(1)/check_placed_$$mode.log; then status=1; fi; \
		[ $$status -eq 0 ] || exit 1; \
	done
	cd $(PROJECT_ROOT) && RESULTS=$(call results,$(1)) REPORT=$(BUILD)/$(1)/reports/placed_routability.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(if $(filter drd_port,$(1)),Metal5,TopMetal1) \
		$(ROUTER) -exit tools/routability.tcl > $(BUILD)/$(1)/routability.log 2>&1; \
		status=$$?; grep -E "^check" $(BUILD)/$(1)/routability.log; exit $$status
endef

place-port: synth-port
	$(call place_level,drd_port)

place-top: synth-top
	$(call place_level,drd_top)

# pictures of the placed levels
picture-port picture-top: picture-%:
	$(eval level := $(if $(filter port,$*),drd_port,drd_top))
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LEVEL=$(level) OUT=$(BUILD)/$(level) MACROS="$(call macros,$(level))" \
		$(VIEWER) -exit flow/scripts/picture.tcl > $(BUILD)/$(level)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$(level)/picture.log; exit 1; }
	ls -l $(BUILD)/$(level)/placed.png

# floorplan and scan targets, held on the placed DEF
check-floorplan: check-floorplan-port check-floorplan-top

check-floorplan-port check-floorplan-top: check-floorplan-%:
	$(eval level := $(if $(filter port,$*),drd_port,drd_top))
	cd $(PROJECT_ROOT) && LEVEL=$(level) DEF=$(BUILD)/$(level)/placed.def MACROS="$(call macros,$(level))" \
		$(ROUTER) -exit scripts/check_floorplan.tcl > $(BUILD)/$(level)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(check|FAIL|LISTED|PASS|region|chain|west|south|north|central)" $(BUILD)/$(level)/check_floorplan.log; \
	cd $(PROJECT_ROOT) && LEVEL=$(level) DEF=$(BUILD)/$(level)/placed.def MACROS="$(call macros,$(level))" \
		$(if $(filter drd_top,$(level)),PORT_LEF=$(BUILD)/drd_port/abstract/drd_port.lef) \
		$(ROUTER) -exit scripts/spare_check.tcl > $(BUILD)/$(level)/spare_check.log 2>&1 || status=1; \
	grep -E "^(check|FAIL|spare)" $(BUILD)/$(level)/spare_check.log; \
	grep -q "^spare_check $(level): PASS" $(BUILD)/$(level)/spare_check.log || status=1; \
	python3 scripts/pin_table.py $(BUILD)/$(level)/placed.def flow/$(level)/pins.txt || status=1; \
	exit $$status

# each own check must fail on its bad cases
check-cases:
	mkdir -p $(BUILD)/cases
	cd $(PROJECT_ROOT) && for case in tests/cases/spare_*_port.def; do \
		log=$(BUILD)/cases/$$(basename $$case .def).log; \
		if LEVEL=drd_port DEF=$$case MACROS="$(PORT_MACROS)" $(ROUTER) -exit scripts/spare_check.tcl > $$log 2>&1; then \
			echo "$$case: the spare check passed a bad layout"; exit 1; \
		fi; \
		while read -r line; do \
			grep -qxF -- "$$line" $$log || { echo "$$case: no '$$line'"; exit 1; }; \
		done < $${case%.def}.fail || exit 1; \
		echo "$$case: the spare check fails on the bad case as it must"; \
		grep "^FAIL" $$log | grep -v "spare_distance" | head -6; \
	done
	awk '/^    - rpt_valid / { pin = 1 } pin && $$0 ~ /PLACED|FIXED/ { sub(/(PLACED|FIXED) \( [0-9]+/, "FIXED ( 480" ) } pin && /;$$/ { pin = 0 } { print }' \
		$(BUILD)/drd_top/placed.def > $(BUILD)/cases/moved_pin_top.def
	@if python3 scripts/pin_table.py $(BUILD)/cases/moved_pin_top.def flow/drd_top/pins.txt > $(BUILD)/cases/moved_pin_top.log; then \
		echo "moved_pin_top.def: the pin check passed a moved pin"; exit 1; \
	fi; grep -m3 "rpt_valid\|FAIL" $(BUILD)/cases/moved_pin_top.log; echo "moved_pin_top.def: the pin check fails on the bad case as it must"
	@basic=$$(grep -oE "^ *- spare_b[0-9]+_" $(BUILD)/drd_top/placed.def | sort -u | wc -l); \
	sed -e '/^export SPARE_BASIC_FILL/d' -e "s/^export SPARE_EXPECT = control \([0-9]*\) basic [0-9]*/export SPARE_EXPECT = control \1 basic $$((basic - 1))/" \
		flow/drd_top/config.mk > $(BUILD)/cases/spare_nofill_top.mk; \
	if cd $(PROJECT_ROOT) && LEVEL=drd_top DEF=$(BUILD)/drd_top/placed.def MACROS="$(TOP_MACROS)" PORT_LEF=$(BUILD)/drd_port/abstract/drd_port.lef \
		SPARE_CONFIG=$(BUILD)/cases/spare_nofill_top.mk $(ROUTER) -exit scripts/spare_check.tcl > $(BUILD)/cases/spare_nofill_top.log 2>&1; then \
		echo "spare_nofill_top: the spare check passed a basic cluster beyond the grid without SPARE_BASIC_FILL"; exit 1; \
	fi; \
	grep -qxF "FAIL spare_kinds: $$basic basic clusters, the derivation gives $$((basic - 1))" $(BUILD)/cases/spare_nofill_top.log \
		|| { echo "spare_nofill_top: the check failed without the basic count's FAIL line"; grep "^FAIL" $(BUILD)/cases/spare_nofill_top.log | head -5; exit 1; }; \
	echo "spare_nofill_top: the spare check fails on a basic cluster beyond the grid without SPARE_BASIC_FILL, as it must"
	cd $(PROJECT_ROOT) && for case in tests/cases/floorplan_*.def; do \
		level=$$(sed -n 's/^DESIGN \(drd_[a-z]*\) ;/\1/p' $$case); \
		log=$(BUILD)/cases/$$(basename $$case .def).log; \
		if LEVEL=$$level DEF=$$case PARTITION_DEF=tests/cases/scan_port.def MACROS="$(PORT_MACROS) $(TOP_MACROS)" \
			$(ROUTER) -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "$$case: the check passed a bad layout"; exit 1; \
		fi; \
		expected=$${case%.def}.fail; \
		if [ -f $$expected ]; then \
			while read -r line; do \
				grep -qxF -- "$$line" $$log || { echo "$$case: the check failed without '$$line'"; exit 1; }; \
			done < $$expected; \
			echo "$$case: fails as it must"; cat $$expected; \
		else \
			echo "$$case: fails as it must"; grep -m4 "^FAIL" $$log; \
		fi; \
	done
	cd $(PROJECT_ROOT) && for case in tests/cases/outline_*.verdict; do \
		name=$$(basename $$case .verdict); \
		cells=tests/cases/outline_$$(echo $$name | cut -d_ -f2)_cells.txt; \
		pending=tests/cases/outline_$$(echo $$name | cut -d_ -f3).pending; \
		log=$(BUILD)/cases/$$name.log; \
		LEVEL=drd_port DEF=tests/cases/outline_port.def MACROS="$(PORT_MACROS)" SYNTH_CELLS=$$cells PENDING=$$pending \
			$(ROUTER) -exit scripts/check_floorplan.tcl > $$log 2>&1; \
		grep -E "^(check|FAIL|LISTED) (utilization|outline_sizing)" $$log > $$log.verdict; \
		diff $$case $$log.verdict > /dev/null || { echo "$$name: the utilization verdict differs from $$case"; cat $$log.verdict; exit 1; }; \
		echo "$$name: reports as it must"; cat $$case; \
	done
	cd $(PROJECT_ROOT) && for case in tests/cases/constraints_*_port.sdc; do \
		log=$(BUILD)/cases/$$(basename $$case .sdc).log; \
		LEVEL=drd_port MODE=func SDC=$$case RESULTS=$(call results,drd_port) MACROS="$(PORT_MACROS)" \
			$(ROUTER) -exit scripts/check_placed.tcl > $$log 2>&1; \
		status=$$?; \
		if grep -E "STA-[0-9]+.*(not found|does nothing)" $$log; then status=1; fi; \
		if [ $$status -eq 0 ]; then echo "$$case: the check passed bad constraints"; exit 1; fi; \
		echo "$$case: fails as it must"; grep -m4 "^FAIL" $$log; \
	done

# clock tree, routing and the final views
define finish_level
cts-$(2): place-$(2) $(call results,$(1))/cts.stamp
	$$(call orfs,$(1)) cts

route-$(2): cts-$(2) $(call results,$(1))/route.stamp
	$$(call orfs,$(1)) route

final-$(2): route-$(2)
	$$(call orfs,$(1)) finish
	cp $(call results,$(1))/6_final.def $(BUILD)/$(1)/final.def
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call results,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=final MACROS="$(call macros,$(1))" \
		$(VIEWER) -exit flow/scripts/picture.tcl > $(BUILD)/$(1)/picture_final.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/picture_final.log; exit 1; }
endef
$(eval $(call finish_level,drd_port,port))
$(eval $(call finish_level,drd_top,top))

# partition views: each corner in a run of its own and from constraints
# without driving cells, which the views would count into every arc. From
# the routed partition each corner reads the parasitics that sign-off
# extracted for it (maximum RC at the slow corner, minimum at the fast),
# so the top is built and signed off against the views that match the
# partition's own sign-off; the placed partition of CI has none
ABSTRACT_STAGE ?= 6_final
ABSTRACT_FROM = $(call results,drd_port)/$(ABSTRACT_STAGE)
ABSTRACT_SIGNED = $(filter 6_final,$(ABSTRACT_STAGE))
$(BUILD)/drd_port/abstract/drd_port_slow.lib $(BUILD)/drd_port/abstract/drd_port.lef &: $(ABSTRACT_FROM).odb $(ABSTRACT_FROM).sdc \
		$(if $(ABSTRACT_SIGNED),$(BUILD)/signoff/drd_port/report.json)
	mkdir -p $(BUILD)/drd_port/abstract
	grep -v "^set_driving_cell" $(ABSTRACT_FROM).sdc > $(call results,drd_port)/7_abstract.sdc
	cp $(ABSTRACT_FROM).odb $(call results,drd_port)/7_abstract.odb
	rm -f $(call results,drd_port)/7_abstract.spef
	$(if $(ABSTRACT_SIGNED),cd $(PROJECT_ROOT) && scripts/handoff_signed.sh drd_port build/drd_port/final.def)
	for corner in slow typ fast; do \
		if [ -n "$(ABSTRACT_SIGNED)" ]; then \
			case $$corner in slow) name=slow_1p08V_125C;; typ) name=typ_1p20V_25C;; fast) name=fast_1p32V_m40C;; esac; \
			cp $(BUILD)/signoff/drd_port/parasitics/$$name.spef $(call results,drd_port)/7_abstract.spef || exit 1; \
		fi; \
		$(call orfs,drd_port) do-generate_abstract ABSTRACT_SOURCE=7_abstract CORNERS=$$corner || exit 1; \
		cp $(call results,drd_port)/drd_port_$$corner.lib $(BUILD)/drd_port/abstract/; \
	done
	tclsh $(PROJECT_ROOT)/flow/scripts/abstract_lef.tcl $(call results,drd_port)/drd_port.lef $(BUILD)/drd_port/abstract/drd_port.lef

abstract-port: $(BUILD)/drd_port/abstract/drd_port_slow.lib

# equivalence of the placed partition: the checker refuses linked paths and
# inputs in its own folder, so it runs in the real folder with its inputs
# one level down, scan outputs off both sides and scan_en held at 0
EQ_DIR = $(realpath $(BUILD))/drd_port/eqcheck
PORT_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(PORT_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
equivalence-port: place-port
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(PROJECT_ROOT) && $(SYNTHESIS) ref --top drd_port --names slang \
		$(addprefix --lib ,$(PORT_SLOW_LIBS)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v \
		rtl/common/drd_pkg.sv $(filter-out %/drd_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/port/*.sv)
	tclsh $(PROJECT_ROOT)/tools/drop_output.tcl $(BUILD)/drd_port/placed.v scan_out $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/drd_port/synth/stages $(EQ_DIR)/in/stages
	libs=$$(printf "'%s', " $(PORT_SLOW_LIBS) | sed 's/, $$//'); \
		sed "s|@SLOW_LIBS@|$$libs|" $(PROJECT_ROOT)/tools/eqcheck_port.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# early sign-off of the constraints and taps on each placed level
early-port: place-port
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_port.toml --early $(BUILD)/drd_port/placed.def

early-top: place-top
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_top.toml --early $(BUILD)/drd_top/placed.def

# hand-off views of both levels, for a chip team that has the kit and none
# of this machine: build/handoff/LEVEL[.MODE][.CORNER].KIND and MANIFEST.tsv
# (doc/integration.rst, "Hand-off views"). The layouts are copied from the
# last final stage: calling the final stage again streams the GDS anew, and
# its new bytes no longer match the sign-off reports. The parasitics are
# those that sign-off extracted and timed, so sign-off must have run on
# these layouts: each layout's sha256 is checked against its report.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := drd_port drd_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

# the top whose views are handed off and timed. TOP_BUILD is relative to
# the project's root because sign-off's report names the layout's files
# that way
TOP_BUILD ?= build/drd_top
TOP_VARIANT ?= base
TOP_SIGNOFF ?= drd_top
$(if $(filter /%,$(TOP_BUILD)),$(error TOP_BUILD must be relative to the project's root))
TOP_LAYOUT := $(PROJECT_ROOT)/$(TOP_BUILD)
TOP_RESULTS := $(BUILD)/drd_top/flow/results/ihp-sg13g2/drd_top/$(TOP_VARIANT)
layout_of = $(if $(filter drd_top,$(1)),$(TOP_BUILD),build/$(1))
signoff_of = $(if $(filter drd_top,$(1)),$(TOP_SIGNOFF),$(1))

# release of each level's layout, for the manifest
PORT_RELEASE := 4.0
TOP_RELEASE := 5.0

# sign-off's corner names, which name its parasitics
signoff_corner = $(patsubst $(1):%,%,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C))
level_views = $(if $(filter drd_top,$(1)),$(TOP_ABSTRACT),$(BUILD)/drd_port/abstract)
# the commit, with a note when the worktree differs from it other than in
# the run record that sign-off's --record writes
HANDOFF_COMMIT = $(shell cd $(PROJECT_ROOT) && git rev-parse HEAD)$(shell cd $(PROJECT_ROOT) && \
	n=$$(git status --porcelain -- . ':!runs/signoff.csv' | wc -l) && [ $$n -gt 0 ] && echo " (worktree dirty: $$n paths)")
HANDOFF_ENV = cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
# every view is made again when the commit, the worktree's state or the
# top's source changes, so that the manifest names what each view was built
# from
HANDOFF_STAMP := $(HANDOFF)/.commit
HANDOFF_SOURCE = $(HANDOFF_COMMIT); top $(TOP_BUILD), variant $(TOP_VARIANT), sign-off $(TOP_SIGNOFF)
.PHONY: handoff-commit
handoff-commit:
$(HANDOFF_STAMP): handoff-commit
	@mkdir -p $(@D)
	@echo "$(HANDOFF_SOURCE)" | cmp -s - $@ || echo "$(HANDOFF_SOURCE)" > $@

# the top's own views, made as the partition's are: each corner in a run of
# its own, from the flow's final constraints without driving cells, which
# the views would count into every arc. Each corner reads sign-off's
# parasitics of that corner, the maximum RC at the slow one and the minimum
# at the fast one, not the flow's single nominal extraction, with which the
# slow view's clock-to-output came out up to 0.36 ns short on the last
# signed-off layout.
# The abstract's supply pins then get the partitions' TopMetal1 straps too,
# which the top joins on their tracks and which its obstruction would
# otherwise hide from the chip's grid.
# The database must be the one whose final DEF was signed off, or the
# models and the netlists would describe different layouts.
TOP_ABSTRACT := $(TOP_LAYOUT)/abstract
TOP_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ABSTRACT)/drd_top_$(corner).lib) $(TOP_ABSTRACT)/drd_top.lef

$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.def \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/drd_top.$(corner).spef) \
		$(TOP_LAYOUT)/final.def $(BUILD)/drd_port/abstract/drd_port.lef \
		$(PROJECT_ROOT)/scripts/handoff_top_lef.tcl $(PROJECT_ROOT)/scripts/handoff_libs.tcl
	cmp -s $(TOP_RESULTS)/6_final.def $(TOP_LAYOUT)/final.def \
		|| { echo "abstract-top: $(TOP_BUILD)/final.def is not the final DEF of flow variant $(TOP_VARIANT)"; exit 1; }
	mkdir -p $(TOP_ABSTRACT)
	awk 'held != "" { if ($$0 ~ /^ *-from \[get_ports \{scan_en\}\]$$/) { held = ""; next } print held; held = "" } \
		/^set_false_path\\$$/ { held = $$0; next } !/^set_driving_cell/ { print }' \
		$(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/7_abstract.sdc
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/7_abstract.odb
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF)/drd_top.$$corner.spef $(TOP_RESULTS)/7_abstract.spef; \
		$(call orfs,drd_top) FLOW_VARIANT=$(TOP_VARIANT) do-generate_abstract ABSTRACT_SOURCE=7_abstract CORNERS=$$corner \
			> $(TOP_ABSTRACT)/abstract_$$corner.log 2>&1 || { tail -20 $(TOP_ABSTRACT)/abstract_$$corner.log; exit 1; }; \
		cp $(TOP_RESULTS)/drd_top_$$corner.lib $(TOP_ABSTRACT)/; \
	done
	$(HANDOFF_ENV) LEF_IN=$(TOP_RESULTS)/drd_top.lef LEF_OUT=$(TOP_ABSTRACT)/drd_top.lef DEF=$(TOP_LAYOUT)/final.def \
		PORT_VIEWS=$(BUILD)/drd_port/abstract $(VIEWER) -no_init -no_splash -exit scripts/handoff_top_lef.tcl \
		> $(TOP_ABSTRACT)/lef.log 2>&1 || { tail -20 $(TOP_ABSTRACT)/lef.log; exit 1; }
	grep "^handoff_top_lef" $(TOP_ABSTRACT)/lef.log

abstract-top: $(TOP_VIEWS)

# layouts, and sign-off's parasitics of each corner, once sign-off's report
# names this layout
define handoff_level
$(HANDOFF)/$(1).gds: $(PROJECT_ROOT)/$(2)/final.gds $(PROJECT_ROOT)/$(2)/final.def $(BUILD)/signoff/$(3)/report.json $(HANDOFF_STAMP)
	mkdir -p $$(@D)
	cd $(PROJECT_ROOT) && scripts/handoff_signed.sh $(3) $(2)/final.gds $(2)/final.def
	cp $(PROJECT_ROOT)/$(2)/final.gds $$@

$(HANDOFF)/$(1).%.spef: $(PROJECT_ROOT)/$(2)/final.def $(BUILD)/signoff/$(3)/report.json $(HANDOFF_STAMP)
	mkdir -p $$(@D)
	cd $(PROJECT_ROOT) && scripts/handoff_signed.sh $(3) $(2)/final.def
	cp $(BUILD)/signoff/$(3)/parasitics/$$(call signoff_corner,$$*).spef $$@

# netlists from the routed layout, antenna diodes kept, as the parasitics
# name them
$(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v &: $(PROJECT_ROOT)/$(2)/final.def $(if $(filter drd_top,$(1)),$(BUILD)/drd_port/abstract/drd_port.lef) \
		$(PROJECT_ROOT)/scripts/handoff_netlist.tcl $(PROJECT_ROOT)/scripts/handoff_libs.tcl $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) LEVEL=$(1) DEF=$(2)/final.def PORT_VIEWS=$(BUILD)/drd_port/abstract \
		OUT=$(HANDOFF)/$(1).v PG_OUT=$(HANDOFF)/$(1).pg.v \
		$(VIEWER) -no_init -no_splash -exit scripts/handoff_netlist.tcl > $(HANDOFF)/$(1).netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1).netlist.log; exit 1; }
	grep "^handoff_netlist" $(HANDOFF)/$(1).netlist.log && rm $(HANDOFF)/$(1).netlist.log

$(HANDOFF)/$(1).lef: $(call level_views,$(1))/$(1).lef $(HANDOFF_STAMP)
	mkdir -p $$(@D)
	cp $$< $$@

# each corner's library named after the level and the corner, so that a
# chip team can read every corner in one session; the views that the flow
# reads keep the level's name
$(HANDOFF)/$(1)_%.lib: $(call level_views,$(1))/$(1)_%.lib $(PROJECT_ROOT)/scripts/handoff_liberty.tcl $(HANDOFF_STAMP)
	mkdir -p $$(@D)
	tclsh $(PROJECT_ROOT)/scripts/handoff_liberty.tcl $$< $$@ $(1) $(1)_$$*
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(call layout_of,$(level)),$(call signoff_of,$(level)))))

$(BUILD)/signoff/%/report.json:
	@echo "handoff: no sign-off report $@; the hand-off delivers the parasitics that sign-off timed, so sign-off must run on signoff/$*.toml first"
	@exit 1

# a missing layout or database stops the hand-off with its name
$(BUILD)/%/final.gds $(BUILD)/%/final.def $(BUILD)/%/final.v:
	@echo "handoff: no $@; that level must be routed and finished first"
	@exit 1

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.sdc $(BUILD)/%/6_final.def:
	@echo "handoff: no $@; that flow variant must be routed and finished first"
	@exit 1

# constraints with every figure resolved, one corner and mode a session: the
# committed SDC read as sign-off reads it, on the layout and the corner's
# parasitics, then written back as the timer holds it
define handoff_sdc
$(HANDOFF)/$(1).$(2).$(3).sdc: $(HANDOFF)/$(1).$(3).spef $(PROJECT_ROOT)/$(call layout_of,$(1))/final.def \
		$(PROJECT_ROOT)/constraints/$(1)/$(2).sdc $(if $(filter drd_top,$(1)),$(BUILD)/drd_port/abstract/drd_port_$(3).lib) \
		$(PROJECT_ROOT)/scripts/handoff_sdc.tcl $(PROJECT_ROOT)/scripts/handoff_libs.tcl $(HANDOFF_STAMP)
	$(HANDOFF_ENV) LEVEL=$(1) MODE=$(2) CORNER=$(3) DEF=$(call layout_of,$(1))/final.def SPEF=$(HANDOFF)/$(1).$(3).spef \
		PORT_VIEWS=$(BUILD)/drd_port/abstract OUT=$$@ COMMIT="commit $$(HANDOFF_COMMIT)" \
		$(VIEWER) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$@.log 2>&1 \
		|| { rm -f $$@; tail -20 $$@.log; exit 1; }
	grep "^handoff_sdc" $$@.log && rm $$@.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# the top's placing facts and trunk plan from its routed layout, with the
# feed points of both sign-off configurations checked on its straps
$(HANDOFF)/drd_top.floorplan.txt $(HANDOFF)/drd_top.trunk_plan.txt &: $(TOP_LAYOUT)/final.def \
		$(BUILD)/drd_port/abstract/drd_port.lef $(wildcard $(PROJECT_ROOT)/signoff/*.toml) \
		$(PROJECT_ROOT)/scripts/handoff_layout.tcl $(PROJECT_ROOT)/scripts/handoff_libs.tcl $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) DEF=$(TOP_BUILD)/final.def PORT_VIEWS=$(BUILD)/drd_port/abstract \
		POWER=signoff/$(TOP_SIGNOFF).toml PORT_POWER=signoff/drd_port.toml \
		FLOORPLAN=$(HANDOFF)/drd_top.floorplan.txt TRUNK=$(HANDOFF)/drd_top.trunk_plan.txt COMMIT="commit $(HANDOFF_COMMIT)" \
		$(VIEWER) -no_init -no_splash -exit scripts/handoff_layout.tcl > $(HANDOFF)/layout.log 2>&1 \
		|| { tail -20 $(HANDOFF)/layout.log; exit 1; }
	grep -E "^(handoff_layout|FAIL)" $(HANDOFF)/layout.log && rm $(HANDOFF)/layout.log

# the trunk report of each corner and the scan chains, from the project's
# target scripts, which run them again only if they are missing or older
# than the netlists that they read, or when the top's source changes
$(BUILD)/reports/trunk_slow.txt $(BUILD)/reports/trunk_fast.txt &: $(HANDOFF)/drd_top.v $(HANDOFF)/drd_port.v \
		$(BUILD)/signoff/$(TOP_SIGNOFF)/report.json
	$(MAKE) --no-print-directory trunk-report

$(BUILD)/scan/final/chains.txt: $(TOP_LAYOUT)/final.v $(BUILD)/drd_port/final.v $(HANDOFF_STAMP)
	$(MAKE) --no-print-directory scan-shift

$(HANDOFF)/drd_top.trunk_%.txt: $(BUILD)/reports/trunk_%.txt $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/drd_top.scan_chains.txt: $(BUILD)/scan/final/chains.txt $(HANDOFF_STAMP)
	mkdir -p $(@D)
	{ echo "# scan chains of drd_top as traced through the routed netlists: chain, flip-flops, inverters on the way"; \
		cat $<; } > $@

# the spare cells of each level from its routed layout: cluster, kind,
# place, instance and cell
$(HANDOFF)/drd_port.spares.txt: $(BUILD)/drd_port/final.def $(PROJECT_ROOT)/scripts/spare_map.py $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && python3 scripts/spare_map.py $< $@ "commit $(HANDOFF_COMMIT)"

$(HANDOFF)/drd_top.spares.txt: $(TOP_LAYOUT)/final.def $(PROJECT_ROOT)/scripts/spare_map.py $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && python3 scripts/spare_map.py $< $@ "commit $(HANDOFF_COMMIT)"

$(HANDOFF)/%.rst: $(PROJECT_ROOT)/doc/%.rst $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .lef .v .pg.v \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib .$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))) \
	$(addprefix $(HANDOFF)/drd_top.,trunk_slow.txt trunk_fast.txt trunk_plan.txt floorplan.txt scan_chains.txt) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).spares.txt) \
	$(addprefix $(HANDOFF)/,integration.rst interface.rst specification.rst)

.PHONY: handoff handoff-readback abstract-top signoff signoff-port signoff-top
# with several corners in one session every timing view gets the slow
# corner's clock-to-output, so each level's must be faster at the fast corner
handoff: $(HANDOFF_VIEWS)
	rm -f $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF)/*))
	for level in $(HANDOFF_LEVELS); do \
		$(HANDOFF_ENV) LEVEL=$$level VIEWS=$(HANDOFF) $(VIEWER) -no_init -no_splash -exit scripts/handoff_clock_output.tcl || exit 1; \
	done
	cd $(PROJECT_ROOT) && scripts/handoff_manifest.sh $(HANDOFF) "$(HANDOFF_COMMIT)" \
		drd_port "$(PORT_RELEASE)" $(TOP_SIGNOFF) "$(TOP_RELEASE)"
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views and MANIFEST.tsv in $(HANDOFF)"

# each hand-off SDC read back in plain OpenSTA on the hand-off's netlist,
# parasitics and Liberty, one line a file, logs in build/reports; any error,
# warning in the SDC, warning about an unmatched object or check_setup
# finding fails it. Then each level's Liberty files of every corner are
# read in one session, in which no two libraries may share a name
handoff-readback: $(filter %.sdc %.v %.spef %.lib,$(HANDOFF_VIEWS))
	@cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
		scripts/handoff_readback.sh $(HANDOFF) $(BUILD)/reports "$(HANDOFF_LEVELS)" "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" \
		"$(foreach level,$(HANDOFF_LEVELS),$(call signoff_of,$(level)))"

# the hand-off's own checks on bad inputs: the flow's own timing views,
# whose libraries are all named after the level, and a view that names its
# library a second time
HANDOFF_CASES := $(BUILD)/cases/handoff
.PHONY: handoff-cases
handoff-cases: $(TOP_VIEWS) $(BUILD)/drd_port/abstract/drd_port_slow.lib
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/views
	cp $(BUILD)/drd_port/abstract/drd_port_*.lib $(TOP_ABSTRACT)/drd_top_*.lib $(HANDOFF_CASES)/views/
	@if cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
		READBACK_CASE="bad case, the flow's views whose libraries share the level's name" \
		scripts/handoff_readback.sh $(HANDOFF_CASES)/views $(HANDOFF_CASES) "$(HANDOFF_LEVELS)" "" "$(HANDOFF_CORNERS)"; then \
		echo "handoff_readback: the check passed libraries that share a name"; exit 1; \
	fi; echo "handoff_readback: fails on the bad case as it must"
	sed '2a\  default_operating_conditions : drd_port ;' $(BUILD)/drd_port/abstract/drd_port_slow.lib > $(HANDOFF_CASES)/second_name.lib
	@if tclsh $(PROJECT_ROOT)/scripts/handoff_liberty.tcl $(HANDOFF_CASES)/second_name.lib $(HANDOFF_CASES)/renamed.lib drd_port drd_port_slow; then \
		echo "handoff_liberty: the check passed a second mention of the library"; exit 1; \
	fi; echo "handoff_liberty: fails on the bad case as it must"

# both levels from nothing to GDS, one whole sign-off run at a time, the
# project's own target scripts and the hand-off views; the partition is
# signed off before its views are written, since they take its sign-off
# parasitics. Every step runs even when one before it fails
LEVEL_STEPS = final-port signoff-port abstract-port final-top signoff-top
SIGNOFF_STEPS = $(LEVEL_STEPS) targets formal handoff handoff-readback handoff-cases

signoff:
	rm -rf $(BUILD)/drd_port $(BUILD)/drd_top $(BUILD)/reports $(BUILD)/handoff $(BUILD)/signoff $(BUILD)/cases
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and target script passed"

signoff-port:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_port.toml --record

signoff-top:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_top.toml --record
