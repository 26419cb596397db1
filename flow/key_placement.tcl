# Each tree level and each half of the rule stage has its own 256-bit key copy, and the copies
# load from each other. Left free, the placer keeps all of them together in the east channel
# where the key enters, and every level's field select then crossed the die and back in its
# compare cycle (run grt-50). Here each copy is spread over its channel beside the macro it
# serves, firm during global placement only (post_global_place.tcl frees it). Rows of
# registers packed tight in the same place left the compare logic no room (run grt-51).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {block prefix} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "key_placement: no macro $prefix"
}

# a channel lies between the tops of the rows below it and the bottoms of those above
proc channel_between {block below above} {
  set bottom ""
  foreach prefix $below {
    set top_edge [lindex [macro_box $block $prefix] 3]
    set bottom [expr {$bottom eq "" ? $top_edge : max($bottom, $top_edge)}]
  }
  set top ""
  foreach prefix $above {
    set bottom_edge [lindex [macro_box $block $prefix] 1]
    set top [expr {$top eq "" ? $bottom_edge : min($top, $bottom_edge)}]
  }
  return [list $bottom $top]
}

set channel_T [channel_between $block {gen_level[2] gen_level[3]} {gen_level[4] gen_level[5] gen_level[6]}]
set channel_R [channel_between $block {u_rule.gen_bank[2] u_rule.gen_bank[3]} {u_rule.gen_bank[0] u_rule.gen_bank[1]}]

# copy, the macro that sets its span, its channel
set copies [list \
  gen_level\[2\].u_level.key_data gen_level\[2\].u_level.u_ram $channel_T \
  gen_level\[3\].u_level.key_data gen_level\[3\].u_level.u_ram $channel_T \
  gen_level\[4\].u_level.key_data gen_level\[4\].u_level.u_ram $channel_T \
  gen_level\[5\].u_level.key_data gen_level\[5\].u_level.u_ram $channel_T \
  gen_level\[6\].u_level.key_data gen_level\[6\].u_level.u_ram $channel_T \
  u_rule.gen_key_copy\[0\].words u_rule.gen_bank\[0\].u_ram $channel_R \
  u_rule.gen_key_copy\[1\].words u_rule.gen_bank\[1\].u_ram $channel_R]

set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {copy macro channel} $copies {
    if {[string first "$copy\[" $name] == 0} {
      dict lappend members $copy $inst
    }
  }
}

set site_row [lindex [$block getRows] 0]
set row_height [[$site_row getSite] getHeight]
set site_width [[$site_row getSite] getWidth]
set core_y [[$block getCoreArea] yMin]
set margin [expr {8 * $dbu}]
set ::key_firm {}

foreach {copy macro channel} $copies {
  if {![dict exists $members $copy]} {
    error "key_placement: no register of $copy"
  }
  lassign [macro_box $block $macro] x_low y_low x_high y_high
  lassign $channel bottom top

  # channel T serves a row on each side, so each copy takes the half beside its macro
  if {$channel eq $channel_T} {
    set middle [expr {($bottom + $top) / 2}]
    if {$y_low >= $top} {
      set bottom $middle
    } else {
      set top $middle
    }
  }

  # every second row of the box, staggered columns, in bit order
  set registers [lmap item [lsort -dictionary -index 0 [lmap inst [dict get $members $copy] {list [$inst getName] $inst}]] {lindex $item 1}]
  set count [llength $registers]
  set left [expr {$x_low + $margin}]
  set right [expr {$x_high - $margin}]
  set first_row [expr {($bottom + $margin - $core_y + $row_height - 1) / $row_height}]
  set last_row [expr {($top - $margin - $core_y) / $row_height - 1}]
  set lattice_rows {}
  for {set row $first_row} {$row <= $last_row} {incr row 2} {
    lappend lattice_rows [expr {$core_y + $row * $row_height}]
  }
  set columns [expr {int(ceil(double($count) / [llength $lattice_rows]))}]
  set pitch [expr {($right - $left) / $columns}]

  set index 0
  foreach inst $registers {
    set row [expr {$index / $columns}]
    set x [expr {$left + ($index % $columns) * $pitch + ($row % 2) * $pitch / 2}]
    $inst setLocation [expr {$x - $x % $site_width}] [lindex $lattice_rows $row]
    $inst setPlacementStatus FIRM
    lappend ::key_firm $inst
    incr index
  }
  puts [format "key_placement: %s, %d registers on %d rows of %d, x %.1f to %.1f um, y %.1f to %.1f um" \
    $copy $count [llength $lattice_rows] $columns [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double([lindex $lattice_rows 0]) / $dbu}] [expr {double([lindex $lattice_rows end]) / $dbu}]]
}
