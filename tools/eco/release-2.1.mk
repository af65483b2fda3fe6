# release 2.1: the STORE high-water flag as a metal-only ECO on release
# 2.0's routed top. Uses the variables of flow.mk, so it is included after it
include $(PROJECT_ROOT)/flow/drd_top/eco.mk

ECO_SRC := $(BUILD)/eco
ECO_BUILD := $(BUILD)/drd_top_eco
ECO_WORK := $(ECO_BUILD)/work
ECO_START := $(ECO_BUILD)/start
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED := rtl tb model constraints designs
ECO_RESULTS := $(BUILD)/drd_top/flow/results/ihp-sg13g2/drd_top/eco
ECO_FUNCTIONS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_START_COMMIT = $(shell awk -F'\t' '$$1 == "drd_top.v" { print $$6 }' $(PROJECT_ROOT)/$(ECO_START_MANIFEST))

.PHONY: eco-src eco-bench eco-bench-sim eco-bench-release eco-signoff-bench synth-eco eco-start eco-top final-eco signoff-eco

# the patched copy: sources, bench, model and constraints, each patch
# applied in name order
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(PORT_RTL) $(TOP_RTL) $(wildcard $(PROJECT_ROOT)/tb/* $(PROJECT_ROOT)/model/*)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/.patched

# the project's bench on the patched copy, and in the simulator
eco-bench: eco-src
	cd $(ECO_SRC) && bash tb/run.sh

eco-bench-sim: eco-src
	BENCH_ROOT=$(ECO_SRC) bash $(PROJECT_ROOT)/tools/poppy_bench.sh

# the patched bench on release 2.0's RTL: exactly the runs that read STORE
# past 192 reports must fail
eco-bench-release:
	cd $(PROJECT_ROOT) && bash tests/cases/eco_bench_release.sh $(BUILD)/cases/eco_bench_release

# the groups that CI runs on the patched sources
eco-signoff-bench: eco-src
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_top_eco.toml --only lock,design,bench

# the patched RTL synthesized as release 2.0's top was, against the same
# partition views; equivalence compares the ECO's layout with it
$(ECO_BUILD)/synth/drd_top.v: $(ECO_SRC)/.patched $(PROJECT_ROOT)/tools/synth.tcl $(BUILD)/drd_port/abstract/drd_port_slow.lib
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTHESIS) --run-record $(@D)/run.json $(PROJECT_ROOT)/tools/synth.tcl drd_top $(@D) \
		$(BUILD)/drd_port/abstract/drd_port_slow.lib > $(@D)/synth.log 2>&1 \
		|| { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells" $(@D)/synth.log

synth-eco: $(ECO_BUILD)/synth/drd_top.v

# the rebuilt release 2.0 top against the taped-out one: netlist and spare
# map as the hand-off writes them, and the stream without its time stamps
$(ECO_START)/check.txt: $(BUILD)/drd_top/final.def $(BUILD)/drd_top/final.gds $(BUILD)/drd_port/abstract/drd_port.lef \
		$(PROJECT_ROOT)/$(ECO_START_MANIFEST) $(PROJECT_ROOT)/$(ECO_START_DIGEST) \
		$(PROJECT_ROOT)/scripts/eco_start.py $(PROJECT_ROOT)/scripts/gds_digest.py $(PROJECT_ROOT)/scripts/spare_map.py \
		$(PROJECT_ROOT)/scripts/handoff_netlist.tcl
	rm -rf $(ECO_START) && mkdir -p $(ECO_START)
	$(HANDOFF_ENV) LEVEL=drd_top DEF=build/drd_top/final.def PORT_VIEWS=$(BUILD)/drd_port/abstract \
		OUT=$(ECO_START)/drd_top.v PG_OUT=$(ECO_START)/drd_top.pg.v \
		$(VIEWER) -no_init -no_splash -exit scripts/handoff_netlist.tcl > $(ECO_START)/netlist.log 2>&1 \
		|| { tail -20 $(ECO_START)/netlist.log; exit 1; }
	cd $(PROJECT_ROOT) && python3 scripts/spare_map.py $(BUILD)/drd_top/final.def $(ECO_START)/drd_top.spares.txt \
		"commit $(ECO_START_COMMIT)"
	cd $(PROJECT_ROOT) && python3 scripts/eco_start.py $(ECO_START_MANIFEST) $(ECO_START_DIGEST) \
		$(ECO_START)/drd_top.v $(ECO_START)/drd_top.spares.txt $(BUILD)/drd_top/final.gds > $(ECO_START)/compare.txt; \
		status=$$?; cat $(ECO_START)/compare.txt; [ $$status -eq 0 ]
	cp $(ECO_START)/compare.txt $@

eco-start: $(ECO_START)/check.txt

# the patch on release 2.0's routed top: spares joined by query, the
# touched nets routed again with every other wire held, spliced back
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START)/check.txt $(PROJECT_ROOT)/$(ECO_PATCH_TABLE) $(PROJECT_ROOT)/flow/drd_top/eco.mk \
		$(PROJECT_ROOT)/scripts/eco_patch.py $(PROJECT_ROOT)/flow/scripts/eco_spare_route.tcl $(PROJECT_ROOT)/flow/scripts/eco_database.tcl \
		$(call results,drd_top)/6_final.sdc
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	rm -f $@
	cd $(PROJECT_ROOT) && python3 scripts/eco_patch.py plan build/drd_top/final.def $(ECO_START)/drd_top.spares.txt \
		$(ECO_FUNCTIONS) $(ECO_PATCH_TABLE) $(ECO_WORK) > $(ECO_WORK)/plan.log 2>&1; \
		status=$$?; cat $(ECO_WORK)/plan.log; [ $$status -eq 0 ]
	$(HANDOFF_ENV) PATCHED_DEF=$(ECO_WORK)/patched.def NETS=$(ECO_WORK)/nets.txt PORT_VIEWS=$(BUILD)/drd_port/abstract \
		LAYERS=$(ECO_ROUTING_LAYERS) THREADS=$(THREADS) OUT=$(ECO_WORK)/routed.def DRC=$(ECO_WORK)/route_drc.rpt \
		$(ROUTER) -exit flow/scripts/eco_spare_route.tcl > $(ECO_WORK)/route.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/route.log; exit 1; }
	grep -E "^eco_spare_route|violations = " $(ECO_WORK)/route.log | tail -4
	cd $(PROJECT_ROOT) && python3 scripts/eco_patch.py splice $(ECO_WORK) $(ECO_WORK)/routed.def $(ECO_WORK)/eco.def
	$(HANDOFF_ENV) DEF=$(ECO_WORK)/eco.def PORT_VIEWS=$(BUILD)/drd_port/abstract OUT=$@ \
		$(ROUTER) -exit flow/scripts/eco_database.tcl > $(ECO_WORK)/database.log 2>&1 \
		|| { rm -f $@; tail -20 $(ECO_WORK)/database.log; exit 1; }
	cp $(call results,drd_top)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco-top: $(ECO_RESULTS)/6_1_fill.odb

# the ECO level's final views, as the flow's last stage writes them
$(ECO_BUILD)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,drd_top) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_BUILD)/final.log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/final.log; exit 1; }
	for kind in v spef gds def; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_BUILD)/final.$$kind || exit 1; done
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LEVEL=drd_top OUT=$(ECO_BUILD) STAGE=final MACROS="$(TOP_MACROS)" \
		$(VIEWER) -exit flow/scripts/picture.tcl > $(ECO_BUILD)/picture_final.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/picture_final.log; exit 1; }

final-eco: $(ECO_BUILD)/final.def

signoff-eco:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_top_eco.toml --record
