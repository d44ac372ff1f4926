# Tile decoder back end

SIGNOFF_OUT ?= build/signoff_final
# Set to --record to renew the record check's figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
VIEW_BUILD ?= $(BUILD)
VIEWS ?= $(VIEW_BUILD)/views

.PHONY: cts global-route route eco finish finish-unrepaired views signoff
cts: $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_1_global_route.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
finish: $(BUILD)/6_final.odb
views: $(VIEWS)/tile_decoder_SS.lib $(VIEWS)/tile_decoder_FF.lib

# Content stamps
BACKEND_COMMON := flow/setup.tcl constraints/flow.sdc constraints/flow_repair.sdc
CTS_INPUTS := flow/cts.tcl $(BACKEND_COMMON) $(BUILD)/5_place.odb
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl $(BACKEND_COMMON) $(BUILD)/6_cts.odb
ROUTE_INPUTS := flow/route.tcl flow/setup.tcl $(BUILD)/7_1_global_route.odb
ECO_INPUTS := flow/eco.tcl flow/eco_timing.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_COMMON) $(BUILD)/7_route.odb
FINISH_INPUTS := flow/finish.tcl $(BACKEND_COMMON) $(BUILD)/8_eco.odb

$(BUILD)/cts.sum: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(BUILD)/global_route.sum: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS))
$(BUILD)/route.sum: $(BUILD)/7_1_global_route.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(BUILD)/eco.sum: $(BUILD)/7_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(BUILD)/finish.sum: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS))

# Clock tree, routing, ECO and final layout
# The ECO repairs the routed database on its own extraction and writes
# 8_eco.odb, unchanged when nothing fails, so that the final files are written
# once, from the repaired routing.
$(BUILD)/6_cts.odb: $(BUILD)/cts.sum
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/6_cts.log flow/cts.tcl
$(BUILD)/7_1_global_route.odb: $(BUILD)/global_route.sum
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/7_1_global_route.log flow/global_route.tcl
$(BUILD)/7_route.odb: $(BUILD)/route.sum
	$(ROUTE_LOCK) env BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/7_route.log flow/route.tcl
$(BUILD)/8_eco.odb: $(BUILD)/eco.sum
	rm -f $@
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/8_eco.log flow/eco.tcl
$(BUILD)/6_final.odb: $(BUILD)/finish.sum
	BUILD_DIR=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/6_final.log flow/finish.tcl

# Write the final files from the routing without the ECO
# Only for sign-off after a failed ECO, so that its misses are still reported.
finish-unrepaired: $(BUILD)/7_route.odb
	rm -f $(BUILD)/finish.sum
	BUILD_DIR=$(BUILD) FINISH_SOURCE=$(BUILD)/7_route.odb $(OPENROAD) -log $(BUILD)/logs/6_final_unrepaired.log flow/finish.tcl

# Hand-off views
# Each Liberty view is written in a session with its corner alone, because
# with both loaded the fast view takes the slow clock-to-output. The model
# constraints have no driving cell, which would otherwise be counted into
# every arc, and no output load, which write_timing_model would count twice
# (once in the arrival and again on the table's load axis, 12 ps at SS).
define VIEW_TCL
set build $$::env(BUILD_DIR)
set views $$::env(VIEWS_DIR)
set view $$::env(VIEW)
set lib_dir $$::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $$build/6_final.odb

