# chains by clock: core_clk on scan_in/scan_out 0 to 7, ring_clk on 8
set ::chain_ports {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
# two-flop synchronizers, sync_2ff instances, also inside each reset_sync
set ::synchronizer_pattern {(^|[./])(u_sync\w*|u_\w*_sync)[./]}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc signal_iterms {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port that clocks a pin, through buffers, inverters and clock gates, and whether it is inverted
proc clock_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [plain_name $net] has no driver"
    }
    set cell [$driver getInst]
    set inputs [signal_iterms $cell INPUT]
    if {[llength $inputs] == 1 && [llength [signal_iterms $cell OUTPUT]] == 1} {
      if {[string match *_inv_* [[$cell getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    } elseif {[$cell findITerm CLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      error "clock of [plain_name [$iterm getInst]] passes [[$cell getMaster] getName], which is not traced"
    }
  }
  error "clock of [plain_name [$iterm getInst]] is deeper than 64 cells"
}

# the instance that holds a cell: its name up to the last level separator
proc parent_of {name} {
  regsub {[./][^./]*$} $name {} parent
  return $parent
}

proc is_synchronizer {inst} {
  return [regexp $::synchronizer_pattern [plain_name $inst]]
}

# a synchronizer's second stage, if inst is its first: the flop of the same
# synchronizer whose D the first stage's Q drives
proc second_stage {inst} {
  if {![is_synchronizer $inst] || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    return ""
  }
  set group [parent_of [plain_name $inst]]
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    set next [$load getInst]
    if {$next ne $inst && [[$load getMTerm] getName] eq "D" && [$next findITerm SCD] ne "NULL"
        && [is_synchronizer $next] && [parent_of [plain_name $next]] eq $group} {
      return $next
    }
  }
  return ""
}
