source [file join [file dirname [info script]] .. mbist spares.tcl]
source [file join [file dirname [info script]] .. common grid_check.tcl]
