set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# every flip-flop has a scan twin of the same drive, named with a leading s
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> cell]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^sky130_fd_sc_hd__(.*)$} $master_name -> cell
  set scan_master [$db findMaster sky130_fd_sc_hd__s$cell]
  if {$scan_master eq "NULL"} {
    utl::error FLW 904 "no scan flip-flop for $master_name ($name)"
  }

  # a new instance, since swapMaster wants the same pins
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 905 "scan flip-flops: $swapped"
