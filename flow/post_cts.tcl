set block [ord::get_db_block]
foreach saved [expr {[info exists ::tree_blockages] ? $::tree_blockages : {}}] {
  lassign $saved x_low y_low x_high y_high density soft
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setMaxDensity $density
  if {$soft} {
    $blockage setSoft
  }
}

source [file join [file dirname [info script]] clock_leaves.tcl]

# SRAM clock branch
# One buffer near the macro stack's centre takes core_clk from the port, and one buffer a
# macro row drives that row's clock pins. The branch has two stages against the register
# tree's six or more, so the SRAMs are clocked earlier than the registers, which the
# macros' address hold and read path both need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet core_clk]
set macro_net [$block findNet core_clk_sram]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set row_master [[ord::get_db] findMaster sg13g2_buf_8]

set rows {}
foreach iterm [$macro_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows [[[$iterm getInst] getBBox] yMin] [list $iterm $x $y]
}
if {[dict size $rows] == 0} {
  error "post_cts: no SRAM clock pin on core_clk_sram"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {round([tcl::mathfunc::double [expr [join [lmap item $items {lindex $item 1}] +]]] / $count)}]
  set y [expr {round([tcl::mathfunc::double [expr [join [lmap item $items {lindex $item 2}] +]]] / $count)}]
  return [list $x $y]
}

set all {}
dict for {bottom items} $rows {
  lappend all {*}$items
}
lassign [centroid $all] root_x root_y
set root [odb::dbInst_create $block $root_master sram_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block core_clk_sram_trunk]
$trunk setSigType CLOCK
[$root findITerm X] connect $trunk

set row_index 0
dict for {bottom items} $rows {
  lassign [centroid $items] x y
  # the pins face a channel, so the buffer stands just outside the pin edge
  set inst [[lindex $items 0 0] getInst]
  set box [$inst getBBox]
  set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - 20 * $dbu : [$box yMax] + 10 * $dbu}]
  set buffer [odb::dbInst_create $block $row_master sram_clock_row$row_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
  set row_net [odb::dbNet_create $block core_clk_sram_row$row_index]
  $row_net setSigType CLOCK
  [$buffer findITerm X] connect $row_net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $row_net
  }
  incr row_index
}
global_connect
detailed_placement
puts "post_cts: SRAM clock branch with $row_index row buffers"

# timing repair against the port budgets, which follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CHABAZITE_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# clock arrivals: the SRAM pins against the registers
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}
set macro_pins {}
foreach net [$block getNets] {
  if {[string match core_clk_sram_row* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set register_pins [lmap pin [all_registers -clock_pins] {expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}}]
puts [format "post_cts: clock arrival %.3f ns at %d SRAM pins, %.3f ns at %d register pins" \
  [mean_arrival $macro_pins] [llength $macro_pins] [mean_arrival $register_pins] [llength $register_pins]]

# The branch is shorter than the planned offset wants when the register tree is deep, so
# buffers go in front of its root one at a time until the SRAM pins lead the registers by
# no more than the planned 0.5 ns plus 0.1 ns.
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set register_arrival [mean_arrival $register_pins]
set added 0
while {$register_arrival - [mean_arrival $macro_pins] > 0.6 && $added < 40} {
  set input [$root findITerm A]
  set net [$input getNet]
  set delay [odb::dbInst_create $block $delay_master sram_clock_delay$added]
  $delay setLocation $root_x [expr {$root_y + ($added + 1) * 4 * $dbu}]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block core_clk_sram_delay$added]
  $delayed setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $input connect $delayed
  global_connect
  estimate_parasitics -placement
  incr added
}
detailed_placement
estimate_parasitics -placement
puts [format "post_cts: %d delay buffers, clock arrival %.3f ns at the SRAM pins, %.3f ns at the registers" \
  $added [mean_arrival $macro_pins] [mean_arrival $register_pins]]

# The register tree reaches channel T about 0.7 ns later than the band, so one offset for
# every row leaves the tree levels' SRAMs over 1 ns ahead of the word registers that
# launch the next level's address. Each row buffer gets delay buffers in front until
# its macros lead their own read-word registers by no more than the planned 0.5 ns
# plus 0.1 ns.
set register_masters {}
foreach cell [all_registers -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}
set row_delays 0
foreach net [$block getNets] {
  if {![string match core_clk_sram_row* [$net getName]]} {
    continue
  }
  set row_buffer [[driver_of $net] getInst]
  set row_macro_pins {}
  set word_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend row_macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [dict exists $register_masters [[$load_inst getMaster] getName]]} {
          lappend word_pins [get_pins [$load_inst getName]/CLK]
        }
      }
    }
  }
  if {[llength $word_pins] == 0} {
    continue
  }
  set added_here 0
  while {[mean_arrival $word_pins] - [mean_arrival $row_macro_pins] > 0.6 && $added_here < 12} {
    set input [$row_buffer findITerm A]
    set upstream [$input getNet]
    set box [$row_buffer getBBox]
    set delay [odb::dbInst_create $block $delay_master [$net getName]_delay$added_here]
    $delay setLocation [$box xMin] [expr {[$box yMin] + ($added_here + 1) * 4 * $dbu}]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block [$net getName]_delayed$added_here]
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $delayed
    $input connect $delayed
    global_connect
    estimate_parasitics -placement
    incr added_here
  }
  incr row_delays $added_here
  puts [format "post_cts: %s %d delay buffers, SRAM pins %.3f ns, read-word registers %.3f ns" \
    [$net getName] $added_here [mean_arrival $row_macro_pins] [mean_arrival $word_pins]]
}
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] port_clock_balance.tcl]

# the port balance moves clock gates up the tree, which can take a net over the limit again
split_clock_fanout

repair_timing_helper -setup

# Setup repair strings rebuffer cells along side paths and then gives up on them. Chains of
# three or more are taken out and the paths repaired again, this time with the room back.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver [expr {$input eq "NULL" ? "" : [driver_of $input]}]
  if {$driver ne "" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "post_cts: [llength $chained] rebuffer cells driven by another"
if {[llength $chained] >= 3} {
  remove_buffers {*}$chained
  repair_timing_helper -setup
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
