# key copies were firm for global placement only
foreach inst [expr {[info exists ::key_firm] ? $::key_firm : {}}] {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] tie_regroup.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
