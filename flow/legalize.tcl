read_db $::env(LEGAL_IN)

# conb_1 spacing as in the flow's detailed placement, then rows alone
source [file join [file dirname [info script]] legalize_padding.tcl]
detailed_placement
check_placement -verbose

# port buffers from global placement have no supply connections yet
global_connect

write_db $::env(LEGAL_OUT)
