# South-edge pin order

# usage: DATABASE=build/flow/6_final.odb [PIN_ORDER=views/south_edge_pins.txt] openroad -no_init -exit scripts/check_south_pins.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "views/south_edge_pins.txt"}]
foreach file [list $database $order_file] {
  if {![file exists $file]} {
    puts "FAIL check_south_pins: no file $file"
    exit 1
  }
}

# Read the committed order
# One pin name a line, west to east; lines starting with # are comments.
set view [open $order_file]
set committed {}
foreach line [split [read $view] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend committed $line }
}
close $view
puts "check_south_pins: [llength $committed] pins in $order_file"

# List the south-edge pins west to east
puts "check_south_pins: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set south {}
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    dict set edges $name none
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    dict set edges $name south
  } elseif {[$box xMin] == [$die xMin]} {
    dict set edges $name west
  } elseif {[$box xMax] == [$die xMax]} {
    dict set edges $name east
  } elseif {[$box yMax] == [$die yMax]} {
    dict set edges $name north
  } else {
    dict set edges $name inside
  }
}
set placed {}
foreach item [lsort -integer -index 0 $south] { lappend placed [lindex $item 1] }
puts "check_south_pins: [llength $placed] pins on the south edge, from x = [format %.3f [expr {[lindex [lsort -integer -index 0 $south] 0 0] / double($dbu)}]] um"

# Compare
set faults {}
dict for {name edge} $edges {
  if {[regexp {^(bs|px)_} $name] && $edge ne "south"} { lappend faults "$name is on the $edge edge" }
}
foreach name $committed {
  if {![dict exists $edges $name]} { lappend faults "$name of the committed order is no port" }
}
set differences 0
for {set index 0} {$index < max([llength $placed], [llength $committed])} {incr index} {
  set have [lindex $placed $index]
  set want [lindex $committed $index]
  if {$have ne $want} {
    incr differences
    if {$differences <= 5} { lappend faults "position $index holds '$have' in place of '$want'" }
  }
}
if {$differences > 5} { lappend faults "[expr {$differences - 5}] more positions differ" }

# Judge
foreach fault $faults { puts "  $fault" }
if {[llength $faults]} {
  puts "FAIL check_south_pins: [llength $placed] south pins, $differences positions differ from $order_file"
  exit 1
}
puts "PASS check_south_pins: [llength $placed] south pins in the committed order, every stream pin on the south edge"
