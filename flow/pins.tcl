source [file join [file dirname [info script]] floorplan.tcl]

namespace eval pins {
  variable order_file [file join [file dirname [info script]] pin_order.cfg]
  variable edge_layer {south Metal2 west Metal3}
  # windows beside a macro row keep clear of its halo
  variable row_clearance 10.0
  variable corner_clearance 5.0
  variable min_tracks_apart 2
}

# order file
set pins::windows {}
set pins::names {}
set file [open $pins::order_file]
set line_number 0
set window ""
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\[(\S+)\s+(\S+)\]$} $line -> edge name]} {
    if {![dict exists $pins::edge_layer $edge]} {
      error "pin_order.cfg:$line_number: unknown edge $edge"
    }
    set window [list $edge $name]
    dict set pins::windows $window {}
    continue
  }
  if {$window eq ""} {
    error "pin_order.cfg:$line_number: port before the first window"
  }
  if {[regexp {^(\S+)$} $line -> port]} {
    set bits [list $port]
  } elseif {[regexp {^(\S+)\s+(\d+)\.\.(\d+)$} $line -> port first last]} {
    set bits {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend bits "$port\[$bit\]"
    }
  } else {
    error "pin_order.cfg:$line_number: cannot read '$line'"
  }
  dict lappend pins::windows $window {*}$bits
  lappend pins::names {*}$bits
}
close $file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# every signal port exactly once
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_ports [$bterm getName]
}
set missing {}
foreach name $signal_ports {
  if {$name ni $pins::names} {
    lappend missing $name
  }
}
set unknown {}
set repeated {}
foreach name $pins::names {
  if {$name ni $signal_ports} {
    lappend unknown $name
  }
  if {[llength [lsearch -all -exact $pins::names $name]] > 1} {
    lappend repeated $name
  }
}
set repeated [lsort -unique $repeated]
if {[llength $missing] || [llength $unknown] || [llength $repeated]} {
  error "pin order does not match the ports: missing {$missing} unknown {$unknown} repeated {$repeated}"
}

# window spans in um along the edge: the whole south edge, or the west end of a channel or the band
lassign $floorplan::core core_llx core_lly core_urx core_ury
set spans [dict create {south core} [list [expr {$core_llx + $pins::corner_clearance}] [expr {$core_urx - $pins::corner_clearance}]]]
# The south edge east of the lowest row, below the street that the rows leave at their east ends.
# The row's end is taken with the base's macro spacing, so that the final revision, whose macros
# stand further apart, keeps every pin where the base has it.
set lowest_row [lindex $floorplan::rows end-3]
set lowest_row_east [floorplan::row_east $lowest_row $floorplan::base_macro_spacing]
dict set spans {south east} [list [expr {$core_llx + $lowest_row_east + $pins::row_clearance}] \
  [expr {$core_urx - $pins::corner_clearance}]]
dict for {channel span} $floorplan::channels {
  lassign $span low high
  set low [expr {$low == $core_lly ? $low + $pins::corner_clearance : $low + $pins::row_clearance}]
  dict set spans [list west $channel] [list $low [expr {$high - $pins::row_clearance}]]
}

# placement on the pin layer's tracks
dict for {window bits} $pins::windows {
  lassign $window edge name
  if {![dict exists $spans $window]} {
    error "pin_order.cfg: unknown window \[$edge $name\]"
  }
  lassign [dict get $spans $window] start end
  set layer [$tech findLayer [dict get $pins::edge_layer $edge]]
  set tracks [$block findTrackGrid $layer]
  if {$edge eq "south"} {
    lassign [$tracks getGridPatternX 0] origin count step
  } else {
    lassign [$tracks getGridPatternY 0] origin count step
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(1.0, ceil([$layer getArea] / $width / 0.01) * 0.01)}]
  set count [llength $bits]
  set pitch [expr {($end - $start) / $count}]
  if {$pitch * $dbu < $pins::min_tracks_apart * $step} {
    error "window \[$edge $name\] holds $count pins at [format %.2f $pitch] um, under $pins::min_tracks_apart tracks apart"
  }
  set index 0
  foreach bit $bits {
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set track [expr {round(($along * $dbu - $origin) / double($step))}]
    set along [expr {($origin + $track * $step) / double($dbu)}]
    if {$edge eq "south"} {
      place_pin -pin_name $bit -layer [$layer getName] -location [list $along 0] \
        -pin_size [list $width $length] -force_to_die_boundary
    } else {
      place_pin -pin_name $bit -layer [$layer getName] -location [list 0 $along] \
        -pin_size [list $length $width] -force_to_die_boundary
    }
    incr index
  }
  puts [format "pins: %d on the %s edge, window %s, %.2f um apart" $count $edge $name $pitch]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "unplaced pins: $unplaced"
}
