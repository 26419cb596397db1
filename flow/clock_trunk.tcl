# Clock trunk
# The registers stand in four horizontal strips between the macro rows: the band and
# channels S, R and T. One tree over the whole die ran its branches across the rows, up
# to 1.8 mm for a single net, and clocked some SRAM read-word registers 1.1 ns after the
# registers they feed (run grt-35). core_clk therefore climbs a trunk of repeaters up the
# east channel, one repeater level with each strip, and each repeater drives a tap
# buffer from which the tree builder grows that strip's own tree. The taps are evened
# out after the tree (clock_balance.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net [$block findNet core_clk]

# macro rows, merged by their vertical extent
set spans {}
set macro_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
    set macro_east [expr {max($macro_east, [$box xMax])}]
  }
}
set rows {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {[llength $rows] > 0 && $low <= [lindex $rows end 1]} {
    lset rows end 1 [expr {max($high, [lindex $rows end 1])}]
  } else {
    lappend rows [list $low $high]
  }
}

# strips: free heights of more than 40 um between the rows and the core edges, so the
# 10 um gaps between rows that meet back to back are left out
set strips {}
set bottom [$core yMin]
foreach row [concat $rows [list [list [$core yMax] [$core yMax]]]] {
  lassign $row low high
  if {$low - $bottom > 40 * $dbu} {
    lappend strips [list $bottom $low]
  }
  set bottom [expr {max($bottom, $high)}]
}
if {[llength $strips] < 2} {
  error "clock_trunk: found [llength $strips] register strips"
}

# every clock pin on core_clk goes to the strip nearest its height
set members [lrepeat [llength $strips] {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best 0
  set best_distance ""
  set index 0
  foreach strip $strips {
    lassign $strip low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lset members $best [concat [lindex $members $best] [list $iterm]]
}

# root at the clock pin, then one repeater and one tap per strip, south to north
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set root [odb::dbInst_create $block $trunk_master clock_trunk_root]
$root setLocation [$pin_box xMin] [expr {[$core yMin] + 5 * $dbu}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set upstream [odb::dbNet_create $block clock_trunk_root_net]
$upstream setSigType CLOCK
[$root findITerm X] connect $upstream

set trunk_x [expr {($macro_east + [$core xMax]) / 2}]
set index 0
foreach strip $strips {
  lassign $strip low high
  set y [expr {($low + $high) / 2}]
  set repeater [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $repeater setLocation $trunk_x $y
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $upstream
  set trunk [odb::dbNet_create $block clock_trunk_net_$index]
  $trunk setSigType CLOCK
  [$repeater findITerm X] connect $trunk

  set tap [odb::dbInst_create $block $trunk_master clock_tap_$index]
  $tap setLocation [expr {$trunk_x - 20 * $dbu}] $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $trunk
  set tap_net [odb::dbNet_create $block clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach iterm [lindex $members $index] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts [format "clock_trunk: strip %d from %.1f to %.1f um, %d clock pins" \
    $index [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [llength [lindex $members $index]]]
  set upstream $trunk
  incr index
}
global_connect

# The tree builder grows trees from the taps and the clock gates only. Left to find the
# roots itself it also built trees on the trunk nets.
set tree_roots {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]] || [string match *lgcp* [[$inst getMaster] getName]]} {
    lappend tree_roots [[[$inst findITerm [expr {[string match clock_tap_* [$inst getName]] ? "X" : "GCLK"}]] getNet] getName]
  }
}
lappend tree_roots ring_clk
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_roots " "]]]
puts "clock_trunk: [llength $tree_roots] tree roots"
