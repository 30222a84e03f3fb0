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

![routed block](runs/crx_routed_run22.png)

The picture shows met1 to met4 of run 22's GDS (drawn by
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
Its clock trees met the insertion target as `make clock-report` judged it at
release (flow extraction with the constraints' 5% derate: `clk_dsp` 3.21 to
3.76 ns, `clk_bus` 3.44 to 3.52 ns at ss; release 1.1: 4.45 to 4.94 ns); the
clock report of this commit judges sign-off's extraction without derates,
where run 17 reads 3.102 to 3.700 ns and fails (see Open items), and the
crossing between `clk_dsp` and `clk_bus` holds with 0.15 ns of
pin skew in either direction.

## Run 22, the release 1.3 layout

The RTL is frozen at commit `6e51741` (specification, RTL freeze). Against
release 1.2 it mends five faults that a reading of the RTL against the
specification and the interface found (design review, cases D1 to D5). Each
mend has a test that fails on the RTL before it.

| Case | Fault | Mend | Test |
| --- | --- | --- | --- |
| D1 | Subframes missed in a gap were not counted in the subframe index `j`, so later subframes were combined one slot early | each `rx_sof` mark gets a subframe index that counts periods over a gap | `gap_index` |
| D2 | The loop swung to 10 to 18 times the offset where the stored points lay near an axis and the decisions split | decisions on the diagonal grid and on a grid turned by 1/8 turn, the turned one used when most bins lie near an axis | `decisions` |
| D3 | A register write was performed one edge after its acceptance and lost to `rst_bus_n` in between | the write is performed on the accepting edge | `write_reset` |
| D4 | A catch-up counted one period short when `P` was measured under a running anchor | the gap timer restarts at one period at a mark that measures `P` | `catch_up` |
| D5 | `rst_dsp_n` alone could set `IRQ_STATUS` bit 0 and split the power state | the power state reads the idle flag through a synchronizer, `rst_dsp_n` reaches `clk_bus` only as a synchronized mask | `make reset-skew` |

The four bench cases run as one testbench run
(`+test=gap_index,catch_up,write_reset,decisions`), because the sign-off
command takes at most 12 runs. `pm_stop_ack` now rises on the eighth
`clk_dsp` edge after `pm_stop_req` for a running, idle block (integration
notes, Power-manager handshakes), and the testbench fails an earlier
acknowledge. The loop still takes 321 cycles.

Run 22 (run record "Runs 20 to 22") is the layout of this RTL. Its
synthesis, floorplan and placement come from run 21, a clean clone of
`6e51741`, whose clock tree was rebuilt after the tree's upper fan-out was
raised from 6 to 12 (commit `01ee00d`): with 6, one extra level detoured
through the west edge and the latest `clk_dsp` sink came 0.45 ns late. The
ECO (`make eco`) now also adds a delay cell ahead of a clock leaf that is
still early after the swaps, takes out the pad ahead of one that is late,
moves a sink that stands more than 300 um from its leaf, routes only the
changed nets again and repairs their antennas.

**Run 22 is signed off** (`SIGNOFF PASS crx: 31 passed; not applicable:
frozen, levels, record`, whole run in its clone at `e4fbedc`, record in
`4c3f7d5`); release 1.3 is not yet made (see Open items).

