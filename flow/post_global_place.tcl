source [file join [file dirname [info script]] tie_regroup.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
