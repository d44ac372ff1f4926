# Tile decoder placement repair

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/5_1_global_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc constraints/flow.sdc

# Bound scan_en as in shift
# scan_en changes only in shift, at 100 MHz, so its setup is bounded here to
# half the shift period, as in the shift constraints. Its hold check stays.
set_max_delay 5000 -from [get_ports scan_en]

set stage_start [clock seconds]

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_figures "repair design"

# Repair timing at both corners
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_figures "placement"

# Keep the worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $build/5_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/5_place_hold.rpt

write_db $build/5_place.odb
