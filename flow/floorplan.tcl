# Plain Tcl, so that config.mk can run it with tclsh for DIE_AREA and CORE_AREA
# and the hooks can source it for the row plan.

namespace eval floorplan {
  # Outline inputs, measured at the floorplan stage before ties and scan replacement: the
  # standard-cell area with synthesis buffers, and the flops (run grt-32). The growth covers
  # placement, the clock tree and repair, as measured in run grt-32 from the scan netlist to
  # the repaired tree (757,349 to 895,878 um2, 18.3 %), with 4 points more for the repair at
  # routing.
  variable synth_area 656789.0
  variable flop_count 6928
  variable scan_growth [expr {(16.80 - 12.96) * 3.78}]
  variable tree_growth 0.223
  variable utilization 0.48
  variable aspect 1.4
  # the grid has no ring, so the core keeps only a small margin
  variable core_margin 1.0

  # CoreSite and the manufacturing grid
  variable site_width 0.48
  variable row_height 3.78
  variable grid 0.005

  # Channels from the cell area that each one holds, grown like the rest. Channel T keeps
  # the tree's logic and has no overflow. S and R take the height that the larger outline
  # of run grt-34 adds, since the last overflow lay in channel S and on the nets between
  # S and R (run grt-32); the band takes the rest. With the frozen RTL and its clock tree
  # global routing again left overflow in channel S, horizontal and about 7 % over its
  # tracks (run route-44), so S takes 15 um more from the band.
  variable channel_T 190.0
  variable channel_S 120.0
  variable channel_R 105.0
  variable back_gap 10.0
  # The final revision's macros stand further apart in their rows (eco/final.mk): its meters
  # crowd the channels, and global routing overflowed where the nets between channels R and
  # T cross the rows of rule banks 0 and 1 and of level 2, over the macros, where Metal2 and
  # Metal4 have no tracks (run grt-final-3).
  variable base_macro_spacing 30.0
  variable macro_spacing [expr {[info exists ::env(MACRO_ROW_SPACING)] ? $::env(MACRO_ROW_SPACING) : $base_macro_spacing}]
  # Rows below the top one start this far from the west edge. The east channel alone could
  # not take the signals that cross the rows, and those near the west end routed over the
  # macros instead (runs grt-2 and grt-3). The top row has nothing to cross and stays flush.
  variable west_channel 160.0
  variable band_min 180.0
  # three 256x48 macros in the top row leave the narrowest part of the east channel
  variable east_channel_min 120.0

  # macro roles: master and a pattern on the instance name, backslashes removed, whose levels
  # are separated by / after hierarchical synthesis and by . after flat synthesis
  variable roles {
    rule_bank_0    RM_IHPSG13_1P_256x64_c2_bm_bist {^u_rule[./]gen_bank\[0\][./]u_ram[./]u_macro$}
    rule_bank_1    RM_IHPSG13_1P_256x64_c2_bm_bist {^u_rule[./]gen_bank\[1\][./]u_ram[./]u_macro$}
    rule_bank_2    RM_IHPSG13_1P_256x64_c2_bm_bist {^u_rule[./]gen_bank\[2\][./]u_ram[./]u_macro$}
    rule_bank_3    RM_IHPSG13_1P_256x64_c2_bm_bist {^u_rule[./]gen_bank\[3\][./]u_ram[./]u_macro$}
    schedule       RM_IHPSG13_1P_256x64_c2_bm_bist {^u_decide[./]u_schedule_ram[./]u_macro$}
    gate_list      RM_IHPSG13_1P_256x64_c2_bm_bist {^u_gate[./]u_ram[./]u_macro$}
    stream_state_0 RM_IHPSG13_2P_256x32_c2_bm_bist {^u_decide[./]u_state_ram[./]u_macro$}
    stream_state_1 RM_IHPSG13_2P_256x32_c2_bm_bist {^u_decide[./]u_history_ram[./]u_macro$}
    stream_state_2 RM_IHPSG13_2P_256x32_c2_bm_bist {^u_decide[./]u_passed_ram[./]u_macro$}
    stream_state_3 RM_IHPSG13_2P_256x32_c2_bm_bist {^u_decide[./]u_discarded_ram[./]u_macro$}
    level_2        RM_IHPSG13_1P_256x48_c2_bm_bist {^gen_level\[2\][./]u_level[./]u_ram[./]u_macro$}
    level_3        RM_IHPSG13_1P_256x48_c2_bm_bist {^gen_level\[3\][./]u_level[./]u_ram[./]u_macro$}
    level_4        RM_IHPSG13_1P_256x48_c2_bm_bist {^gen_level\[4\][./]u_level[./]u_ram[./]u_macro$}
    level_5        RM_IHPSG13_1P_256x48_c2_bm_bist {^gen_level\[5\][./]u_level[./]u_ram[./]u_macro$}
    level_6        RM_IHPSG13_1P_256x48_c2_bm_bist {^gen_level\[6\][./]u_level[./]u_ram[./]u_macro$}
    leaf           RM_IHPSG13_1P_256x32_c2_bm_bist {^u_leaf[./]u_ram[./]u_macro$}
  }

  # Rows, north to south: orientation, roles west to east, space below the row. Signals
  # cross a macro row only east of it or between its macros, and the row of three tree
  # levels leaves the least room, so it stands at the top, where nothing has to cross it.
  # Level 3 stands under level 4 and the leaf table under level 6, so that each level's
  # compare drives an SRAM straight across channel T (run grt-3).
  variable rows {
    7 R0 {level_4 level_5 level_6}          channel_T
    6 MX {level_3 level_2 leaf}             back_gap
    5 R0 {rule_bank_0 rule_bank_1}          channel_R
    4 MX {rule_bank_2 rule_bank_3}          back_gap
    3 R0 {schedule gate_list}               channel_S
    2 MX {stream_state_0 stream_state_1}    back_gap
    1 R0 {stream_state_2 stream_state_3}    band
  }

