# Clock nets over the constraints' fanout limit of 20, after the tree builder.
#
# The stock builder's clustering, which builds rx_clk and clk_slp, does not
# read the fanout limit: run 10's leaf clkbuf_leaf_3_rx_clk drove 22
# registers. Such a buffer is cloned: a copy of the same cell, driven from the
# same net, takes the half of its sinks that lie farther from it, so that
# every sink keeps its number of buffer levels. The copy stands at the centre
# of its sinks and is legalized with the rest after this hook.

set crx_fanout_limit 20
set crx_fanout_block [ord::get_db_block]
set crx_fanout_clones 0
foreach net [$crx_fanout_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $crx_fanout_limit} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [$inst findITerm A]
  if {![regexp {__clkbuf_} [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    utl::error FLW 940 "clock fanout: [$net getName] drives [llength $loads] sinks from [$inst getName], not a clock buffer"
  }
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend far [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set far [lrange [lsort -integer -decreasing -index 1 $far] 0 [expr {[llength $loads] / 2 - 1}]]
  set name [$inst getName]_clone
  set clone [odb::dbInst_create $crx_fanout_block $master $name]
  set clone_net [odb::dbNet_create $crx_fanout_block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [$input getNet]
  [$clone findITerm X] connect $clone_net
  set sx 0
  set sy 0
  foreach entry $far {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $clone_net
  }
  set count [llength $far]
  $clone setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $clone setPlacementStatus PLACED
  incr crx_fanout_clones
  utl::info FLW 941 "clock fanout: [$net getName] drove [llength $loads] sinks, $count moved to the clone $name"
}
utl::info FLW 942 "clock fanout: $crx_fanout_clones buffers cloned"
