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
Its clock trees met the insertion target as `make clock-report` judged it at
release (flow extraction with the constraints' 5% derate: `clk_dsp` 3.21 to
3.76 ns, `clk_bus` 3.44 to 3.52 ns at ss; release 1.1: 4.45 to 4.94 ns); the
clock report of this commit judges sign-off's extraction without derates,
where run 17 reads 3.102 to 3.700 ns and fails (see Open items), and the
crossing between `clk_dsp` and `clk_bus` holds with 0.15 ns of
pin skew in either direction.

## Run 19, the release 1.3 candidate

Run 19 (run record "Run 19: the release 1.3 layout") is the next layout,
from a clean clone of commit `833d81a` with the global-route repairs of
`00c9f6f`, finished by the new ECO stage (`make eco`, variant `base-eco`).
Its figures below come from that clone.

| Item | Run 17 (release 1.2) | Run 19 |
| --- | --- | --- |
| `clk_dsp` insertion at ss, sign-off's extraction, without derates (target 3.25 to 3.75 ns) | 3.102 to 3.700 ns, skew 0.598 | 3.199 to 3.659 ns, skew 0.459 (23 sinks under 3.25 ns) |
| `clk_bus` insertion at ss, same | 3.274 to 3.354 ns | 3.476 to 3.585 ns |
| `clk_dsp` at ss, flow extraction, without derates | 3.060 to 3.577 ns | 3.131 to 3.536 ns |
| Skew at ff, `clk_dsp`, sign-off's extraction | 0.211 ns | 0.197 ns |
| Clock pads | 730 | 557 |
| Clock network power on the workload (`make clock-power`) | 2.890 mW (pads 0.432 mW) | 2.716 mW (pads 0.413 mW) |
| Detailed routing | 3 passes of 64 iterations, 2 h 14 min, 3 markers left | 9, 5 and 4 iterations, 54 min, none left |
| Repair after routing | one resize named by hand | `make eco`: nothing to change |
| Setup, hold (sign-off, with the 0.15 ns pin skew) | +0.406 ns, +0.079 ns | +1.112 ns (ss, `func`), +0.086 ns (ff) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL on `routing` and `drc`: the ECO's first version wrote the block without the router's minimum-area patches (728 met3 markers) and drc found two m1 markers; on the ECO's second version `routing` (6 of 6) and `drc` (3 of 3) pass when run alone; the whole run has not been repeated on it |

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
| Insertion delay, `clk_dsp` and `clk_bus`, ss | 3.5 ns within 0.3 ns | flow extraction with the 5% derate: `clk_dsp` 3.213 to 3.755 ns, `clk_bus` 3.436 to 3.518 ns (run 14: 4.45 to 4.94 ns); sign-off's extraction without derates: `clk_dsp` 3.102 to 3.700 ns, `clk_bus` 3.274 to 3.354 ns (missed, see Open items) | `make clock-report` |
| Skew within each domain, ss | 0.6 ns | `clk_dsp` 0.54 ns, `clk_bus` 0.08 ns | `make clock-report` |
| Skew within each domain, ff | 0.6 ns | `clk_dsp` 0.28 ns, `clk_bus` 0.04 ns | `make clock-report` |
| Clock-network slew, ss | 0.75 ns (SDC) | 0.48 ns | `make clock-report` |
| Crossing between `clk_dsp` and `clk_bus` with 0.15 ns of pin skew | setup and hold met | hold +0.169 ns and +0.121 ns at ff, setup +2.441 ns at ss | `make interface-report` |
| `clk_dsp` reset, ss | recovery within the period | recovery +6.394 ns, removal +0.748 ns, tree 5.526 ns to the farthest flip-flop | `make reset-report` |
| Global route overflow | 0 | 0 | run 17 |
| No control output unknown after reset | pass | pass | `make reset-x` |
| Clock pulses at the gates at least 45% of the period | pass | pass on the RTL, the synthesized and the final netlist | `make pulse` |
| Size | about 35,000 cells, sign-off ceiling 70,000 (twice the plan) | 49,203 synthesized at `FFT_WIDTH` 11 | synthesis report |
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
- Clock insertion on the flow's extraction with the 5% derate: every
  `clk_dsp` and `clk_bus` sink at 3.21 to 3.76 ns at ss on run 17 (run 14:
  4.45 to 4.94 ns), with the gates at the
  `clk_dsp` port, upper nets held to 1 mm of wire with repeaters, and whole
  steps of padding at branch roots (specification, section Clock trees).
