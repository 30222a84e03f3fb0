# worst setup and hold slack through each data port, in ns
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
      set worst ""
      foreach path [find_timing_paths $side $object -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        set worst none
      } else {
        set worst [format %.4f $worst]
      }
      puts $output "$port\t$check\t$worst"
    }
  }
  close $output
}
