read_db $::env(CHECK_DB)

# one bank 40 um into the cross channel, which the floorplan check must refuse
set inst [[ord::get_db_block] findInst u_combiner.u_bank1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [ord::microns_to_dbu 40]}] $y
$inst setPlacementStatus FIRM

write_db $::env(FAULT_DB)
