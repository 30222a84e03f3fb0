Runs 17 and 18: the release 1.2 layout
======================================

Run 15 met the insertion target on its routed block but kept ten met1 shorts
from detailed routing, and the ECO that cleared them routed the whole block
again.
Runs 17 and 18 are the next layout, built in two clean clones by ``make
finish`` from commit ``9f72c3c``, with the RTL of ``a44fcc3``.
Two changes came ahead of global routing: the met1 edge strips reach the
core's outer rail (commit ``319985b``), and the global-route balance pads
leaves to within 0.25 ns of the latest leaf instead of 0.3 ns (commit
``9f72c3c``), because detailed routing had moved run 15's earliest sink from
3.424 to 3.203 ns against 0.06 ns for its latest.

Clock trees
-----------

The tree step and the global-route balance are those of run 15, and the tree
step's result is the same to the picosecond.

.. list-table:: ``clk_dsp`` and ``clk_bus`` at ss through the flow, run 17 (ns)
   :header-rows: 1

   * - Stage
     - ``clk_dsp``
     - ``clk_bus``
   * - tree step, as built (placement parasitics)
     - 1.673 to 3.809
     - 1.465 to 1.525
   * - tree step, balanced
     - 3.446 to 3.822, mean 3.566
     - 3.455 to 3.515
   * - global route, before the balance
     - 3.366 to 3.840
     - 3.531 to 3.599
   * - global route, balanced (two root pads taken out, two mid groups and 116 leaves padded, then 22 in three more passes)
     - 3.474 to 3.753, mean 3.581
     - 3.531 to 3.599
   * - routed, flow extraction (``make clock-report``)
     - 3.213 to 3.755, mean 3.453, skew 0.543
     - 3.436 to 3.518, skew 0.082

``make clock-report FLOW_VARIANT=base-eco`` on run 17 (``shift`` gives the
same figures)::

   mode func corner slow
   domain    sinks   min_ns  mean_ns   max_ns  skew_ns
   rx_clk      219    1.084    1.128    1.166    0.082
   clk_dsp    3852    3.213    3.453    3.755    0.543
   clk_bus     241    3.436    3.477    3.518    0.082
   clk_slp      39    1.051    1.054    1.058    0.008
   clock network: 6707 pins, worst slew 0.483 ns at crx_ct_clk_dsp_dp_rep_281/A (limit 0.75)
   CLOCK PASS
   mode func corner fast
   rx_clk      219    0.430    0.451    0.470    0.041
   clk_dsp    3852    1.197    1.317    1.479    0.282
   clk_bus     241    1.321    1.341    1.360    0.039
   clk_slp      39    0.411    0.413    0.415    0.004
   clock network: 6707 pins, worst slew 0.357 ns at crx_ct_clk_dsp_dp_rep_281/A (limit 0.75)
   CLOCK PASS

Every ``clk_dsp`` and ``clk_bus`` sink lies within 3.5 +/- 0.3 ns at ss.
The narrower window raised the early leaves at global route by 50 ps, but
detailed routing spread ``clk_dsp`` by 0.26 ns this time (0.16 ns on run 15),
so the earliest sink ends 13 ps above the lower bound and the skew at ss
rises from 0.49 to 0.54 ns.
The tree holds 730 pads (run 15: 678).

.. list-table:: Stage delays at ss on run 17, routed (``make clock-stages CLOCK_STAGES_DB=6_final.odb``, ns)
   :header-rows: 1

   * - Level
     - Datapath cells
     - Datapath delay
     - Combiner delay
     - Worst slew
   * - root and unit gate (``sdlclkp_4``)
     - 2
     - 0.336 to 0.391
     - 0.334 to 0.391
     - 0.095
   * - branch root (``clkbuf_16``)
     - 1
     - 0.436
     - 0.403
     - 0.299
   * - repeater
     - 4
     - 0.604 to 0.829
     - 0.468 to 0.582
     - 0.419
   * - upper level
     - 24
     - 0.354 to 0.594
     - 0.307 to 0.556
     - 0.390
   * - mid
     - 38
     - 0.263 to 0.584
     - 0.206 to 0.506
     - 0.351
   * - leaf
     - 183
     - 0.213 to 0.392
     - 0.215 to 0.357
     - 0.203
   * - pad (``clkbuf_2``, ``clkdlybuf4s50_2``)
     - 368
     - 0.159 to 0.952
     - 0.160 to 0.978
     - 0.120

