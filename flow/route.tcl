# Tile decoder routing

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/6_cts.odb
source [file join [file dirname [info script]] setup.tcl]
set ::stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_wire_rc -clock -layers {M4 M5}

# Set the routing layers
# Signals use M2 to M7 and reach their pins on M1. The clock stays on M4 and
# above, the layers that the tree was estimated on. M8 and M9 carry only the
# grid. Both routers take the range from here, since this release refuses it
# as an argument of detailed_route (DRT-0509).
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve capacity by layer
# M2 loses tracks to pin access and the rails' vias, and M3 to the stacks that
# reach the pins. The upper layers keep little in reserve, because the wires
# between the macro pins and the logic cross the macros on M5 to M7 alone.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05

# Route globally
# An overflow left to the detailed router costs hours, so it stops the stage.
pin_access
set congestion $build/7_route_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  error "route: global routing overflowed ($message); see $congestion"
}
puts "route: global routing has no overflow"

# Repair at the global routes
estimate_parasitics -global_routing
report_figures "global route"
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_figures "global route repair"

# Repair antennas
# The kit's LEF has no antenna rules and no diode cell, so the repair warns
# (GRT-0246) and the checks find nothing.
repair_antennas
check_antennas -report_file $build/7_route_antenna_global.rpt

# Route in detail
detailed_route -output_drc $build/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Check antennas again
check_antennas -report_file $build/7_route_antenna.rpt

# Report
set markers 0
if {[file exists $build/7_route_drc.rpt]} {
  set report [open $build/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $markers router markers left"
report_design_area

write_db $build/7_route.odb
