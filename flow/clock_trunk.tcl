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

# macro rows, merged by their vertical extent, with their west and east ends
set spans {}
set macro_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    set macro_east [expr {max($macro_east, [$box xMax])}]
  }
}
set rows {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high west east
  if {[llength $rows] > 0 && $low <= [lindex $rows end 1]} {
    lassign [lindex $rows end] row_low row_high row_west row_east
    lset rows end [list $row_low [expr {max($high, $row_high)}] [expr {min($west, $row_west)}] [expr {max($east, $row_east)}]]
  } else {
    lappend rows [list $low $high $west $east]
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

# With CLOCK_COLUMN_TREES set, clock pins beside a macro row, west or east of its macros,
# go to a column tree of their own. Given to the nearest strip, they stretched that
# strip's tree over the rows, and the tree builder put branch buffers on the far side of a
# row (run route-final-3). Every other pin goes to the strip nearest its height.
set column_trees [expr {[info exists ::env(CLOCK_COLUMN_TREES)] && $::env(CLOCK_COLUMN_TREES)}]

proc mean_of {pins axis} {
  set sum 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum [expr {$sum + [set $axis]}]
  }
  return [expr {round($sum / [llength $pins])}]
}

proc region_of {iterm rows strips column_trees} {
  lassign [$iterm getAvgXY] found x y
  if {$column_trees} {
    foreach row $rows {
      lassign $row low high west east
      if {$y > $low && $y < $high && $x < $west} {
        return west
      }
      if {$y > $low && $y < $high && $x > $east} {
        return east
      }
    }
  }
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
  return $best
}

# A clock gate whose registers stand in several strips or columns gets a copy in each of
# them, with the same enable and test inputs, so that no branch under a gate crosses a
# row. The rule stage's request gate in channel R clocked registers in channel T 1.7 ns
# late at global routing, and hold missed by 1.9 ns (run route-final-4).
set gate_copies 0
if {$column_trees} {
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set groups [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend groups [region_of $iterm $rows $strips $column_trees] $iterm
      }
    }
    if {[dict size $groups] < 2} {
      continue
    }
    # the gate keeps its largest group
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap {region pins} $groups {list $region [llength $pins]}]] 0 0]
    dict for {region pins} $groups {
      if {$region eq $largest} {
        continue
      }
      set name "[$gate getName]_$region"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      $copy setLocation [mean_of $pins x] [mean_of $pins y]
      $copy setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set branch [odb::dbNet_create $block ${name}_gclk]
      $branch setSigType CLOCK
      [$copy findITerm GCLK] connect $branch
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
      }
      incr gate_copies
    }
  }
  puts "clock_trunk: $gate_copies clock gate copies for registers in other strips or columns"
}

set members [lrepeat [llength $strips] {}]
set columns [dict create west {} east {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set region [region_of $iterm $rows $strips $column_trees]
  if {$region in {west east}} {
    dict lappend columns $region $iterm
  } else {
    lset members $region [concat [lindex $members $region] [list $iterm]]
  }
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
set trunk_nets {}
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
  lappend trunk_nets [list $y $trunk]
  set upstream $trunk
  incr index
}

proc tap_for {block master name location upstream pins} {
  set tap [odb::dbInst_create $block $master clock_tap_$name]
  $tap setLocation {*}$location
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $upstream
  set tap_net [odb::dbNet_create $block clock_tap_net_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap_net
  }
}


# east column: a tap beside the trunk repeater nearest the column's mean height
set pins [dict get $columns east]
if {[llength $pins] > 0} {
  set y [mean_of $pins y]
  set nearest [lindex [lsort -integer -index 0 [lmap item $trunk_nets {list [expr {abs([lindex $item 0] - $y)}] [lindex $item 1]}]] 0 1]
  tap_for $block $trunk_master east [list [expr {$trunk_x - 40 * $dbu}] $y] $nearest $pins
  puts "clock_trunk: east column, [llength $pins] clock pins"
}

# West column: its tap is fed along the band from the trunk's first repeater, with a
# repeater every 400 um at most, since the rows leave no other way west.
set pins [dict get $columns west]
if {[llength $pins] > 0} {
  set column_x [mean_of $pins x]
  set band_y [lindex $trunk_nets 0 0]
  set tap_y [mean_of $pins y]
  set path [expr {$trunk_x - $column_x + abs($tap_y - $band_y)}]
  set count [expr {int(ceil(double($path) / (400 * $dbu)))}]
  set upstream [lindex $trunk_nets 0 1]
  for {set step 1} {$step < $count} {incr step} {
    set travelled [expr {$path * $step / $count}]
    if {$travelled <= $trunk_x - $column_x} {
      set location [list [expr {$trunk_x - $travelled}] $band_y]
    } else {
      set location [list $column_x [expr {$band_y + ($tap_y > $band_y ? 1 : -1) * ($travelled - ($trunk_x - $column_x))}]]
    }
    set repeater [odb::dbInst_create $block $trunk_master clock_west_feed_$step]
    $repeater setLocation {*}$location
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block clock_west_feed_net_$step]
    $upstream setSigType CLOCK
    [$repeater findITerm X] connect $upstream
  }
  tap_for $block $trunk_master west [list $column_x $tap_y] $upstream $pins
  puts "clock_trunk: west column, [llength $pins] clock pins, [expr {$count - 1}] feed repeaters"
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
