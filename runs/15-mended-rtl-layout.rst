Runs 20 to 22: the mended RTL and the early clock leaves
========================================================

Run 19 left 23 ``clk_dsp`` sinks under the 3.25 ns insertion target on
sign-off's extraction, below four near leaves with no delay cell for the ECO to
swap (design review, case F11).
Five RTL faults were then found against the specification and the interface
(design review, cases D1 to D5).
Run 20 rebuilt run 19 to try an ECO that adds delay cells after routing,
run 21 was the first layout of the mended RTL and was stopped once its clock
tree came out 0.45 ns late, and run 22 is the mended RTL with the tree's upper
fan-out raised.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Source
     - Purpose
     - Outcome
   * - 20
     - clean clone of ``cc9aaed`` (run 19's flow and RTL), ``make finish`` on 5 cores, then ``make eco`` of commit ``e2560de``
     - the delay-cell ECO on a routed block whose early leaves are known
     - same clock figures as run 19 through global routing, detailed routing clean after 9, 5 and 4 iterations; 14 leaves padded, every sink in the window
   * - 21
     - clean clone of ``6e51741`` (mended RTL)
     - layout of the mended RTL
     - stopped in detailed routing: the tree step's latest ``clk_dsp`` sink came at 4.28 ns as built
   * - 22
     - synthesis to placement of run 21 (same inputs), tree step on from a clone of ``01ee00d``
     - the release 1.3 layout
     - see below

Delay cells after routing (run 20)
----------------------------------

``flow/eco.tcl`` swaps delay cells within one footprint and adds no wiring,
so a leaf with no delay cell above it cannot be raised.
``flow/eco_pad.tcl`` now follows it in ``make eco``.
It puts one cell of that footprint ahead of each leaf that still has a sink
under 3.29 ns on sign-off's extraction, chooses the cell by its own delay in
place, legalizes it with every other cell held, removes the wiring of the
leaf's input net and routes that net and the new one incrementally.
A second pass of ``flow/eco.tcl`` then reads a new extraction and can swap the
new cells.

::

   [INFO FLW-0985] eco pad: crx_ct_clk_dsp_cmb_leaf_374, 1 sinks at 3.199 to 3.199 ns, sky130_fd_sc_hd__clkdlybuf4s15_1 of 0.368 ns ahead, 0.091 to 0.000 ns outside the window
   [INFO FLW-0986] eco pad: 14 clock leaves padded
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0975] eco: round 1, 0 drivers resized, 0 limits left, 0 delay cells swapped, 1 clock leaves with sinks outside 3.29 to 3.71 ns

The incremental detailed route took 2 minutes.
``make clock-report`` on run 20's ECO output:

.. list-table:: Insertion at ss, ``func``, without derates (ns)
   :header-rows: 1

   * - Domain
     - Run 19, sign-off's extraction
     - Run 20, sign-off's extraction
     - Run 20, flow extraction
   * - ``clk_dsp``
     - 3.199 to 3.659 (skew 0.459), CLOCK FAIL
     - 3.290 to 3.691 (skew 0.401), CLOCK PASS
     - 3.205 to 3.629 (skew 0.424)
   * - ``clk_bus``
     - 3.476 to 3.585
     - 3.476 to 3.585
     - 3.458 to 3.568

At ff the ``clk_dsp`` skew is 0.198 ns on sign-off's extraction (run 19:
0.197 ns).

The tree's upper fan-out (run 21)
---------------------------------

The mended RTL places differently (50,180 cells after synthesis, against
49,203), and the tree step on run 21's placement set the latest ``clk_dsp``
sink at 4.277 ns as built, against 3.832 ns on run 19, and the balanced tree
at 3.978 to 4.348 ns.
Tracing the latest datapath sinks showed one repeater of the datapath branch
feeding a group of seven mid buffers.
The builder splits a group of more than six nodes (``crx_ct_top_fanout``) with
another level, and that level's buffer stood at the west edge of the die, 200
um west of the mids that it served:

::

   u_fft.read_data64[21]         4.241   (341.8, 1574.9)
   crx_ct_clk_dsp_dp_leaf_205    3.955   (262.2, 1577.6)
   crx_ct_clk_dsp_dp_mid_314     3.048   (64.4, 1844.2)
   crx_ct_clk_dsp_dp_top_356     2.580   (64.4, 1697.3)
   crx_ct_clk_dsp_dp_rep_352     1.846   (287.0, 1351.8)

``make cts-trial`` on run 21's placed database with the upper fan-out at 6, 8,
10 and 12:

