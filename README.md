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

![routed block](runs/crx_routed.png)

The picture shows met1 to met4 of the routed block's GDS (flow variant `v4`,
drawn by `scripts/gds_image.py`): the sample buffer at the north-west corner,
the two FFT delay lines below it, the four combiner banks around their cross
channel south of the inner corner, and the signal wiring of the datapath
between them; the met1 rails fill the rest of the L.

**The block is not signed off.** The whole block is routed to GDS and
`signoff run signoff/crx.toml` ran over it once in full (run 5): 25 checks
pass, among them setup and hold in both modes at every corner, DRC, LVS,
routing, IR drop and the function checks on the final netlist. Four failed:
structure, antenna, clocks and electrical. With the committed configuration,
structure passes and the other three are open items of `signoff/pending`
(checked by group, `--only`; the whole command was not run again).

## Targets and results

Figures come from the RTL and testbench of commit `f7f93f3` (function checks),
the RTL of commit `cd4dc6c` (frozen, doc/plan.rst, RTL freeze), and flow
variant `v4` built with the flow files of commit `f88820a` (layout figures,
run 5, `signoff run signoff/crx.toml -D variant=v4`). The SRAM timing rests on
the kit's typical-only view, which sign-off derates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bit-exact output against the model | every run | 8 of 8 runs pass, on the RTL and on the synthesized and final netlists | signoff bench, gatesim |
| Loop latency (`bench_loop_cycles`) | 360 cycles | 321 | workload run |
| Burst length (`bench_burst_cycles`) | 138 cycles | 138 | workload run |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | signoff mutants |
| Line and branch coverage | 90% each | 99.48% and 98.24% | signoff coverage |
| Setup at 76.8 MHz, every mode and corner, extracted | 0 | +0.728 ns | run 5, signoff slack |
| Hold, every mode and corner, extracted | 0 | +0.036 ns | run 5, signoff slack |
| DRC, LVS, routing | clean | pass, pass, pass (0 router markers) | run 5 |
| Antennas | none | 4 nets into SRAM inputs | run 5, listed in `signoff/pending` |
| Static IR drop per rail | 3% | pass | run 5, signoff ir |
| Power on the workload | reported | 36.3 mW | run 5 |
| Slew and capacitance | Liberty and SDC limits | 415 pins over the slew limit at ss (worst 1.39 ns against 0.75), 8 SRAM outputs over their capacitance | run 5, listed |
| Clock-pin slew at typical | 150 ps | 286.6 ps, 8 of 4,272 pins over | run 5, listed |
| Skew within each domain, ss | 0.6 ns | `clk_dsp` 1.07 ns, `clk_bus` 0.06 ns | `make clock-report` on `v4` |
| Insertion delay, `clk_dsp` and `clk_bus`, ss | 3.5 ns within 0.3 ns | `clk_dsp` 4.39 to 5.46 ns, `clk_bus` 4.83 to 4.89 ns | `make clock-report` on `v4` |
| Clock-network slew, ss | 0.75 ns (SDC) | 0.80 ns | `make clock-report` on `v4` |
| Global route overflow | 0 | 0 | run 4 |
| No control output unknown after reset | pass | pass | `make reset-x` |
| Scan shift through every chain | pass | pass on the final netlist, chains of 754 755 754 755 755 241 219 39 | `make scan STAGE_DB=6_final.odb` on `v4` |
| Starting utilization | 45% | 46.3% of the L core at placement, 46.9% routed | `scripts/check_floorplan.tcl` |
| Size | about 35,000 cells (ceiling 70,000) | 49,132 synthesized at `FFT_WIDTH` 12 | run 5, signoff size |

The outline is an L: a 2,534 um square less its 1,267 um north-east quarter.
Its die is 4.816 mm2 and its core 4.708 mm2, sized at 45% starting
utilization; sign-off's `die_area_um2` and `core_area_um2` (6.42 and 6.31 mm2)
are the bounding boxes.
The size is 40% over the planned 35,000 cells.
`FFT_WIDTH` = 11 gives 47,262 cells, nearer the plan, 13 gives 57,039 and 14
gives 54,903 (Runs, FFT_WIDTH trial synthesis).

