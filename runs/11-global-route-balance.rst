Runs 13 and 14: clock balance on global-route parasitics
=========================================================

Run 10 left four sign-off items open: the ``clk_dsp`` port skew at ss, the
slew of three output ports, and the fanout of one ``rx_clk`` leaf.
Each was traced to its cause on run 10's databases before the next layout.

Causes
------

The tree step balanced ``clk_dsp`` on placement parasitics to 0.38 ns.
Timed again on global-route parasitics, the same tree spread over 0.84 ns,
with the combiner branch at 4.46 to 4.89 ns against the free-running branch
at 4.05 to 4.37 ns.
The routed block read 3.95 to 4.89 ns (0.94 ns), and two port registers of
the combiner ended over 0.5 ns after the port registers' mean.

The three output ports were not short of load in the flow's constraints, as
the earlier pending row said, because ``constraints/crx_func.sdc`` puts 10 fF
on every output.
Their nets ran 1.25 mm along the south edge on met1, in the gcell row below
the core, where global routing found met1 free:

.. code-block:: text

   - scan_out[2] ( PIN scan_out[2] ) ( wire18069 X ) + USE SIGNAL
     + ROUTED met1 ( 470350 79390 ) ( 470810 * )
     NEW met2 ( 470350 850 ) ( * 79390 )
     ...
     NEW met1 ( 470350 850 ) ( 1724310 * )

The flow's own extraction of run 10 read 0.81 ns at ``scan_out[2]`` with
0.30 pF of wire, sign-off read 1.06 ns, and the placement estimate 0.31 ns.

The ``rx_clk`` leaf came from the stock tree builder, whose sink clustering
does not read the fanout limit (``CTS-0016`` fanout distribution up to 22).

Run 13: trials on run 10's clocked block
----------------------------------------

``scripts/grt_trial.tcl`` runs the flow's global-route hook alone on a
clocked database.
The balance routes the block globally, pads the early branch roots and
leaves of ``clk_dsp`` into a 0.3 ns window below the latest leaf, then
``clk_bus`` to the new mean, with an incremental route and a new estimate
after each step (about 20 s each).

.. list-table:: Run 13, clock sinks at ss on global-route parasitics (ns)
   :header-rows: 1

   * - Clock
     - Before
     - After the balance
   * - ``clk_dsp``
     - 4.048 to 4.886, skew 0.839
     - 4.610 to 4.939, skew 0.329
   * - ``clk_bus``
     - 4.476 to 4.520
     - 4.645 to 4.688

The balance added five clock buffers at the branch roots, about 95 beside
leaves and one at the ``clk_bus`` port.

For the edge, a global-route region adjustment of 1.0 on met1 over the gcell
row below the core left the guides of ``scan_out[2]`` and ``pm_stop_ack`` on
met1 there.
A routing obstruction on met1 over the same strip moved both to met3.
The flow now obstructs met1 along every level edge and met2 along every
upright edge of the L, between the die's edge and 0.9 um short of the core's.
Pins keep their own layers (met2 and met3).

``flow/clock_fanout.tcl``, on the same block, cloned
``clkbuf_leaf_3_rx_clk`` and moved 11 of its 22 sinks to the clone.
A second pass found nothing over 20.

Run 14: the layout in a clean clone
-----------------------------------

Run 14 was started in a clean clone with ``make finish`` and stopped twice at
global routing.
First, the hook read ``DIE_AREA``, which the flow clears after the floorplan,
so the outline is now passed as ``CRX_DIE_AREA`` and ``CRX_CORE_AREA``.
Then the flow's ``repair_design`` stopped on ``EST-0104`` (inconsistent
parasitics state) right after the hook, because the pads' supply connections
were made after the hook's last estimate.
A trial of the old hook on the same clocked block stopped the same way, and
with ``global_connect`` ahead of the last incremental route and a placement
estimate at the end, the trial reached ``repair_design``.
The run then went on from its clocked database, with the flow files of commit
``0735f61``.

It took 116 minutes from the clocked database to the GDS, and global routing
ended with no overflow.
The hook's balance repeated the trial's figures (4.610 to 4.939 ns on
global-route parasitics), and the flow's repair after global routing then
inserted 505 buffers for slew and 14 for hold, with +0.603 ns of setup slack
and +0.100 ns of hold slack on its estimate.
Detailed routing ended with no marker and no antenna violation.

Clock report
------------

``make clock-report`` on run 14 (the flow's extraction, one corner a
session)::

   mode func corner slow
   clk_dsp    3852    4.445    4.679    4.940    0.494
   clk_bus     241    4.475    4.503    4.529    0.054
   clock network: 5761 pins, worst slew 0.543 ns at crx_ct_clk_dsp_cmb_leaf_306/A (limit 0.75)
   mode func corner fast
   clk_dsp    3852    1.694    1.802    1.918    0.224
   clk_bus     241    1.703    1.717    1.730    0.027

