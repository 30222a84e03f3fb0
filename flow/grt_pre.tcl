source [file join [file dirname [info script]] legalize_padding.tcl]

# the platform's layer adjustment of 0.2 stays. With 0.45/0.45/0.35/0.1 the
# placed and clocked block overflowed 241 times in global routing (in the
# channel between the combiner bank rows, and with zero capacity in the gcell
# rows of bank pin edges); with 0.2 the same database routed with none.
