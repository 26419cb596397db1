# Leaf buffers to their sinks
# The tree builder moves a buffer that lands on a macro to the nearest free site, and for the
# narrow channels that is often the band or another channel, so the leaf net crossed a macro
# row to reach its eight registers. Each leaf buffer is put at the centre of its sinks
# before the tree is legalized; the net above it then crosses the row once for all its
# leaves (runs grt-25 and grt-26). With CLOCK_COLUMN_TREES set, only buffers that drive
# sinks move, since moving every clock driver to its loads also pulled the trunk and the
# taps off the east channel.
set block [ord::get_db_block]
set column_trees [expr {[info exists ::env(CLOCK_COLUMN_TREES)] && $::env(CLOCK_COLUMN_TREES)}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[[$inst getMaster] isBlock] || ($column_trees && [regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]])} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || !$leaf || [llength $xs] == 0 || [$driver isFixed]} {
    continue
  }
  if {![string match sg13g2_buf* [[$driver getMaster] getName]] && ![string match sg13g2_inv* [[$driver getMaster] getName]]} {
    continue
  }
  set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
  $driver setLocation $x $y
  incr moved
}
detailed_placement
puts "clock_leaves: $moved leaf buffers moved to the centre of their sinks"
