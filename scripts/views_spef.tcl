read_db $::env(VIEWS_DB)

# cut resistances of the kit's technology LEF, as sign-off extracts with them. The
# platform's setRC leaves via3 and via4 far lower in the database
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF).tmp

# the write time is left empty, since it is the only line that differs between two extractions
set input [open $::env(VIEWS_SPEF).tmp]
set output [open $::env(VIEWS_SPEF) w]
puts $output "// crx parasitics at $::env(VIEWS_CORNER), written by scripts/views_spef.tcl from 6_final.odb of flow variant $::env(VIEWS_VARIANT)"
while {[gets $input line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    set line "*DATE \"\""
  }
  puts $output $line
}
close $input
close $output
file delete $::env(VIEWS_SPEF).tmp
