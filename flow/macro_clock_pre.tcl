# The SRAM clock pins leave core_clk before the tree is built, so that the tree holds
# registers only; post_cts.tcl hangs them on their own, earlier branch.
set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set macro_net [odb::dbNet_create $block core_clk_sram]
$macro_net setSigType CLOCK
set moved 0
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $macro_net
    incr moved
  }
}
if {$moved == 0} {
  error "macro_clock_pre: no SRAM clock pin on core_clk"
}
puts "macro_clock_pre: $moved SRAM clock pins moved to core_clk_sram"

# core_clk leaves the port on a trunk with one tap for each register strip
source [file join [file dirname [info script]] clock_trunk.tcl]

# The tree builder takes the channel density blockages for hard ones and merges them with
# the macros into a few boxes that span the stack, then moves every branch buffer inside a
# box to its edge. The strip trees of channels S, R and T got their branch buffers in the
# band and over the top row (run route-final-3). With CLOCK_COLUMN_TREES set the blockages
# are taken out while the tree is built, and post_cts.tcl puts them back.
set ::tree_blockages {}
if {[info exists ::env(CLOCK_COLUMN_TREES)] && $::env(CLOCK_COLUMN_TREES)} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::tree_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
  }
  puts "macro_clock_pre: [llength $::tree_blockages] placement blockages out for the tree builder"
}
