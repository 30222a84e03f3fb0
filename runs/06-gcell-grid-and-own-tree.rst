Run 4: macros off the gcell traps, own clock trees, global routing
==================================================================

Variant ``v4``: RTL of commit ``cd4dc6c``; floorplan and placement with the
macro script of commit ``00555d0``; clock trees with the scripts of commit
``f7301bc``.

Global routing in run 3
-----------------------

Run 3 failed global routing with 23 overflows, every final marker in the gcell
row from y = 1193.7 um to 1200.6 um over combiner bank 0::

   violation type: Vertical congestion
        srcs: net:clk_dp
        comment: capacity:0 usage:1 overflow:1
        bbox = (1041.9000, 1193.7000) - (1048.8000, 1200.6000) on Layer -

A probe (``scripts/gcell_probe.tcl``) puts one SRAM macro into an empty die
and reads the router's resource table.
For the 2 kbyte macro, moving its lower edge from 5.1 um to 5.2 um above a
6.9 um gcell line takes 1,188 tracks from met2 and 744 from met4: one whole
gcell row across the macro's width.
Bank 0 sat at 5.12 um.
``scripts/gcell_sweep.sh`` sweeps both masters in all four orientations on the
placement grid (2,880 probes, 2.5 minutes on 14 jobs) into
``flow/macro_gcells.txt``; the macro script now steps each macro away from its
channel until no row or column is lost.
New positions: sample buffer x 75.44, delay lines y 1583.04, banks at x 497.26
and 1332.16, y 775.20 and 204.00 (um).

Own clock trees
---------------

The stock builder's trees (run 3: 9.28 ns insertion, 6.65 ns skew) are
replaced by ``flow/clock_tree.tcl`` and ``flow/clock_balance.tcl``
(specification, Clock trees).
Steps judged on the run 3 placement in a scratch session, slow corner,
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_dsp datapath branch as built (ns)
     - Finding
   * - stock builder per branch net
     - 5.18 to 7.40
     - port net 0.27 pF behind the port's clkbuf_4 (0.87 ns), each gate driving a long net (0.9 to 1.2 ns), seven buffer levels
   * - own, 20 a leaf, 12 above
     - 4.08 to 4.71
     - root buffer driving 12 buffers across the datapath: 1.05 pF, 1.18 ns
   * - own, levels of 10, 6, 4, roots at the gates
     - 3.66 to 4.51
     - worst clock-network slew 1.30 ns on the free branch's sparse nets
   * - the same, at most 1.8 mm of star wire a net
     - 4.08 to 4.66
     - worst slew 0.60 ns; padded: clk_dsp 4.39 to 4.76 ns, skew 0.38

On the run 4 placement the flow's tree step reported::

   clock tree as built: branch sinks min mean max (ns)
     clk_bus          241  1.499  1.535  1.561
     clk_dsp.cmb      983  3.202  3.433  3.739
     clk_dsp.dp      2659  4.185  4.719  5.152
     clk_dsp.free     159  3.452  4.125  4.572
   clock tree balanced: branch sinks min mean max (ns)
     clk_bus          241  4.869  4.906  4.932
     clk_dsp.cmb      983  4.767  4.883  5.134
     clk_dsp.dp      2659  4.759  4.894  5.136
     clk_dsp.free     159  4.787  4.860  5.096
     domain clk_dsp   3801 sinks, insertion 4.759 to 5.136, mean 4.890, skew 0.377
     domain clk_bus    241 sinks, insertion 4.869 to 4.932, mean 4.906, skew 0.063

Skew is inside the planned 0.6 ns; insertion is 1.3 to 1.6 ns over the planned
3.5 +/- 0.3 ns.
The datapath branch alone needs 4.2 to 5.2 ns: 1.3 ns before its tree (port
buffer and 1.2 mm trunk, root gate, datapath gate) and six clkbuf_16 levels
at 0.4 to 1.0 ns each to registers spread over 1.2 mm by 1.4 mm around banks
0 and 2.
After the tree the repair met setup and put in 117 hold buffers (307 hold
endpoints, mostly the FIFO's words on rx_clk).

Global routing in run 4
-----------------------

With layer adjustments raised to 0.45, 0.45, 0.35 and 0.1 (met1 to met4)::

   met1            482375        101634           21.07%             3 /  0 / 73
   met2            433185        106483           24.58%             0 /  1 / 23
   met3            353950         47232           13.34%             3 /  1 / 125
   met4            339636         39819           11.72%             1 /  1 / 20
   [ERROR GRT-0116] Global routing finished with congestion.

The markers lay in the 150 um channel between the bank rows (capacity 10 to
13, one over) and, with zero capacity, in the gcell rows of bank 2's north
and bank 0's south pin edges.
The same clocked database, globally routed in a scratch session at the
platform's 0.2 on every layer::

   Total          2112370        255129           12.08%             0 /  0 /  0

The flow keeps 0.2.
