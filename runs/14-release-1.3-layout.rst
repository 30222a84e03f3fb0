Run 19: the release 1.3 layout
==============================

Run 17 met the insertion target on the flow's extraction only, held 730
clock pads, ran all 64 iterations in each detailed-route pass on one met4
notch, and needed a hand-picked resize after routing.
Run 19 is the next layout, built from a clean clone of commit ``833d81a``
with the RTL of ``a44fcc3`` and the flow changes below, and finished after
two repairs to the global-route step (commits ``f31b9b3`` to ``00c9f6f``,
pulled into the same clone before that step was run again).

.. list-table:: Flow changes of run 19
   :header-rows: 1

   * - Change
     - Cause in run 17
     - Files
   * - Each macro steps one site where more of its met4 signal pins then hold a met4 track (FFT delay lines: 24 to 61 pins).
     - No track crossed the 0.38 um pin ``dout1[11]`` of the FFT's 32-word SRAM, so the router reached it off the grid with a jog 0.19 um below the macro edge and left a notch within the net in every iteration.
     - ``flow/macro_place.tcl``
   * - Early leaves and mid groups take the one to three cells from ``clkbuf_2`` and the ``clkdlybuf4s15_1``, ``s25_1`` and ``s50_1`` delay cells whose delays sum closest to what is missing, never past the latest leaf. Branch roots step through ``clkdlybuf4s50_2``, ``s25_1``, ``s15_1`` and ``clkbuf_2``.
     - Leaves took chains of up to five ``clkbuf_2`` (484 of the 730 pads).
     - ``flow/clock_balance.tcl``, ``flow/clock_balance_grt.tcl``
   * - The global-route window goes from 0.25 to 0.2 ns, with the early leaves aimed at its middle.
     - Detailed routing spread ``clk_dsp`` by 0.26 ns after the global-route balance.
     - ``flow/clock_balance_grt.tcl``
   * - One ECO stage on the routed block, on sign-off's extraction (``make eco``, ``flow/eco.tcl``), replaces the timing, routing and patch ECOs.
     - ``make eco`` did not converge (runs 11 and 12), ``make route-eco`` routed the whole block again (run 15), and ``PATCH_RESIZE`` named one instance by hand.
     - ``flow/eco.tcl``, ``Makefile``
   * - Drivers whose own output slew is over the repair's target on a net under 20 um take the next drive strength before global routing.
     - Found on run 19 itself, see below.
     - ``flow/grt_pre.tcl``

Global route
------------

The first global-route step of run 19 did not end.
The flow's repair on global-route parasitics reroutes globally after every
repeater that it adds, and it stood on one net for over two hours: a stack
sample of the running process showed ``repairNetWire`` making repeaters on
``_12255_``, a 4 um net from an ``a2111oi_1`` to a ``buf_2`` whose slew (0.58
ns at ss) comes out of the gate itself.
The step was stopped.
A repair on placement parasitics ahead of the flow's repair crashed on the
same net (signal 11 between its 22,000th and 23,000th driver), both at the
end of the hook and at its start.
The hook now sizes up every driver whose own output slew is over the repair's
target (0.375 ns at ss) on a net under 20 um, 1,205 of them on run 19, and
the flow's repair then ran to its end in 20 minutes (7,172 cells resized and
466 buffers added).
The step took 34 minutes, global routing ended with no overflow (12.7% of
the met1 to met4 resources), and repair after it found no setup violation
and 19 hold endpoints, which 13 buffers repaired.

Clock trees
-----------

