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

The picture shows met1 to met4 of the routed block's GDS (run 17, drawn by
`scripts/gds_image.py`): the sample buffer at the north-west corner, the two
FFT delay lines below it, the four combiner banks around their cross channel
south of the inner corner, and the signal wiring of the datapath between
them; the met1 rails fill the rest of the L.

**Release 1.2 is signed off.** Run 17 was built by `make finish` in a clean
clone of commit `9f72c3c` and finished by `make patch-eco` (commit
`77ebf5e`, flow variant `base-eco`); `make views` rebuilt the hand-off views
from it (committed in `ea4b342`), and the whole `signoff run
signoff/crx.toml` in that clone (`make signoff-run FLOW_VARIANT=base-eco
SIGNOFF_FLAGS=--record`, 41 minutes) ended `SIGNOFF PASS crx: 31 passed; not
applicable: frozen, levels, record`, with its record committed in
`cbf30fe`. Run 18, a second clean clone of the same commit, gave the same
GDS, DEF and views byte for byte. The release run, `make signoff-run FLOW_VARIANT=base-eco SIGNOFF_FLAGS=--release` in the clone of run 18 at commit `cbf30fe`, ended `SIGNOFF PASS crx: 32 passed; not applicable: frozen, levels`, with the record check passing on all 18 figures and `rebuilt` on all nine views.
Its clock trees meet the insertion target on `make clock-report` (`clk_dsp`
3.21 to 3.76 ns, `clk_bus` 3.44 to 3.52 ns at ss; release 1.1: 4.45 to 4.94
ns), and the crossing between `clk_dsp` and `clk_bus` holds with 0.15 ns of
pin skew in either direction.

## Targets and results

