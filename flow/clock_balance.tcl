# Register leaves to one arrival
# The tree builder balances the levels under the clock gates but not their delay: in run
# grt-29 registers behind a gate were clocked about 0.4 ns later than free ones, and the
# whole tree spread from 3.3 to 4.9 ns, which cost up to 1.2 ns on paths inside one unit.
# Every leaf net whose registers are early gets a buffer in front of all its pins, a round
# at a time, until its mean is within the tolerance of the target, the upper quartile of
# the register arrivals.
set leaf_block [ord::get_db_block]
set leaf_master sg13g2_buf_2
set leaf_low 0.12
set leaf_step 0.12
set leaf_rounds 4
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_registers [get_full_name $cell] 1
}

proc leaf_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}

proc leaf_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Clock gate outputs
# A clock gate (sg13g2_slgcp_1) drives the root of its branch, which the tree builder
# places at the centre of the branch's registers. In run grt-36 the rule key's gate drove
# 0.11 pF there with a slew of 0.72 ns, and its 257 registers were clocked 0.5 ns after
# the free ones. A buf_16 beside each gate whose branch root stands away from it now
# drives the branch.
set gate_buffers 0
foreach inst [$leaf_block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  set far 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 50 * [$leaf_block getDbUnitsPerMicron]} {
      set far 1
    }
    lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  if {!$far} {
    continue
  }
  set dbu [$leaf_block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins $loads \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
    -buffer_name clock_gate_driver -net_name clock_gate_driver_net
  incr gate_buffers
}
puts "clock_balance: $gate_buffers clock gates drive their branch through a buffer"

# Strip taps to one arrival
# Each strip's tree has its own depth, so the taps in front of the early strips get
# buffers until each strip's mean register arrival is within 0.1 ns of the latest.
proc strip_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[leaf_is_register $inst]} {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend pins {*}[strip_registers [$output getNet]]
      }
    }
  }
  return $pins
}

set taps {}
foreach inst [$leaf_block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    dict set taps [$inst getName] [strip_registers [[$inst findITerm X] getNet]]
  }
}
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set tap_delays 0
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set latest 0.0
  dict for {tap pins} $taps {
    set latest [expr {max($latest, [leaf_arrival $pins])}]
  }
  set early 0
  if {$round == 0} {
    dict for {tap pins} $taps {
      puts [format "clock_balance: %s at %.3f ns before the tap delays" $tap [leaf_arrival $pins]]
    }
  }
  dict for {tap pins} $taps {
    if {$latest - [leaf_arrival $pins] <= 0.1} {
      continue
    }
    set input [[$leaf_block findInst $tap] findITerm A]
    set upstream [$input getNet]
    set box [[$leaf_block findInst $tap] getBBox]
    set name ${tap}_delay$round
    set delay [odb::dbInst_create $leaf_block $tap_master $name]
    $delay setLocation [$box xMin] [expr {[$box yMin] + ($round + 1) * 4 * [$leaf_block getDbUnitsPerMicron]}]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $leaf_block ${name}_net]
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $delayed
    $input connect $delayed
    incr early
    incr tap_delays
  }
  global_connect
  if {$early == 0} {
    break
  }
}
dict for {tap pins} $taps {
  puts [format "clock_balance: %s %d registers at %.3f ns" $tap [llength $pins] [leaf_arrival $pins]]
}
puts "clock_balance: $tap_delays delay buffers in front of the strip taps"

# leaf nets: core_clk nets whose loads are registers only
set leaf_nets {}
foreach net [$leaf_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # the tree builder's dummy loads stay on the leaf and are not delayed
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {![leaf_is_register $inst] || [[$iterm getMTerm] getName] ne "CLK"
        || ![dict exists $core_registers [string map {\\ {}} [$inst getName]]]} {
      set leaf 0
      break
    }
    lappend pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  }
  if {$leaf && [llength $pins] > 0} {
    dict set leaf_nets [$net getName] $pins
  }
}

set leaf_inserted 0
for {set round 0} {$round < $leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {net pins} $leaf_nets {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int(0.75 * [llength $arrivals])}]]
  set early 0
  set next_nets {}
  dict for {net pins} $leaf_nets {
    set gap [expr {$target - [leaf_arrival $pins]}]
    if {$gap > $leaf_low} {
      # one buffer for each step of the gap, the last one nearest the pins
      for {set step 0} {$step < max(1, int($gap / $leaf_step))} {incr step} {
        set name leaf_clock_delay_$leaf_inserted
        insert_buffer -buffer_cell $leaf_master -net [get_nets $net] -load_pins $pins \
          -buffer_name $name -net_name ${name}_net
        # the tool appends a number to the buffer's and the net's names, so the new net
        # is read back from the pins
        set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        incr leaf_inserted
      }
      incr early
      dict set next_nets $net $pins
    } else {
      dict set next_nets $net $pins
    }
  }
  set leaf_nets $next_nets
  puts [format "clock_balance: round %d, target %.3f ns, spread %.3f to %.3f ns, %d early leaves delayed" \
    $round $target [lindex $arrivals 0] [lindex $arrivals end] $early]
  if {$early == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock_balance: $leaf_inserted buffers in front of early leaves"
