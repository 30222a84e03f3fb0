#!/usr/bin/env bash
set -euo pipefail

# pulse widths at the outputs of the block's clock gates, on the RTL or a netlist, with the kit's cell models
level=${PULSE_LEVEL:?rtl, synth or final}
out=${OUT:-build/pulse/$level}
width=${FFT_WIDTH:-12}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
mkdir -p "$out"

case $level in
  rtl)
    sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    elaborate="read_verilog $sources; hierarchy -top crx -chparam FFT_WIDTH $width; proc; flatten; opt_clean"
    naming=--hierarchical
    defines="-DFFT_WIDTH=$width"
    ;;
  synth|final)
    sources=${PULSE_NETLIST:?the netlist}
    test -f "$sources"
    elaborate="read_verilog $sources; hierarchy -top crx"
    naming=
    defines=-DNETLIST
    ;;
  *)
    echo "PULSE FAIL unknown level $level"
    exit 1
    ;;
esac

# the gated clocks, found by tracing the clock ports
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v; read_verilog -lib $models; \
  $elaborate; write_json $out/design.json"
python3 scripts/clock_probes.py "$out/design.json" "$out/pulse_probes.vh" $naming | tee "$out/probes.txt"

# a substitute gate model replaces the kit's, whose include guard is set to keep it out
gate_model=
if [ -n "${PULSE_GATE_MODEL:-}" ]; then
  gate_model=$PULSE_GATE_MODEL
  defines="$defines -DSKY130_FD_SC_HD__SDLCLKP_4_V"
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 $defines -I "$out" -o "$out/sim.vvp" -s crx_pulse_tb \
  tb/crx_pulse_tb.v $sources $models $gate_model "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
timeout 600 vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
grep -q "^PULSE PASS" "$out/sim.log"
