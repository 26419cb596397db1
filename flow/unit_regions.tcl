# Units held to their channels during global placement. Placed by wire length alone, the
# placer puts a stage's key register anywhere on the straight line between its neighbours,
# so level 2's registers landed in channel S and level 3's in channel R (run grt-7), and
# their nets then had to find a way round the macro rows. Each channel and the band get a
# region that covers only that space, so that no region contains a macro. The band's units
# need a region too: left outside, they spread over the band and both vertical channels
# from the bottom of the die to the top, and the gate list's own paths grew to 12 ns (run
# grt-10). The vertical channels stay free for the hops between channels and for repair.
# post_global_place.tcl removes the regions again, so that repair, the tree and legalization
# are free.
source [file join [file dirname [info script]] floorplan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan::core core_llx core_lly core_urx core_ury

# the channel in front of each row's pin edge: R0 rows face the space below, MX rows the
# space above
set row_channel {}
set above_space ""
foreach {row orient roles below} $floorplan::rows {
  dict set row_channel $row [expr {$orient eq "R0" ? $below : $above_space}]
  set above_space $below
}
set macro_channel {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  dict for {row row_y} $floorplan::row_y {
    if {abs($y - $row_y) < 1.0} {
      dict set macro_channel [$inst getName] [dict get $row_channel $row]
    }
  }
  if {![dict exists $macro_channel [$inst getName]]} {
    error "unit_regions: [$inst getName] stands in no row"
  }
  set halo_y [expr {[[$inst getHalo] yMin] / double($dbu)}]
}

# regions: the channels between the halos of the rows that face them
set unit_channel {
  u_tree     channel_T
  gen_level  channel_T
  u_leaf     channel_T
  u_rule     channel_R
  u_decide   channel_S
}
set groups {}
set region_span {}
foreach channel {channel_T channel_R channel_S band} {
  lassign [dict get $floorplan::channels $channel] bottom top
  if {$channel ne "band"} {
    set bottom [expr {$bottom + $halo_y}]
  }
  set top [expr {$top - $halo_y}]
  dict set region_span $channel [list $bottom $top]
  set region [odb::dbRegion_create $block "region_$channel"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_llx * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_urx * $dbu)}] [expr {round($top * $dbu)}]
  dict set groups $channel [odb::dbGroup_create $region "group_$channel"]
}

# labels: cells on a macro pin take the channel that the pin faces, registers their unit's
# channel, and the registers of every other unit the band
set label {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set channel [dict get $macro_channel [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isBlock]} {
        dict set label [$cell getName] $channel
      }
    }
  }
}
# a register with an enable reaches the macro through its hold multiplexer, so registers one
# cell further from a macro pin take its channel as well
foreach name [dict keys $label] {
  set channel [dict get $label $name]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set master [$cell getMaster]
      if {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![dict exists $label [$cell getName]]} {
        dict set label [$cell getName] $channel
      }
    }
  }
}
set on_macros [dict size $label]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [dict exists $label [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] < 0} {
    continue
  }
  set unit [lindex [split $name .] 0]
  regsub {\[\d+\]$} $unit {} unit
  dict set label [$inst getName] [expr {[dict exists $unit_channel $unit] ? [dict get $unit_channel $unit] : "band"}]
}
set seeds [dict size $label]

# other cells take the label that most of their neighbours carry, over a few passes; nets
# with many pins (resets, enables, selects) say little about where a cell belongs
set max_pins 16
for {set pass 0} {$pass < 8} {incr pass} {
  set votes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $max_pins} {
      continue
    }
    set here {}
    set open {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $label $name]} {
        dict incr here [dict get $label $name]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend open $name
      }
    }
    if {[dict size $here] == 0} {
      continue
    }
    foreach name $open {
      dict for {channel count} $here {
        dict set votes $name $channel [expr {[dict exists $votes $name $channel] ? [dict get $votes $name $channel] + $count : $count}]
      }
    }
  }
  if {[dict size $votes] == 0} {
    break
  }
  dict for {name tally} $votes {
    set best ""
    set best_count 0
    dict for {channel count} $tally {
      if {$count > $best_count} {
        set best $channel
        set best_count $count
      }
    }
    dict set label $name $best
  }
}

# members and the fill of each region at the placement density
set area {}
set members {}
dict for {name channel} $label {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isFiller] || [string match TAP* $name]} {
    continue
  }
  [dict get $groups $channel] addInst $inst
  dict incr members $channel
  set master [$inst getMaster]
  dict set area $channel [expr {([dict exists $area $channel] ? [dict get $area $channel] : 0.0) \
    + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts "unit_regions: $on_macros cells on macro pins, [expr {$seeds - $on_macros}] registers by unit, [expr {[dict size $label] - $seeds}] other cells by their neighbours"
dict for {channel count} $members {
  lassign [dict get $region_span $channel] bottom top
  set room [expr {($core_urx - $core_llx) * ($top - $bottom)}]
  puts [format "unit_regions: %s %d cells, %.0f um2, %.0f %% of %.0f um2" $channel $count [dict get $area $channel] \
    [expr {100.0 * [dict get $area $channel] / $room}] $room]
}