.. list-table:: Tree step alone on run 21's placement (ns, placement parasitics, derated)
   :header-rows: 1

   * - Upper fan-out
     - Latest sink as built
     - Balanced ``clk_dsp``
   * - 6
     - 4.264
     - 3.972 to 4.342
   * - 8
     - 3.885
     - 3.569 to 3.939
   * - 10
     - 3.812
     - 3.541 to 3.912
   * - 12
     - 3.825
     - 3.458 to 3.822

An upper net now takes up to 12 nodes, as a mid buffer does
(``flow/clock_tree.tcl``).
Run 21 was stopped in detailed routing, and run 22 took run 21's synthesis,
floorplan and placement, whose inputs are unchanged, and built the tree again.

Run 22
------

The tree step on run 21's placement gave ``clk_dsp`` 3.466 to 3.830 ns
(placement parasitics, derated) and the global-route balance 3.634 to 3.885 ns
(run 19: 3.518 to 3.769 ns).
Global routing ended with no overflow (12.75% of the met1 to met4 resources)
in 22 minutes, and its repair found no setup violation and 21 hold endpoints.
Detailed routing ended each of its four passes with no marker (10, 5, 4 and 3
iterations, 39 minutes).

On sign-off's extraction the leaves came out late rather than early: seven
combiner leaves at 3.82 to 3.87 ns and ten datapath leaves at 3.71 to 3.76 ns,
each behind a pad of the balance that no swap can shrink (a ``clkbuf_2``, or
the smallest delay cell of the footprint).
``flow/eco_pad.tcl`` now also takes out the pad right ahead of a late leaf
where that leaves less summed miss, and routes the net ahead of it again.

::

   [INFO FLW-0988] eco pad: crx_ct_clk_dsp_cmb_leaf_378, 1 sinks at 3.865 to 3.865 ns, crx_clk_pad_67 (sky130_fd_sc_hd__clkbuf_2) of 0.318 ns taken out, 0.155 to 0.000 ns outside the window
   [INFO FLW-0986] eco pad: 0 clock leaves padded, 12 pads taken out

The first incremental route of those nets stopped at once:

::

   [ERROR DRT-1231] Pin u_gap_timer.gap_product\[14\]$_DFFE_PN0P_/RESET_B does not have access point

That flip-flop stands over 400 um from the nearest changed cell, and routing again
the nets of the 370 cells beside the changed ones did not help.
The ECO now routes the edited block for one iteration in a child session,
takes out the wiring of the cells named by DRT-1231 and of their neighbours,
and repeats until the trial names no pin:

::

   [INFO FLW-0990] eco pad: trial route 1, no access point on u_gap_timer.gap_product\[14\]$_DFFE_PN0P_/RESET_B
   [INFO FLW-0990] eco pad: trial route 2, no access point on u_combiner.valid_bits\[111\]$_DFFE_PN0P_/RESET_B
   [INFO DRT-0199]   Number of violations = 0.

The route then ended with no violation after four iterations, and the
second pass of ``flow/eco.tcl`` changed nothing.

The whole sign-off run on run 22 without these pad removals (the ECO of
``e2560de``, views committed in ``e489088``) failed one check of the clock
tree:

::

   FAIL  clocks       26 of 28 items passed, 558 s
           fail slew/func/tt_025C_1v80: 160.56 ps (at most 150), u_fft.u_stage2.twiddle.x_sum[2]$_DFF_P_/CLK; 2 of 4399 pins over

Leaf ``crx_ct_clk_dsp_dp_leaf_181`` drove only two sinks, 870 um apart, and
stood between them.
The ECO now moves a sink that lies more than 300 um from its leaf to the
nearest leaf of the same branch where that is less than half as far, and
takes out a leaf left without a sink, with its antenna diodes.

The whole sign-off run on that ECO's output then passed the clock tree and
failed one antenna:

::

   FAIL  antenna      0 of 1 items passed, 292 s
           fail nets: 1 nets break an antenna rule: net16618 on met1 at u_fft.out_i[2]$_DFFE_PN0P_/RESET_B (ratio 488.10, at most 400.00)
   SIGNOFF FAIL crx (not signed off): 30 passed; failed: antenna; not applicable: frozen, levels, record

A reset net that the trial routes had taken out was routed again without
the flow's antenna repair.
The ECO now runs ``repair_antennas`` and routes again, up to three rounds,
and fails if ``check_antennas`` still finds a violation.
On that run, setup read +0.303 ns, hold +0.044 ns with the 0.15 ns of pin
skew, and power 38.60 mW, and ``make clock-power`` summed 3.762 mW for the
clock network (507 tree buffers 3.028 mW, 721 delay and balance cells 0.709
mW; run 19: 2.716 mW).