# Write the abstract
# The block's only M9 shapes are its supply straps, which the abstract gives
# as the VDD and VSS pins. Its M9 obstruction is dropped, because it covers
# the straps and would keep the chip's grid off them.
if {$$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $$views/tile_decoder.lef.full
  set file [open $$views/tile_decoder.lef.full]
  set kept {}
  set layer ""
  set obstruction 0
  foreach line [split [string trimright [read $$file] "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$$} $$line]} { set obstruction 1 }
    if {$$obstruction && [regexp {^\s*END\s*$$} $$line]} { set obstruction 0 }
    if {$$obstruction} { regexp {^\s*LAYER\s+(\S+)} $$line -> layer }
    if {$$obstruction && $$layer eq "M9"} continue
    lappend kept $$line
  }
  close $$file
  set file [open $$views/tile_decoder.lef w]
  puts $$file [join $$kept "\n"]
  close $$file
  file delete $$views/tile_decoder.lef.full
  puts "views: wrote tile_decoder.lef without its M9 obstruction"
  exit
}

# Read one corner
set corner [expr {$$view in {SS FF} ? $$view : "SS"}]
source $$::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $$lib_dir/asap7sc7p5t_$${group}_$${vt}_$${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty {*}[glob $$lib_dir/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_*.lib]
}
read_liberty $$lib_dir/fakeram_256x128.lib
set ::clock_tree_built 1

# Write the mode constraints
# Each mode is read from the project's constraints on the slow corner's
# parasitics and written out whole, so the chip gets plain SDC with the port
# budgets' reference pins resolved.
if {$$view in {func shift}} {
  read_spef $$views/tile_decoder_SS.spef
  read_sdc constraints/$$view.sdc
  write_sdc -no_timestamp $$views/tile_decoder_$$view.sdc
  puts "views: wrote tile_decoder_$$view.sdc"
  exit
}

# Extract
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $$layer] setResistance $$ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $$views/tile_decoder_$$corner.spef
read_spef $$views/tile_decoder_$$corner.spef

# Write the timing model
# write_timing_model sets the port delays and the derates aside, so the model
# is written from constraints without port delays, and its values are then
# timed again with the derates.
read_sdc $$views/liberty_model.sdc
write_timing_model -library_name tile_decoder_$$corner -cell_name tile_decoder $$views/tile_decoder_$$corner.lib.full
set file [open $$views/tile_decoder_$$corner.lib.full]
set text [read $$file]
close $$file
file delete $$views/tile_decoder_$$corner.lib.full

# List the model's arcs
set pin ""
set related ""
set checks {}
set delays {}
set loads {}
foreach line [split $$text "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $$line -> pin
  regexp {related_pin\s*:\s*"([^"]+)"} $$line -> related
  if {[regexp {^\s*index_1\("([^"]+)"\)} $$line -> index]} {
    lappend loads {*}[lmap load [split $$index ","] { string trim $$load }]
  }
  if {![regexp {timing_type\s*:\s*(\w+)} $$line -> type]} continue
  switch -- $$type {
    setup_rising - hold_rising {
      if {![dict exists $$checks $$related] || $$pin ni [dict get $$checks $$related]} { dict lappend checks $$related $$pin }
    }
    rising_edge {
      if {[dict exists $$delays $$pin]} { error "views: $$pin has clock-to-output arcs from two clocks" }
      dict set delays $$pin $$related
    }
    min_clock_tree_path - max_clock_tree_path {}
    default { error "views: the model has a $$type arc on $$pin, which is not timed with the derates" }
  }
}
set loads [lsort -unique -real $$loads]
puts "views: [llength [lsort -unique [concat {*}[dict values $$checks]]]] inputs with checks and [dict size $$delays] outputs with delays in the model"

# Time the input checks with the derates
# Each input is launched at the port by the clock that captures it, as the
# model launches it from an ideal arrival, so that the clock-crossing
# exceptions drop no arc. A setup arc is the late data against the early
# clock plus the register's setup, a hold arc the late clock against the early
# data plus the hold. With the derates unset, these figures and the delays
# below equal the model's own to 0.01 ps. Both clocks warn of no common
# period on every search.
suppress_message STA 1010
set figures {}
dict for {clock pins} $$checks {
  set inputs [get_ports $$pins]
  set_input_delay 0 -clock $$clock $$inputs
  foreach pin $$pins {
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -$${edge}_from [get_ports $$pin] -path_delay $$side -group_path_count 10000 -endpoint_path_count 1] {
          if {[get_name [$$end target_clk]] ne $$clock} continue
          set path [$$end path]
          set delay [expr {[$$path arrival] - [[$$path start_path] arrival]}]
          set latency [$$end target_clk_delay]
          set value [expr {$$side eq "max" ? $$delay - $$latency + [$$end margin] : $$latency - $$delay + [$$end margin]}]
          set key [list $$pin $$clock $$check $$edge]
          if {![dict exists $$figures $$key] || $$value > [dict get $$figures $$key]} { dict set figures $$key $$value }
        }
      }
    }
  }
  unset_input_delay -clock $$clock $$inputs
}

