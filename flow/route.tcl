# Tile decoder detailed routing

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/7_1_global_route.odb
source [file join [file dirname [info script]] setup.tcl]
set ::stage_start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7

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