| Item | Run 19 (RTL of release 1.2) | Run 22 |
| --- | --- | --- |
| `clk_dsp` insertion at ss, sign-off's extraction, without derates (target 3.25 to 3.75 ns) | 3.199 to 3.659 ns, skew 0.459 (23 sinks under 3.25 ns) | 3.322 to 3.734 ns, skew 0.412 |
| `clk_bus` insertion at ss, same | 3.476 to 3.585 ns | 3.393 to 3.434 ns |
| `clk_dsp` at ss, flow extraction, without derates | 3.131 to 3.536 ns | 3.255 to 3.680 ns |
| Skew at ff, `clk_dsp`, sign-off's extraction | 0.197 ns | 0.160 ns |
| Detailed routing | 9, 5 and 4 iterations, 54 min, no marker | 10, 5, 4 and 3 iterations, 39 min, no marker |
| Repair after routing (`make eco`) | nothing to change | 12 pads taken out ahead of late leaves, 2 sinks moved off a leaf that stood 437 um from each, their nets routed again with no violation |
| Synthesized cells | 49,203 | 50,180 |
| Whole sign-off run | SIGNOFF FAIL (ECO's first version) | SIGNOFF PASS crx: 31 passed; not applicable: frozen, levels, record (record committed in `4c3f7d5`) |

## Targets and results

Figures come from run 22, the release 1.3 layout (flow variant `base-eco`),
the whole sign-off run on it (`make signoff-run FLOW_VARIANT=base-eco SIGNOFF_FLAGS=--record` in the clone of run 22 at commit `e4fbedc`, `SIGNOFF PASS crx: 31 passed`, record committed in `4c3f7d5`) and the project's own
reports on that layout, unless a row says otherwise. Function figures come
from the RTL frozen at `6e51741` with the testbench of `e662c1d` (sign-off
`bench`, `mutants`, `coverage`). The SRAM timing rests on the kit's
typical-only view, which sign-off derates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Bit-exact output against the model | every run | 12 of 12 runs (18 items) pass on the RTL, and the function checks pass on the synthesized and final netlists | signoff bench, gatesim |
| Loop latency (`bench_loop_cycles`) | 360 cycles | 321 | workload run |
| Burst length (`bench_burst_cycles`) | 138 cycles | 138 | workload run |
| Mutants, all modules / control logic | 85% / 70% | 26 of 30 (86.7%) / 18 of 20 (90%) | signoff mutants |
| Line and branch coverage | 90% each | 99.53% and 98.29% | signoff coverage |
| Setup at 76.8 MHz, every mode and corner, extracted | 0 | +0.303 ns (ss, `func`, the datapath gate's enable) | signoff slack |
| Hold, every mode and corner, extracted, with 0.15 ns of skew between `clk_dsp` and `clk_bus` | 0 | +0.044 ns (ff) | signoff slack |
| DRC, LVS, routing | clean | pass, pass, pass (0 router violations) | signoff drc, lvs, routing |
| Static IR drop per rail | 3% | 0.11% | signoff ir |
| Antennas | none | none | signoff antenna |
| Slew, capacitance and fanout | Liberty limits, fanout 20 | none over, worst slew 0.130 ns at ss | signoff electrical |
| Clock-pin slew at typical | 150 ps | none over, worst 120.2 ps | signoff clocks |
| Power on the workload | reported | 38.6 mW, of it the clock network 3.76 mW | signoff power |
| Insertion delay, `clk_dsp` and `clk_bus`, ss, sign-off's extraction without derates | 3.25 to 3.75 ns | `clk_dsp` 3.322 to 3.734 ns, `clk_bus` 3.393 to 3.434 ns (flow extraction: 3.255 to 3.680 ns and 3.373 to 3.409 ns) | `make clock-report` |
| Skew within each domain, ss / ff | 0.6 ns | `clk_dsp` 0.412 / 0.160 ns, `clk_bus` 0.041 / 0.021 ns | `make clock-report` |
| Clock-network slew, ss | 0.75 ns (SDC) | 0.584 ns | `make clock-report` |
| Crossing between `clk_dsp` and `clk_bus` with 0.15 ns of pin skew | setup and hold met | hold +0.068 ns (to `clk_dsp`) and +0.092 ns (to `clk_bus`) at ff, setup +2.366 ns at ss | `make interface-report` |
| `clk_dsp` reset, ss | recovery within the period | recovery +6.912 ns, removal +1.154 ns, tree 5.090 ns to the farthest flip-flop | `make reset-report` |
| Global route overflow | 0 | 0 | run 22 |
| No control output unknown after reset | pass | pass | `make reset-x` |
| No reset-driven change sampled between edges by a register kept over that reset | pass | pass | `make reset-skew` |
| Clock pulses at the gates at least 45% of the period | pass | pass on the RTL, the synthesized and the final netlist | `make pulse` |
| Size | about 35,000 cells, sign-off ceiling 70,000 (twice the plan) | 50,180 synthesized at `FFT_WIDTH` 11 | signoff size |
| Die area (bounding box) | at most 6,421,200 um2 | 6,421,156 um2 | signoff goals |

The outline is an L: a 2,534 um square less its 1,267 um north-east quarter.
Its die is 4.816 mm2 and its core 4.708 mm2, sized at 45% starting
utilization (44.99% at `FFT_WIDTH` 11); sign-off's `die_area_um2` and
`core_area_um2` are the bounding boxes.
The block is 43% over the planned 35,000 cells (50,180 synthesized); the
specification's Sizing section gives the cells by unit, at the RTL of
release 1.2, and where the excess lies.

## Closed

- The five RTL faults of design review cases D1 to D5 are mended, each with
  a test that fails on the RTL before the mend (RTL frozen at `6e51741`,
  specification, RTL freeze). The testbench passes 12 runs (18 items) on the
  RTL, and `make reset-skew` runs in CI and among the own checks.
- Interface, specification and integration notes: the stop and alarm
  timing, the rotator's bound, the register map's open cases, the resets'
  effects and the front end's restart are stated as the mended RTL behaves.
- Layout of the mended RTL to GDS on the designed L floorplan at the real
  clock (run 22): own clock trees with the upper fan-out at 12, global
  routing with no overflow, detailed routing with no marker, antenna repair,
  fill, GDS, and the ECO on the routed block.
- Whole sign-off on run 22: SIGNOFF PASS, with DRC, LVS, routing, antennas,
  slack in both modes at every corner with the 0.15 ns of pin skew, IR drop,
  power, electrical limits, clock tree and port skew, crossings, the
  function checks on the RTL and both netlists, mutants, coverage,
  `rebuilt` (the nine committed views equal the ones built) and `faults`.
  The own checks passed on run 22 with the ECO of `255ee28` (one antenna
  diode short of the final layout), and `make clock-report` and `make
  clock-power` on the final layout.
- Clock insertion on sign-off's extraction without derates within 3.25 to
  3.75 ns at ss (`make clock-report`, CLOCK PASS): `clk_dsp` 3.322 to 3.734
  ns and `clk_bus` 3.393 to 3.434 ns on run 22 (design review, case F11).
- The ECO (`make eco`) swaps the tree's delay cells, puts a delay cell ahead
  of an early leaf or takes out the pad ahead of a late one, moves a sink
  that stands far from its leaf, and routes only the changed nets again,
  with a trial route that finds pins left without an access point. It
  resizes drivers over a limit in place and fails where a limit cannot be
  met (`make eco-fault`).
- The crossing between `clk_dsp` and `clk_bus` tolerates 0.15 ns of pin skew
  in either direction: the constraints carry it in setup and hold, and the
  flow repairs those paths.
- Hand-off views of run 22 in `views/` (`make views`; release 1.2 keeps run
  17's at its tag): LEF abstract with the L outline, pin order, SDC per mode
  with the measured insertion delays and the skew tolerance, one Liberty
  model per corner holding both modes, and checksums of the GDS, netlists
  and SPEF (VIEWS ARCS PASS, 63 rows).
- A reproducible build: `make finish` writes the GDS with zero dates
  (`scripts/gds_time.py`), and two clean clones of one commit gave the same
  GDS, DEF and views byte for byte (runs 15 and 16, 17 and 18). Run 20, a
  clean clone of run 19's commit, gave run 19's clock figures again through
  global routing.
- Own checks on the final layout, each seen to fail on a planted defect:
  four-state reset, reset skew, scan shift, clock report, floorplan,
  supplies, clock pulse widths, GDS dates.
- Detailed routing converges by itself (run 22: 10, 5, 4 and 3 iterations
  in 39 minutes; run 17: three passes of 64 iterations).
- Continuous integration took 409 s in a clean clone with an empty HOME at
  commit `e2560de`.

## Open items

- Release 1.3 has not been made. Run 22 is signed off (whole sign-off run at `e4fbedc`, record in `4c3f7d5`), but no release run (`SIGNOFF_FLAGS=--release`) has been made on it and `v1.3` is not tagged.
- `make signoff` has not run as one command in a clean clone (design review,
  case F15). Run 22 took run 21's synthesis, floorplan and placement, and its
  tree step and its ECO were run again after those scripts changed (run
  record "Runs 20 to 22").
- The clock trees of run 22 hold 721 pads; the near groups reach their
  sinks up to 2 ns before the farthest, and that delay sits in delay cells
  ahead of the leaves and at the branch roots.
- The global-route step sizes up every driver whose own slew is over the
  repair's target on a net under 20 um (1,234 on run 22), because the flow's
  repair looped, and crashed, on one such net of run 19.
- Mutants 21, 22, 25 and 26 (all modules) and 91 and 108 (control logic)
  survive on the mended RTL: 26 of 30 caught against a floor of 85%, and 18
  of 20 against 70% (CI at `e2560de` and the whole sign-off runs on run 22).
  No legal stimulus reaches 22 to 91 (run record "Runs B to D: mutation
  baseline and survivors"), and the estimator's busy terms that mutant 108
  removes never decide the stop or the datapath clock under legal input
  (same record, section Mutant 108 and the stop acknowledge). Mutant 21
  (the combiner's `s4_sum_i` never reset) was caught in a run on the RTL
  before the stop request's wait (`94172a7`) and has not been analysed.
- A `rst_bus_n` asserted within a register's setup or hold window of the
  `clk_bus` edge that completes a write can leave that register unknown,
  because every reset asserts asynchronously as the requirements ask
  (specification, Resets). The host must not assert it in that cycle.
- Two of the new tests are weaker than the faults: on the RTL before the
  mend, `gap_index` read slot 0's coherent gain at 0.938 against its floor
  of 0.95 (it also fails on the end of combining), and case 2 of `make
  reset-skew` emulates the two power-state registers resolving apart, which
  a zero-delay simulation cannot show.
- The Liberty models time every port but the reset paths to a bypass input
  that `test_mode` switches off, and `test_mode` itself, which has no arcs.
- The CI database is a legalized global placement of its own variant, with
  no resizer buffers and no SRAM pin buffers, so it is not the placement of
  the full flow.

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

It builds its own flow variant, `ci`, on four cores and stops at global
placement, without the floorplan's setup repair and without timing-driven
placement (`flow/config.mk`), then legalizes that placement without the
resizer (`flow/legalize.tcl`), so that every cell stands in a row on the
supply nets.
`signoff run --early`, `scripts/check_floorplan.tcl`,
`scripts/check_supply.tcl` and the scan shift check run on that database
(`3_3_place_legal.odb`), each beside its fault target, while `signoff run
signoff/crx.toml --only lock,design,bench,mutants,coverage` and the
four-state reset check and its fault run beside the flow.
In a clean clone with an empty HOME the whole run took 660 s when it was
made and 614 s at commit `fc5e717` (before: 3057 s).
The CI database has no resizer buffers and no SRAM pin buffers, so its
utilization (45.6%) is below the full flow's (46.5% at `3_place`).

Other targets: `make model` (model self-checks and case files), `make bench`,
`make mutants`, `make coverage`, `make gap-fault`,
`make synth floorplan place cts route finish` (ORFS stages, variant
`FLOW_VARIANT`, default `base`), `make cts-trial` (the tree step alone on a
placed database), `make grt-trial` (the global-route hook alone on a clocked
database), `make eco` (the ECO on the routed block, into variant
`FLOW_VARIANT-eco`) and `make eco-fault`, `make views` and `make
views-commit` (hand-off views, "crx hand-off views"), `make check-floorplan`,
`make early`, `make image`, `make clock-image`, `make clock-stages` (stage
delays of the trees by level), `make clock-report` (insertion, skew and clock
slew of the final layout in both modes at both corners, on the flow's and on
sign-off's extraction), `make clock-power` (power of the clock network from
sign-off's power report), `make reset-report`, `make interface-report` (worst
slack at each port group, and between `clk_dsp` and `clk_bus`), `make pulse`,
`make unit-cells` and `make signoff` (everything to GDS, the ECO, the views,
`signoff run signoff/crx.toml` and the project's own checks on variant
`base-eco`; `SIGNOFF_FLAGS=--release` gives the release run).
On 8 threads run 22 took about 1 hour 26 minutes from synthesis to GDS, as
the sum of its stages (placement 14 minutes, tree 4, global route 22,
detailed route 39), the ECO about 25 minutes with its trial routes, the
views 11 and the whole sign-off run about 30 (run 19: 2 hours 16 minutes to
GDS; run 17: 3 hours 50 minutes).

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
