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
        set net ${name}_net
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
