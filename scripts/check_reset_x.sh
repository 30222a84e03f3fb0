#!/usr/bin/env bash
set -euo pipefail

# four-state simulation of the RTL with the kit's cell models: no control output may be unknown after reset
out=${OUT:-build/reset_x}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/sim.vvp" -s crx_reset_x_tb \
  tb/crx_reset_x_tb.v $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
grep -q "^RESET X PASS" "$out/sim.log"