# Time the clock-to-output delays with the derates
# Every output is timed at each load of the model's tables, late for the view
# that a chip reads with read_liberty -max and early for the view that it
# reads with -min.
dict for {pin clock} $$delays {
  set_output_delay 0 -clock $$clock [get_ports $$pin]
}
foreach load $$loads {
  set_load $$load [get_ports [dict keys $$delays]]
  dict for {pin clock} $$delays {
    foreach edge {rise fall} {
      foreach {arrival side} {late max early min} {
        set end [lindex [find_timing_paths -from [get_clocks $$clock] -$${edge}_to [get_ports $$pin] -path_delay $$side] 0]
        if {$$end ne ""} { dict set figures [list $$pin $$clock $$arrival $$edge $$load] [[$$end path] arrival] }
      }
    }
  }
}

# Put the derated figures in
# One table holds one value, so a chip gets two views of each corner: the late
# clock-to-output in tile_decoder_CORNER.lib for its setup checks and the
# early one in tile_decoder_CORNER_early.lib for its hold checks. Both carry
# the same setup and hold arcs, so that either view alone never passes a
# check at the inputs that flat timing with the derates fails. The transition
# tables keep the model's values, since the derates change no slew, and so do
# the clock tree paths, which serve the chip's tree builder and not its checks.
proc figure {args} {
  if {![dict exists $$::figures $$args]} { error "views: no flat timing with the derates for $$args" }
  return [format %.5f [expr {1e12 * [dict get $$::figures $$args]}]]
}
set late {}
set early {}
set group ""
foreach line [split $$text "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $$line -> pin
  regexp {related_pin\s*:\s*"([^"]+)"} $$line -> related
  regexp {timing_type\s*:\s*(\w+)} $$line -> type
  regexp {^\s*(\w+)\(\w*\)\s*\{} $$line -> group
  regexp {^\s*index_1\("([^"]+)"\)} $$line -> index
  if {[regexp {^(\s*values\(")[^"]*("\).*)$$} $$line -> head tail]} {
    set edge [lindex [split $$group _] [expr {[string match cell_* $$group] ? 1 : 0}]]
    if {$$group in {rise_constraint fall_constraint} && $$type in {setup_rising hold_rising}} {
      set check [expr {$$type eq "setup_rising" ? "setup" : "hold"}]
      set line "$$head[figure $$pin $$related $$check $$edge]$$tail"
    } elseif {$$group in {cell_rise cell_fall} && $$type eq "rising_edge"} {
      foreach arrival {late early} {
        set values [lmap load [split $$index ","] { figure $$pin $$related $$arrival $$edge [string trim $$load] }]
        lappend $$arrival "$$head[join $$values ","]$$tail"
      }
      continue
    }
  }
  lappend late $$line
  lappend early $$line
}

# Give the supplies as power pins
# write_timing_model lists VDD and VSS as plain inputs. They are rewritten as
# the kit's cells give them, as power and ground pins at the corner's voltage.
foreach {name lines} [list tile_decoder_$$corner $$late tile_decoder_$${corner}_early $$early] {
  set text [join $$lines "\n"]
  regsub "^library \\(tile_decoder_$$corner\\)" $$text "library ($$name)" text
  regexp {nom_voltage\s*:\s*([0-9.]+)} $$text -> voltage
  set found [regsub {(\n\s*nom_voltage\s*:[^\n]*)} $$text "\\1\n  voltage_map (VDD, $$voltage);\n  voltage_map (VSS, 0);" text]
  foreach {net type} {VDD primary_power VSS primary_ground} {
    incr found [regsub "pin\\(\"$$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $$text \
      "pg_pin($$net) {\n      pg_type : $$type;\n      voltage_name : \"$$net\";\n    }" text]
  }
  if {$$found != 3} { error "views: $$name.lib has no nominal voltage or no plain VDD and VSS pins" }
  set file [open $$views/$$name.lib w]
  puts -nonewline $$file $$text
  close $$file
}
puts "views: wrote tile_decoder_$$corner.lib, tile_decoder_$${corner}_early.lib and tile_decoder_$$corner.spef"
endef

VIEW_FILES := tile_decoder.gds tile_decoder.lef tile_decoder_SS.lib tile_decoder_FF.lib \
	tile_decoder_SS_early.lib tile_decoder_FF_early.lib tile_decoder.v tile_decoder_SS.spef \
	tile_decoder_FF.spef tile_decoder_func.sdc tile_decoder_shift.sdc south_edge_pins.txt
VIEW_SESSION = BUILD_DIR=$(VIEW_BUILD) VIEWS_DIR=$(VIEWS) VIEW=$(1) $(OPENROAD) -log $(VIEW_BUILD)/logs/views_$(1).log $(VIEWS)/view.tcl

.PHONY: check-views
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS):
	mkdir -p $@
$(VIEWS)/view.tcl: FORCE | $(VIEWS)
	$(file > $@.new,$(VIEW_TCL))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: view.tcl changed"; fi
$(VIEWS)/func_model.sdc: constraints/func.sdc constraints/flow.sdc | $(VIEWS)
	{ grep -v '^source' constraints/func.sdc; grep -v '^set_driving_cell\|^set_load' constraints/flow.sdc; } > $@
$(VIEWS)/liberty_model.sdc: $(VIEWS)/func_model.sdc
	grep -v '^set_input_delay\|^set_output_delay' $< > $@
$(VIEWS)/tile_decoder_%.lib $(VIEWS)/tile_decoder_%_early.lib $(VIEWS)/tile_decoder_%.spef: $(VIEW_BUILD)/6_final.odb $(VIEWS)/view.tcl $(VIEWS)/liberty_model.sdc
	$(call VIEW_SESSION,$*)
$(VIEWS)/tile_decoder_%.sdc: $(VIEW_BUILD)/6_final.odb $(VIEWS)/view.tcl constraints/%.sdc constraints/flow.sdc $(VIEWS)/tile_decoder_SS.spef
	$(call VIEW_SESSION,$*)
$(VIEWS)/tile_decoder.lef: $(VIEW_BUILD)/6_final.odb $(VIEWS)/view.tcl
	$(call VIEW_SESSION,lef)
$(VIEWS)/tile_decoder.gds: $(VIEW_BUILD)/6_final.odb | $(VIEWS)
	cp $(VIEW_BUILD)/6_final.gds $@
$(VIEWS)/tile_decoder.v: $(VIEW_BUILD)/6_final.odb | $(VIEWS)
	cp $(VIEW_BUILD)/6_final.v $@
$(VIEWS)/south_edge_pins.txt: $(VIEW_BUILD)/6_final.odb | $(VIEWS)
	cp $(VIEW_BUILD)/south_edge_pins.txt $@

# Read the views back
check-views:
	BUILD_DIR=$(VIEW_BUILD) VIEWS_DIR=$(VIEWS) scripts/check_views.sh

# Sign-off
# The base is built to its final files and views, then judged by its
# configuration and the project's checks. A failed timing ECO fails the target,
# but the final files are then written from the unrepaired routing and judged
# all the same.
signoff:
	@status=0; \
	if ! $(MAKE) --no-print-directory finish; then \
	  status=1; \
	  if [ ! -f $(BUILD)/8_eco.odb ]; then \
	    echo "signoff: the ECO failed, so sign-off judges the routing without it"; \
	    $(MAKE) --no-print-directory finish-unrepaired || exit 1; \
	  fi; \
	fi; \
	$(MAKE) --no-print-directory views || status=1; \
	$(ROUTE_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	echo "signoff: running the project's checks on $(BUILD)"; \
	SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/check_all.sh $(BUILD) || status=1; \
	exit $$status