The latest ``clk_dsp`` sink (``u_fft.u_stage6`` ``result[7]``, 3.755 ns) sits
behind the two gates (0.73 ns), the datapath root (0.44 ns), one upper level
(0.49 ns), a repeater that drives six mid buffers over about 1 mm (0.83 ns),
a mid buffer, three pads and its leaf.
That repeater is the slowest stage of the tree, and it sets the latest sink.

.. image:: clock_tree_run17.png

The picture (``make clock-image CLOCK_IMAGE_DB=6_final.odb``) draws the
trees of ``clk_dsp`` and ``clk_bus`` of run 17's final database over the
macros: the gates at the clock pins on the south edge, the datapath branch
(red) up the west channel to the FFT and the sample buffer, the combiner
branch (blue) across the banks, the free-running branch (green) up the west
edge, and ``clk_bus`` (orange) east of the pins.

Reset, on the same block (``make reset-report``): recovery +6.394 ns and
removal +0.748 ns at ss, 5.526 ns from the synchronizer to the farthest of
2,310 reset pins; at ff +10.173 ns, +0.309 ns and 2.143 ns.

The crossing between ``clk_dsp`` and ``clk_bus``, with 0.15 ns of pin skew in
its uncertainty (``make interface-report``, ``func``, flow extraction):

.. list-table:: Slack between the two clocks on run 17 (ns)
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

Routing
-------

Global routing ended with no overflow (12.8% of the met1 to met4 resources).
Detailed routing started from 30,776 markers and stood at one to three from
its ninth iteration to its 64th, all on one net, then ran two rounds of
antenna repair (42 violations and 44 diodes after global routing, then 1
net, then none).
Each round ran all 64 iterations again on the same spot, so detailed routing
took 2 hours 14 minutes on 8 threads, and the whole ``make finish`` about 3
hours 50 minutes.
The met1 edge strips left no met1 below the core's outer rail, and no short
of run 15 came back.

The router's last report held three markers, all met4 spacing on
``u_fft.macro_data32[11]`` between (824.92, 1582.85) and (825.30, 1583.04),
the same spot as the one marker of run 15's ECO.
The net runs from the FFT's 32-word SRAM (pin ``dout1[11]``, on met4 at the
macro's south edge, with the macro's met4 obstructions 0.6 um away on both
sides) to its output buffer 5 um below.
The router reaches the pin from a met4 jog 0.19 um below the macro's edge,
so the jog, the wire and the pin leave a notch within the one net that is
narrower than the 0.3 um met4 spacing.
In a scratch session on run 15's ECO database, with every other net taken out
and its wiring within 20 um held as obstructions, the net alone was routed
again and came back with the same notch.

The patch ECO (``make patch-eco``, ``flow/eco_patch.tcl``) fills such a notch
with metal of the same net, as wide as the pin that it meets, and touches
nothing else::

   [INFO FLW-0961] patch eco: 3 markers
   [INFO FLW-0964] patch eco: u_fft.macro_data32\[11\] filled on met4 from (824.920, 1582.850) to (825.300, 1583.040)

It stops with an error on any marker that is not a spacing marker within one
net.
On run 15's ECO database the same fill made sign-off's ``routing`` check pass
(``signoff run --only routing``, 6 of 6 items).
The result is flow variant ``base-eco``, which the views and the sign-off run
read.
``make signoff`` now runs ``make patch-eco`` in place of ``make route-eco``.

Slew after routing
------------------

