# Gaspeite-CRX

Gaspeite-CRX is the NB-IoT downlink symbol-combining receiver of the modem, one
hardened block (`crx`) in sky130hd with seven OpenRAM macros.
It takes 12-bit I/Q samples at 1.92 Msps, removes the carrier frequency offset
with a CORDIC rotator ahead of a 128-point FFT, keeps the 12 in-band
subcarriers, combines up to 2,048 repetitions of each resource element with a
block exponent per subframe, and streams the sums to the NPDSCH decoder.
A decision-directed estimator closes the frequency loop within 360 cycles of each
symbol's first buffered sample.
The target is 76.8 MHz at ss (1.60 V, 100 C) on an L-shaped outline, with four
clocks and two modes (`func` and scan `shift`).

![placed block](runs/crx_placed.png)

The picture shows the placed block (flow variant `w12f`): the sample buffer at
the north-west corner, the two FFT delay lines below it, and the four combiner
banks around their cross channel south of the inner corner.
Colours mark the units (red FFT, orange rotator, blue combiner, green estimator,
yellow registers).

**The block is not signed off.** It is placed on its floorplan at the real
clock. A first pass with the stock tree builder failed global routing (run 3),
so there is no routed layout, GDS or whole sign-off run yet.

## Targets and results

Figures come from the RTL and testbench of commit `f7f93f3` (function checks)
and from flow variant `w12f`, whose netlist is the RTL of commit `cd4dc6c` with
the flow settings of commit `c67cae0` (layout figures).
Placed timing uses ideal clocks and placement parasitics, and the SRAM timing
rests on the kit's typical-only view derated by 2.0 and 0.6, so it is an
estimate.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bit-exact output against the model | every run | 8 of 8 runs pass | `signoff --only bench` |
| Loop latency (`bench_loop_cycles`) | 360 cycles | 321 | workload run |
| Burst length (`bench_burst_cycles`) | 138 cycles | 138 | workload run |
| Mutants, all modules | 26 of 30 | 27 of 30 | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | 18 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% each | 99.48% and 98.24% | `signoff --only coverage` |
| Setup at ss, `func`, placed | WNS no worse than -0.65 ns | +1.32 ns | run 2, OpenSTA |
| Hold at ff, `func`, placed | 0 | +0.14 ns | run 2, OpenSTA |
| Setup and hold, `shift`, placed | 0 | +19.41 and +0.17 ns | run 2, OpenSTA |
| Constraints and taps, placed | pass | PARTIAL, every judged check passes | `signoff --early` |
| No control output unknown after reset | pass | pass | `make reset-x` |
| Scan shift through every chain | pass | pass, chains of 754 755 754 755 755 241 219 39 | `make scan` on `base` |
| Starting utilization | 45% | 46.3% of the L core at placement | `scripts/check_floorplan.tcl` |
| Size | about 35,000 cells (ceiling 70,000) | 49,139 at `FFT_WIDTH` 12 | synthesis of run 2 |
| Setup, hold, recovery, removal at ss and ff with OCV, both modes, extracted | 0 | not run (no routed layout) | |
| Skew within each domain | 0.6 ns | 6.65 ns on `clk_dsp` with the stock tree (tree builder's report, not the project's script) | run 3 |
| Insertion delay, `clk_dsp` and `clk_bus` | 3.5 ns within 0.3 ns | up to 9.28 ns on `clk_dsp` with the stock tree | run 3 |
| Global route overflow | 0 | 23, all at the top edge of one combiner bank | run 3 |
| Static IR drop per rail | 3% | not run | |
| DRC, LVS, antennas | clean | not run | |

The size is 40% over the planned 35,000 cells.
`FFT_WIDTH` = 11 gives 47,262 cells, nearer the plan, 13 gives 57,039 and 14
gives 54,903 (Runs, FFT_WIDTH trial synthesis).
The block stays at 12 in this revision; see the open items.

## Open items

- Clock trees to the plan: the stock tree builder balanced the free-running
  `clk_dsp` registers against the gated branches at 9.3 ns and left -0.52 ns of
  hold on a `clk_bus` to `clk_dp` path (run record "Run 3: first clock tree and global route").
- Global routing: 23 overflows in the gcell row across the top edge of combiner
  bank 0; then detailed routing, GDS and a whole `signoff run signoff/crx.toml`
  (power sources on the met5 strap ends, IR drop, DRC, LVS).
- `FFT_WIDTH` is 12, while 11 is nearer the planned cell count.
  Moving to 11 needs the exponent test lengthened, because it was sized for
  12-bit bins.
- The rotator's accumulator advances only with received bursts, so after a long
  radio-off gap later repetitions can arrive turned against the stored sums
  (case S2 of the design review).
- Continuous integration took 49 minutes on a clean checkout (commit `e948fa8`,
  through detailed placement and the early, floorplan and supply checks), and
  the reset and scan checks added since take about 3 minutes more, against an
  aim of 20. Most of it is timing-driven global placement (15 minutes) and a
  floorplan timing repair that cannot help before the reset tree is buffered
  (about 7 minutes).
- Five mutants survive; the reason for each is in the run record "Runs B to D: mutation baseline and survivors".
- The project's own script for skew and insertion delay from the final layout
  is not written yet. The four-state reset check (`make reset-x`) and the scan
  shift through all eight chains of the placed netlist (`make scan`) pass, and
  each fails on its bad input (run record "Own checks: reset, scan and supplies").

## Use

The tools come with the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout and the
sky130A kit in `$PDK_ROOT`.
The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/crx.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check and its fault, the flow through detailed placement,
`signoff run --early` on the placed database, `scripts/check_floorplan.tcl`,
`scripts/check_supply.tcl` and the scan shift check.
Other targets: `make model` (model self-checks and case files), `make bench`,
`make mutants`, `make coverage`, `make synth floorplan place cts route finish`
(ORFS stages, variant `FLOW_VARIANT`, default `base`), `make check-floorplan`,
`make early` and `make image`.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file, top `crx` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and SRAM simulation models |
| `tests/` | case generator and the generated cases |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |
