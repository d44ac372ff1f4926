# Tile decoder power grid

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/3_scan.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# Cell rails run on M1 and M2 and the straps on M9, so M3 to M7 carry nothing of
# the grid but the via stacks. M9 is the pin layer of the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# The default cut arrays of the stacks break the V6 and V8 spacing rules of the
# kit's deck, so the cuts are spread. Four columns keep each stack's M7 pad
# under the deck's 0.64 um width limit for M7 (M7.W.2), which fourteen broke.
# Each configuration gives its column count (TD_STACK_COLUMNS, from its make
# settings): the pads on M3 lie across the vertical tracks on every rail under
# a strap, about 0.37 um wide with four columns and 0.15 um with two, where
# pdngen widens the M8 pad to the layer's minimum area.
if {![info exists ::env(TD_STACK_COLUMNS)] || $::env(TD_STACK_COLUMNS) ni {2 4}} {
  error "pdn: TD_STACK_COLUMNS must be 2 or 4"
}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns $::env(TD_STACK_COLUMNS)
puts "pdn: via stacks from M2 to M9 with $::env(TD_STACK_COLUMNS) cut columns"

# Reach the SRAM supply pins
# Their VDD and VSS pins run across the macro on M4, and the M9 pitch puts a
# strap of each net over every macro. M8 straps over the macros join the M9
# straps into a mesh there. Over the cell rows a horizontal M8 strap would lie
# across rails of both nets and cut the other net's stacks, so M8 stays over the
# macros.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { incr straps }
    }
  }
}
puts "pdn: $straps supply shapes, VDD and VSS checked"

write_db $build/4_pdn.odb
