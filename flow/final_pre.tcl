# The final report deletes every routing obstruction before writing the DEF.
# The L-shaped die gives the database system obstructions over the notch,
# which cannot be deleted (ODB-1111), so those are skipped.
if {[info commands ::crx_obstruction_destroy_stock] eq ""} {
  rename odb::dbObstruction_destroy ::crx_obstruction_destroy_stock
  proc odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::crx_obstruction_destroy_stock $obstruction
  }
}
