Release 1.2
===========

Release 1.2 of ``crx`` is the layout of run 17: the whole block at
``FFT_WIDTH`` 11, built by ``make finish`` in a clean clone from commit
``9f72c3c`` with the RTL frozen at commit ``a44fcc3``, then ``make patch-eco``
(commit ``77ebf5e``), which gives flow variant ``base-eco``.
Its hand-off views in ``views/`` were made from it by ``make views`` and
committed in ``ea4b342``.
Run 18, a second clean clone of the same commit, gave the same GDS, DEF and
views byte for byte.
Release 1.1 (run 14) missed the clock insertion target and could not be
rebuilt to the same GDS; this release closes both, makes the crossing
between ``clk_dsp`` and ``clk_bus`` tolerate 0.15 ns of pin skew, and
completes the timing views.

Verdict
-------

The whole sign-off run, ``make signoff-run FLOW_VARIANT=base-eco
SIGNOFF_FLAGS=--record`` in the clone of run 17 at commit ``ea4b342``, took
41 minutes and wrote ``runs/signoff.csv`` (committed in ``cbf30fe``)::

   SIGNOFF PASS crx: 31 passed; not applicable: frozen, levels, record

DRC (45 minutes in the kit's deck, 236 rules), LVS, routing (no violation),
antennas (no net), slack in both modes at every corner with 0.15 ns of pin
skew between ``clk_dsp`` and ``clk_bus``, IR drop, power, electrical limits
(no pin over), clock tree and port skew, the function checks on the RTL and
both netlists, ``rebuilt`` (all nine committed views equal the ones built)
and ``faults`` (the six own checks each caught their planted defect)
passed.
The own checks (``make own-checks FLOW_VARIANT=base-eco``) passed on run 18,
whose layout equals run 17's.

The release run, ``make signoff-run FLOW_VARIANT=base-eco
SIGNOFF_FLAGS=--release`` in the clone of run 18 at commit ``cbf30fe``, ended::

   SIGNOFF PASS crx: 32 passed; not applicable: frozen, levels

Its ``record`` check found all 18 figures of ``runs/signoff.csv`` again, and
its ``rebuilt`` check found the views built from run 18's own layout equal to
the committed ones, so the release rebuilds from committed files.

Two earlier whole runs on run 17 failed and led to the final patch ECO (run
record "Runs 17 and 18", section Slew after routing): the first on
``electrical`` (three pins of one net at 0.953 ns of slew at ss), the second
on ``routing`` (an li1 notch beside the resized driver's output via), which
was stopped.

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Release 1.1 item
     - Cause
     - Change in 1.2
   * - clock insertion 4.45 to 4.94 ns at ss against 3.5 +/- 0.3
     - a port buffer and two gates in series, upper levels as stars of up to 1.8 mm, early branches padded up to the latest
     - trees planned by stage delay (``flow/clock_tree.tcl``): gates at the port, at most 1 mm of wire per upper net with repeaters, root pads taken off the latest branch on global-route parasitics; 3.213 to 3.755 ns
   * - the top could let the ``clk_dsp`` pin lag the ``clk_bus`` pin by 0.028 ns at ff
     - the crossing paths were repaired for zero skew between the pins
     - 0.15 ns of pin skew in either direction in the setup and hold uncertainty of every crossing path; +0.121 ns of hold left at ff on top of it
   * - Liberty models without scan arcs, output hold from the latest clock-to-output
     - the models were written for ``func`` alone, with one arc per output
     - one model per corner with both modes, minimum arcs from the earliest and maximum arcs from the latest clock-to-output, each corner in a session of its own
   * - a clean ``make signoff`` failed on ``rebuilt``
     - the GDS carried its build time
     - ``make finish`` sets the GDS dates to zero; runs 17 and 18 are equal byte for byte
   * - (new in run 17) one met4 notch at the FFT SRAM's ``dout1[11]``, and 0.953 ns of slew on one net after a routing detour
     - the router's access to a pin between macro obstructions; a detour of 350 um that no repair after routing sees
     - ``make patch-eco`` fills the notch with the net's metal and resizes the driver in place (``inv_1`` to ``inv_6``)

The RTL and the testbench are unchanged.

Figures
-------

.. list-table:: Run 17
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells
     - 49,203 in the synthesis report, 7 of them SRAMs; 57,990 placed with fill and taps
     - flow synthesis, sign-off ``placement``
   * - standard-cell area
     - 451,880 um2
     - sign-off ``placement``
   * - utilization
     - 44.99% at the floorplan, 47.9% routed
     - flow synthesis, ``make check-floorplan STAGE_DB=6_final.odb``
   * - wire length
     - 1.90 m on met1 to met4
     - sign-off ``routing``
   * - setup and hold, worst of both modes and all corners
     - +0.406 ns (``func``, ss) and +0.079 ns (ff)
     - sign-off ``slack``
   * - power on the workload
     - 37.5 mW, 31.6 mW of it in the SRAMs
     - sign-off ``power``
   * - static IR drop
     - 0.105% on ``VDD`` and 0.109% on ``VSS``
     - sign-off ``ir``
   * - loop latency
     - 321 cycles against 360
     - sign-off ``bench``, workload run

.. list-table:: Worst path of each mode and corner (run 17, sign-off ``slack``, ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup path
     - Hold
     - Hold path
   * - ``func``
     - ss
     - +0.406
     - ``dec_ready`` to ``u_combiner.port_addr[1]``
     - +0.407
     - ``u_fft.write_data32[1]`` to the 32-word SRAM's ``din0[1]``
   * - ``func``
     - tt
     - +2.911
     - combiner bank 1 ``dout0[31]`` to ``u_combiner.s3_word[31]``
     - +0.188
     - ``s_axi_wdata[12]`` to ``u_regs.write_data[12]``
   * - ``func``
     - ff
     - +3.811
     - combiner bank 1 ``dout0[31]`` to ``u_combiner.s3_word[31]``
     - +0.079
     - ``s_axi_wdata[12]`` to ``u_regs.write_data[12]``
   * - ``shift``
     - ss
     - +18.027
     - combiner bank 1 ``dout0[31]`` to ``u_combiner.s3_word[31]``
     - +0.407
     - ``u_fft.write_data32[1]`` to the 32-word SRAM's ``din0[1]``
   * - ``shift``
     - tt
     - +20.291
     - combiner bank 1 ``dout0[31]`` to ``u_combiner.s3_word[31]``
     - +0.188
     - ``s_axi_wdata[12]`` to ``u_regs.write_data[12]``
   * - ``shift``
     - ff
     - +21.190
     - combiner bank 1 ``dout0[31]`` to ``u_combiner.s3_word[31]``
     - +0.079
     - ``s_axi_wdata[12]`` to ``u_regs.write_data[12]``

.. list-table:: Crossing between ``clk_dsp`` and ``clk_bus`` with 0.15 ns of pin skew in either direction (run 17, ``make interface-report``, ``func``, flow extraction, ns)
   :header-rows: 1

   * - Path
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - ``clk_bus`` to ``clk_dsp``
     - +2.441
     - +0.891
     - +9.042
     - +0.169
   * - ``clk_dsp`` to ``clk_bus``
     - +7.516
     - +1.051
     - +10.594
     - +0.121

.. list-table:: Clock insertion delay and skew at the registers and macro pins (run 17, ``make clock-report``, flow extraction, ns)
   :header-rows: 1

   * - Domain
     - ss
     - skew at ss
     - ff
     - skew at ff
   * - ``clk_dsp``
     - 3.213 to 3.755
     - 0.543
     - 1.197 to 1.479
     - 0.282
   * - ``clk_bus``
     - 3.436 to 3.518
     - 0.082
     - 1.321 to 1.360
     - 0.039
   * - ``rx_clk``
     - 1.084 to 1.166
     - 0.082
     - 0.430 to 0.470
     - 0.041
   * - ``clk_slp``
     - 1.051 to 1.058
     - 0.008
     - 0.411 to 0.415
     - 0.004

The stage table of the final tree and the crossing slack per corner are in
the run record "Runs 17 and 18: the release 1.2 layout", and the views'
comparison with the block in ``views/crx_arcs.rst``.

Misses and weak points
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - insertion with sign-off's extraction
     - ``clk_dsp`` about 3.10 to 3.70 ns at ss (the views' SDC header, 3.257 to 3.885 ns with the 5% late derate)
     - the target is stated on ``make clock-report`` (flow extraction, 3.213 ns earliest); sign-off's extraction gives the early sinks about 0.1 ns less
   * - margin at the insertion's lower bound
     - 13 ps on ``make clock-report``
     - detailed routing spread ``clk_dsp`` by 0.26 ns after the global-route balance
   * - ``PATCH_RESIZE`` names one instance of run 17
     - ``_66660_``
     - the flow has no slew repair after detailed routing, so a new layout needs its own list from its first sign-off run
   * - run time of ``make finish``
     - about 3 hours 50 minutes on 8 threads
     - detailed routing ran all 64 iterations in each of its three passes on the one notch
   * - surviving mutants
     - 3 of 30 and 2 of 20 in this run (mutant 22 counts when its equivalence proof runs out of time)
     - no legal stimulus reaches them

Views
-----

The views' checksums, as ``views/SHA256SUMS`` holds them; the GDS, the
netlists and the SPEF are not committed, and the whole run's ``rebuilt``
check compared each committed view and each checksum with the ones built
from the layout:

::

   b08b50660599b7679af9b51a6360bd7f56acd2f09a731d56fbdc9e3c8d065076  crx.gds.gz
   25c4e3a9e2c8a30bd28762aa75a8daaa6388b19175ab665f3b2940249e51255c  crx.v
   54c762876196f894669d44465bb2323e70d6cbd3491882d1076ddeaba67ff3a6  crx.pg.v
   8f76c04b2acbad2f0b8da20549cdb2f9ba681b186af13ff822843caab854b9cf  crx_ss_100C_1v60.spef
   d791329d8dc85e03d4bfb2eb0439880b8317ad2a838433a5f83c37d0e8a5c702  crx_tt_025C_1v80.spef
   b81a0530e00aa337dc24d2cf7efca7778a86e8e58b76fa76fe03102a06c352d6  crx_ff_n40C_1v95.spef
