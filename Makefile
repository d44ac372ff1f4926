# Tile decoder build

BUILD ?= build/flow
TD_LANES ?= 4
export TD_LANES
# Clock arrival on which the tree stage balances its trees: midpoint, as
# sign-off measures, or late. The base takes late, because on its placement
# the midpoint tree came out of routing 14.5 ps short of setup and its timing
# ECO left a scan hop 0.2 ps short of hold, where the late tree gave +17.7 ps.
TD_CTS_ARRIVAL ?= late
export TD_CTS_ARRIVAL
# Cut columns of the grid's via stacks from the M2 rails to the M9 straps. The
# base routes clean with four (0.37 um pads on M3 to M7). The derivative, with
# 17% more cells for each um2 of die, takes two (0.15 um pads), because its
# release run's detailed routing was left with 22 M3 shorts and spacings
# against the four-column pads that it could not clear.
TD_STACK_COLUMNS ?= 4
export TD_STACK_COLUMNS
# Source
# The RTL and bench of rtl/ and tb/ stay as frozen, and the changes since are
# patches in eco/. Every make first brings the patched copies up to date, so
# that the configurations' files exist before any rule or sign-off reads them.
SOURCE := build/source
SOURCE_PATCHES := eco/ctrl_reset_rtl.patch eco/port_mend_rtl.patch eco/ctrl_reset_tb.patch eco/port_mend_tb.patch
L8_SOURCE := build/l8_source
L8_PATCHES := $(SOURCE_PATCHES) eco/dense_tb.patch
SOURCE_STATUS := $(shell scripts/make_source.sh $(SOURCE) $(SOURCE_PATCHES))
ifneq ($(SOURCE_STATUS),ok)
$(error $(SOURCE_STATUS))
endif
L8_SOURCE_STATUS := $(shell scripts/make_source.sh $(L8_SOURCE) $(L8_PATCHES))
ifneq ($(L8_SOURCE_STATUS),ok)
$(error $(L8_SOURCE_STATUS))
endif
VERILOG_FILES ?= $(sort $(wildcard $(SOURCE)/rtl/*.sv))
OPENROAD ?= openroad -no_init -threads 8 -exit
# Detailed routing peaks at 28 GB for the base, 31 GB for its functional ECO
# and 33 GB for the derivative, and the base's two sign-off runs together at
# 27 GB, so two builds on one 48 GB machine take those steps one at a time:
# each routing or sign-off step holds this lock file while it runs, and such a
# step of another build waits for it. The other stages run side by side.
ROUTE_LOCK ?= flock /tmp/tile_decoder_route.lock
SIGNOFF_CONFIG := signoff/tile_decoder.toml
SIGNOFF_JOBS ?= 8
CHECK_THREADS ?= 8

# ORFS runs synthesis only, into the build folder. The platform sets
# DONT_USE_CELLS itself, so DFFHQx4, which has no scan twin, is added here.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" TD_LANES=$(TD_LANES) \
	RESULTS_DIR=$(abspath $(BUILD)) LOG_DIR=$(abspath $(BUILD))/logs \
	REPORTS_DIR=$(abspath $(BUILD))/reports OBJECTS_DIR=$(abspath $(BUILD))/objects \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" NUM_CORES=8

.PHONY: test function bench-l8 layer-wrap-case all synth floorplan scan pdn spares global-place place model bench early check-flow check-floorplan image unit-size unit-size-report ci clean FORCE
all: place

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
spares: $(BUILD)/4_1_spares.odb
global-place: $(BUILD)/5_1_global_place.odb
place: $(BUILD)/5_place.odb

# Checks and the picture take the placed database, or another given as PLACED
PLACED ?= $(BUILD)/5_place.odb

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds the hashes of its inputs and is replaced only when they differ.
SYNTH_INPUTS := $(VERILOG_FILES) flow/config.mk constraints/flow.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/setup.tcl $(BUILD)/1_synth.odb
SCAN_INPUTS := flow/scan.tcl flow/setup.tcl $(BUILD)/2_floorplan.odb
PDN_INPUTS := flow/pdn.tcl flow/setup.tcl $(BUILD)/3_scan.odb
SPARES_INPUTS := flow/spare_cells.tcl flow/spare_plan.tcl flow/setup.tcl $(BUILD)/4_pdn.odb
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/setup.tcl constraints/flow.sdc $(BUILD)/4_1_spares.odb
PLACE_INPUTS := flow/place.tcl flow/setup.tcl constraints/flow.sdc constraints/flow_repair.sdc $(BUILD)/5_1_global_place.odb

define stamp
	@mkdir -p $(@D)
	@{ echo "TD_LANES=$(TD_LANES) TD_CTS_ARRIVAL=$(TD_CTS_ARRIVAL) TD_STACK_COLUMNS=$(TD_STACK_COLUMNS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/floorplan.sum: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/scan.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(SCAN_INPUTS))
$(BUILD)/pdn.sum: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(BUILD)/spares.sum: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(SPARES_INPUTS))
$(BUILD)/global_place.sum: $(BUILD)/4_1_spares.odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))
$(BUILD)/place.sum: $(BUILD)/5_1_global_place.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

# Synthesis
$(BUILD)/1_synth.odb: $(BUILD)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -A3 "Chip area for module" $(BUILD)/reports/synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD)/reports/synth_stat.txt

# Own stages
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl
$(BUILD)/3_scan.odb: $(BUILD)/scan.sum
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scan.tcl
$(BUILD)/4_pdn.odb: $(BUILD)/pdn.sum
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/4_pdn.log flow/pdn.tcl
$(BUILD)/4_1_spares.odb: $(BUILD)/spares.sum
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/4_1_spares.log flow/spare_cells.tcl
$(BUILD)/5_1_global_place.odb: $(BUILD)/global_place.sum
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/5_1_global_place.log flow/global_place.tcl
$(BUILD)/5_place.odb: $(BUILD)/place.sum
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/5_place.log flow/place.tcl

# Checks
# The checks write no database, so they can run at a thread count other than
# the flow's. setup.tcl takes it from TD_THREADS.
CHECK_OPENROAD = TD_THREADS=$(CHECK_THREADS) openroad -no_init -threads $(CHECK_THREADS) -exit
check-flow: $(PLACED)
	BUILD_DIR=$(BUILD) PLACED_DB=$(PLACED) $(CHECK_OPENROAD) -log $(BUILD)/logs/check_flow.log scripts/check_flow.tcl
check-floorplan: $(PLACED)
	BUILD_DIR=$(BUILD) PLACED_DB=$(PLACED) $(CHECK_OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl
image: $(PLACED)
	BUILD_DIR=$(BUILD) PLACED_DB=$(PLACED) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/placement_image.tcl
	convert $(BUILD)/placement.png -resize 800x -colors 64 doc/layout.png

# Unit size
# A second synthesis with the flow's settings keeps every module, so that the
# cells and area of each unit can be read. It runs in a folder of its own,
# because ORFS would otherwise replace the flat netlist.
UNIT_BUILD ?= build/unit_size
UNIT_THREADS ?= 4
FLAT_NETLIST ?= build/flow/1_2_yosys.v
UNIT_SYNTH := SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 NUM_CORES=$(UNIT_THREADS)
unit-size:
	$(MAKE) --no-print-directory BUILD=$(UNIT_BUILD) unit-size-report
unit-size-report:
	@test "$(abspath $(BUILD))" = "$(abspath $(UNIT_BUILD))" || { echo "unit-size: run make unit-size"; exit 1; }
	$(ORFS) $(UNIT_SYNTH) clean_synth
	YOSYS_MAX_THREADS=$(UNIT_THREADS) $(ORFS) $(UNIT_SYNTH) $(abspath $(BUILD))/1_2_yosys.v
	FLAT_NETLIST=$(abspath $(FLAT_NETLIST)) $(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/scripts/unit_size.tcl"
	@cat $(BUILD)/reports/unit_size.txt

model:
	python3 model/check_model.py

# Write the layer wrap case
layer-wrap-case:
	python3 model/make_layer_wrap_case.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_function

bench:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out build/signoff_bench

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED) --out build/signoff_early

test:
	bash scripts/ci_checks.sh

ci:
	.ci/run

clean:
	rm -rf $(BUILD)

# Back end
-include flow/backend.mk

# Eight-lane derivative
-include flow/derivative.mk
