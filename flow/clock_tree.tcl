# Clock tree, step 1 of 2, before the stock tree builder.
#
# The plan: a clock buffer at the clk_dsp port drives a trunk north to a hub
# in the west channel of the combiner banks, at the mouth of the channel
# between the west bank rows. The clock ports stand on the south edge straight
# below it. At the hub stand the root clock gate, both unit gates right behind
# it, and the root buffer of the free-running clk_dsp registers. Run 5 had the
# hub at the inner corner of the L, 1.25 mm from the ports and far from the
# datapath's registers west of bank 0, which cost 1.3 ns ahead of the
# datapath's own tree. Each branch then gets a tree of its own from this script:
#   clk_dsp.free  free root buffer at the hub: free-running registers and the sample buffer's port 0
#   clk_dsp.dp    datapath gate: its registers and five macro clock pins
#   clk_dsp.cmb   combiner gate: its registers and the four banks
#   clk_bus       port buffer: its registers
# A tree is built bottom up: the sinks are cut by recursive bisection along
# the longer side into groups of at most 20 and at most 150 um across, each
# driven by a clkbuf_16 at the group's centre; a group whose centre falls on a
# macro is cut again, since its buffer would be pushed off the macro (run 5
# had one leaf 430 um from its sinks, 286 ps of slew at typical). Those
# buffers are grouped by 6 in the same way, and so on, until one root buffer
# drives the top level. Light loads keep each level near its intrinsic delay
# (a root driving 12 buffers across the datapath took 1.2 ns at ss, against
# about 0.45 ns with 4). Every sink of a branch therefore sits behind the same
# number of buffers. The stock builder, which builds binary trees of seven
# levels here and balances gated against free branches with delay chains,
# builds only rx_clk and clk_slp (CTS_ARGS -clk_nets).
# Step 2 (flow/clock_balance.tcl) pads the faster branches at their roots to
# one insertion delay.

set block [ord::get_db_block]
set db [ord::get_db]
set ::crx_ct_block $block
set ::crx_ct_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::crx_ct_leaf_fanout 20
set ::crx_ct_leaf_span [ord::microns_to_dbu 150.0]
# fanouts of the levels above the leaves, the last one repeated: short wires
# near the leaves, long ones near the root
set ::crx_ct_fanouts {10 6 4}
set ::crx_ct_root_at_driver 1
# longest star wire of a net above the leaves: a clkbuf_16 at ss gave a slew
# of 0.42 ns into 0.27 pF and 0.75 ns into 0.49 pF, against a limit of 0.75.
# A limit of 1.2 mm added two levels of pairs to the datapath and made its
# latest sink 0.45 ns later (run 8)
set ::crx_ct_star [ord::microns_to_dbu 1800.0]

proc crx_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "clock tree: instance $name not found"
  }
  return $inst
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set ::crx_ct_site_w [$site getWidth]
set ::crx_ct_row_h [$site getHeight]
set ::crx_ct_core $core

# macro outlines grown by 5 um: no tree buffer is put inside one
set ::crx_ct_macros {}
set margin [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::crx_ct_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# a legal-looking spot: out of every macro, on the site and row grid
proc crx_ct_spot {x y} {
  foreach box $::crx_ct_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {$x - ($x - [$::crx_ct_core xMin]) % $::crx_ct_site_w}]
  set y [expr {$y - ($y - [$::crx_ct_core yMin]) % $::crx_ct_row_h}]
  return [list $x $y]
}

