# Functional ECO of release 1.2

ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/ctrl_reset_rtl.patch eco/ctrl_reset_tb.patch

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# Copy the frozen RTL and bench, then apply the patches
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(VERILOG_FILES) tb/tile_decoder_tb.sv
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