  proc master_of {role} {
    variable roles
    foreach {name master pattern} $roles {
      if {$name eq $role} {
        return $master
      }
    }
    error "unknown macro role $role"
  }

  proc pattern_of {role} {
    variable roles
    foreach {name master pattern} $roles {
      if {$name eq $role} {
        return $pattern
      }
    }
    error "unknown macro role $role"
  }

  # macro size read from the kit's LEF, which both tclsh and the flow can reach
  proc lef_size {master} {
    set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp "MACRO $master\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;" $text -> width height]} {
      error "no SIZE for $master in $path"
    }
    return [list $width $height]
  }

  proc snap {value step {mode round}} {
    variable grid
    set units [expr {round($step / $grid)}]
    set value_units [expr {round($value / $grid)}]
    set n [tcl::mathfunc::$mode [expr {double($value_units) / $units}]]
    return [expr {round($n) * $units * $grid}]
  }

  proc row_height_of {row_roles} {
    set height 0.0
    foreach role $row_roles {
      set height [expr {max($height, [lindex [lef_size [master_of $role]] 1])}]
    }
    return $height
  }

  proc macro_area {} {
    variable roles
    set area 0.0
    foreach {name master pattern} $roles {
      lassign [lef_size $master] width height
      set area [expr {$area + $width * $height}]
    }
    return $area
  }

  # core area = macros + placed cells / utilization, with the placed cells grown for scan
  # and for the clock tree and repair; the aspect ratio sets the sides
  proc outline {} {
    variable synth_area
    variable flop_count
    variable scan_growth
    variable tree_growth
    variable utilization
    variable aspect
    variable core_margin
    variable die_width
    variable die_height
    variable placed_area
    set placed_area [expr {($synth_area + $flop_count * $scan_growth) * (1.0 + $tree_growth)}]
    set core_area [expr {[macro_area] + $placed_area / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect)}]
    set die_width [expr {ceil(($aspect * $core_height + 2 * $core_margin) * 10) / 10.0}]
    set die_height [expr {ceil(($core_height + 2 * $core_margin) * 10) / 10.0}]
  }

  # initialize_floorplan snaps the core to whole sites and rows from the die origin.
  # Row 7 is flush with the core's top edge, which is on the row grid, so its own lower
  # edge is not; every row below it stands on the row grid.
  proc compute {} {
    variable die_width
    variable die_height
    variable core_margin
    variable site_width
    variable row_height
    variable rows
    variable band_min
    variable core
    variable row_y
    variable row_orient
    variable row_roles
    variable channels

    outline
    set core_llx [snap $core_margin $site_width ceil]
    set core_lly [snap $core_margin $row_height ceil]
    set core_urx [snap [expr {$die_width - $core_margin}] $site_width floor]
    set core_ury [snap [expr {$die_height - $core_margin}] $row_height floor]
    set core [list $core_llx $core_lly $core_urx $core_ury]

    set y $core_ury
    set space 0.0
    foreach {row orient names below} $rows {
      set height [row_height_of $names]
      set y [expr {$y - $space - $height}]
      if {$space > 0.0} {
        set y [expr {$core_lly + [snap [expr {$y - $core_lly}] $row_height round]}]
      }
      dict set row_y $row $y
      dict set row_orient $row $orient
      dict set row_roles $row $names
      if {$below ne "band"} {
        variable $below
        set space [set $below]
      }
    }
    # channels and the band: the open space below each row that faces one
    set channels {}
    set above ""
    foreach {row orient names below} $rows {
      if {$above ne ""} {
        dict set channels $above [list [expr {[dict get $row_y $row] + [row_height_of $names]}] $above_y]
        set above ""
      }
      if {$below eq "band"} {
        dict set channels band [list $core_lly [dict get $row_y $row]]
      } elseif {$below ne "back_gap"} {
        set above $below
        set above_y [dict get $row_y $row]
      }
    }

    set band [expr {[dict get $row_y 1] - $core_lly}]
    if {$band < $band_min} {
      error [format "south band %.2f um is below %.1f um: the outline cannot hold the row stack" $band $band_min]
    }
  }

  # distance of a row's west end from the core's west edge
  proc row_west {row} {
    variable rows
    variable west_channel
    variable site_width
    return [expr {$row == [lindex $rows 0] ? 0.0 : [snap $west_channel $site_width ceil]}]
  }

  # distance of a row's east end from the core's west edge, macros placed as macro_place.tcl does
  # or, with spacing given, that far apart
  proc row_east {row {spacing ""}} {
    variable rows
    variable macro_spacing
    variable site_width
    if {$spacing eq ""} {
      set spacing $macro_spacing
    }
    set x [row_west $row]
    foreach {name orient roles below} $rows {
      if {$name != $row} {
        continue
      }
      foreach role $roles {
        set east [expr {$x + [lindex [lef_size [master_of $role]] 0]}]
        set x [snap [expr {$east + $spacing}] $site_width ceil]
      }
      return $east
    }
    error "unknown row $row"
  }

  # the channel or band whose middle is nearest to y
  proc channel_at {y} {
    variable channels
    set best ""
    set best_distance 1e12
    dict for {name span} $channels {
      lassign $span low high
      set distance [expr {abs($y - ($low + $high) / 2.0)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    return $best
  }

  compute
}

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $floorplan::die_width $floorplan::die_height {*}$floorplan::core]
}
