# Clock targets that signoff does not judge: the SRAM clock offset against the plan, and
# the port registers' clock arrival against the mean arrival that the port budgets use.
# Run in the flow's environment: make check-clock (CLOCK_ODB, CLOCK_SPEF, CLOCK_OFFSET_NS).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
read_sdc $::env(CHABAZITE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# planned offset of the SRAM clock pins ahead of the registers, and the allowed spread
set planned [expr {[info exists ::env(CLOCK_OFFSET_NS)] ? $::env(CLOCK_OFFSET_NS) : 0.5}]
set offset_tolerance 0.2
set port_tolerance 0.25

set misses 0
proc result {name passed text} {
  global misses
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr misses
  }
}

proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock pins of the SRAMs and of the registers
set sram_pins {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {[llength $sram_pins] != 20 || [llength $register_pins] == 0} {
  puts "ERROR found [llength $sram_pins] SRAM clock pins (20 expected) and [llength $register_pins] register clock pins"
  exit 2
}
set tree_buffers [llength [get_cells -quiet {clkbuf_* clkload*}]]
if {$tree_buffers == 0} {
  puts "ERROR no clock tree buffers in $::env(CLOCK_ODB)"
  exit 2
}

set sram [arrivals $sram_pins]
set register [arrivals $register_pins]
set register_mean [mean $register]
set offset [expr {$register_mean - [mean $sram]}]
result sram_offset [expr {abs($offset - $planned) <= $offset_tolerance}] \
  [format "SRAM pins %.3f to %.3f ns, registers %.3f ns on average, offset %.3f ns, planned %.2f +- %.2f" \
    [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] $register_mean $offset $planned $offset_tolerance]

# port registers: those that take an input port's data within a few gates (the synchronous
# reset, for example), or drive an output port through its buffers; buffers and the hold
# repair's delay cells are passed without counting, since the ECO's hold repair puts up to
# three in front of a port register
set block [ord::get_db_block]
# a clock gate has a CLK pin but is not a port register
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc loads_through_buffers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[is_buffer $inst] || ($depth > 0 && ![[$inst getMaster] isBlock])} {
      set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet] $next]
        }
      }
    }
  }
  return $found
}
proc driver_through_buffers {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list [$inst getName]]
    } elseif {[is_buffer $inst]} {
      return [driver_through_buffers [[$inst findITerm A] getNet] $depth]
    }
  }
  return {}
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^(hdr_valid|hdr_data|ptp_time)} $name]} {
    lappend port_registers {*}[loads_through_buffers $net 3]
  } elseif {[regexp {^(hdr_ready|verdict_valid|verdict_data)} $name]} {
    lappend port_registers {*}[driver_through_buffers $net 4]
  }
}
set port_registers [lsort -unique $port_registers]
if {[llength $port_registers] < 300} {
  puts "ERROR only [llength $port_registers] port registers found behind the south ports"
  exit 2
}
set port_pins [lmap name $port_registers {get_pins [string map {\\ {}} $name]/CLK}]
set port_arrival [arrivals $port_pins]
set low [tcl::mathfunc::min {*}$port_arrival]
set high [tcl::mathfunc::max {*}$port_arrival]
result port_registers [expr {$low >= $register_mean - $port_tolerance && $high <= $register_mean + $port_tolerance}] \
  [format "%d port registers clocked %.3f to %.3f ns, within %.2f ns of the mean %.3f ns" \
    [llength $port_pins] $low $high $port_tolerance $register_mean]

puts [format "%s: %d clock targets missed" [expr {$misses ? "FAIL" : "PASS"}] $misses]
exit [expr {$misses ? 1 : 0}]
