# The rule stage's compares stand between the rows of its banks, but placed by wire length
# alone they spread over channels T, R and S, and the first-match path crossed both rows
# of rule banks and the row of level 2 on wires of 370 to 450 fF (run eco-54). Its cells
# are held to channel R during global placement. A region is a fence for the placer, so it
# covers only that channel and the other units keep the rest of the core.
# post_global_place.tcl removes the regions again, so that repair, the tree and
# legalization are free.
source [file join [file dirname [info script]] floorplan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan::core core_llx core_lly core_urx core_ury

# the macros' halo, as macro placement set it
set halo_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo_y [expr {[[$inst getHalo] yMin] / double($dbu)}]
    break
  }
}
if {$halo_y eq ""} {
  error "unit_regions: no macro"
}

# units and their channels, each region as wide as the core
set unit_regions {
  u_rule channel_R
}

foreach {unit channel} $unit_regions {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAP* [$inst getName]]} {
      continue
    }
    if {[string first "$unit/" [string map {\\ {}} [$inst getName]]] != 0} {
      continue
    }
    lappend members $inst
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  if {[llength $members] == 0} {
    error "unit_regions: no cell of $unit"
  }

  lassign [dict get $floorplan::channels $channel] bottom top
  set bottom [expr {$bottom + $halo_y}]
  set top [expr {$top - $halo_y}]
  set region [odb::dbRegion_create $block "region_$unit"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_llx * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_urx * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region "group_$unit"]
  foreach inst $members {
    $group addInst $inst
  }
  set room [expr {($core_urx - $core_llx) * ($top - $bottom)}]
  puts [format "unit_regions: %s %d cells, %.0f um2 in %s, %.0f %% of %.0f um2" $unit [llength $members] $area \
    $channel [expr {100.0 * $area / $room}] $room]
}
