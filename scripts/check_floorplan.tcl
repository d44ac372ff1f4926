# Floorplan and scan check

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/5_place.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the floorplan's own database for its utilization
set early [odb::dbDatabase_create]
odb::read_db $early $floorplan
set early_block [[$early getChip] getBlock]
set early_dbu [$early_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$early_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$early_block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - 54.0) <= 1.0}] [format "%.2f%% of the core at the floorplan, target 54 +/- 1" $utilization]

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
verdict outline [expr {abs($aspect - 1.6) <= 0.01}] [format "core %.3f x %.3f um, %.3f : 1 with the long side south" $width $height $aspect]

# Macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend macros $inst }
}
set chunk {}
set coef {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match *chunk* $name]} { lappend chunk $name }
  if {[string match *coef* $name]} { lappend coef $name }
}
set expected [concat [lsort -dictionary $chunk] [lsort -dictionary $coef]]
set keyed {}
foreach inst $macros { lappend keyed [list [lindex [$inst getLocation] 0] $inst] }
set row {}
foreach item [lsort -integer -index 0 $keyed] { lappend row [lindex $item 1] }
set names {}
foreach inst $row { lappend names [$inst getName] }
verdict macro_order [expr {[llength $row] == 8 && $names eq $expected}] "west to east: [join $names {, }]"

set faults {}
foreach inst $row index {0 1 2 3 4 5 6 7} {
  set want [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want} { lappend faults "[$inst getName] is [$inst getOrient], not $want" }
  set box [$inst getBBox]
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.2 || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] is not on the north edge of the core"
  }
  if {$index % 2} {
    set gap [um [expr {[$box xMin] - [[[lindex $row [expr {$index - 1}]] getBBox] xMax]}]]
    if {abs($gap - 16.0) > 0.5} { lappend faults [format "channel of %.2f um before [$inst getName]" $gap] }
  } elseif {$index > 0} {
    set gap [um [expr {[$box xMin] - [[[lindex $row [expr {$index - 1}]] getBBox] xMax]}]]
    if {abs($gap) > 0.1} { lappend faults [format "pairs %.2f um apart at [$inst getName]" $gap] }
  }
}
verdict macro_faces [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "pairs face each other across 16 um channels, back to back"}]

# Keep-outs
set faults {}
foreach inst $row {
  set box [$inst getBBox]
  set halo [expr {int(1.9 * [$block getDbUnitsPerMicron])}]
  foreach row_object [$block getRows] {
    set rbox [$row_object getBBox]
    if {[$rbox xMax] > [$box xMin] - $halo && [$rbox xMin] < [$box xMax] + $halo &&
        [$rbox yMax] > [$box yMin] - $halo && [$rbox yMin] < [$box yMax] + $halo} {
      lappend faults "a row lies within 2 um of [$inst getName]"
      break
    }
  }
}
# The placement stage drops the middle channel's partial blockage after global
# placement, so blockages are read from the floorplan.
foreach {west east} $row {
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set y1 [[$west getBBox] yMin]
  set covered 0
  foreach blockage [$early_block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= $x1 && [$bbox xMax] >= $x2} { set covered 1 }
  }
  set free 1
  foreach row_object [$block getRows] {
    set rbox [$row_object getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMax] > $y1} { set free 0 }
  }
  if {!$covered && !$free} { lappend faults "the channel between [$west getName] and [$east getName] has rows and no blockage" }
}
verdict keepouts [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "rows cut 2 um around every macro, each channel without rows or under a blockage"}]

# Pins
set view [open views/south_edge_pins.txt]
set order {}
foreach line [split [read $view] "\n"] {
  if {$line ne "" && ![string match #* $line]} { lappend order $line }
}
close $view
set south {}
set faults {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne "M9"} { lappend faults "supply pin [$bterm getName] is on [$layer getName]" }
    continue
  }
  if {[$layer getRoutingLevel] > 7} { lappend faults "[$bterm getName] is on [$layer getName]" }
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] [$bterm getName]]
  } elseif {[$box xMin] != [$die xMin]} {
    lappend faults "[$bterm getName] is neither south nor west"
  }
}
set placed_order {}
foreach item [lsort -integer -index 0 $south] { lappend placed_order [lindex $item 1] }
verdict south_pins [expr {$placed_order eq $order}] "[llength $placed_order] south pins against [llength $order] in views/south_edge_pins.txt"
if {$placed_order ne $order} {
  foreach placed_pin $placed_order wanted $order {
    if {$placed_pin ne $wanted} { puts "     first difference: $placed_pin in place of $wanted"; break }
  }
}
verdict west_pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "every other signal pin on the west edge, on M7 or below, supply pins on M9"}]

# Scan chains
# Walk each chain from its scan_in port through buffers and hold cells, scan inputs and lockup
# latches to a scan_out port.
proc next_elements {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[next_elements [$output getNet]] }
      }
    }
  }
  return $found
}
proc chain_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set port [chain_port [$output getNet]]
          if {[string match scan_out* $port]} { return $port }
        }
      }
    }
  }
  return ""
}
set lengths {}
set faults {}
set scan_flops 0
# Leave out the spare flops, which stand on no chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
for {set chain 0} {$chain < 12} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set elements [next_elements $net]
    if {[llength $elements] != 1} {
      if {[llength $elements] > 1} { lappend faults "chain $chain forks" }
      set end [chain_port $net]
      break
    }
    set inst [lindex $elements 0]
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr length }
    set output [$inst findITerm [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Q"}]]
    set net [$output getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at '$end'" }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $scan_flops} { lappend faults "$stitched of $scan_flops scan flops are in chains" }
verdict scan_chains [expr {![llength $faults] && $longest - $shortest <= 1 && $shortest > 0}] \
  "lengths [join $lengths { }][expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"

# Layers
set faults {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        # Skip the via stacks and their minimum-area patches
        if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {M1 M2 M8 M9} && ![string match fakeram* [$net getName]]} { dict set strap_layers $layer 1 }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    # Walk the routed paths, since a wire has no list of its shapes here
    set top 0
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      set top [expr {max($top, [[$path cget -layer] getRoutingLevel])}]
      while {[$iterator getNextShape $segment]} {
        set top [expr {max($top, [[$segment cget -layer] getRoutingLevel])}]
      }
    }
    if {$top > 7} { lappend faults "[$net getName] is routed above M7" }
  }
}
if {[info exists strap_layers]} { lappend faults "supply straps on [dict keys $strap_layers]" }
verdict layers [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "signals on M7 and below, supply on M1, M2, M8 and M9"}]

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
