read_db $::env(CLOCK_IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_IMAGE_CELLS) w]

puts $out "source $::env(CLOCK_IMAGE_DB)"

# outline and macros
set points [[$block getDieAreaPolygon] getPoints]
set line "die"
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  append line " [$point getX] [$point getY]"
}
puts $out $line
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock gate has a GCLK output, a tree cell is any buffer, inverter or delay cell
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|dlymetal)} [$master getName]]} {
    return sink
  }
  if {[string match crx_clk_pad_* [$inst getName]]} {
    return pad
  }
  return buffer
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk down from a net and return the branches of the sinks below it. A cell
# is written after its fanout, so it takes the colour of the one branch below
# it, or the clock's own colour where branches part. Level counts tree
# buffers only, so pads and gates keep the level of the buffer above them.
proc walk {net branch level from} {
  global out clock
  if {[info exists ::seen([$net getName])]} {
    return {}
  }
  set ::seen([$net getName]) 1
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    set at [centre $inst]
    if {$kind eq "sink"} {
      puts $out "edge sink $branch $level [join $from] [join $at]"
      lappend below $branch
      incr ::sinks($clock)
      continue
    }
    set next $branch
    if {$kind eq "gate" && [regexp {u_gate_([a-z]+)} [$inst getName] -> unit] && $unit ne "root"} {
      set next $unit
    }
    set depth [expr {$kind eq "buffer" ? $level + 1 : $level}]
    set output [clock_output $inst]
    set branches {}
    if {$output ne "NULL"} {
      set branches [lsort -unique [walk $output $next $depth $at]]
    }
    set colour [expr {[llength $branches] == 1 ? [lindex $branches 0] : $clock}]
    puts $out "edge $kind $colour $depth [join $from] [join $at]"
    puts $out "cell $kind $colour $depth [$inst getName] [join $at]"
    if {$kind ne "gate"} {
      incr ::buffers($clock)
    }
    lappend below {*}$branches
  }
  return $below
}

# clk_dsp sinks without a unit gate above them are the free-running branch
set missing {}
foreach {clock branch} {clk_dsp free clk_bus bus} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend missing "$clock (no port)"
    continue
  }
  set box [$bterm getBBox]
  set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $out "port $clock [join $at]"
  set ::buffers($clock) 0
  set ::sinks($clock) 0
  walk [$bterm getNet] $branch 0 $at
  utl::info FLW 960 "clock image: $clock, $::buffers($clock) tree cells, $::sinks($clock) sinks"
  if {$::buffers($clock) == 0} {
    lappend missing "$clock (no tree cells)"
  }
}
close $out

# a placed block before the tree builder has only gates on its clock nets
if {[llength $missing] > 0} {
  utl::error FLW 961 "clock image: no clock tree in $::env(CLOCK_IMAGE_DB): [join $missing {, }]"
}
