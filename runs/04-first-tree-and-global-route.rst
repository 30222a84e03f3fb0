Run 3: first clock tree and global route
========================================

The placed ``base`` variant (RTL of commit ``cd4dc6c``, flow settings of commit
``c67cae0`` with the supply connections of the next commit) was taken through
the stock tree builder and global routing, to find what the first full pass
meets.
Neither the tree nor the route is the designed one yet.

The tree builder made separate trees for the free-running ``clk_dsp`` registers
(157 sinks), the datapath branch ``clk_dp`` (2,649 registers) and the combiner
branch ``clk_cmb`` (967), and then balanced the free branch against the gated
ones with 63 delay buffers.
Its report reads::

   9.28 source latency u_clkrst.running$_DFFE_PN1P_/CLK ^
  -3.02 target latency u_clkrst.u_gate_root.u_gate/CLK ^
   6.65 setup skew

so the free-running registers of the power logic sit 9.3 ns behind the clock
port, far from the planned 3.5 ns insertion and 0.6 ns skew.
After the tree the repair left one setup endpoint and 488 hold endpoints, and
stopped at -0.522 ns hold on ``u_rotator.word[20]``, a ``clk_bus`` register feeding
a ``clk_dp`` register::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing took 33 minutes and failed::

   Total          2103447        257029           12.22%             1 /  2 / 23
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is only 12%, so the design is not short of tracks.
Every one of the last 15 congestion markers lies in the gcell row from
y = 1193.7 um to 1200.6 um, between x = 517 um and 1035 um, with a capacity of
zero.
That row straddles the top edge of combiner bank 0 (y = 1194.46 um), 0.76 um above
a 6.9 um gcell line, where pins on the macro's north edge must be reached
through a gcell that the macro blocks.

Next steps, in order: a clock tree script that builds the free-running and
gated branches of ``clk_dsp`` to one insertion delay and puts ``clk_bus`` beside
them; bank rows placed so that no macro edge with pins falls just above a gcell
line; then global routing again before any detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placed (``3_place``)
     - +1.44
     - 0
     - not read
     - not routed
   * - after the tree and repair
     - -6.88 before repair, one endpoint after
     - -221 before repair
     - -0.522
     - not routed
   * - global route
     - not reported
     - not reported
     - not reported
     - 23 (failed)
