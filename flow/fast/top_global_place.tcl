source [file join [file dirname [info script]] .. mbist global_place.tcl]
source [file join [file dirname [info script]] top_scan_ports.tcl]