.. list-table:: ``clk_dsp`` and ``clk_bus`` at ss through the flow (ns, late arrivals with the constraints' 5% derate, as the balance reads them)
   :header-rows: 1

   * - Stage
     - ``clk_dsp``
     - ``clk_bus``
   * - tree step, as built (placement parasitics)
     - 1.549 to 3.832
     - 1.217 to 1.475
   * - tree step, balanced
     - 3.461 to 3.831, mean 3.587, skew 0.370
     - 3.547 to 3.805, skew 0.258
   * - global route, before the balance
     - 3.346 to 3.769, skew 0.423
     - 3.622 to 3.896, skew 0.274
   * - global route, balanced (122 leaves padded with one cell each, then one more)
     - 3.518 to 3.769, mean 3.619, skew 0.251
     - 3.781 to 3.896, skew 0.115

The tree step padded 256 leaves with 419 cells (run 17: 125 leaves took 484
chained ``clkbuf_2`` and more).

Routing
-------

Every met4 signal pin of the FFT delay lines that a track now crosses is
reached on the track, and ``dout1[11]`` of the 32-word SRAM is among them
(its centre now 0.13 um from the track at 825.70 um).
Detailed routing converged in each of its three passes and ended with an
empty report.

.. list-table:: Detailed routing, runs 17 and 19 (8 threads)
   :header-rows: 1

   * - Pass
     - Run 17 iterations
     - Run 19 iterations
     - Run 19 markers after the pass
   * - first
     - 64 (one to three markers from the ninth on)
     - 9 (29,303 after the first iteration)
     - 0
   * - after antenna repair (run 19: 57 diodes)
     - 64
     - 5
     - 0
   * - after antenna repair (run 19: 5 diodes on one net)
     - 64
     - 4
     - 0
   * - whole step
     - 2 hours 14 minutes, 3 markers left
     - 54 minutes, none left
     -

After routing
-------------

``make clock-report`` on the ECO's variant (``func``; figures without the
constraints' derates, which the right-hand pair adds)::

   mode func corner slow, signoff extraction
   domain    sinks   min_ns  mean_ns   max_ns  skew_ns   with the derates: min max
   clk_dsp    3852    3.199    3.440    3.659    0.459   3.359 3.842
   CLOCK FAIL: clk_dsp insertion 3.199 to 3.659 ns outside 3.25 to 3.75 (3.5 +/- 0.3 with 50 ps to spare)
   clk_bus     241    3.476    3.525    3.585    0.109   3.650 3.764
   mode func corner slow, flow extraction
   clk_dsp    3852    3.131    3.359    3.536    0.405   3.287 3.713
   clk_bus     241    3.458    3.507    3.568    0.110   3.631 3.747

``shift`` gives the same figures at both corners on both extractions, and
passes, since the window is judged in ``func``.

.. list-table:: Insertion and skew after routing, runs 17 and 19 (ns, without derates)
   :header-rows: 1

   * - Domain and corner
     - Run 17, sign-off extraction
     - Run 19, sign-off extraction
     - Run 17, flow extraction
     - Run 19, flow extraction
   * - ``clk_dsp`` ss
     - 3.102 to 3.700, skew 0.598
     - 3.199 to 3.659, skew 0.459
     - 3.060 to 3.577, skew 0.517
     - 3.131 to 3.536, skew 0.405
   * - ``clk_bus`` ss
     - 3.274 to 3.354, skew 0.080
     - 3.476 to 3.585, skew 0.109
     - 3.272 to 3.350, skew 0.078
     - 3.458 to 3.568, skew 0.110
   * - ``clk_dsp`` ff
     - 1.113 to 1.325, skew 0.211
     - 1.140 to 1.336, skew 0.197
     - 1.140 to 1.408, skew 0.268
     - 1.162 to 1.370, skew 0.209
   * - ``clk_bus`` ff
     - 1.229 to 1.262, skew 0.033
     - 1.291 to 1.339, skew 0.048
     - 1.258 to 1.296, skew 0.037
     - 1.308 to 1.362, skew 0.054
   * - ``rx_clk`` ss, ff skew
     - 0.084, 0.036
     - 0.040, 0.017
     - 0.078, 0.039
     - 0.034, 0.018
   * - ``clk_slp`` ss, ff skew
     - 0.008, 0.004
     - 0.013, 0.007
     - 0.007, 0.004
     - 0.012, 0.008
   * - worst clock-network slew, ss
     - 0.569
     - 0.552
     - 0.483
     - 0.512

Detailed routing again moved the early ``clk_dsp`` sinks down, by 0.22 ns
from the global-route estimate (3.518 ns with the derates, 3.350 ns
without) to 3.131 ns on the flow's extraction, and sign-off's extraction
reads the latest sinks 0.12 ns later than the flow's.
Run 19 narrows ``clk_dsp`` from 0.598 to 0.459 ns and lifts its earliest
sink by 0.097 ns on sign-off's extraction, but 23 sinks below four leaves
(``crx_ct_clk_dsp_cmb_leaf_374`` at 3.199 ns, ``cmb_leaf_375``,
``free_leaf_19``, ``free_leaf_15``) stay under 3.25 ns, the earliest 51 ps
short, and the ``clk_dsp`` target of item F11 is missed.
Those leaves sat within the global-route window, so no delay cell stands
ahead of them, and the only cells above them are the branch roots' pads,
whose swap would take the latest ``combiner`` sinks above 3.71 ns.
Reaching the window needs a delay cell placed ahead of each such leaf after
routing, with its two nets routed again, or a global-route balance that
predicts the routed delay of the near leaves.

ECO
---

``make eco`` (5 minutes, then the final report and GDS) found no router
marker and no slew, capacitance or fanout limit over on sign-off's
extraction, swapped no delay cell, and converged in its first round::

   [INFO FLW-0961] eco: 0 router markers
   [INFO FLW-0975] eco: round 1, 0 drivers resized, 0 limits left, 0 delay cells swapped, 15 clock leaves with sinks outside 3.29 to 3.71 ns

On run 17's routed block the same stage filled the met4 notch and resized
``_66660_`` from ``inv_1`` to ``inv_6``, the change that ``PATCH_RESIZE``
had named by hand, and converged in its second round.
``make eco-fault`` gives it a fanout limit of 8, and it stops on
``FLW-0979`` (1,354 limits that no resize in place meets).

Clock pads
----------

.. list-table:: Cells ahead of leaves, groups and branch roots
   :header-rows: 1

   * - Run
     - ``clkbuf_2``
     - ``clkdlybuf4s15_1``
     - ``clkdlybuf4s25_1``
     - ``clkdlybuf4s50_1``
     - ``clkdlybuf4s50_2``
     - All
   * - 17
     - 708
     - 0
     - 0
     - 0
     - 22
     - 730
   * - 19
     - 364
     - 115
     - 65
     - 11
     - 2
     - 557

The tree buffers are 432 ``clkbuf_16`` (run 17: 428).
The near groups still reach their sinks up to 2 ns before the farthest,
and most of that delay now sits in one or two delay cells a leaf.

.. list-table:: Clock network power on sign-off's workload (``make clock-power``, mW; a cell's switching power holds its output net)
   :header-rows: 1

   * - Cells
     - Run 17
     - Run 19
   * - tree buffers (428 and 447)
     - 2.432
     - 2.277
   * - pads (730 and 557)
     - 0.432
     - 0.413
   * - root and unit gates
     - 0.014
     - 0.013
   * - ``rx_clk`` and ``clk_slp`` trees
     - 0.012
     - 0.013
   * - clock network
     - 2.890
     - 2.716

