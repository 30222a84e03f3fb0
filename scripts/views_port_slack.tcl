# worst setup and hold slack through each data port in ns, over every path end and over those
# with a clock at the end. A path that the constraints bound with set_max_delay can end on a pin
# that case analysis cuts, where no check and no clock stand
proc port_slack {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
  }
  set output [open $file w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
      set worst [worst_slack $paths 0]
      set clocked [worst_slack $paths 1]
      if {$clocked ne $worst} {
        set clocked [worst_slack [find_timing_paths $side $object -path_delay $delay -group_path_count 50] 1]
      }
      puts $output "$port\t$check\t$worst\t$clocked"
    }
  }
  close $output
}

proc worst_slack {paths clocked} {
  set worst ""
  foreach path $paths {
    set clock [$path target_clk]
    if {$clocked && ($clock eq "" || $clock eq "NULL")} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}
