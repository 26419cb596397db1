# Ties by location. The floorplan stage shares ties among loads in name order, before any
# cell has a place, and those nets then crossed the macro rows. Here every tie net without a
# port is taken apart, and the loads of each tie kind are cut into groups of at most eight by
# location, each with its own tie at the group's centre.
set block [ord::get_db_block]
set tie_loads 8

# A macro's tied pins spread over its whole width, so the pin counts, not the instance: by
# the macro's centre, groups of eight pins each ran a tie net up to 200 um along the pin
# edge, where the channel is most crowded (run grt-23).
proc load_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list [expr {round($x)}] [expr {round($y)}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves across the wider extent until each group holds at most size items {object x y}
proc location_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [location_groups [lrange $sorted $half end] $size]]
}

set pools {}
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      dict lappend pools [$master getName] [concat [list $iterm] [load_location $iterm]]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

set created 0
dict for {master_name items} $pools {
  set master [[ord::get_db] findMaster $master_name]
  foreach group [location_groups $items $tie_loads] {
    set x [expr {round([tcl::mathfunc::double [expr [join [lmap item $group {lindex $item 1}] +]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [expr [join [lmap item $group {lindex $item 2}] +]]] / [llength $group])}]
    set tie [odb::dbInst_create $block $master "tie_local_$created"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "tie_local_${created}_net"]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    incr created
  }
}
global_connect
puts "tie_regroup: $removed tie nets replaced by $created ties of at most $tie_loads loads, grouped by location"
