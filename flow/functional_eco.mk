# Functional ECO of releases 1.2 and 1.3
# The Makefile no longer includes this file. From release 1.4 the base is laid
# out from the patched RTL itself, and the ECO runs as it stands at commit
# e46085a, where the Makefile includes it.

ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCHES := eco/ctrl_reset_rtl.patch eco/ctrl_reset_tb.patch

.PHONY: eco-source eco-synth eco-layout eco-finish eco-bench
eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_SYNTH)/synthesized
eco-layout: $(ECO_BUILD)/7_eco.odb
eco-finish: $(ECO_BUILD)/6_final.odb

# Copy the frozen RTL and bench, then apply the patches
$(ECO_BUILD)/source.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(VERILOG_FILES) tb/tile_decoder_tb.sv)
$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesize the patched RTL for equivalence
# The files are listed in a second make, once the copy exists.
$(ECO_SYNTH)/synthesized: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH) VERILOG_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" synth
	touch $@

# Edit and route the base's final database, then write the final files
ECO_LAYOUT_INPUTS := flow/functional_eco.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/eco_check.tcl flow/pin_access.tcl flow/setup.tcl constraints/flow.sdc $(BUILD)/6_final.odb
$(ECO_BUILD)/eco.sum: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))
$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/eco.sum
	@mkdir -p $(ECO_BUILD)/logs
	$(ROUTE_LOCK) env BASE_DIR=$(BUILD) BUILD_DIR=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/7_eco.log flow/functional_eco.tcl
ECO_FINISH_INPUTS := flow/finish.tcl $(BACKEND_COMMON) $(ECO_BUILD)/7_eco.odb
$(ECO_BUILD)/finish.sum: $(ECO_BUILD)/7_eco.odb FORCE
	$(call stamp,$(ECO_FINISH_INPUTS))
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/finish.sum
	FINISH_SOURCE=$(ECO_BUILD)/7_eco.odb BUILD_DIR=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/6_final.log flow/finish.tcl
	cp $(BUILD)/south_edge_pins.txt $(ECO_BUILD)/south_edge_pins.txt

# Check the patched bench
eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_eco_bench
