# ECO on the routed database: slew, capacitance, setup and hold repair on sign-off's own
# parasitics of this database (ECO_PARASITICS, written by signoff's parasitics group). The
# flow's extraction read setup 0.45 ns better than sign-off on route-45's worst path, so a
# repair on it stopped short (run eco-45).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# constraints again, so that the port budgets count from this tree's mean arrival; the SDC
# written after the tree kept its reference register, whose arrival had moved by 0.42 ns from
# the one that sign-off takes (hold from scan_in[4] in eco-45)
set ::clock_tree_built 1
read_sdc $::env(CHABAZITE_SDC)
set_propagated_clock [all_clocks]

# Sign-off's parasitics for every net it extracted, and the placement estimate for the nets that
# the repair makes. With the extraction alone, new nets had no parasitics, and the repair left
# sg13g2_buf_1 fanout buffers that drove 305 fF once routed (run eco-52).
# The fillers go first: removed after the estimate, they left it with invalid nets, and the
# repair then stopped (EST-0104).
remove_fillers
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "eco: no single $corner parasitics file in $::env(ECO_PARASITICS)"
  }
  read_spef -corner $corner [lindex $spef 0]
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_before.rpt

# repair; nets that it creates or changes carry the placement estimate until they are routed again
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# cells and connections before the repair, to find what it changed
set incremental [expr {$::env(ECO_ROUTE) eq "incremental"}]
if {$incremental} {
  array set cell_before {}
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins_before([$net getName]) [lsort [concat \
      [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }

  # Nets that detailed routing left with a violation are routed again too. In route-final-5 the
  # router spent its last three iterations on one window of shorts among the meters' nets, and
  # removed 14 of 134 violations in 104 minutes.
  array set drc_nets {}
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $drc_report]} {
    error "eco: no detailed routing report $drc_report"
  }
  set stream [open $drc_report]
  set violations 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type: } $line]} {
      incr violations
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set drc_nets($name) 1
        }
      }
    } elseif {![regexp {^\s+(bbox|comment) } $line] && [string trim $line] ne ""} {
      error "eco: unparsed line in $drc_report: $line"
    }
  }
  close $stream
  foreach name [array names drc_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $drc_report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      unset drc_nets($name)
    }
  }
  puts "eco: $violations routing violations on [array size drc_nets] signal nets"
}
if {$::env(ECO_ROUTE) eq "guides"} {
  global_route -start_incremental
}

# A leaf clock buffer whose register loads are over the clock slew limit is moved to the middle
# of its loads. In eco-50 the leaf buffer of two prefix registers of rule bank 1 stood 275 um
# away, and they read 209 ps at the typical corner against 150 ps, and 266 ps at the slow
# corner, where no other register clock pin was above 220 ps. The bound below is 150 ps times
# that ratio. (insert_buffer beside the loads stopped with a segmentation fault.)
set clock_slew_bound 0.19
set late_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_slew_bound} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$net ni $late_nets} {
      lappend late_nets $net
    }
  }
}
foreach net $late_nets {
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]]]
  set loads [get_pins -of_objects [get_nets $net] -filter "direction==input"]
  set x 0
  set y 0
  foreach pin $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  puts "eco: [$driver getName] on $net moved from [$driver getLocation] to $x $y"
  $driver setLocation $x $y
}

# the SDC holds test_mode at its functional value, which leaves the nets of the reset bypass
# constant and outside repair_design; their slew and capacitance limits hold in shift mode, and
# route-45 to eco-50 kept a sg13g2_nand2_1 on 0.49 pF (4.6 ns) there
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ECO_ROUTE incremental: cells that the repair left alone are locked, so that legalization
# moves only new and resized cells and every other net keeps its routed wire
set locked {}
if {$incremental} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {$cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] cells locked"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# a net keeps its wire only when its pins and the cells on them are as before, and it has no
# routing violation
if {$incremental} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    set pins [lsort [concat \
      [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {$bterm getName}]]]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne $pins
      || [info exists drc_nets($name)]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists cell_before($inst_name)]
          || $cell_before($inst_name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
    if {$changed} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: $cleared nets lose their wires"

  # A full global routing gives the new and changed nets their guides and leaves the routed
  # nets' wires alone. The incremental one rerouted every net through a gcell that its own
  # model held to be over capacity, and took the wires of 1,640 unchanged nets, some of them
  # around the east end of the rows with 400 fF more (run eco-52).
  source [file join [file dirname [info script]] global_route_layers.tcl]
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# ECO_ROUTE guides: only the changed nets get new guides, and every other net keeps its
# guide, so that detailed routing follows the routes whose parasitics the repair saw.
# ECO_ROUTE global: the flow's global routing runs again on the repaired placement.
if {$::env(ECO_ROUTE) eq "guides"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# detailed routing on its own routed wires did not converge (run route-45: 733,713 violations
# after two iterations with 5,601 nets rerouted), so every signal net loses its wires
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $cleared nets lose their wires"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