- The crossing between `clk_dsp` and `clk_bus` tolerates 0.15 ns of pin skew
  in either direction: the constraints carry it in setup and hold, the flow
  repaired those paths, and run 17 holds +0.121 ns at ff on top of it.
- Hand-off views in `views/` (`make views`), now of run 19 (release 1.2 keeps run 17's at its tag): LEF abstract with the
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
- Detailed routing converges by itself: each macro stands on the site that
  puts most of its met4 pins on a track, and run 19 routed with no marker
  after 9, 5 and 4 iterations in 54 minutes (run 17: three passes of 64
  iterations, 2 hours 14 minutes).
- One ECO stage on the routed block (`make eco`), on sign-off's extraction,
  with no hand list and no new wiring: it resized run 17's `_66660_` by
  itself, and fails where a limit cannot be met in place (`make eco-fault`).
- `make clock-report` reads the flow's and sign-off's extraction and reports
  the insertion without derates; `make clock-power` sums sign-off's power
  over the clock network.
- Continuous integration takes about 10 minutes in a clean clone (614 s at
  `fc5e717`; before: 51 minutes).

## Open items

- Insertion with sign-off's extraction, the target of 3.25 to 3.75 ns at ss
  without derates (`make clock-report`): run 17, the released layout, reads
  `clk_dsp` 3.102 to 3.700 ns; run 19 reads 3.199 to 3.659 ns, with 23 sinks
  below four near leaves under 3.25 ns. Detailed routing moves those sinks
  about 0.2 ns earlier than the global-route balance predicts, and the ECO can
  only swap delay cells that already stand in the tree, while none stands
  ahead of those leaves. A delay cell added after routing with its two nets
  routed again, or a balance that predicts the near leaves' routed delay,
  would reach the window.
- Release 1.3 has not been made. Run 19 was started as `make signoff` in a
  clean clone, but the clone took the global-route repairs and the ECO's
  extraction fix before those steps ran again. Its whole sign-off run failed
  on the ECO's first version (router patches dropped); on the second,
  `routing` and `drc` pass when run alone, but the whole run has not been
  repeated, its record is not written, and no release run has been made
  from a clean clone.
- The clock trees hold 557 pads on run 19 (run 17: 730). The near groups
  reach their sinks up to 2 ns before the farthest, and that delay now sits
  in one or two delay cells a leaf.
- The global-route step sizes up every driver whose own slew is over the
  repair's target on a net under 20 um (1,205 on run 19), because the
  flow's repair looped, and crashed, on one such net of run 19.
- Four mutants survive every run (two of all modules, two of control logic),
  and a fifth (mutant 22) counts as a survivor when its equivalence proof
  does not end within its time limit. No legal stimulus reaches them (run
  record "Runs B to D: mutation baseline and survivors").
- The Liberty models of release 1.2 (run 17, tag `v1.2`) time the handshake
  and reset ports up to 3.2 ns away from the block and have no `scan_en`
  arcs. The committed views of run 19 close both ("crx hand-off views"),
  except the reset paths to a bypass input that `test_mode` switches off and
  `test_mode` itself, which has no arcs.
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
On 8 threads run 19 took about 2 hours 16 minutes from synthesis to GDS, as the sum of its stages (global
route 34 minutes, detailed route 54), the ECO 6 minutes, the views 11 and
the whole sign-off run 41 (run 17: 3 hours 50 minutes to GDS).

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
