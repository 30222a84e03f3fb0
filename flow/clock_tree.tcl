# Clock tree, step 1 of 2, before the stock tree builder.
#
# The root gate and both unit gates stand at the clk_dsp port on the south
# edge, with no port buffer in front of them, and every branch starts its own
# tree there:
#   clk_dsp.free  free-running registers and the sample buffer's port 0
#   clk_dsp.dp    datapath gate: its registers and five macro clock pins
#   clk_dsp.cmb   combiner gate: its registers and the four banks
#   clk_bus       its registers, from its port
# Runs 5 to 14 put the gates at a hub beside the combiner banks, behind a port
# buffer and a trunk, and built each branch bottom up with buffers at the
# centres of their children. The upper nets were stars of up to 1.8 mm, each
# level cost 0.5 to 0.7 ns at ss, and no tree came below 3.8 ns.
# Here the two lower levels are built bottom up: leaves of at most 20 sinks
# and 150 um, each kept off the macros, then mid buffers over at most 12
# leaves. The levels above are built from the branch root down
# (crx_ct_down): every net holds at most crx_ct_reach of wire, far groups are
# reached by repeaters at that spacing, and near groups are cut into at most
# crx_ct_top_fanout parts. On run 14's placement, the gates at a hub at the
# sink-weighted centre gave a latest sink 0.25 ns later than at the port.
# Step 2 (flow/clock_balance.tcl) pads the early branches and leaves.

set block [ord::get_db_block]
set db [ord::get_db]
set ::crx_ct_block $block
set ::crx_ct_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::crx_ct_leaf_fanout 20
set ::crx_ct_leaf_span [ord::microns_to_dbu 150.0]
# one mid level above the leaves, then the levels above it from the root
# down, each net held to a wire budget (see crx_ct_down). An upper net takes
# as many nodes as a mid buffer: with at most 6, run 21's placement formed a
# group of seven mids under one repeater, whose extra level detoured through
# the west edge and set the latest sink at 4.26 ns on placement parasitics
# (tree step alone: 3.89 ns with 8, 3.81 with 10, 3.83 with 12, and the
# balanced tree 3.94, 3.91 and 3.82 ns).
foreach {name value} {mid_fanout 12 mid_span 450.0 mid_star 1000.0 top_fanout 12 reach 1000.0} {
  if {![info exists ::crx_ct_$name]} {
    set ::crx_ct_$name $value
  }
}
foreach name {mid_span mid_star reach} {
  set ::crx_ct_$name [ord::microns_to_dbu [set ::crx_ct_$name]]
}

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

# centroid of a list of nodes
proc crx_ct_centre {nodes} {
  set sx 0
  set sy 0
  foreach node $nodes {
    incr sx [lindex $node 1]
    incr sy [lindex $node 2]
  }
  return [list [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]]
}

# Manhattan distance from a point to the bounding box of nodes, zero inside
proc crx_ct_box_distance {nodes x y} {
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  set dx [expr {max(0, max([lindex $xs 0] - $x, $x - [lindex $xs end]))}]
  set dy [expr {max(0, max([lindex $ys 0] - $y, $y - [lindex $ys end]))}]
  return [expr {$dx + $dy}]
}

# the point a given wire length from (x, y) on the way to (tx, ty)
proc crx_ct_toward {x y tx ty length} {
  set total [expr {abs($tx - $x) + abs($ty - $y)}]
  if {$total <= $length} {
    return [list $tx $ty]
  }
  set share [expr {double($length) / $total}]
  return [list [expr {int($x + ($tx - $x) * $share)}] [expr {int($y + ($ty - $y) * $share)}]]
}

