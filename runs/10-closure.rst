Runs 7 to 12: clock hub, SRAM pin buffers and the closure layout
================================================================

Run 10 is the layout of commit ``59e9533`` onwards (``FFT_WIDTH`` 11, the
rotator's phase over a gap), built by ``make finish`` in a clean clone with
the flow files of commit ``a7af976``, recorded by group with ``--record`` and
judged by ``make signoff-run SIGNOFF_FLAGS=--release`` (section Sign-off).
Runs 7 to 9 were tree trials on placed databases, and runs 11 and 12 tried
the ECO stage on the routed blocks of runs 5 and 10.

Clock trees
-----------

Run 5's trunk ran 1.25 mm north from the ports to a hub at the inner corner,
and the datapath branch then ran back west and south to its registers.
The hub now stands 20 um west of the west bank column, halfway between its
banks, with the clock ports on the south edge straight below it, so the trunk
is 0.7 mm and the datapath's registers lie within 1.7 mm of the hub.
A leaf whose centre falls on a macro is cut again (run 5 had one leaf 430 um
from its sinks, 286 ps of slew at typical).

The trials ran the flow's tree step alone (``make cts-trial``) and read the
insertion delay at ss with placement parasitics, before and after the balance.

.. list-table:: Tree trials and the closure run, ``clk_dsp`` at ss
   :header-rows: 1

   * - Run
     - Database and tree
     - Datapath as built (ns)
     - Balanced, CTS estimate (ns)
     - Global route estimate (ns)
     - Routed, extracted (ns)
   * - 5
     - ``v4``, hub at the inner corner
     - 4.19 to 5.15
     - 4.76 to 5.14, skew 0.38
     - not read
     - 4.39 to 5.46, skew 1.07
   * - 7
     - ``v4`` placement, hub in the west channel, ports unchanged, star wire 1.2 mm
     - 4.73 to 5.55, eight levels
     - 5.25 to 5.62, skew 0.37
     - not run
     - not run
   * - 8
     - as run 7, star wire 1.8 mm
     - 4.11 to 5.10, six levels
     - 4.78 to 5.16, skew 0.38
     - not run
     - not run
   * - 9
     - ``t11`` placement (new pins and SRAM pin buffers, RTL before the gap change)
     - 3.78 to 4.53
     - 4.55 to 4.92, skew 0.38
     - not run
     - not run
   * - 10
     - ``base``, the closure layout
     - 3.82 to 4.70
     - 4.32 to 4.69, skew 0.38
     - 4.06 to 4.82, skew 0.76
     - 3.95 to 4.89, skew 0.94

``clk_bus`` follows the mean of ``clk_dsp``: 4.37 to 4.41 ns balanced, 4.48 to
4.54 ns at global route and 4.29 to 4.34 ns routed in run 10.
The worst clock-tree pin slew was 0.54 ns at global route and 0.60 ns routed
(``clkbuf_0_clk_slp``), against 0.75 ns.
At ff the routed ``clk_dsp`` spans 1.56 to 1.90 ns (skew 0.34 ns).
Pictures: ``runs/clock_tree_run5.png`` and ``runs/clock_tree_run10.png``
(``make clock-image``, from each run's ``4_cts.odb``).

``make clock-report`` on run 10, ``func`` (``shift`` gives the same figures)::

   mode func corner slow
   domain    sinks   min_ns  mean_ns   max_ns  skew_ns
   rx_clk      219    1.085    1.110    1.132    0.048
   clk_dsp    3852    3.954    4.322    4.892    0.938
   CLOCK FAIL: clk_dsp skew 0.938 ns over 0.6
   CLOCK FAIL: clk_dsp insertion 3.954 to 4.892 ns outside 3.5 +/- 0.3
   clk_bus     241    4.292    4.317    4.344    0.052
   CLOCK FAIL: clk_bus insertion 4.292 to 4.344 ns outside 3.5 +/- 0.3
   clk_slp      39    1.264    1.270    1.276    0.012
   clock network: 5543 pins, worst slew 0.596 ns at clkbuf_0_clk_slp/A (limit 0.75)
   mode func corner fast
   rx_clk      219    0.431    0.444    0.455    0.024
   clk_dsp    3852    1.559    1.674    1.898    0.339
   clk_bus     241    1.636    1.648    1.662    0.026
   clk_slp      39    0.489    0.493    0.497    0.007
   clock network: 5543 pins, worst slew 0.300 ns at crx_ct_clk_dsp_cmb_leaf_306/A (limit 0.75)
   CLOCK PASS

Run 10's branches after routing (flow extraction, ss)::

   clk_dsp.free    328 sinks  3.954  4.071  4.355   (min mean max, ns)
   clk_dsp.dp     2557 sinks  4.039  4.245  4.558
   clk_dsp.cmb     967 sinks  4.370  4.610  4.892

The move gained 0.5 ns of insertion and 0.13 ns of routed skew over run 5, but
three different trees (runs 5, 7 and 10) all stay above 3.8 ns.
The datapath's 2,557 sinks spread over 1.7 mm from any point outside the
macros. With ``clkbuf_16`` at 0.45 to 0.7 ns a level at ss, six levels follow
the port buffer and two clock gates (0.43, 0.43 and 0.32 ns), and the free
branch and the combiner are padded up to the datapath.
The balance is done on placement parasitics, and the combiner branch, whose
leaves sit along the bank edges, ends 0.3 to 0.5 ns later than the others once
routed. Padding the early branches at their roots would make ``clk_dsp`` lag
``clk_bus``, whose crossing paths are timed, and padding ``clk_bus`` as well
would cost the host bus's input hold at ff, which has 0.07 ns
(``s_axi_wdata[11]``), so this stays an open item.

SRAM pins, repair margins and antennas
--------------------------------------

Run 5's 415 slew misses at ss, 8 capacitance misses and 4 antenna nets were
all long nets ending at SRAM pins, and the antenna diodes added after the
flow's repair loaded them further.
On run 5's final layout sign-off's extraction read 6 to 8% more slew than the
flow's own (bank 1's ``csb0`` 1.39 against 1.31 ns, the delay line's
``addr1[5]`` 1.11 against 1.03 ns), and the global-route estimate after the
diodes read 1.47 ns at ``csb0``, 0.60 to 0.68 ns on nets that ended at 0.81
and 1.11 ns.

- ``flow/sram_buffers.tcl`` puts a buffer 4 um outside the macro at every SRAM
  signal pin after detailed placement: 287 input and 196 output buffers.
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 30 at placement, and a slew margin of
  50 at global routing (``flow/grt_pre.tcl``), ahead of the diodes.
  A repair behind the diodes stopped with ``EST-0104`` (inconsistent
  parasitics) in the first attempt of run 10 and was taken out.
- Global routing of run 10: no overflow, 12.5% usage; the repair resized
  8,247 cells and added 508 buffers for 8,424 slew misses at the 50% margin;
  568 antenna violations were mended with 311 jumpers and 1,398 diodes, and
  ``check_antennas`` then found none.

.. list-table:: Electrical and antenna items, sign-off
   :header-rows: 1

   * - Item
     - Run 5
     - Run 10
   * - slew at ss
     - 415 pins, worst 1.39 ns
     - 3 output ports, worst ``scan_out[2]`` 1.06 ns
   * - slew at typical
     - 1 pin, 0.80 ns
     - 1 output port, 0.78 ns
   * - capacitance
     - 8 SRAM outputs at ss, worst 34.89 fF
     - none
   * - antenna
     - 4 nets, worst ratio 29,836
     - none
   * - clock-pin slew at typical
     - 8 pins, worst 286.6 ps
     - none
   * - fanout
     - none
     - one ``rx_clk`` leaf of the stock builder with 22 sinks

The three ports are outputs whose drivers the flow never sized, since its
constraints put no load on the outputs and sign-off puts 10 fF on each.

Flow times
----------

Run 10 took 2 hours 42 minutes on 8 threads: floorplan 10 minutes (its timing
repair on wire-load models), global placement 19, tree 7, global routing 37
(the repair at the 50% margin took 25 of them), detailed routing 73 (0 markers
after 16 passes, then three rounds of antenna repair and routing), final
report 4.

ECO stage
---------

``flow/eco.tcl`` (``make eco``) reads the routed block with its extraction,
repairs slew and capacitance with a 10% margin and sign-off's 10 fF on every
output, splits clock nets over the fanout limit, buffers SRAM inputs that
``check_antennas`` flags, legalizes only new and resized cells and routes
incrementally.

- Run 11, on run 5's block: 141 cells added or resized (97 slew, 29 fanout
  and 13 capacitance misses, 3 SRAM inputs). Detailed routing stopped on pins
  without access points (``DRT-1231``) four times, and once routed it stayed
  at 2,585 markers, nearly all shorts between new wires and untouched nets,
  from the 4th to the 64th pass, which changed nothing. It was stopped. The
  stage now reroutes, with new guides, every net named in a marker or on a
  pin without access point, up to six rounds.