## Closed

- Layout to GDS on the designed L floorplan at the real clock: placement,
  own clock trees, global routing with no overflow, detailed routing with no
  marker, antenna repair, fill, GDS (runs 4 and 5).
- A whole sign-off run: DRC, LVS, routing, slack in both modes at every
  corner, IR drop, power, grid, macros, placement, equivalence, crossings and
  the function checks pass (run 5).
- Own checks on the final layout: scan shift through all chains, floorplan,
  utilization and supplies pass; the clock report runs at both modes and
  corners and fails at ss (open items). The four-state reset check passes.
- Each own check fails on a defect of the design or layout planted by sign-off's
  faults check, and all six were caught on `v4` (run record "Own checks: reset,
  scan and supplies").
- RTL freeze at commit `cd4dc6c` (doc/plan.rst, RTL freeze).

## Open items

- Sign-off fails on structure, antenna, clocks and electrical (run 5). The
  structure items (constant AXI responses and unread low address bits and
  strobes, which the interface specifies) are now listed under `[[allow]]`,
  and `--only structure` passes with them; antenna, clocks and electrical
  stand in `signoff/pending` with their figures.
- Clock insertion delay misses the planned 3.5 +/- 0.3 ns at ss by 0.9 to
  1.7 ns, and after routing `clk_dsp`'s skew (1.07 ns) and one clock net's slew
  (0.80 ns) miss too; the placement estimate had 0.38 ns of skew. At ff every
  domain is within 0.6 ns. The datapath branch needs 1.3 ns before its own
  tree (port buffer and trunk, two gates) and six clock-buffer levels to
  registers spread over 1.2 by 1.4 mm (run record "Run 4"). An ECO that pads
  the early leaves from the extracted parasitics (`make eco`) did not
  converge in detailed routing (572 markers, run record "Run 5", section
  "Run 6"), so the layout of run 5 has none.
- Slew at ss on long nets into the SRAMs: the flow's repair works on a lighter
  extraction than sign-off's. A repair in the ECO stopped detailed routing on
  pins without access points, so it is left out.
- The `clk_dsp` reset tree is buffered by the flow from wherever the
  synchronizer is placed, not built from the inner corner; recovery and
  removal pass at every corner.
- `make signoff` from a clean checkout was started once and stopped in
  detailed routing to free the cores; the layout of run 5 was built stage by
  stage in the working tree with the committed flow files.
- `FFT_WIDTH` is now 11 in the RTL, while the layout and the figures above
  were built at 12. The exponent test was lengthened to 36 repetitions, so
  that every slot still raises its exponent once at 11 (run record "Gap case:
  rotator phase over a radio-off gap").
- The rotator's accumulator advances only with received bursts, so after a long
  radio-off gap later repetitions can arrive turned against the stored sums
  (case S2 of the design review).
- Continuous integration took 42 minutes on a clean clone of commit
  `3ef1bb4` (empty HOME, `bash .ci/run`, passed) against an aim of 20; most
  of it is global placement and a floorplan timing repair that cannot help
  before the reset tree is buffered.
- Five mutants survive; the reason for each is in the run record "Runs B to D: mutation baseline and survivors".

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
(ORFS stages, variant `FLOW_VARIANT`, default `base`), `make eco` (the ECO on
the routed block, into variant `FLOW_VARIANT-eco`; it did not converge), `make check-floorplan`,
`make early`, `make image`, `make clock-report` (insertion, skew and clock
slew of the final layout at both modes and corners), `make interface-report`
(worst slack at each port group, and between `clk_dsp` and `clk_bus`, on the
final layout at both modes and corners) and `make signoff`
(everything to GDS, `signoff run signoff/crx.toml` and the project's own
checks).

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file, top `crx` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and SRAM simulation models |
| `tests/` | case generator and the generated cases |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks (floorplan, supply, reset, scan, clock report), interface report, gcell sweep, layout pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes for the modem |
| `runs/` | run table, run records and the layout picture |
