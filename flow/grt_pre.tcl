source [file join [file dirname [info script]] legalize_padding.tcl]

# the platform's layer adjustment of 0.2 stays. With 0.45/0.45/0.35/0.1 the
# placed and clocked block overflowed 241 times in global routing (in the
# channel between the combiner bank rows, and with zero capacity in the gcell
# rows of bank pin edges); with 0.2 the same database routed with none.

# The repair after global routing aims at half the slew limit. Antenna diodes
# come after it and load long nets again: run 5 ended with 1.1 ns at diodes
# (global-route estimate) against 0.75, and a repair behind the diodes stops on
# inconsistent parasitics (EST-0104). Placement keeps the margin of config.mk.
set ::env(SLEW_MARGIN) 50
