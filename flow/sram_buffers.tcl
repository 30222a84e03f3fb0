# A buffer beside every SRAM signal pin. Run 5 left 415 pins over the slew
# limit at ss, 8 data outputs over their 27.56 fF and 4 antenna violations,
# all on long nets that end at an SRAM pin: the inputs' small gate area and
# the outputs' weak drivers. With a buffer at the pin, the long wire ends at a
# standard cell and the SRAM sees only a few microns of wire.

set block [ord::get_db_block]
set margin [ord::microns_to_dbu 4.0]

# spot just outside the macro edge nearest to the pin
proc crx_pin_spot {iterm margin} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok x y
  set distances [list \
    W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
    S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
  set side W
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  switch $side {
    W { set x [expr {[$box xMin] - $margin}] }
    E { set x [expr {[$box xMax] + $margin}] }
    S { set y [expr {[$box yMin] - $margin}] }
    N { set y [expr {[$box yMax] + $margin}] }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc crx_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set inputs 0
set outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[$mterm getName]]
    set spot [crx_pin_spot $iterm $margin]
    if {[$iterm isInputSignal]} {
      # constant inputs come from tie cells placed beside the pin already
      set driver [crx_net_driver $net]
      if {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pin \
        -location $spot -buffer_name crx_sram_in_$inputs -net_name crx_sram_in_net_$inputs
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
        -location $spot -buffer_name crx_sram_out_$outputs -net_name crx_sram_out_net_$outputs
      incr outputs
    }
  }
}
utl::info FLW 950 "SRAM pins: $inputs input and $outputs output buffers"
