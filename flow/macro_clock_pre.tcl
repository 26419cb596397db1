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
