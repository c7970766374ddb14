source [file join [file dirname [info script]] stations.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
