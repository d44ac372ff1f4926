# Eight-lane derivative

L8_BUILD ?= build/l8
L8_SIGNOFF_CONFIG := signoff/tile_decoder_l8.toml
L8_SIGNOFF_OUT ?= build/signoff_l8

.PHONY: signoff-l8 bench-l8

# Run any target of the flow on the derivative
# The patched copy is listed in a second make, once it exists, and the stage
# stamps hold the lane count.
l8-%: eco-source
	$(MAKE) --no-print-directory BUILD=$(L8_BUILD) TD_LANES=8 \
	  VERILOG_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" $*

# Check the patched bench at eight lanes
bench-l8: eco-source
	signoff run $(L8_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_bench_l8

# Sign-off
# The derivative is built to its final files and views, then judged by its
# configuration and the project's checks. A failed timing ECO fails the target,
# but the final files are then written from the unrepaired routing and judged
# all the same.
signoff-l8: eco-source
	@status=0; \
	if ! $(MAKE) --no-print-directory l8-finish; then \
	  status=1; \
	  if [ ! -f $(L8_BUILD)/8_eco.odb ]; then \
	    echo "signoff-l8: the ECO failed, so sign-off judges the routing without it"; \
	    $(MAKE) --no-print-directory l8-finish-unrepaired || exit 1; \
	  fi; \
	fi; \
	$(MAKE) --no-print-directory VIEW_BUILD=$(L8_BUILD) l8-views || status=1; \
	signoff run $(L8_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(L8_SIGNOFF_OUT) || status=1; \
	echo "signoff-l8: running the project's checks on $(L8_BUILD)"; \
	TD_LANES=8 SIGNOFF_OUT=$(L8_SIGNOFF_OUT) scripts/check_all.sh $(L8_BUILD) || status=1; \
	exit $$status