.. list-table:: Clock figures at ss, routed and extracted
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 14
     - Target
   * - ``clk_dsp`` insertion (ns)
     - 3.954 to 4.892
     - 4.445 to 4.940
     - 3.2 to 3.8
   * - ``clk_dsp`` skew (ns)
     - 0.938
     - 0.494
     - 0.6
   * - ``clk_bus`` insertion (ns)
     - 4.292 to 4.344
     - 4.475 to 4.529
     - 3.2 to 3.8
   * - ``clk_dsp`` skew at ff (ns)
     - 0.339
     - 0.224
     - 0.6
   * - clock-network slew (ns)
     - 0.60
     - 0.54
     - 0.75

The skew target is met at both corners.
The insertion target is missed by up to 1.14 ns, more than in run 10,
because the balance pads the early branches up to the latest one instead of
shortening it.
The latest sinks sit behind the root gate, a unit gate and six levels of
``clkbuf_16`` across the 1.7 mm spread of the datapath, and no tree of runs
5, 7, 10 and 14 came below 3.8 ns at its latest sink.

Reset
-----

``make reset-report`` on run 14 at ss: recovery +5.952 ns, removal
+0.972 ns, and 6.104 ns from the synchronizer's output to the latest of 2,310
reset pins. At ff: recovery +10.062 ns, removal +0.352 ns, 2.337 ns.

Sign-off
--------

The views were rebuilt from run 14 (``make views``, committed in
``42c578e``), and the whole run, ``make signoff-run SIGNOFF_FLAGS=--record``
in the clean clone at commit ``42c578e``, took 45 minutes and wrote
``runs/signoff.csv``::

   PASS  clocks       28 of 28 items passed, 510 s
   PASS  electrical   19 of 19 items passed, 309 s
   PASS  drc          3 of 3 items passed, 2312 s
   PASS  faults       6 of 6 items passed, 377 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS crx: 31 passed; not applicable: frozen, levels, record

.. list-table:: Sign-off items of run 10 and run 14
   :header-rows: 1

   * - Item
     - Run 10
     - Run 14
   * - ``clk_dsp`` port skew at ss (at most 0.5 ns)
     - 0.543 ns, 2 of 211 port registers over
     - 0.191 ns (``u_combiner.u_stream_queue.entry3[10]`` at 4.394, mean 4.585)
   * - slew at ss (0.75 ns)
     - 3 output ports over, worst ``scan_out[2]`` 1.06 ns
     - none over, worst an SRAM address pin at 0.12 ns
   * - slew at tt
     - ``scan_out[2]`` 0.78 ns
     - none over
   * - fanout (20)
     - ``clkbuf_leaf_3_rx_clk`` 22
     - none over
   * - clock-pin slew at tt (150 ps)
     - none over
     - none over, worst 139.5 ps
   * - setup, worst of both modes and all corners
     - +0.584 ns
     - +0.676 ns
   * - hold, worst
     - +0.067 ns (ff)
     - +0.085 ns (ff)

The mutation check caught 27 of 30 in this run against 28 before, because the
equivalence proof of mutant 22 (the combiner's stream start term) did not end
within its time limit while other jobs shared the machine, so the mutant
counted as a survivor. The reason it is out of reach, in the table of run D's
survivors in "Runs B to D", is unchanged, and the bar of 26 was met.

.. list-table:: Worst path per mode and corner (sign-off ``slack``)
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns), path
     - Hold slack (ns), path
   * - func, ss
     - +0.676, ``u_fft.count[3]`` to ``u_fft.u_stage3.genblk1.fixed.im_op[11]``
     - +0.317, ``u_regs.ki[0]`` to ``u_combiner.block_ki[0]``
   * - func, tt
     - +3.050, combiner bank 1 to ``u_combiner.s3_word[25]``
     - +0.133, ``u_sample_buffer.slot1_tag[15]`` to ``u_sample_buffer.burst_max[7]`` (scan input)
   * - func, ff
     - +3.852, as at tt
     - +0.085, ``u_sample_buffer.slot1_tag[2]`` to ``u_rotator.tag[2]``
   * - shift, ss
     - +18.337, as at tt
     - +0.317, as in func
   * - shift, tt
     - +20.429, as at tt
     - +0.133, as in func
   * - shift, ff
     - +21.232, as at tt
     - +0.085, as in func

Other figures: 37.16 mW on the workload at tt, static IR drop 0.109% on
``VSS`` and 0.105% on ``VDD``, 448,614 um2 of standard cells, 1.883 m of wire
(met1 0.753 m, met2 0.756 m, met3 0.234 m, met4 0.140 m), 0 router
violations, and a routed utilization of 47.9% of the L core
(``make check-floorplan STAGE_DB=6_final.odb``).
The own checks (``make own-checks``) passed on run 14 except the clock
report, whose only miss is the insertion delay above, and each planted fault
was caught.
