# Diodes at gate pins that the router's antenna check finds near the limit, on a routed
# database with its fillers out. The strict check of the GDS reads some ratios higher than the
# router's check_antennas does: in run route-63 three standard-cell pins that check_antennas
# read at 197.9 to 199.7 stood at 200.4 to 201.4 in the GDS. repair_antennas takes no margin
# for them, since its -ratio_margin lowers only the partial ratios' limits and not the
# cumulative ones. Every gate pin whose partial or cumulative ratio on some layer reaches
# antenna_near_fraction of that layer's limit therefore gets a diode beside it. The nets that
# take a diode lose their wires and are routed again; every other net keeps its wire.
# Sourced by flow/antenna_eco.tcl after load_design, before its rounds of repair_antennas.

# a margin of 10 % of the limit, over five times the largest gap seen between the two checks
# (1.8 % of the limit)
set antenna_near_fraction 0.9

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]

# The largest ratio over limit of each gate pin of a net, from check_antennas -verbose: each
# ratio line is followed by the line of its limit; a limit of zero means the rule is not set.
proc antenna_pin_fractions {net_name} {
  utl::redirectStringBegin
  check_antennas -verbose -net $net_name
  set text [utl::redirectStringEnd]
  set fractions [dict create]
  set pin ""
  set ratio ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
      set ratio ""
    } elseif {[regexp {^\s*Required ratio:\s+([-0-9.eE+]+)} $line -> limit]} {
      if {$pin eq "" || $ratio eq ""} {
        error "antenna_near: a limit without its ratio for net $net_name: $line"
      }
      if {$limit > 0} {
        set fraction [expr {$ratio / $limit}]
        if {![dict exists $fractions $pin] || $fraction > [dict get $fractions $pin]} {
          dict set fractions $pin $fraction
        }
      }
      set ratio ""
    } elseif {[regexp {ratio:\s+([-0-9.eE+]+)} $line -> value]} {
      set ratio $value
    }
  }
  return $fractions
}

# gate pins at or above the fraction, on the nets that flow/antenna_candidates.py finds able to
# reach it; that script reads the database on disk, which is the one loaded here
set candidates $::env(RESULTS_DIR)/antenna_candidates.txt
set ::env(ANTENNA_CANDIDATES_DB) $::env(RESULTS_DIR)/5_route.odb
set ::env(ANTENNA_CANDIDATES_OUT) $candidates
set ::env(ANTENNA_CANDIDATES_FRACTION) $antenna_near_fraction
file delete -force $candidates
puts [exec $::env(OPENROAD_EXE) -python -exit -no_splash \
  [file join [file dirname [info script]] antenna_candidates.py] 2>@1]
set file [open $candidates]
set names [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
close $file

set near_pins {}
set checked 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna_near: no net $name"
  }
  incr checked
  dict for {pin fraction} [antenna_pin_fractions $name] {
    if {$fraction >= $antenna_near_fraction} {
      # the report may escape the brackets of a name that the database holds without them
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "antenna_near: no instance for pin $pin"
      }
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "antenna_near: pin $pin is not on net $name"
      }
      lappend near_pins [list $iterm $net $fraction]
    }
  }
}
puts "antenna_near: $checked routed nets checked, [llength $near_pins] gate pins at or above\
  [expr {round($antenna_near_fraction * 100)}] % of an antenna limit"
foreach entry [lsort -real -decreasing -index 2 $near_pins] {
  lassign $entry iterm net fraction
  puts [format "antenna_near:   %-40s %-36s %.3f" \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] $fraction]
}

if {[llength $near_pins] > 0} {
  # one diode per pin, placed beside it; every other cell is locked while the diodes are
  # legalized, and the density blockages are out meanwhile, since legalization takes them
  # for hard ones (as in flow/macro_diodes.tcl)
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  set placed {}
  set nets {}
  foreach entry $near_pins {
    lassign $entry iterm net fraction
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "antenna_near: no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    while {[$block findInst near_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master near_diode_$index]
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    lappend placed $diode $iterm
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }

  set saved_blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend saved_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach saved $saved_blockages {
    lassign $saved x_low y_low x_high y_high density soft
    set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
    $blockage setMaxDensity $density
    if {$soft} {
      $blockage setSoft
    }
  }
  check_placement -verbose

  set farthest 0
  foreach {diode iterm} $placed {
    lassign [[$diode findITerm $diode_pin] getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
  }
  puts "antenna_near: [expr {[llength $placed] / 2}] diodes on [llength $nets] nets, farthest\
    [format %.1f [expr {double($farthest) / [$block getDbUnitsPerMicron]}]] um from its gate pin"

  # the nets with a new diode are routed again from global routing; a full global routing
  # gives guides to the nets without wires and leaves the routed ones alone (flow/eco.tcl)
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  source [file join [file dirname [info script]] global_route_layers.tcl]
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_near.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route {*}$detail_route_args
}
