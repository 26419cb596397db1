source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan::core core_llx core_lly core_urx core_ury
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# instances by role
set role_inst {}
set unmatched {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  set found {}
  foreach {role role_master pattern} $floorplan::roles {
    if {$master eq $role_master && [regexp $pattern $name]} {
      lappend found $role
    }
  }
  if {[llength $found] != 1} {
    lappend unmatched "$name ($master): roles {$found}"
    continue
  }
  if {[dict exists $role_inst $found]} {
    error "macro role $found matches both [[dict get $role_inst $found] getName] and $name"
  }
  dict set role_inst $found $inst
}
if {[llength $unmatched]} {
  error "macros without exactly one role: [join $unmatched {; }]"
}
foreach {role master pattern} $floorplan::roles {
  if {![dict exists $role_inst $role]} {
    puts "macro_place: no instance for $role, its row closes up"
  }
}

# rows, west to east from the west channel
set row_extent {}
set row_gaps {}
foreach {row orient roles below} $floorplan::rows {
  set y [dict get $floorplan::row_y $row]
  set x [expr {$core_llx + [floorplan::row_west $row]}]
  set east $x
  foreach role $roles {
    if {![dict exists $role_inst $role]} {
      continue
    }
    set inst [dict get $role_inst $role]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
      [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    if {$east > [expr {$core_llx + [floorplan::row_west $row]}]} {
      dict lappend row_gaps $row [list $east $x]
    }
    set east [expr {$x + $width}]
    set x [expr {$core_llx + [floorplan::snap [expr {$east + $floorplan::macro_spacing - $core_llx}] $floorplan::site_width ceil]}]
    puts [format "macro_place: row %d %s %-15s %s at (%.2f, %.2f)" $row $orient $role [$inst getName] \
      [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
  }
  dict set row_extent $row $east
  if {$core_urx - $east < $floorplan::east_channel_min} {
    error [format "row %d ends %.2f um from the east core edge, under %.1f um" $row [expr {$core_urx - $east}] $floorplan::east_channel_min]
  }
}

# pin edges face the channels: R0 rows face south, MX rows north
dict for {role inst} $role_inst {
  set box [$inst getBBox]
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins_y [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
  }
  if {[$inst getOrient] eq "R0"} {
    set off_edge [expr {[tcl::mathfunc::max {*}$pins_y] - [$box yMin]}]
  } else {
    set off_edge [expr {[$box yMax] - [tcl::mathfunc::min {*}$pins_y]}]
  }
  if {$off_edge > $dbu} {
    error "[$inst getName]: signal pins reach [expr {$off_edge / double($dbu)}] um from the edge that faces its channel"
  }
}

# grid checks: x on the sites, and the lower or the upper edge on a row boundary
set site_dbu [expr {round($floorplan::site_width * $dbu)}]
set row_dbu [expr {round($floorplan::row_height * $dbu)}]
set grid_dbu [expr {round($floorplan::grid * $dbu)}]
dict for {role inst} $role_inst {
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - round($core_llx * $dbu)}]
  set dy_low [expr {[$box yMin] - round($core_lly * $dbu)}]
  set dy_high [expr {[$box yMax] - round($core_lly * $dbu)}]
  if {$dx % $site_dbu || ($dy_low % $row_dbu && $dy_high % $row_dbu) || [$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    error "[$inst getName] is off the placement or manufacturing grid"
  }
}

# soft blockages at the channel mouths, where each channel opens into the east channel
set mouth_depth 60.0
set mouth_density 40
foreach {upper lower} {7 6 5 4 3 2} {
  set upper_y [dict get $floorplan::row_y $upper]
  set lower_top [expr {[dict get $floorplan::row_y $lower] + [floorplan::row_height_of [dict get $floorplan::row_roles $lower]]}]
  set east_low [expr {min([dict get $row_extent $upper], [dict get $row_extent $lower])}]
  set east_high [expr {max([dict get $row_extent $upper], [dict get $row_extent $lower])}]
  set region [list [expr {$east_low - $mouth_depth}] [expr {$lower_top + $halo_y}] [expr {$east_high + $halo_x}] [expr {$upper_y - $halo_y}]]
  create_blockage -region $region -max_density $mouth_density
  puts [format "macro_place: mouth blockage rows %d/%d {%.1f %.1f %.1f %.1f} at %d%%" $upper $lower {*}$region $mouth_density]
}

# Channel S also gets soft blockages where it opens into the west street and beside the
# gaps between the macros of rows 3 and 2, where its nets turn to cross the rows. Global
# routing's last overflow lay there, horizontal in the channel (run grt-34). At 40 % and
# 60 um they halved it, and what was left lay from 100 to 300 um and from 800 to 900 um
# (run grt-35), so they reach 120 um into the channel and 60 um beside each gap at 20 %.
set upper_y [dict get $floorplan::row_y 3]
set lower_top [expr {[dict get $floorplan::row_y 2] + [floorplan::row_height_of [dict get $floorplan::row_roles 2]]}]
set west_x [expr {$core_llx + [floorplan::row_west 2]}]
set street_depth 120.0
set street_density 20
set regions [list [list [expr {$west_x - $halo_x}] [expr {$lower_top + $halo_y}] [expr {$west_x + $street_depth}] [expr {$upper_y - $halo_y}]]]
foreach row {3 2} {
  foreach gap [dict get $row_gaps $row] {
    lassign $gap gap_low gap_high
    lappend regions [list [expr {$gap_low - $street_depth / 2}] [expr {$lower_top + $halo_y}] [expr {$gap_high + $street_depth / 2}] [expr {$upper_y - $halo_y}]]
  }
}
foreach region $regions {
  create_blockage -region $region -max_density $street_density
  puts [format "macro_place: channel S blockage {%.1f %.1f %.1f %.1f} at %d%%" {*}$region $street_density]
}
