# Port registers clocked with the registers' mean
# The port budgets count from the mean clock arrival at the registers, and the port registers
# stand next to the clock pin, so the tree clocks many of them early (3.99 ns against a mean
# of 4.64 ns in run grt-13). Early port registers get clock buffers in front of their clock
# pins, a group of pins on one leaf net at a time, until each is within the tolerance below
# the mean. Port registers take an input port's data within a few gates or drive an output
# port through buffers, the rule that checks/clock_targets.tcl judges.
set balance_block [ord::get_db_block]
set balance_master sg13g2_buf_2
set balance_low 0.15
set balance_rounds 8

# clock gates have a CLK pin too, and delaying one would delay its whole branch
proc balance_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}

proc balance_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[balance_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc balance_driver {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_register $inst]} {
      return [list $inst]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $depth > 0} {
      return [balance_driver [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return {}
}

set port_registers {}
foreach bterm [$balance_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^(hdr_valid|hdr_data|ptp_time)} [$bterm getName]]} {
    lappend port_registers {*}[balance_loads $net 3]
  } elseif {[regexp {^(hdr_ready|verdict_valid|verdict_data)} [$bterm getName]]} {
    lappend port_registers {*}[balance_driver $net 4]
  }
}
set port_registers [lsort -unique $port_registers]

set register_pins [lmap pin [all_registers -clock_pins] {expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}}]
set inserted 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set register_mean [expr {$sum / [llength $register_pins]}]

  # early port registers, grouped by the net that clocks them
  set early {}
  foreach inst $port_registers {
    set clock [$inst findITerm CLK]
    set arrival [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
    if {$arrival < $register_mean - $balance_low} {
      dict lappend early [[$clock getNet] getName] [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  # at most eight pins a buffer, as on the tree's own leaves
  dict for {net pins} $early {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      insert_buffer -buffer_cell $balance_master -net [get_nets $net] -load_pins [lrange $pins $first [expr {$first + 7}]] \
        -buffer_name port_clock_delay_$inserted -net_name port_clock_delay_net_$inserted
      incr inserted
    }
    puts "port_clock_balance:   $net, [llength $pins] early port registers"
  }
  puts [format "port_clock_balance: round %d, register mean %.3f ns, %d clock nets of early port registers delayed" \
    $round $register_mean [dict size $early]]
}

# Late port registers sit behind the header's clock gate, whose branch is one gate longer than
# the free tree. Its clock pin moves one buffer up the tree, ahead of the buffer that drove it.
proc balance_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set balance_high 0.2
set moved 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set gates {}
  foreach inst $port_registers {
    set arrival [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
    if {$arrival <= $register_mean + $balance_high} {
      continue
    }
    set driver [balance_driver_inst [[$inst findITerm CLK] getNet]]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set driver [balance_driver_inst [[$driver findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match *lgcp* [[$driver getMaster] getName]]} {
      dict set gates [$driver getName] $driver
    }
  }
  if {[dict size $gates] == 0} {
    break
  }
  dict for {name gate} $gates {
    set clock [$gate findITerm CLK]
    set feeder [balance_driver_inst [$clock getNet]]
    if {$feeder eq "NULL" || ![string match sg13g2_buf_* [[$feeder getMaster] getName]]} {
      continue
    }
    $clock disconnect
    $clock connect [[$feeder findITerm A] getNet]
    incr moved
    puts "port_clock_balance: $name clocked ahead of [$feeder getName]"
  }
}
detailed_placement
estimate_parasitics -placement
puts "port_clock_balance: $inserted clock buffers for [llength $port_registers] port registers, $moved clock gates moved up the tree"
