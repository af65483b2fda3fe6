# release 1.1: the saturating event counters, made as an ECO on the routed
# release 1.0 top. Uses the variables of flow.mk, so it is included after it
ECO_SRC := $(BUILD)/eco
ECO_BUILD := $(BUILD)/drd_top_eco
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED := rtl tb model constraints designs

.PHONY: eco-src eco-bench eco-bench-sim eco-signoff-bench synth-eco eco-top eco-except final-eco signoff-eco

# the patched copy: sources, bench, model and constraints, each patch
# applied in name order
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(PORT_RTL) $(TOP_RTL) $(wildcard $(PROJECT_ROOT)/tb/* $(PROJECT_ROOT)/model/*)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/.patched

# the project's bench on the patched copy
eco-bench: eco-src
	cd $(ECO_SRC) && bash tb/run.sh

# the same runs in the simulator
eco-bench-sim: eco-src
	BENCH_ROOT=$(ECO_SRC) bash $(PROJECT_ROOT)/tools/poppy_bench.sh

# the groups that CI runs on the patched sources
eco-signoff-bench: eco-src
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_top_eco.toml --only lock,design,bench

# the patched RTL synthesized as release 1.0's top was, against the same
# partition views
$(ECO_BUILD)/synth/drd_top.v: $(ECO_SRC)/.patched $(PROJECT_ROOT)/tools/synth.tcl $(BUILD)/drd_port/abstract/drd_port_slow.lib
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTHESIS) --run-record $(@D)/run.json $(PROJECT_ROOT)/tools/synth.tcl drd_top $(@D) \
		$(BUILD)/drd_port/abstract/drd_port_slow.lib > $(@D)/synth.log 2>&1 \
		|| { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells" $(@D)/synth.log

synth-eco: $(ECO_BUILD)/synth/drd_top.v

# the patch: the changed registers' cones of the new netlist, joined to the
# release 1.0 layout's netlist, and the old cones' gates that then drive
# nothing
ECO_RESULTS := $(BUILD)/drd_top/flow/results/ihp-sg13g2/drd_top/eco
ECO_REPORTS := $(BUILD)/drd_top/flow/reports/ihp-sg13g2/drd_top/eco
ECO_LEFS := $(BUILD)/drd_port/abstract/drd_port.lef $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
$(ECO_BUILD)/patch.tsv: $(BUILD)/drd_top/final.v $(ECO_BUILD)/synth/drd_top.v $(PROJECT_ROOT)/eco/registers.txt \
		$(PROJECT_ROOT)/scripts/eco_cones.py
	cd $(PROJECT_ROOT) && python3 scripts/eco_cones.py $(BUILD)/drd_top/final.v $(ECO_BUILD)/synth/drd_top.v \
		eco/registers.txt $@ $(ECO_BUILD)/patch_report.txt $(ECO_LEFS)

# the patch on release 1.0's routed top: new cells placed with every other
# cell locked, touched nets routed again, antennas, fill
$(ECO_RESULTS)/6_1_fill.odb: $(call results,drd_top)/6_final.odb $(ECO_BUILD)/patch.tsv $(PROJECT_ROOT)/flow/scripts/eco_top.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(call results,drd_top)/6_final.odb $(ECO_RESULTS)/6_0_eco_start.odb
	cp $(call results,drd_top)/6_final.sdc $(ECO_RESULTS)/6_0_eco_start.sdc
	rm -f $@
	ECO_PATCH=$(ECO_BUILD)/patch.tsv $(call orfs,drd_top) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_top.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_BUILD)/eco.log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	grep -E "^(eco|FAIL)" $(ECO_BUILD)/eco.log
	test -f $@
	cd $(PROJECT_ROOT) && python3 scripts/eco_except.py check $(ECO_REPORTS)/eco_removed.txt signoff/drd_top_eco.toml \
		|| { rm -f $@; exit 1; }

eco-top: $(ECO_RESULTS)/6_1_fill.odb

# the cells that the ECO removed, as the sign-off configuration's [frozen]
# table lists them
eco-except:
	@cd $(PROJECT_ROOT) && python3 scripts/eco_except.py print $(ECO_REPORTS)/eco_removed.txt

# the ECO level's final views, as the flow's last stage writes them
final-eco: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,drd_top) FLOW_VARIANT=eco do-6_report do-gds
	mkdir -p $(ECO_BUILD)
	for kind in def v spef gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_BUILD)/final.$$kind || exit 1; done
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen LEVEL=drd_top OUT=$(ECO_BUILD) STAGE=final MACROS="$(TOP_MACROS)" \
		$(VIEWER) -exit flow/scripts/picture.tcl > $(ECO_BUILD)/picture_final.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/picture_final.log; exit 1; }

signoff-eco:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/drd_top_eco.toml --record
