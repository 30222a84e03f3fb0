read_db $::env(IMAGE_DB)
set out [open $::env(CELLS_OUT) w]
set block [ord::get_db_block]

# outline
set points [[$block getDieAreaPolygon] getPoints]
set line "die"
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  append line " [$point getX] [$point getY]"
}
puts $out $line

# cells by unit
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_WELLTAP"} {
    set group tap
  } elseif {$type eq "BLOCK"} {
    set group macro
  } elseif {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> group]} {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