A delay cell draws more than a ``clkbuf_2``, so 173 fewer pads save 0.019
mW, and the clock network as a whole draws 6% less.
Run 19's figures come from the power check of its record run (below), on the
block of the ECO's first version.

Run time
--------

.. list-table:: Wall time per stage of run 19 on 8 threads, against run 17
   :header-rows: 1

   * - Stage
     - Run 17
     - Run 19
   * - synthesis
     - 1 min 44 s
     - 1 min 58 s
   * - floorplan
     - 9 min 35 s
     - 11 min 29 s
   * - placement
     - 25 min 23 s
     - 23 min 54 s
   * - clock tree
     - 7 min 39 s
     - 6 min 47 s
   * - global route
     - 46 min 49 s
     - 34 min 12 s (third attempt; the first was stopped after 2 hours 35 minutes, the second crashed after 11 minutes)
   * - detailed route
     - 2 h 13 min 40 s
     - 53 min 49 s
   * - fill, final report, GDS
     - about 4 min
     - about 4 min
   * - ECO with its final report and GDS
     - about 5 min (patch ECO)
     - 5 min 46 s

``make signoff`` as one command was started in the clean clone, and the
clone was brought to the two global-route repairs (``f31b9b3``, ``d126aac``,
``00c9f6f``) and to the merged views and CI changes before the steps that
read them ran again, so run 19 is not a one-command build.

Pictures
--------

.. image:: clock_tree_run19.png

The trees of run 19's final database (``make clock-image``
``CLOCK_IMAGE_DB=.../base-eco/6_final.odb``): 447 buffers and gates and 557
pads over the macros, with the gates at the clock pins on the south edge.

.. image:: crx_routed_run19.png

Met1 to met4 of run 19's GDS (``scripts/gds_image.py``).

Sign-off
--------

The views of run 19 were committed in the clone, and the whole sign-off run
(``signoff run signoff/crx.toml -D variant=base-eco --record``, 41 minutes)
ended::

   FAIL  routing      5 of 6 items passed
         fail rules/Min_Area/met3: 728 in build/signoff/record/routing/violations.txt
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          3 of 6 items passed
         fail rule/m1.1: 2 of 'm1.1 : min. m1 width : 0.14um' at (300.72, 521.01) in crx, (300.62, 520.99) in crx
         fail rule/m1.2: 2 of 'm1.2 : min. m1 spacing : 0.14um' at (300.66, 521.15) in crx, (300.66, 521.02) in crx
         fail rule/m3.6: 728 of 'm3.6 : min. m3 area : 0.240um²' at (1030.79, 1981.18) in crx, ...
   SIGNOFF FAIL crx (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, levels, record

The ECO extracted the block in its own session and then wrote it, and the
extraction had dropped the router's minimum-area patches.
The ECO now extracts in a child session (commit ``cf38d6a``), and on the
block it wrote again ``signoff run --only routing`` passed (6 of 6 items).
``signoff run --only drc`` on the same block passed too (3 of 3 items, 31
minutes), so the two m1 markers also came from the dropped patches.
Its views were made again (``VIEWS ARCS PASS: 63 rows``), and only ``SHA256SUMS`` changed.

Every other check passed, among them ``slack`` (setup +1.112 ns at ss in
``func``, run 17: +0.406 ns; hold +0.086 ns at ff, run 17: +0.079 ns, with
the 0.15 ns of pin skew), ``electrical``, ``clocks`` (port skew 0.192 ns,
clock-pin slew 134.9 ps at typical), ``lvs``, ``antenna``, ``ir`` (0.109%),
``power`` (37.36 mW, of it 2.717 mW in the clock network) and ``faults``.
Sign-off's mean ``clk_dsp`` arrival at ss, 3.440 ns, equals the mean of
``make clock-report`` on sign-off's extraction without derates.
The whole run has not been repeated on the ECO's second version, no record
was written, and no release run has been made.