proc crx_ct_place {inst x y} {
  lassign [crx_ct_spot $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::crx_ct_count 0
proc crx_ct_buffer {prefix x y} {
  set name ${prefix}_$::crx_ct_count
  incr ::crx_ct_count
  set inst [odb::dbInst_create $::crx_ct_block $::crx_ct_buffer $name]
  set net [odb::dbNet_create $::crx_ct_block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  crx_ct_place $inst $x $y
  return $inst
}

# node: {iterm x y}. Cut a list of nodes into count groups of equal size.
proc crx_ct_split {nodes count} {
  if {$count <= 1} {
    return [list $nodes]
  }
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $nodes]
  set low_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $nodes]) * $low_count / $count))}]
  return [concat [crx_ct_split [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [crx_ct_split [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# wire of a net estimated as a star from its driver, or from its centre
proc crx_ct_star {group {at {}}} {
  if {$at eq ""} {
    set sx 0
    set sy 0
    foreach node $group {
      incr sx [lindex $node 1]
      incr sy [lindex $node 2]
    }
    set at [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  lassign $at x y
  set length 0
  foreach node $group {
    incr length [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
  }
  return $length
}

# halve a group of three or more until its longer side is at most span and
# its star at most star
proc crx_ct_on_macro {group} {
  set sx 0
  set sy 0
  foreach node $group {
    incr sx [lindex $node 1]
    incr sy [lindex $node 2]
  }
  set x [expr {$sx / [llength $group]}]
  set y [expr {$sy / [llength $group]}]
  foreach box $::crx_ct_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc crx_ct_narrow {group span star} {
  set xs [lsort -integer [lmap node $group {lindex $node 1}]]
  set ys [lsort -integer [lmap node $group {lindex $node 2}]]
  # only leaves are kept off the macros, a level above may sit at an edge
  set on_macro [expr {$::crx_ct_leaves && [llength $group] > 1 && [crx_ct_on_macro $group]}]
  if {[llength $group] < 3 && !$on_macro
      || max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) <= $span
      && [crx_ct_star $group] <= $star && !$on_macro} {
    return [list $group]
  }
  set halves [crx_ct_split $group 2]
  return [concat [crx_ct_narrow [lindex $halves 0] $span $star] [crx_ct_narrow [lindex $halves 1] $span $star]]
}

# drive each group from a new buffer at its centre; returns the buffers as nodes
proc crx_ct_level {nodes fanout span star prefix} {
  set count [expr {([llength $nodes] + $fanout - 1) / $fanout}]
  set groups {}
  foreach group [crx_ct_split $nodes $count] {
    lappend groups {*}[crx_ct_narrow $group $span $star]
  }
  set parents {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach node $group {
      incr sx [lindex $node 1]
      incr sy [lindex $node 2]
    }
    set n [llength $group]
    set buffer [crx_ct_buffer $prefix [expr {$sx / $n}] [expr {$sy / $n}]]
    set net [[$buffer findITerm X] getNet]
    foreach node $group {
      set iterm [lindex $node 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$buffer getLocation] x y
    lappend parents [list [$buffer findITerm A] $x $y]
  }
  return $parents
}

# a tree under root_net for the given sink iterms, ending in one root buffer
# at (x, y) whose input joins root_net
proc crx_ct_tree {branch root_net sinks {at {}}} {
  set nodes {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok sx sy
    if {!$ok} {
      utl::error FLW 913 "clock tree: sink [[$iterm getInst] getName] has no position"
    }
    lappend nodes [list $iterm $sx $sy]
  }
  set sink_count [llength $nodes]
  set far [ord::microns_to_dbu 100000.0]
  set ::crx_ct_leaves 1
  set nodes [crx_ct_level $nodes $::crx_ct_leaf_fanout $::crx_ct_leaf_span $far crx_ct_${branch}_leaf]
  set ::crx_ct_leaves 0
  set levels 1
  while {1} {
    set fanout [lindex $::crx_ct_fanouts [expr {min($levels - 1, [llength $::crx_ct_fanouts] - 1)}]]
    set root_at [expr {$at ne "" && $::crx_ct_root_at_driver ? $at : ""}]
    if {[llength $nodes] <= $fanout && ([llength $nodes] == 1 || [crx_ct_star $nodes $root_at] <= $::crx_ct_star)} {
      break
    }
    if {[llength $nodes] <= $fanout} {
      # few nodes but long wires from the root: one more level of pairs
      set fanout 2
    }
    set count [llength $nodes]
    set nodes [crx_ct_level $nodes $fanout $far $::crx_ct_star crx_ct_${branch}_mid$levels]
    incr levels
    if {[llength $nodes] >= $count} {
      utl::error FLW 915 "clock tree: $branch does not converge at level $levels"
    }
  }
  # the root at the given spot, or else at the centre of the top level
  set sx 0
  set sy 0
  foreach node $nodes {
    incr sx [lindex $node 1]
    incr sy [lindex $node 2]
  }
  lassign [list [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]] x y
  if {$at ne "" && $::crx_ct_root_at_driver} {
    lassign $at x y
  }
  set root [crx_ct_buffer crx_ct_${branch}_root $x $y]
  set net [[$root findITerm X] getNet]
  foreach node $nodes {
    [lindex $node 0] connect $net
  }
  [$root findITerm A] connect $root_net
  utl::info FLW 914 "clock tree: $branch, $sink_count sinks behind [expr {$levels + 1}] buffer levels, root [$root getName]"
  return $root
}

proc crx_ct_loads {net {except ""}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $except} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  return $loads
}

# hub 20 um west of the west bank column, halfway between its two banks
set north_bank [[crx_inst u_combiner.u_bank0.u_macro] getBBox]
set south_bank [[crx_inst u_combiner.u_bank2.u_macro] getBBox]
set hub_x [expr {min([$north_bank xMin], [$south_bank xMin]) - [ord::microns_to_dbu 20.0]}]
set hub_y [expr {([$south_bank yMax] + [$north_bank yMin]) / 2}]
set gate_root [crx_inst u_clkrst.u_gate_root.u_gate]
set gate_dp [crx_inst u_clkrst.u_gate_dp.u_gate]
set gate_cmb [crx_inst u_clkrst.u_gate_cmb.u_gate]
crx_ct_place $gate_root $hub_x $hub_y
crx_ct_place $gate_dp [expr {$hub_x - 20 * $::crx_ct_site_w}] [expr {$hub_y + $::crx_ct_row_h}]
crx_ct_place $gate_cmb [expr {$hub_x - 20 * $::crx_ct_site_w}] [expr {$hub_y - $::crx_ct_row_h}]

foreach name {clk_dsp clk_bus clk_dp clk_cmb} {
  set net($name) [$block findNet $name]
  if {$net($name) eq "NULL"} {
    utl::error FLW 911 "clock tree: net $name missing"
  }
}
foreach port {clk_dsp clk_bus} {
  set box [[$block findBTerm $port] getBBox]
  set port_x($port) [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y($port) [expr {max([$box yMin], [$core yMin])}]
}

# clk_dsp: port buffer, trunk to the hub, free branch
set free_sinks [crx_ct_loads $net(clk_dsp) $gate_root]
[$gate_root findITerm CLK] disconnect
set port_buffer [crx_ct_buffer crx_ct_clk_dsp_port $port_x(clk_dsp) $port_y(clk_dsp)]
[$port_buffer findITerm A] connect $net(clk_dsp)
set trunk [[$port_buffer findITerm X] getNet]
[$gate_root findITerm CLK] connect $trunk
crx_ct_tree clk_dsp_free $trunk $free_sinks [list [expr {$hub_x + 20 * $::crx_ct_site_w}] $hub_y]

# gated branches
crx_ct_tree clk_dsp_dp $net(clk_dp) [crx_ct_loads $net(clk_dp)] [$gate_dp getLocation]
crx_ct_tree clk_dsp_cmb $net(clk_cmb) [crx_ct_loads $net(clk_cmb)] [$gate_cmb getLocation]

# clk_bus: port buffer, then its tree
set bus_sinks [crx_ct_loads $net(clk_bus)]
set port_buffer [crx_ct_buffer crx_ct_clk_bus_port $port_x(clk_bus) $port_y(clk_bus)]
[$port_buffer findITerm A] connect $net(clk_bus)
crx_ct_tree clk_bus [[$port_buffer findITerm X] getNet] $bus_sinks

global_connect
utl::info FLW 912 "clock tree: hub at [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y], $::crx_ct_count buffers"