Figures come from run 17, the release 1.2 layout, unless a row says
otherwise: flow variant `base-eco` built in a clean clone, the whole sign-off
run on it (commit `cbf30fe`), and the project's own reports on that layout.
Function figures come from the RTL of commit `a44fcc3` with the testbench of
commit `11978e8` (sign-off `bench`, `mutants`, `coverage`). The SRAM timing
rests on the kit's typical-only view, which sign-off derates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bit-exact output against the model | every run | 11 of 11 runs pass, on the RTL and on the synthesized and final netlists | signoff bench, gatesim |
| Loop latency (`bench_loop_cycles`) | 360 cycles | 321 | workload run |
| Burst length (`bench_burst_cycles`) | 138 cycles | 138 | workload run |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 (28 of 30 where the proof of mutant 22 ends in time) | signoff mutants |
| Line and branch coverage | 90% each | 99.51% and 98.36% | signoff coverage |
| Setup at 76.8 MHz, every mode and corner, extracted | 0 | +0.406 ns (ss, `dec_ready`) | signoff slack |
| Hold, every mode and corner, extracted, with 0.15 ns of skew between `clk_dsp` and `clk_bus` | 0 | +0.079 ns (ff) | signoff slack |
| DRC, LVS, routing | clean | pass, pass, pass (0 router violations after the patch ECO) | signoff drc, lvs, routing |
| Static IR drop per rail | 3% | 0.11% | signoff ir |
| Antennas | none | none | signoff antenna |
| Slew, ss | 0.75 ns | none over, worst 0.133 ns (3 pins of one net at 0.953 ns before the patch ECO's resize) | signoff electrical |
| Capacitance | Liberty limits | none over | signoff electrical |
| Fanout | 20 | none over | signoff electrical |
| Clock-pin slew at typical | 150 ps | none over, worst 126.3 ps | signoff clocks |
| Port registers near their clock's mean arrival | 0.5 ns | `clk_dsp` 0.237 ns at ss | signoff clocks |
| Power on the workload | reported | 37.5 mW | signoff power |
| Insertion delay, `clk_dsp` and `clk_bus`, ss | 3.5 ns within 0.3 ns | `clk_dsp` 3.213 to 3.755 ns, `clk_bus` 3.436 to 3.518 ns (run 14: 4.45 to 4.94 ns); about 0.1 ns earlier at the early sinks with sign-off's extraction (see Open items) | `make clock-report` |
| Skew within each domain, ss | 0.6 ns | `clk_dsp` 0.54 ns, `clk_bus` 0.08 ns | `make clock-report` |
| Skew within each domain, ff | 0.6 ns | `clk_dsp` 0.28 ns, `clk_bus` 0.04 ns | `make clock-report` |
| Clock-network slew, ss | 0.75 ns (SDC) | 0.48 ns | `make clock-report` |
| Crossing between `clk_dsp` and `clk_bus` with 0.15 ns of pin skew | setup and hold met | hold +0.169 ns and +0.121 ns at ff, setup +2.441 ns at ss | `make interface-report` |
| `clk_dsp` reset, ss | recovery within the period | recovery +6.394 ns, removal +0.748 ns, tree 5.526 ns to the farthest flip-flop | `make reset-report` |
| Global route overflow | 0 | 0 | run 17 |
| No control output unknown after reset | pass | pass | `make reset-x` |
| Clock pulses at the gates at least 45% of the period | pass | pass on the RTL, the synthesized and the final netlist | `make pulse` |
| Size | about 35,000 cells (ceiling 1.5 times) | 49,203 synthesized at `FFT_WIDTH` 11 | synthesis report |
| Die area (bounding box) | at most 6,421,200 um2 | 6,421,156 um2 | signoff goals |

The outline is an L: a 2,534 um square less its 1,267 um north-east quarter.
Its die is 4.816 mm2 and its core 4.708 mm2, sized at 45% starting
utilization (44.99% at `FFT_WIDTH` 11); sign-off's `die_area_um2` and
`core_area_um2` are the bounding boxes.
The block is 41% over the planned 35,000 cells; the specification's Sizing
section gives the cells by unit and where the excess lies.

## Closed

- Layout to GDS in a clean clone on the designed L floorplan at the real
  clock: placement, own clock trees planned by stage delay and balanced
  again on global-route parasitics, buffers at every SRAM pin, global
  routing with no overflow, detailed routing, antenna repair, fill, GDS, and
  the patch ECO of `make patch-eco` (run 17).
- Whole sign-off on run 17: SIGNOFF PASS, with DRC, LVS, routing, antennas,
  slack in both modes at every corner with the 0.15 ns of pin skew, IR drop,
  power, electrical limits, clock tree and port skew, the function checks on
  the RTL and both netlists, `rebuilt` (the nine committed views equal the
  ones built) and `faults` (each own check caught its planted defect). The
  own checks pass on the same layout (`make own-checks
  FLOW_VARIANT=base-eco` in the clone of run 18).
- Clock insertion: every `clk_dsp` and `clk_bus` sink at 3.21 to 3.76 ns at
  ss on `make clock-report` (run 14: 4.45 to 4.94 ns), with the gates at the
  `clk_dsp` port, upper nets held to 1 mm of wire with repeaters, and whole
  steps of padding at branch roots (specification, section Clock trees).
- The crossing between `clk_dsp` and `clk_bus` tolerates 0.15 ns of pin skew
  in either direction: the constraints carry it in setup and hold, the flow
  repaired those paths, and run 17 holds +0.121 ns at ff on top of it.
- Hand-off views of run 17 in `views/` (`make views`): LEF abstract with the
  L outline, pin order, SDC per mode with the measured insertion delays and
  the skew tolerance, one Liberty model per corner holding both modes with
  the earliest and latest clock-to-output and the scan arcs of `shift`,
  checksums of the GDS, netlists and SPEF.
- A reproducible build: `make finish` writes the GDS with zero dates
  (`scripts/gds_time.py`), and runs 17 and 18, two clean clones of one
  commit, gave the same GDS, DEF and views byte for byte (as runs 15 and 16
  did).
- Own checks on the final layout, each seen to fail on a planted defect and
  entered under `[[fault]]`: four-state reset, scan shift, clock report,
  floorplan, supplies, clock pulse widths, GDS dates.
- `FFT_WIDTH` 11, the rotator's phase over a radio-off gap (review case S2,
  `gap` and `gap_reset` runs), RTL frozen at commit `a44fcc3`. The `sweep`
  run exercises the block exponent's halving after a pass cut short.

## Open items

- Insertion with sign-off's extraction: the views' SDC header gives
  `clk_dsp` late arrivals of 3.257 to 3.885 ns at ss with the constraints'
  5% late derate, about 3.10 to 3.70 ns without it, so the earliest sink lies
  about 0.1 ns under the target's lower bound there. The target is stated on
  `make clock-report` (flow extraction), where run 17 passes with 13 ps to
  spare at the lower bound, because detailed routing spread `clk_dsp` by
  0.26 ns after the global-route balance.
- `PATCH_RESIZE` names one instance of run 17 (`_66660_`). The flow has no
  slew repair after detailed routing, so a new layout needs its own list from
  its first sign-off run.
- Detailed routing leaves one met4 notch at the FFT SRAM's `dout1[11]` in
  every pass, and so ran all 64 iterations in each of its three passes:
  `make finish` took about 3 hours 50 minutes on 8 threads.
