source [file join [file dirname [info script]] legalize_padding.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