The whole sign-off run on that variant (``make signoff-run
FLOW_VARIANT=base-eco SIGNOFF_FLAGS=--record``, 41 minutes, with its views
committed in ``30b4527``) passed the notch in ``routing`` and ``drc`` and
failed on slew alone::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst _66661_/B 0.953 ns (at most 0.75), _66663_/A 0.953 ns (at most 0.75)
   SIGNOFF FAIL crx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record

Both pins are on net ``_21521_``, which ``_66660_`` (``inv_1``) drives to a
``nand2_1`` and a ``nor2_1`` about 60 um away.
Detailed routing took the net 63 um south, 100 um east on met3, 105 um
north on met4 and back west, about 350 um in all, so the load that placement
and global routing had sized the inverter for tripled.
The other checks passed, among them ``drc`` (35 minutes), ``lvs``,
``antenna`` (no net), ``routing``, ``clocks`` (``clk_dsp`` port skew 0.237 ns
at ss) and ``slack``: setup +0.406 ns at ss (``dec_ready`` to
``u_combiner.port_addr[1]``) and hold +0.079 ns at ff (``s_axi_wdata[12]``),
with the 0.15 ns of pin skew in the constraints.

``inv_6`` starts at the same site, its pins cover both existing access points
of the wiring (``inv_2``, of the same width as ``inv_1``, misses the output
via, and the step refuses it), and the ``fill_8`` to its right leaves the
room.
The patch ECO now also resizes the instances of ``PATCH_RESIZE`` in place
(commit ``3c231f0``), with no wire changed::

   [INFO FLW-0957] patch eco: _66660_ sky130_fd_sc_hd__inv_1 -> sky130_fd_sc_hd__inv_6, 1 fill cells taken out
   [INFO DPL-0001] Placed 1 filler instances.

The second whole run on the resized block (views committed in ``c53d536``)
passed ``electrical``, but sign-off's ``routing`` check found one li1
spacing marker on ``_21521_`` at (1147.665, 762.260).
The output via of the old ``inv_1`` stands at the edge of ``inv_6``'s output
finger, and its li1 pad lies 0.13 um below the finger's cross bar, a notch
under the li1 spacing of 0.17 um.
That run was stopped, and the step now fills such a gap between a via's pad
and the new pin with li1 of the same net (commit ``77ebf5e``)::

   [INFO FLW-0958] patch eco: _21521_ filled on li1 from (1147.615, 762.195) to (1147.785, 762.325)

The flow has no repair after detailed routing, so a detour of this kind
shows only at sign-off; the list in the Makefile names the one instance of
run 17.

Two builds
----------

Run 18 was built in a second clean clone from the same commit, side by side
with run 17 (8 threads each).
Its final DEF and GDS equal run 17's byte for byte before the patch (GDS
SHA-256 ``989173a478b6bf1c1cac32b1e29dee072cdd3bac2a74f51cc32efec6d07ad252``),
and after ``make patch-eco`` and ``make views FLOW_VARIANT=base-eco`` its
views and ``SHA256SUMS`` equal run 17's file for file.
The views check passed on both (``VIEWS ARCS PASS: 57 rows, the model within
0.01 ns of the block where judged``).

Sign-off
--------

The third whole run, on the block with the resize and its li1 fill (views
committed in ``ea4b342``), took 41 minutes and ended ``SIGNOFF PASS crx: 31
passed; not applicable: frozen, levels, record``; its record is
``runs/signoff.csv`` (commit ``cbf30fe``).
Setup is +0.406 ns (``func``, ss, ``dec_ready`` to
``u_combiner.port_addr[1]``) and hold +0.079 ns (ff, ``s_axi_wdata[12]`` to
``u_regs.write_data[12]``), with the 0.15 ns of pin skew between ``clk_dsp``
and ``clk_bus`` in the constraints. No pin is over the slew limit (worst
0.133 ns at ss), DRC ran 236 rules of the kit's deck in 45 minutes with no
marker, and the router's checker found no violation.
The own checks (``make own-checks FLOW_VARIANT=base-eco``) passed on run 18
after the same patch ECO, and each fault target failed as it should.