- Run 12, on run 10's block: 21 cells added or resized (the three output
  ports' drivers and a ``clkbuf_4`` taking 11 of the 22 sinks of
  ``clknet_leaf_3_rx_clk``). Detailed routing stopped once on a reset pin
  without access point, and the second pass, after that net was rerouted,
  stood at 19,340 markers at 80% after 10 minutes. It was stopped to free the
  machine for the release run, so the signed layout is run 10's as the flow
  built it, and ``make signoff`` does not use the stage.

Sign-off
--------

The figures were recorded by group first (``--only`` with ``--record``, 7
minutes, commit ``d1cbb88``), since a release run compares with the record and
cannot write it. The release run then took 50 minutes::

   PASS  lock, rebuilt, design, size, structure, equiv, bench, crossings,
         coverage, placement, grid, antenna, parasitics, slack, corners,
         macros, gatesim, power, constrained, sdc, exceptions, routing,
         mutants, ir, rtl, lvs, drc, goals, faults, record
   FAIL  electrical   9 of 19 items passed
         slew/func/ss_100C_1v60: 3 pins over; worst scan_out[2] 1.06 ns (at most 0.75), pm_stop_ack 0.9774 ns
         fanout/func/ss_100C_1v60: 1 pins over; worst clkbuf_leaf_3_rx_clk/X 22 (at most 20)
         slew/func/tt_025C_1v80: 1 pins over; worst scan_out[2] 0.7757 ns (at most 0.75)
   FAIL  clocks       27 of 28 items passed
         port_skew/func/ss_100C_1v60/clk_dsp: 0.54292 ns (at most 0.5),
         u_combiner.u_stream_queue.count[0]$_DFFE_PN0P_/CLK at 4.792, mean 4.249; 2 of 211 port registers over
   SIGNOFF FAIL crx (not signed off): 30 passed; failed: clocks, electrical; not applicable: frozen, levels

(the shift mode repeats the electrical items). Each failed item is a row of
``signoff/pending``, which a run without ``--release`` reports as open.

Figures::

   synth_cells=49196 cell_area_um2=4.4822e+05 wire_length_um=1.8817e+06 power_mw=37.103
   setup_slack_ns=0.58354 hold_slack_ns=0.067387 timed_endpoints=21198

Own checks on the final layout: four-state reset, pulse widths (RTL,
synthesized and final netlists), floorplan (47.8% of the L core routed),
supplies and scan shift through all eight chains pass, and their faults fail
as they should. The clock report fails at ss on the insertion delay and the
``clk_dsp`` skew above and passes at ff. ``make reset-report`` at ss: recovery
+6.00 ns, removal +0.93 ns, 6.16 ns from the synchronizer to the farthest of
2,310 reset pins.
