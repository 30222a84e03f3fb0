Run 5: first whole sign-off run on the routed block
====================================================

Variant ``v4`` (run 4's placement and clock trees) was routed and finished
with the flow files of commit ``f88820a``, then judged by
``signoff run signoff/crx.toml -D variant=v4 --record`` (41 minutes, 40 of them
in the kit's DRC deck).

Flow
----

- Global routing at the platform's adjustment: no overflow, 12.1% usage; the
  repair after it put in 158 buffers for 161 slew and 18 capacitance misses and
  52 hold buffers.
- Antenna repair after global routing (5 rounds, ratio margin 30) left 9; the
  router's own rounds after detailed routing ended at 5, on nets that already
  had a diode (``GRT-0243``).
- Detailed routing: 30,716 markers after the first pass, 0 after the 16th
  (46 minutes on 8 threads).
- The final report stopped on the L-shaped die's system obstructions
  (``ODB-1111``); a hook now keeps them (commit ``f88820a``).

Verdict
-------

::

   SIGNOFF FAIL crx (not signed off): 25 passed; failed: structure, antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench, equiv, crossings, coverage, gatesim,
parasitics, slack, corners, grid, placement, macros, power, mutants,
constrained, exceptions, sdc, routing, ir, rtl, lvs, drc, goals.

Failed items, as the tool gave them::

   structure constant_output | 4 constant outputs not listed under [[allow]]: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
   structure unread_input | 8 unread inputs not listed under [[allow]]: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wstrb[0] and 3 more
   antenna nets | 4 nets break an antenna rule: net16575 on met4 at u_sample_buffer.u_ram.u_macro/addr0[0] (ratio 29836.40, at most 13232.60), ...
   clocks slew/func/tt_025C_1v80 | 286.62 ps (at most 150), u_estimator.shifted_step[25]$_DFFE_PN0P_/CLK; 8 of 4272 pins over
   electrical slew/func/ss_100C_1v60 | 415 pins over; worst u_combiner.u_bank1.u_macro/csb0 1.39 ns (at most 0.75), u_fft.u_delay64.u_macro/addr1[5] 1.11 ns (at most 0.75)
   electrical capacitance/func/ss_100C_1v60 | 8 pins over; worst u_combiner.u_bank1.u_macro/dout0[6] 34.89 fF (at most 27.56)

(the shift mode repeats the clocks and electrical items with the same figures).

The structure items are the interface as specified (interface specification:
every access one aligned word, strobes ignored, responses OKAY) and are now
listed under ``[[allow]]``. The others stand in ``signoff/pending``.

Figures::

   synth_cells=49132 die_area_um2=6.4212e+06 core_area_um2=6.3101e+06 cell_area_um2=4.0186e+05
   wire_length_um=1.8163e+06 power_mw=36.307 period_ns=13.021 setup_slack_ns=0.72754
   hold_slack_ns=0.035674 timed_endpoints=20831

The die and core areas are the bounding boxes of the L; the L itself is
4.816 mm2 (die) and 4.708 mm2 (core).

Worst path per mode, corner and check (sign-off's timing reports)
-----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns), path
     - Hold slack (ns), path
   * - func, ss
     - +0.728, u_estimator.acc_done to the datapath clock gate (gating check)
     - +0.201, u_sample_buffer.slot1_tag[13] to u_rotator.tag[13]
   * - func, tt
     - +3.444, combiner bank 3 to u_combiner.s3_word[15]
     - +0.066, as at ss
   * - func, ff
     - +4.121, combiner bank 2 to u_combiner.s3_word[30]
     - +0.036, as at ss
   * - shift, ss
     - +19.200, combiner bank 2 to u_combiner.s3_word[30]
     - +0.201, as in func
   * - shift, tt
     - +20.824, combiner bank 3 to u_combiner.s3_word[15]
     - +0.066, as in func
   * - shift, ff
     - +21.501, combiner bank 2 to u_combiner.s3_word[30]
     - +0.036, as in func

Own checks on the same layout
-----------------------------

``make clock-report FLOW_VARIANT=v4`` (the flow's extraction, one corner a
session)::

   mode func corner slow
   clk_dsp    3801    4.385    4.871    5.455    1.069
   clk_bus     241    4.834    4.867    4.892    0.058
   clock network: 5790 pins, worst slew 0.802 ns at crx_ct_clk_dsp_dp_mid2_258/A (limit 0.75)
   mode func corner fast
   clk_dsp    3801    1.755    1.894    2.222    0.467
   clk_bus     241    1.833    1.849    1.863    0.030

It fails at the slow corner in both modes (skew 1.07 ns, insertion, clock
slew) and passes at the fast one. After routing the datapath's sinks spread
0.8 ns further than the placement estimate showed.

Run 6: ECO on the routed block (stopped)
----------------------------------------

``flow/eco_clock.tcl`` read ``v4``'s final database with the flow's SPEF and
found the same spread as the clock report (clk_dsp 4.385 to 5.455 ns at ss).
It padded 228 early leaves with 487 cells and buffered 3 of the 4 SRAM inputs
with antenna violations.

- With ``repair_design`` added (60 buffers, 16 resized cells, 34 slew and 10
  capacitance misses by the flow's own extraction), detailed routing stopped
  five times on a reset pin of a neighbouring flip-flop without an access
  point (``DRT-1231``); removing that net's wires let the next attempt reach
  the next such pin. ``repair_design`` was taken out.
- Without it, the fifth attempt got past pin access, but detailed routing
  stayed at 572 markers from its 15th to its 64th iteration (435 shorts, 255
  of them on met1, between the pad nets and the clock nets above the padded
  leaves, in clusters of up to five pads beside one leaf buffer). The run was
  stopped; ``make signoff`` does not use the ECO.

With the committed configuration
--------------------------------

After the ``[[allow]]`` entries, the SRAMs' run-time LEFs under ``[[macro]]``
and ``signoff/pending``, the same layout was judged again by group:
``--only structure,antenna`` gave structure PASS (7 of 7) and antenna OPEN,
and ``--only clocks,electrical`` gave both OPEN with the figures above.
The whole command was not run again.
