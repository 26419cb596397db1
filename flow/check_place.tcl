# Checks after global placement; any miss ends the run with a non-zero status.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] scan_util.tcl]

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
puts "check: $database against $sdc_file"

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints: every object named in the SDC exists
tee -variable sdc_log -quiet [list read_sdc $sdc_file]
set sdc_warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-.*$} $sdc_log]
foreach line $sdc_warnings {
  puts "check: sdc: $line"
}
if {[llength $sdc_warnings]} {
  lappend failures "[llength $sdc_warnings] SDC warnings"
}

# timing setup: no unconstrained endpoint, unclocked register, missing port delay or loop
estimate_parasitics -placement
set setup_clean [tee -variable setup_log -quiet {check_setup -verbose}]
if {!$setup_clean} {
  puts $setup_log
  lappend failures "check_setup"
}

# macros: placed, fixed, inside the core, on both grids, R0 or MX, no overlaps
set core [$block getCoreArea]
set site_dbu [expr {round($floorplan::site_width * $dbu)}]
set row_dbu [expr {round($floorplan::row_height * $dbu)}]
set grid_dbu [expr {round($floorplan::grid * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_count_before [llength $failures]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  # a row flush with the core's top edge has only its upper edge on a row boundary
  if {([$box xMin] - [$core xMin]) % $site_dbu || (([$box yMin] - [$core yMin]) % $row_dbu && ([$box yMax] - [$core yMin]) % $row_dbu)} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  # signal pins on one edge, and that edge on a channel or the band
  set pins_low {}
  set pins_high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins_low [[$iterm getBBox] yMin]
    lappend pins_high [[$iterm getBBox] yMax]
  }
  set facing ""
  if {[llength $pins_low] && [tcl::mathfunc::max {*}$pins_high] - [$box yMin] <= $dbu} {
    set edge [$box yMin]
    set facing south
  } elseif {[llength $pins_low] && [$box yMax] - [tcl::mathfunc::min {*}$pins_low] <= $dbu} {
    set edge [$box yMax]
    set facing north
  }
  set on_channel 0
  if {$facing ne ""} {
    dict for {channel span} $floorplan::channels {
      lassign $span low high
      set side [expr {$facing eq "south" ? $high : $low}]
      if {abs(round($side * $dbu) - $edge) <= $dbu} {
        set on_channel 1
      }
    }
  }
  if {!$on_channel} {
    lappend failures "macro $name has signal pins off a channel"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macros"
}

puts "check: [llength $macros] macros, [expr {[llength $failures] - $macro_count_before}] placement misses"

# supply pins: every one on its net, since the grid check below reads only the nets
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $want} {
      lappend open_supply "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supply]} {
  lappend failures "[llength $open_supply] supply pins off VDD and VSS: [lrange $open_supply 0 4]"
}

# supply grid
if {[catch {source [file join [file dirname [info script]] grid_check.tcl]} message]} {
  lappend failures $message
}

# scan chains, traced back from each scan_out port to its scan_in
set chained {}
dict for {port indexes} $::chain_ports {
  foreach index $indexes {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set chain {}
    while 1 {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        lappend failures "scan chain $index: net [plain_name $net] has no driver"
        break
      }
      set inst [$driver getInst]
      if {[$inst findITerm SCD] eq "NULL"} {
        set inputs [signal_iterms $inst INPUT]
        if {[llength $inputs] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1} {
          set net [[lindex $inputs 0] getNet]
          continue
        }
        lappend failures "scan chain $index: reaches [[$inst getMaster] getName] [plain_name $inst]"
        break
      }
      if {[dict exists $chained [$inst getName]]} {
        lappend failures "scan chain $index: [plain_name $inst] is already in chain [dict get $chained [$inst getName]]"
        break
      }
      dict set chained [$inst getName] $index
      set chain [linsert $chain 0 $inst]
      set net [[$inst findITerm SCD] getNet]
      if {$net eq "NULL"} {
        lappend failures "scan chain $index: [plain_name $inst]/SCD is open"
        break
      }
    }
    set position 0
    foreach inst $chain {
      set clock [lindex [clock_port [$inst findITerm CLK]] 0]
      if {$clock ne $port} {
        lappend failures "scan chain $index of $port holds [plain_name $inst] of $clock"
      }
      set second [second_stage $inst]
      if {$second ne "" && [lindex $chain [expr {$position + 1}]] ne $second} {
        lappend failures "scan chain $index: synchronizer first stage [plain_name $inst] is not followed by its second stage"
      }
      incr position
    }
    if {[llength $chain] && [second_stage [lindex $chain end]] ne ""} {
      lappend failures "scan chain $index ends on synchronizer first stage [plain_name [lindex $chain end]]"
    }
    puts "check: scan chain $index on $port, [llength $chain] flops, ends on [expr {[llength $chain] ? [plain_name [lindex $chain end]] : {-}}]"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  lappend failures "$loose scan flops in no chain"
}

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: pass"
