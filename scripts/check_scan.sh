#!/usr/bin/env bash
set -euo pipefail

# shift a pattern through every scan chain of the placed netlist, with the kit's cell models
db=${SCAN_DB:?the placed database}
out=${OUT:-build/scan}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
SCAN_DB=$db SCAN_NETLIST=$out/crx_placed.v SCAN_LENGTHS=$out/lengths.txt \
  openroad -no_init -exit scripts/scan_chains.tcl > "$out/chains.log"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/sim.vvp" -s crx_scan_tb \
  tb/crx_scan_tb.v "$out/crx_placed.v" tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
vvp -n "$out/sim.vvp" $(cat "$out/lengths.txt") "$@" | tee "$out/sim.log"
grep -q "^SCAN PASS" "$out/sim.log"
