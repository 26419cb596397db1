set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)

if {$step eq "model"} {
  read_db $::env(HANDOFF_ODB)
  set corner $::env(HANDOFF_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  set spef [glob -nocomplain $::env(HANDOFF_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "handoff: no single $corner parasitics file in $::env(HANDOFF_PARASITICS)"
  }
  read_spef [lindex $spef 0]

  # the port budgets count from the routed tree's mean arrival, as in sign-off
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # no driving cell may reach a clock port
  set constraints $::env(HANDOFF_RUN)/model_$corner.sdc
  write_sdc $constraints
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $constraints]
  foreach line [split [read $stream] \n] {
    if {![string match set_driving_cell* $line]} continue
    foreach {match braced bare} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|([^\]\s]+))} $line] {
      foreach port [concat $braced $bare] {
        if {$port in $clock_ports} {
          error "handoff: clock port $port has a driving cell"
        }
      }
    }
  }
  close $stream

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name chabazite_$corner -cell_name chabazite $out/chabazite_$corner.lib
  puts "handoff: wrote chabazite_$corner.lib"

} elseif {$step eq "abstract"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  read_db $::env(HANDOFF_ODB)
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  set block [ord::get_db_block]
  write_abstract_lef -bloat_occupied_layers $out/chabazite.lef

  # The logical netlist leaves out fillers, as the flow's own does. The one with supply
  # ports keeps every instance, antenna diodes and fillers too, for layout versus schematic.
  write_verilog -remove_cells [find_physical_only_masters] $out/chabazite.v
  write_verilog -include_pwr_gnd $out/chabazite_pg.v

  # block terms and outline, against which the check reads the views
  set stream [open $::env(HANDOFF_RUN)/block.txt w]
  set die [$block getDieArea]
  puts $stream "outline [$block dbuToMicrons [$die dx]] [$block dbuToMicrons [$die dy]]"
  foreach term [$block getBTerms] {
    puts $stream "term [$term getName] [$term getSigType] [$term getIoType]"
  }
  close $stream
  puts "handoff: wrote chabazite.lef, chabazite.v and chabazite_pg.v"

} elseif {$step eq "check"} {
  proc miss {text} {
    puts "FAIL  $text"
    incr ::misses
  }
  set ::misses 0
  set views $::env(HANDOFF_VIEWS)

  # largest value of each arc's tables, keyed by pin, related pin and timing type
  proc lib_arcs {file} {
    set stream [open $file]
    set arcs {}
    set pin ""
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set related ""
        set type ""
      } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        if {[lsearch -exact {min_clock_tree_path max_clock_tree_path} $type] >= 0} {
          set related $pin
        }
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
        set wanted 1
      } elseif {[info exists wanted] && [regexp {^\s*values\("([^"]+)"} $line -> values]} {
        unset wanted
        set key [list $pin $related $type]
        set largest [tcl::mathfunc::max {*}[split $values ,]]
        if {[dict exists $arcs $key]} {
          set largest [expr {max($largest, [dict get $arcs $key])}]
        }
        dict set arcs $key $largest
      }
    }
    close $stream
    return $arcs
  }

  # what the database holds
  set stream [open $::env(HANDOFF_RUN)/block.txt]
  set terms {}
  foreach line [split [read $stream] \n] {
    switch -- [lindex $line 0] {
      outline { lassign [lrange $line 1 2] width height }
      term { dict set terms [lindex $line 1] [lindex $line 2] }
    }
  }
  close $stream

  # abstract
  read_lef $::env(TECH_LEF)
  read_lef $views/chabazite.lef
  set master [[ord::get_db] findMaster chabazite]
  if {$master eq "NULL"} {
    error "handoff: chabazite.lef has no macro chabazite"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_width [expr {double([$master getWidth]) / $dbu}]
  set lef_height [expr {double([$master getHeight]) / $dbu}]
  puts "handoff: outline $lef_width x $lef_height um, database $width x $height um"
  if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    miss "outline $lef_width x $lef_height um, database $width x $height um"
  }

  set signals {}
  set supplies {}
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {![dict exists $terms $name]} {
      miss "LEF pin $name is no block term"
    } elseif {[dict get $terms $name] ne $type} {
      miss "LEF pin $name is $type, block term [dict get $terms $name]"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {![dict size $layers]} {
      miss "LEF pin $name has no shape"
    }
    if {$type in {POWER GROUND}} {
      lappend supplies $name
      if {[dict keys $layers] ne "TopMetal1"} {
        miss "supply pin $name on [dict keys $layers], not TopMetal1 alone"
      }
      puts "handoff: supply pin $name $type, [dict get $layers TopMetal1] TopMetal1 shapes"
    } else {
      lappend signals $name
    }
    dict for {layer count} $layers { dict incr pin_layers $layer }
  }
  dict for {name type} $terms {
    if {[$master findMTerm $name] eq "NULL"} {
      miss "block term $name has no LEF pin"
    }
  }
  puts "handoff: LEF pins [llength $signals] signal, [llength $supplies] supply ([join $supplies]); block terms [dict size $terms]"
  puts "handoff: pins by layer $pin_layers"

  set obstructions {}
  foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
  }
  puts "handoff: obstructions by layer $obstructions"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructions $layer]} {
      miss "no obstruction on $layer"
    }
  }
  if {[dict exists $obstructions TopMetal2]} {
    miss "obstruction on TopMetal2, which is the chip's"
  }

  # models: ports, and corner against corner
  foreach corner {slow fast} {
    read_liberty $views/chabazite_$corner.lib
    set names {}
    foreach pin [get_lib_pins chabazite_$corner/chabazite/*] {
      lappend names [get_name $pin]
    }
    set ports {}
    foreach name $names {
      if {[lsearch -glob $names "$name\\\[*"] < 0 && $name ni $supplies} {
        lappend ports $name
      }
    }
    if {[lsort $ports] ne [lsort $signals]} {
      miss "chabazite_$corner.lib has [llength $ports] signal ports, the LEF [llength $signals]"
    }
    puts "handoff: chabazite_$corner.lib [llength $ports] signal ports"
    set arcs($corner) [lib_arcs $views/chabazite_$corner.lib]
  }

  foreach key {{hdr_valid core_clk setup_rising} {verdict_valid core_clk rising_edge} {ring_out_valid ring_clk rising_edge}} {
    foreach corner {slow fast} {
      if {![dict exists $arcs($corner) $key]} {
        miss "chabazite_$corner.lib has no arc $key"
      }
    }
  }

  # Every clock-to-output arc must be faster at the fast corner. A session with several
  # corners gives the fast model the slow corner's delays.
  set compared 0
  dict for {key slow} $arcs(slow) {
    if {[lindex $key 2] ne "rising_edge"} continue
    if {![dict exists $arcs(fast) $key]} {
      miss "chabazite_fast.lib has no arc $key"
      continue
    }
    set fast [dict get $arcs(fast) $key]
    incr compared
    if {$fast >= $slow} {
      miss "clock to output $key: fast $fast ns, slow $slow ns"
    }
  }
  if {!$compared} {
    miss "no clock-to-output arc in chabazite_slow.lib"
  }
  puts "handoff: $compared clock-to-output arcs compared"
  foreach key [lsort [dict keys $arcs(slow)]] {
    if {[lindex $key 0] in {hdr_valid verdict_valid ring_in_valid ring_out_valid core_clk ring_clk}} {
      puts "handoff: [format %-42s $key] slow [format %8.3f [dict get $arcs(slow) $key]] fast [format %8.3f [dict get $arcs(fast) $key]]"
    }
  }

  if {$::misses} {
    error "handoff: $::misses misses in the views"
  }
  puts "handoff: views pass"

} else {
  error "handoff: unknown step $step"
}