- Run 17 has 730 clock pads (run 14: 295), since the groups near the gates
  at the port reach their sinks up to 2 ns before the farthest ones.
- `make signoff` runs the layout, the patch ECO, the views, the whole
  sign-off run and the own checks as one command on variant `base-eco`. It
  has not been run as one command; its stages ran one by one in the clone of
  run 17.
- `make eco` (slew and capacitance with sign-off's output loads, clock fanout,
  SRAM-input antennas, rerouting of every net in a marker) does not converge
  (runs 11 and 12), and `make route-eco` routes the whole block again (run
  15); neither is part of `make signoff`.
- Four mutants survive every run (two of all modules, two of control logic),
  and a fifth (mutant 22) counts as a survivor when its equivalence proof
  does not end within its time limit. No legal stimulus reaches them (run
  record "Runs B to D: mutation baseline and survivors").
- Continuous integration took 47 minutes at its last run (empty
  HOME, `bash .ci/run`, passed) against an aim of 20; most of it is global
  placement and the floorplan's timing repair.
- The Liberty models time the handshake and reset ports, which have no
  clock, differently from the block (up to 3.2 ns at ss; "crx hand-off
  views"), and have no arcs for `test_mode` and `scan_en`.

## Release

Release 1.0 (release notes "Release 1.0") is tag `v1.0` on commit `6805aba`:
run 10's layout and its views, whose release run failed on the four items
that run 14 closed.
Release 1.1 (release notes "Release 1.1") is tag `v1.1` on commit
`b6d06b2`: run 14 and its views, signed off (whole sign-off run at commit
`42c578e`, record committed in `a80f8a2`). A clean `make signoff` of release
1.1 fails on `rebuilt` (its GDS carried its build time) and on the own clock
report (release notes "Release 1.1", section A clean build).
Release 1.2 (release notes "Release 1.2") is tag `v1.2`: run 17 and its
views, signed off (whole sign-off run in the clone of run 17, record
committed in `cbf30fe`). Its release run passed in the clone of run 18 at commit `cbf30fe` (`SIGNOFF PASS crx: 32 passed; not applicable: frozen, levels`).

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
`make mutants`, `make coverage`, `make gap-fault`,
`make synth floorplan place cts route finish` (ORFS stages, variant
`FLOW_VARIANT`, default `base`), `make cts-trial` (the tree step alone on a
placed database), `make grt-trial` (the global-route hook alone on a clocked
database), `make eco` (the timing ECO on the routed block, into variant
`FLOW_VARIANT-eco`), `make views` and `make views-commit` (hand-off views,
"crx hand-off views"), `make check-floorplan`, `make early`, `make image`,
`make clock-image`, `make clock-stages` (stage delays of the trees by level),
`make route-eco` (the routing ECO, into variant `FLOW_VARIANT-eco`),
`make patch-eco` (notches within one net filled and the drivers of
`PATCH_RESIZE` resized in place, into variant `FLOW_VARIANT-eco`),
`make clock-report` (insertion, skew and clock slew of the
final layout at both modes and corners), `make reset-report`,
`make interface-report` (worst slack at each port group, and between
`clk_dsp` and `clk_bus`), `make pulse`, `make unit-cells` and `make signoff`
(everything to GDS, the patch ECO, the views, `signoff run
signoff/crx.toml` and the project's own checks on variant `base-eco`;
`SIGNOFF_FLAGS=--release` gives the release run). On 8 threads `make
finish` took about 3 hours 50 minutes for run 17, 2 hours 14 minutes of it
in detailed routing, and the sign-off run 41 minutes.

KLayout writes the time of writing into the BGNLIB record and every BGNSTR
record of the GDS, and ORFS streams the GDS again at every `make finish`.
`make finish` therefore ends with `scripts/gds_time.py`, which sets these
dates to zero in `6_1_merged.gds` and `6_final.gds`, so that the GDS and its
checksum depend on the layout alone.
`make gds-time` runs the same step on its own (after an ORFS `do-gds`, for
example), and `make gds-time-fault` shows it refusing a GDS cut off within a
record and one without its BGNLIB record.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file, top `crx` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and SRAM simulation models |
| `tests/` | case generator, the generated cases and the planted faults |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks (floorplan, supply, reset, scan, clock report, pulse widths), reports, views, GDS dates, gcell sweep, pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes for the modem, release notes |
| `views/` | hand-off views of the signed-off layout and their checksums |
| `runs/` | run table, run records, sign-off record, layout and clock tree pictures |
