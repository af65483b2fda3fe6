# release 1.1: the saturating event counters, made as an ECO on the routed
# release 1.0 top. Uses the variables of flow.mk, so it is included after it
ECO_SRC := $(BUILD)/eco
ECO_BUILD := $(BUILD)/drd_top_eco
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED := rtl tb model constraints designs

.PHONY: eco-src eco-bench eco-signoff-bench synth-eco eco-top final-eco signoff-eco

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
