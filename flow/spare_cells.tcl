# Tile decoder spare cells

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/4_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]

# Find the macro row and its channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] [$inst getBBox]] }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8} { error "spares: expected 8 macros, found [llength $macros]" }
set row_south [tcl::mathfunc::min {*}[lmap item $macros {[lindex $item 1] yMin}]]
set row_west [[lindex $macros 0 1] xMin]
set row_east [[lindex $macros end 1] xMax]

# List the standard-cell regions
# The band south of the macro row, the strips west and east of it, and every
# channel between two macros that is wider than the two halos.
set regions {}
lappend regions [list band [$core xMin] [$core yMin] [$core xMax] [expr {$row_south - $halo}]]
lappend regions [list west [$core xMin] [expr {$row_south - $halo}] [expr {$row_west - $halo}] [$core yMax]]
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set x0 [expr {[[lindex $left 1] xMax] + $halo}]
  set x1 [expr {[[lindex $right 1] xMin] - $halo}]
  if {$x1 > $x0} { lappend regions [list channel $x0 [expr {$row_south - $halo}] $x1 [$core yMax]] }
}
lappend regions [list east [expr {$row_east + $halo}] [expr {$row_south - $halo}] [$core xMax] [$core yMax]]

# Place cluster centres on each region's grid
set pitch [expr {round($spare_pitch * $dbu)}]
set centres {}
foreach region $regions {
  lassign $region kind x0 y0 x1 y1
  set columns [expr {int(ceil(double($x1 - $x0) / $pitch))}]
  set lines [expr {int(ceil(double($y1 - $y0) / $pitch))}]
  set step_x [expr {double($x1 - $x0) / $columns}]
  set step_y [expr {double($y1 - $y0) / $lines}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend centres [list $kind [expr {round($x0 + ($i + 0.5) * $step_x)}] [expr {round($y0 + ($j + 0.5) * $step_y)}]]
    }
  }
  puts [format "spares: %s region %.1f x %.1f um, %d x %d clusters" $kind \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $columns $lines]
}

if {[llength $centres] != $spare_clusters} {
  error "spares: the grid gives [llength $centres] clusters, plan $spare_clusters"
}

# Index the rows and the cells already placed in them
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set origin [$core xMin]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the orientation of the row at y that has x0 to x1 free, or ""
proc free_row {y x0 x1} {
  global segments taken
  if {![dict exists $segments $y]} { return "" }
  set orient ""
  foreach segment [dict get $segments $y] {
    lassign $segment start end row_orient
    if {$x0 >= $start && $x1 <= $end} { set orient $row_orient }
  }
  if {$orient eq "" || ![dict exists $taken $y]} { return $orient }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return "" }
  }
  return $orient
}

# Measure each row of the cluster
set masters {}
set widths {}
foreach names $spare_rows {
  set row_masters {}
  set width 0
  foreach name $names {
    set master [[ord::get_db] findMaster $name$spare_suffix]
    if {$master eq "NULL"} { error "spares: no master $name$spare_suffix" }
    lappend row_masters $master
    incr width [$master getWidth]
  }
  lappend masters $row_masters
  lappend widths $width
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# Insert each cluster at the free place nearest its centre
# Candidates are taken in order of distance, on the site grid, up to 5 um off.
set search [expr {round(5.0 * $dbu)}]
set offsets {}
for {set dy [expr {-20 * $row_height}]} {$dy <= 20 * $row_height} {incr dy $row_height} {
  for {set dx [expr {-$search / $site_width * $site_width}]} {$dx <= $search} {incr dx $site_width} {
    lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]
set index 0
set placed {}
set cells 0
set area 0
set protected {}
foreach centre $centres {
  lassign $centre kind cx cy
  set name [format "spare_%02d" $index]
  set base_x [expr {$origin + round(double($cx - $cluster_width / 2 - $origin) / $site_width) * $site_width}]
  set base_y [expr {[$core yMin] + round(double($cy - $row_height - [$core yMin]) / $row_height) * $row_height}]
  set found 0
  foreach offset $offsets {
    lassign $offset distance dx dy
    set x [expr {$base_x + $dx}]
    set y [expr {$base_y + $dy}]
    set orients {}
    foreach width $widths line {0 1} {
      lappend orients [free_row [expr {$y + $line * $row_height}] $x [expr {$x + $width}]]
    }
    if {"" ni $orients} {
      set found 1
      break
    }
  }
  if {!$found} { error "spares: no free place for $name near [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] um" }

  # Create the cells, placed and fixed
  set tie [odb::dbNet_create $block ${name}_tie]
  set number 0
  foreach row_masters $masters line {0 1} orient $orients {
    set cell_x $x
    set cell_y [expr {$y + $line * $row_height}]
    foreach master $row_masters {
      set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $name $number [string map [list $spare_suffix ""] [$master getName]]]]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      incr cell_x [$master getWidth]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      incr cells
      incr number

      # Tie every input low and leave the outputs open
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie }
        if {[string match TIELO* [$master getName]] && [$iterm isOutputSignal]} { $iterm connect $tie }
      }

      if {![string match SDFH* [$master getName]]} { lappend protected $inst }
    }
  }
  lappend protected $tie
  lappend placed [list $name $kind [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]]
  incr index
}

# Protect the gates and ties from repair
# The supplies are joined first, because global_connect skips a protected cell.
# The flops are left free, because the tree builder stops on a flop that is
# protected. They have no timing path, so no repair reaches them.
global_connect
foreach object $protected { $object setDoNotTouch 1 }

# Check the distance to the nearest cluster
# Row sites are sampled every micron along every fourth row.
set worst 0.0
set rows_seen 0
foreach y [lsort -integer [dict keys $segments]] {
  if {[incr rows_seen] % 4} continue
  foreach segment [dict get $segments $y] {
    lassign $segment start end
    for {set x $start} {$x <= $end} {incr x $dbu} {
      set nearest 1e12
      foreach cluster $placed {
        set distance [expr {hypot($x - [lindex $cluster 2], $y - [lindex $cluster 3])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} { set worst $nearest }
    }
  }
}
set worst [expr {$worst / $dbu}]

# Report
set cell_area 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master_name] || [string match spare_* [$inst getName]]} continue
  incr cell_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set scale [expr {double($dbu) * $dbu}]
foreach kind {band west channel east} {
  puts "spares: [llength [lsearch -all -index 1 $placed $kind]] clusters in the $kind regions"
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the %.1f um2 of logic cells" \
  [llength $placed] $cells [expr {$area / $scale}] [expr {100.0 * $area / $cell_area}] [expr {$cell_area / $scale}]]
puts [format "spares: every sampled row site within %.1f um of a cluster centre, plan %.1f um" $worst $spare_distance]
if {$worst > $spare_distance} { error "spares: a row site lies [format %.1f $worst] um from the nearest cluster" }

write_db $build/4_1_spares.odb