# Upper levels, from the branch root down. The buffer at (x, y) drives its
# children on one net of at most crx_ct_reach of wire. Nodes still far away
# get one repeater that reach closer; nodes around the buffer are cut into up
# to crx_ct_top_fanout groups, and the near groups take their wire first.
# Returns the buffer's input as a node.
proc crx_ct_down {branch nodes x y name} {
  set buffer [crx_ct_buffer $name $x $y]
  lassign [$buffer getLocation] x y
  set net [[$buffer findITerm X] getNet]
  set reach $::crx_ct_reach
  if {[llength $nodes] <= $::crx_ct_top_fanout && [crx_ct_star $nodes [list $x $y]] <= $reach} {
    foreach node $nodes {
      [lindex $node 0] connect $net
    }
    return [list [$buffer findITerm A] $x $y]
  }
  if {[crx_ct_box_distance $nodes $x $y] > $reach / 2} {
    lassign [crx_ct_centre $nodes] cx cy
    lassign [crx_ct_toward $x $y $cx $cy $reach] tx ty
    set child [crx_ct_down $branch $nodes $tx $ty crx_ct_${branch}_rep]
    [lindex $child 0] connect $net
    return [list [$buffer findITerm A] $x $y]
  }
  set count [expr {min($::crx_ct_top_fanout, max(2, [llength $nodes]))}]
  set groups {}
  foreach group [crx_ct_split $nodes $count] {
    lassign [crx_ct_centre $group] cx cy
    lappend groups [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy $group]
  }
  # a single node within half the reach is joined directly, and a far group
  # gets its whole share of wire, so that neither costs a level of its own
  set left $reach
  set remaining [llength $groups]
  foreach entry [lsort -integer -index 0 $groups] {
    lassign $entry distance cx cy group
    set share [expr {$left / $remaining}]
    incr remaining -1
    if {[llength $group] == 1 && $distance <= max($share, $reach / 2)} {
      [lindex $group 0 0] connect $net
      set left [expr {max(0, $left - $distance)}]
      continue
    }
    if {[crx_ct_box_distance $group $x $y] > $reach / 2} {
      set share [expr {max($share, $reach / 2)}]
    }
    lassign [crx_ct_toward $x $y $cx $cy $share] tx ty
    set left [expr {max(0, $left - abs($tx - $x) - abs($ty - $y))}]
    set child [crx_ct_down $branch $group $tx $ty crx_ct_${branch}_top]
    [lindex $child 0] connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

# a tree under root_net for the given sink iterms: leaf and mid levels built
# bottom up, the levels above top down from a root buffer at (x, y)
proc crx_ct_tree {branch root_net sinks at} {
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
  set leaf_count [llength $nodes]
  if {[llength $nodes] > $::crx_ct_top_fanout} {
    set nodes [crx_ct_level $nodes $::crx_ct_mid_fanout $::crx_ct_mid_span $::crx_ct_mid_star crx_ct_${branch}_mid]
  }
  lassign $at x y
  set root [crx_ct_down $branch $nodes $x $y crx_ct_${branch}_root]
  [lindex $root 0] connect $root_net
  utl::info FLW 914 "clock tree: $branch, $sink_count sinks, $leaf_count leaves, [llength $nodes] mid buffers, root at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  return [[lindex $root 0] getInst]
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

set gate_root [crx_inst u_clkrst.u_gate_root.u_gate]
set gate_dp [crx_inst u_clkrst.u_gate_dp.u_gate]
set gate_cmb [crx_inst u_clkrst.u_gate_cmb.u_gate]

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

# the gates stand at the clk_dsp port, so that no port buffer and no trunk
# come before them, and each branch starts its own tree there
if {![info exists ::crx_ct_hub]} {
  set ::crx_ct_hub port
}
set port_net $net(clk_dsp)
if {$::crx_ct_hub eq "port"} {
  set hub_x $port_x(clk_dsp)
  set hub_y [expr {$port_y(clk_dsp) + 2 * $::crx_ct_row_h}]
} else {
  set sx 0
  set sy 0
  set count 0
  foreach name {clk_dsp clk_dp clk_cmb} {
    foreach iterm [$net($name) getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
  }
  lassign [crx_ct_spot [expr {int($sx / $count)}] [expr {int($sy / $count)}]] hub_x hub_y
}
set gate_step [expr {30 * $::crx_ct_site_w}]
crx_ct_place $gate_root $hub_x $hub_y
crx_ct_place $gate_dp $hub_x [expr {$hub_y + 2 * $::crx_ct_row_h}]
crx_ct_place $gate_cmb [expr {$hub_x + $gate_step}] [expr {$hub_y + 2 * $::crx_ct_row_h}]

# clk_dsp: free branch beside the root gate, both on the port net
set free_sinks [crx_ct_loads $net(clk_dsp) $gate_root]
if {$::crx_ct_hub ne "port"} {
  [$gate_root findITerm CLK] disconnect
  set port_buffer [crx_ct_buffer crx_ct_clk_dsp_port $port_x(clk_dsp) $port_y(clk_dsp)]
  [$port_buffer findITerm A] connect $net(clk_dsp)
  set port_net [[$port_buffer findITerm X] getNet]
  [$gate_root findITerm CLK] connect $port_net
}
crx_ct_tree clk_dsp_free $port_net $free_sinks [list [expr {$hub_x - $gate_step}] $hub_y]

# gated branches
crx_ct_tree clk_dsp_dp $net(clk_dp) [crx_ct_loads $net(clk_dp)] [list $hub_x [expr {$hub_y + 4 * $::crx_ct_row_h}]]
crx_ct_tree clk_dsp_cmb $net(clk_cmb) [crx_ct_loads $net(clk_cmb)] [list [expr {$hub_x + $gate_step}] [expr {$hub_y + 4 * $::crx_ct_row_h}]]

# clk_bus: its tree straight from the port
set bus_sinks [crx_ct_loads $net(clk_bus)]
crx_ct_tree clk_bus $net(clk_bus) $bus_sinks [list $port_x(clk_bus) $port_y(clk_bus)]

global_connect
utl::info FLW 912 "clock tree: gates at [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y], $::crx_ct_count buffers"
