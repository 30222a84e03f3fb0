#!/usr/bin/env bash
set -euo pipefail

# rst_dsp_n alone with its clears landing at different instants around a clock edge
out=${OUT:-build/reset_skew}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/sim.vvp" -s crx_reset_skew_tb \
  tb/crx_reset_skew_tb.v $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
grep -q "^RESET SKEW PASS" "$out/sim.log"
