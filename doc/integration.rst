Gaspeite-CRX integration
========================

``crx`` is placed in the modem as one hardened block in sky130hd.
Its outline is an L, a 2,534 um square less its north-east quarter, and the
NPDSCH decoder sits in the notch beside the block's decoder pins.
The block contains seven OpenRAM macros, takes four clocks (``clk_dsp``,
``clk_bus``, ``rx_clk`` and ``clk_slp``) and is timed in two modes, ``func``
and scan ``shift``.
It has one supply pair, fed at the ends of its met5 straps.

The block is not signed off.
The figures here come from run 5, the layout of flow variant ``v4`` judged by
``signoff run signoff/crx.toml -D variant=v4`` (run record "Run 5: first whole
sign-off run on the routed block"), and from the project's own reports on that
layout.
A closure run will replace them, so every table names the run and the command
that made its figures.
The top is timed with the block's hand-off views, which ``make views`` builds
into ``views/``.
Where a figure depends on those views, this document names them and does not
quote a number.

Outline and pins
----------------

The die is the polygon (0, 0), (2534, 0), (2534, 1267), (1267, 1267),
(1267, 2534), (0, 2534) in um.
The notch, where both x and y exceed 1,267 um, is not part of the block.
The core is inset from the die edge by 10.12 um on the west and east, 10.88 um
on the south, 12.56 um on the north and about 10.3 um from both notch edges,
and no cell of the block lies outside it.

Every signal pin sits on the die edge and reaches 2 um into the die.
Pins on met2 are 0.28 um wide and pins on met3 are 0.30 um high, each centred
on a track of its layer.

.. list-table:: Signal pins (run 5 layout, final database of variant ``v4`` read in OpenROAD)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Centres (um)
     - Pitch (um)
   * - ``rst_rx_n``, ``rx_valid``, ``rx_sof``, ``rx_i[0]`` to ``rx_i[11]``, ``rx_clk``, ``rx_q[0]`` to ``rx_q[11]``, from the south
     - west, x = 0
     - met3
     - y = 2,113.78 to 2,297.38 (``rx_clk`` at 2,215.78)
     - 6.8
   * - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_exp[0]`` to ``dec_exp[3]``, ``dec_data[0]`` to ``dec_data[12]``, from the west
     - notch's south edge, y = 1,267
     - met2
     - x = 1,281.79 to 1,456.59
     - 9.2
   * - ``dec_data[13]`` to ``dec_data[31]``, from the south
     - notch's west edge, x = 1,267
     - met3
     - y = 1,282.14 to 1,453.50
     - 9.52
   * - ``irq``, then ``s_axi_*``
     - south, y = 0
     - met2
     - x = 222.41 to 1,197.61
     - 9.2
   * - ``clk_dsp``, ``clk_bus``, ``clk_slp``
     - south
     - met2
     - x = 1,244.07, 1,253.27, 1,262.47
     - 9.2
   * - ``rst_dsp_n``, ``rst_bus_n``, ``rst_slp_n``
     - south
     - met2
     - x = 1,271.67, 1,280.87, 1,290.07
     - 9.2
   * - ``pm_alarm``, ``pm_stop_ack``, ``pm_stop_req``, ``pm_wake_ack``, ``pm_wake_req``
     - south
     - met2
     - x = 1,307.09 to 1,343.89
     - 9.2
   * - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - south
     - met2
     - x = 1,366.89 to 1,523.29
     - 9.2

Keep-outs
~~~~~~~~~

The top routes no wire over the block.
The block uses met1 to met4 for its own signals across the whole L, and met5
carries its supply straps.
The top reaches each signal pin from outside the die on the pin's own layer.

In the final database the notch is covered by a placement blockage and by
obstructions on every layer from nwell to met5, which the flow keeps for the
L-shaped die.
The top needs the notch free for the decoder, so the abstract of the block that
the top reads from ``views/`` must be checked for these obstructions before the
top floorplan is drawn.

The met5 strap ends lie on the die edge along the whole west edge and along the
east edge of the south leg (see Supply).
Top-level met5 at these edges must either connect to the strap of the same net
or keep the met5 spacing rule from it.

Clocks
------

.. list-table:: Clock inputs
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Stopping
   * - ``clk_dsp``
     - 13.021 ns (76.8 MHz)
     - modem PLL
     - must run at the pin, the block gates its datapath itself
   * - ``clk_bus``
     - 26.042 ns (38.4 MHz)
     - same PLL, ``clk_dsp`` divided by two
     - must run at the pin
   * - ``rx_clk``
     - 520.83 ns (1.92 MHz)
     - front end
     - may stop at any time without notice
   * - ``clk_slp``
     - 30,517.6 ns (32.768 kHz)
     - crystal
     - always on

Every rising edge of ``clk_bus`` must coincide with a rising edge of
``clk_dsp`` at the block's pins.
Paths between the two clocks are timed as synchronous paths, and the block's
constraints already hold 3% of each period as setup uncertainty and 50 ps as
hold uncertainty.
Any skew that the top adds between the two pins comes out of the crossing slack
below.
The hold slack is the binding figure, so at the fast corner the ``clk_dsp`` pin
may lag the ``clk_bus`` pin by at most 0.065 ns and lead it by at most 0.260 ns.

.. list-table:: Slack between clk_dsp and clk_bus (run 5 layout, ``make interface-report``, flow extraction, ``func``)
   :header-rows: 1

   * - Launch to capture
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Hold endpoint
   * - ``clk_bus`` to ``clk_dsp``
     - ss
     - +2.703
     - +0.544
     - ``u_combiner.block_ki[3]``
   * - ``clk_dsp`` to ``clk_bus``
     - ss
     - +6.611
     - +0.836
     - ``u_regs.s_axi_rdata[13]``
   * - ``clk_bus`` to ``clk_dsp``
     - ff
     - +9.502
     - +0.065
     - ``u_combiner.block_kp[4]``
   * - ``clk_dsp`` to ``clk_bus``
     - ff
     - +10.507
     - +0.260
     - ``u_regs.s_axi_rdata[13]``

``rx_clk`` may stop between any two edges, and the power manager raises
``pm_stop_req`` after it has stopped (Gaspeite-CRX specification, section
Radio stop and restart).
``clk_dsp`` and ``clk_bus`` must keep running at the pins, because the FIFO read
side, the sample buffer's writer and the power-state logic run on the
free-running ``clk_dsp`` and carry out the stop and wake handshakes.
While the radio is off the block closes its own root gate on ``clk_dsp``.
The testbench keeps both clocks running through every radio-off period and
delays both together once in each, while both are low, by up to one ``clk_bus``
period.
Stopping either clock at the pin has not been simulated.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets (see Interface budgets) count from the clock arrival at one
reference register in each domain, the register nearest the domain's mean
arrival, so the block's insertion delay is on the block's side of every budget.
For the budgets to hold as written, the top-level tree must deliver
``clk_dsp`` and ``clk_bus`` to the block's pins earlier than to the modem
registers that exchange data with the block, by the reference arrival of each
corner.
The front-end inputs in ``func`` are the exception, because their budget counts
from the ``rx_clk`` pin.

.. list-table:: Clock arrival at the registers (run 5, sign-off timing, ``func`` and ``shift`` alike)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Reference (ns)
   * - ``clk_dsp``
     - ss
     - 4.390
     - 4.797
     - 5.423
     - 4.797
   * - ``clk_dsp``
     - tt
     - 2.479
     - 2.652
     - 3.037
     - 2.652
   * - ``clk_dsp``
     - ff
     - 1.626
     - 1.731
     - 1.963
     - 1.731
   * - ``clk_bus``
     - ss
     - 4.634
     - 4.671
     - 4.700
     - 4.681
   * - ``clk_bus``
     - tt
     - 2.588
     - 2.610
     - 2.628
     - 2.615
   * - ``clk_bus``
     - ff
     - 1.728
     - 1.744
     - 1.757
     - 1.748
   * - ``rx_clk``
     - ss
     - 0.986
     - 1.011
     - 1.039
     - 1.022
   * - ``rx_clk``
     - tt
     - 0.560
     - 0.575
     - 0.591
     - 0.581
   * - ``rx_clk``
     - ff
     - 0.381
     - 0.391
     - 0.402
     - 0.395
   * - ``clk_slp``
     - ss
     - 1.015
     - 1.022
     - 1.028
     - 1.022
   * - ``clk_slp``
     - tt
     - 0.576
     - 0.582
     - 0.586
     - 0.582
   * - ``clk_slp``
     - ff
     - 0.382
     - 0.386
     - 0.389
     - 0.386

The table counts the block's 4,272 registers.
``make clock-report`` also counts the SRAM clock pins and uses the flow's own
extraction, and it gives the figures below for the same layout.

.. list-table:: Clock insertion delay with the SRAM clock pins (run 5 layout, ``make clock-report``, ``func`` and ``shift`` alike)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ``clk_dsp``
     - slow
     - 3,801
     - 4.385
     - 4.871
     - 5.455
     - 1.069
   * - ``clk_dsp``
     - fast
     - 3,801
     - 1.755
     - 1.894
     - 2.222
     - 0.467
   * - ``clk_bus``
     - slow
     - 241
     - 4.834
     - 4.867
     - 4.892
     - 0.058
   * - ``clk_bus``
     - fast
     - 241
     - 1.833
     - 1.849
     - 1.863
     - 0.030
   * - ``rx_clk``
     - slow
     - 219
     - 1.014
     - 1.038
     - 1.064
     - 0.050
   * - ``rx_clk``
     - fast
     - 219
     - 0.403
     - 0.415
     - 0.428
     - 0.025
   * - ``clk_slp``
     - slow
     - 39
     - 1.002
     - 1.009
     - 1.015
     - 0.014
   * - ``clk_slp``
     - fast
     - 39
     - 0.393
     - 0.398
     - 0.401
     - 0.008

Run 5 misses the planned insertion delay at ss (see Limitations and open
items).
The closure run's ``make clock-report`` and sign-off timing will give the
figures of the final layout, and the top is timed with the block's Liberty
from ``views/``.

Resets
------

Each domain has its own active-low reset pin.
A reset asserts asynchronously and is released through a two-stage
synchronizer on its domain's clock, so the domain leaves reset on the second
rising edge of its clock after the pin rises.
The minimum lengths and the effect of each reset are given in the specification
(Gaspeite-CRX specification, section Resets).
The lengths count clock periods, so the clocks must run while a reset is held.

The reset pins have no clock at the top.
Inside the block the path from each reset pin to its first register is bounded
at one ``clk_dsp`` period (13.021 ns) and its hold is not checked, so the top
only has to deliver a clean level without glitches.
``rst_dsp_n`` and ``rst_bus_n`` must never change in opposite directions at the
same time, because the block forms the joint reset from both.

The ``clk_dsp`` reset tree is buffered by the flow from wherever the
synchronizer is placed, not built from the inner corner.
Recovery and removal pass at every corner.

.. list-table:: Reset timing inside the block (run 5, sign-off timing, ``func``)
   :header-rows: 1

   * - Check
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - recovery, worst
     - +5.762
     - +8.815
     - +10.120
   * - removal, worst
     - +0.427
     - +0.231
     - +0.147

In ``shift`` the test controls route each reset straight from its pin, past its
synchronizer, so all four reset pins must be held high for the whole shift.

Power-manager handshakes
------------------------

The stop and wake handshakes are four-phase (Gaspeite-CRX interface, section
Power manager).
Each request passes a two-stage synchronizer on the free-running ``clk_dsp``.
Each acknowledge is a ``clk_dsp`` register output, so the power manager must
synchronize it on its own clock.
The table counts ``clk_dsp`` rising edges from the first edge that samples the
new level of the request.
At 76.8 MHz the third edge is therefore 26.0 to 39.1 ns after the request reaches
the pin, or one period later when the request falls in the first stage's setup
window.

.. list-table:: Handshake timing (RTL of commit ``cd4dc6c``, ``crx_clkrst``)
   :header-rows: 1

   * - Event
     - Edge
     - Condition
   * - ``pm_stop_ack`` rises, root gate closes on the same edge
     - third after ``pm_stop_req`` rises
     - the block is idle (no burst, no combining, FIFO empty, no word offered on the decoder stream), otherwise the first edge on which it is idle
   * - ``pm_stop_ack`` falls
     - third after ``pm_stop_req`` falls
     -
   * - root gate opens
     - third after ``pm_wake_req`` rises
     - the block is stopped
   * - ``pm_wake_ack`` rises
     - fourth after ``pm_wake_req`` rises
     - one edge after the gate opens
   * - ``pm_wake_ack`` falls
     - third after ``pm_wake_req`` falls
     -

A request for the state that the block is already in is acknowledged on the
third edge without a change of state.
A stop waits for the decoder, because a block that is streaming is busy until
its last word has been taken.
The decoder must therefore keep taking words for a stop to complete.
With the block idle, the testbench requires ``pm_stop_ack`` within 32
``clk_dsp`` cycles of the request.

``pm_alarm`` is a level from a ``clk_slp`` register.
It rises between ``WAKE_COUNT`` + 2 and ``WAKE_COUNT`` + 3 ``clk_slp`` periods
after the arming write, which the testbench checks, and falls on a disarm, a
rearm or ``rst_slp_n``.

Interface budgets
-----------------

Each synchronous port has a window against its clock.
For an input, the maximum is the latest time after the clock edge at which a
new value may arrive at the pin, and the minimum is the earliest time at which
the old value may change.
For an output, the maximum is the time that the receiving logic may take before
the next edge, and the minimum is the hold time that it may ask for after the
edge.
Both count from the reference arrival of the port's clock (see Insertion delay)
unless the table names the pin.

The block was timed with a ``sky130_fd_sc_hd__clkbuf_4`` driving each clock pin,
a ``sky130_fd_sc_hd__buf_2`` driving every other input and 10 fF on every
output.
An input driven more weakly, or an output that sees more load, needs a buffer
next to the pin in the top.

.. list-table:: Budgets in ``func`` (constraints/crx_func.sdc and signoff/crx.toml)
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Input max, min (ns)
     - Output max, min (ns)
   * - ``rx_i[11:0]``, ``rx_q[11:0]``, ``rx_valid``, ``rx_sof``
     - ``rx_clk``
     - ``rx_clk`` pin
     - 234.0, 0.0
     -
   * - ``dec_ready``
     - ``clk_dsp``
     - reference
     - 5.2, 0.0
     -
   * - ``dec_data[31:0]``, ``dec_valid``, ``dec_last``, ``dec_exp[3:0]``
     - ``clk_dsp``
     - reference
     -
     - 5.2, 0.0
   * - ``s_axi_*`` inputs
     - ``clk_bus``
     - reference
     - 13.0, 0.0
     -
   * - ``s_axi_*`` outputs, ``irq``
     - ``clk_bus``
     - reference
     -
     - 13.0, 0.0
   * - ``scan_in[n]``, ``scan_out[n]``
     - the chain's clock (see Scan)
     - reference
     - 2.0, 0.0
     - 2.0, 0.0
   * - ``rst_dsp_n``, ``rst_bus_n``, ``rst_rx_n``, ``rst_slp_n``, ``pm_stop_req``, ``pm_wake_req``
     - none
     - pin
     - at most 13.021 to the first register, hold not checked
     -
   * - ``pm_stop_ack``, ``pm_wake_ack``, ``pm_alarm``
     - none
     - pin
     -
     - at most 13.021 from the last register, hold not checked
   * - ``test_mode``, ``scan_en``
     - none
     -
     - held at 0
     -

The scan ports carry no data in operation, which is why their budget is only
2 ns.

.. list-table:: Budgets in ``shift`` (constraints/crx_shift.sdc and signoff/crx.toml)
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Input max, min (ns)
     - Output max, min (ns)
   * - every data port of a clock domain, ``rx_*`` and ``dec_*`` included
     - the domain's clock at 50 ns
     - reference
     - 10.0, 0.0
     - 10.0, 0.0
   * - ``pm_stop_req``, ``pm_wake_req``
     - none
     - pin
     - at most 50.0 to the first register
     -
   * - ``pm_stop_ack``, ``pm_wake_ack``, ``pm_alarm``
     - none
     - pin
     -
     - at most 50.0 from the last register
   * - ``test_mode``, ``scan_en``, ``rst_*``
     - none
     -
     - held at 1
     -

The slack left at each group of ports shows how much of a budget the block
does not need.
The decoder stream has the least in ``func``.
Sign-off's own extraction gives +0.993 ns on ``dec_ready`` at ss, against
+1.196 ns with the flow's extraction below.

.. list-table:: Worst slack at the ports (run 5 layout, ``make interface-report``, flow extraction)
   :header-rows: 1

   * - Ports
     - ``func`` setup, ss (ns)
     - ``func`` hold, ff (ns)
     - ``shift`` setup, ss (ns)
     - ``shift`` hold, ff (ns)
   * - front end
     - +266.942
     - +0.251
     - +33.181
     - +0.631
   * - ``dec_ready``
     - +1.196
     - +0.254
     - +32.265
     - +0.254
   * - decoder outputs
     - +2.437
     - +0.395
     - +33.506
     - +0.395
   * - host inputs
     - +8.289
     - +0.097
     - +34.528
     - +0.097
   * - host outputs, ``irq``
     - +9.322
     - +0.329
     - +35.561
     - +0.329
   * - ``scan_in``
     - +7.246
     - +0.119
     - +35.115
     - +0.119
   * - ``scan_out``
     - +7.452
     - +0.437
     - +34.889
     - +0.437
   * - resets
     - +10.057
     - not checked
     - held
     - held
   * - power-manager requests
     - +10.695
     - not checked
     - +47.674
     - not checked
   * - power-manager outputs
     - +11.367
     - not checked
     - +48.346
     - not checked

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, and no power domain.
Radio-off is handled by clock gating alone, so the block stays powered.

The grid is the one that the specification describes (Gaspeite-CRX
specification, section Power), with its met5 straps running east to west and
``VDD`` and ``VSS`` alternating.
The met5 straps are the block's supply pins along their whole length, and
each strap end on the die edge carries a 1.6 um square pin shape where the
chip's grid feeds the block.
The straps of the north leg stop 1.6 um short of the notch edge (x = 1,265.4 um),
so they have no feed point on the notch side.

.. list-table:: Supply connection points (run 5 layout, final database of variant ``v4``)
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres (um)
     - Feed points
   * - ``VDD``
     - 92
     - y = 38.08 to 2,513.28
     - all 92 at x = 0, and the 46 of the south leg (y = 38.08 to 1,262.08) at x = 2,534
   * - ``VSS``
     - 92
     - y = 24.48 to 2,499.68
     - all 92 at x = 0, and the 46 of the south leg (y = 24.48 to 1,248.48) at x = 2,534

signoff/crx.toml lists the same 138 points of each net, 0.8 um inside the die
edge, as the ideal sources of the IR-drop analysis.
The drop that the chip's grid adds on the way to these points comes on top of
the figures below.

.. list-table:: Static IR drop and power (run 5, sign-off ``ir`` and ``power``)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``VDD`` drop, worst
     - 0.106% (1.90 mV) at ``u_fft.u_delay32`` (855.37, 1,781.79 um)
     - 3%
   * - ``VSS`` drop, worst
     - 0.110% (1.97 mV) at the same place
     - 3%
   * - power on the workload run, tt
     - 36.3 mW, of which 31.6 mW in the SRAMs
     - reported

The SRAMs' power comes only from their Liberty views and the 4 mW that
sign-off counts for each SRAM, so both figures are estimates.
The worst drop lies in the north leg, which is fed from the west edge alone.

SRAM timing
-----------

The kit gives the two SRAM masters (``sky130_sram_2kbyte_1rw1r_32x512_8``, five
instances, and ``sky130_sram_1kbyte_1rw1r_32x256_8``, two instances) a typical
Liberty view only.
Both SDCs therefore derate the SRAMs' cell delays by 2.0 late and 0.6 early and
their setup checks by 2.0, the ratios of the kit's ss and ff flip-flops to
typical.
The flow reads the functional constraints too, so placement and timing repair
work against the same derate.
A 10% derate, which sign-off asks for as the least, would not cover the slow
corner (Design review, finding R10).
The SRAM address and mask pins are held to the SDC's 0.75 ns slew limit in
place of the 0.04 ns of their own view, which no kit cell meets at ss.

Every slack on a path through an SRAM is an estimate, and sign-off says so.
In run 5 the worst setup paths at tt (+3.444 ns) and ff (+4.121 ns) are reads
from combiner banks 3 and 2.

Scan
----

Every flip-flop is a scan flip-flop, and eight chains are stitched by location
after global placement.
No chain mixes clocks or ends on a synchronizer's first stage.

.. list-table:: Scan chains (run 5 layout, ``make scan STAGE_DB=6_final.odb FLOW_VARIANT=v4``)
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk_dsp``
     - 754
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk_dsp``
     - 755
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk_dsp``
     - 754
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk_dsp``
     - 755
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk_dsp``
     - 755
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk_bus``
     - 241
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``rx_clk``
     - 219
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_slp``
     - 39

The chains hold all 4,272 registers of the block.
The ``clk_dsp`` chains include the registers behind the root gate and both unit
gates.

To shift, the tester holds ``test_mode`` and ``scan_en`` high and all four
resets high, and drives the 20 MHz (50 ns) scan clock on every clock pin.
``test_mode`` opens every clock gate and routes each reset straight from its
pin.
The four trees are not balanced against each other (``rx_clk`` and ``clk_slp``
arrive about 3.8 ns before ``clk_dsp`` at ss), which does no harm in shift
because no chain crosses domains.
All four clock pins can therefore be driven from one source, as the scan check
does.
A full load of the longest chain takes 755 cycles, 37.75 us at 20 MHz.

``scripts/check_scan.sh`` traces each chain from ``scan_in`` to ``scan_out``
through the scan data pins, the port buffers and the hold-repair delay cells
(``scripts/scan_chains.tcl``), then shifts a pseudo-random pattern through all
eight chains of the netlist in Icarus with the kit's cell models.
On the run 5 layout it passed in about 3 minutes.
With every expected length one too long (``make scan-fault``) it fails, which
was seen on the placed ``base`` variant with 4,160 mismatches (run record "Own
checks: reset, scan and supplies").

In run 5 the ``shift`` mode has +19.200 ns of setup slack at ss and +0.036 ns
of hold slack at ff.
Neither SDC times a capture cycle (``test_mode`` high and ``scan_en`` low), and
no test patterns have been generated.

Limitations and open items
--------------------------

.. list-table:: Open items with their figures
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - sign-off verdict
     - FAIL, 25 checks pass, structure, antenna, clocks and electrical fail. Structure passes once the specified AXI constants and unread bits are listed under ``[[allow]]``.
     - PASS
     - run 5, structure again by group on the same layout
   * - clock insertion delay at ss
     - ``clk_dsp`` 4.385 to 5.455 ns, ``clk_bus`` 4.834 to 4.892 ns
     - 3.5 +/- 0.3 ns
     - run 5 layout, ``make clock-report``
   * - ``clk_dsp`` skew at ss
     - 1.069 ns
     - 0.6 ns
     - run 5 layout, ``make clock-report``
   * - clock-network slew at ss
     - 0.802 ns at ``crx_ct_clk_dsp_dp_mid2_258/A``
     - 0.75 ns
     - run 5 layout, ``make clock-report``
   * - clock-pin slew at tt
     - 286.6 ps at ``u_estimator.shifted_step[25]``, 8 of 4,272 pins over
     - 150 ps
     - run 5, sign-off ``clocks``
   * - antennas
     - 4 nets into SRAM inputs on met4, worst at the sample buffer's ``addr0[0]`` with a ratio of 29,836
     - 13,233
     - run 5, sign-off ``antenna``
   * - slew
     - 415 pins over at ss, most of them SRAM inputs, worst bank 1's ``csb0`` at 1.39 ns, and 1 pin at tt (0.80 ns)
     - 0.75 ns
     - run 5, sign-off ``electrical``
   * - capacitance
     - SRAM data outputs, 8 pins over at ss, 6 at tt and 1 at ff, worst bank 1's ``dout0[6]`` at 34.89 fF
     - 27.56 fF
     - run 5, sign-off ``electrical``
   * - ECO for skew and antennas
     - detailed routing stayed at 572 markers, so the layout of run 5 has no ECO
     - 0 markers
     - run 6
   * - size
     - 49,132 cells at ``FFT_WIDTH`` 12
     - about 35,000 planned, 70,000 at most
     - run 5, sign-off ``size``
   * - rotator after a long radio-off gap
     - later repetitions can arrive turned against the stored sums (Design review, case S2)
     - none
     - not covered by any run
   * - capture cycle
     - not timed in any mode, no test patterns generated
     -
     - none
   * - ``make signoff`` from a clean checkout
     - started once and stopped in detailed routing, the layout of run 5 was built stage by stage
     -
     - none
   * - hand-off views
     - Liberty and abstract of ``crx`` for the top
     -
     - ``make views`` into ``views/``, not read for this document

The whole sign-off command has not been run again since run 5.
A closure run is expected to change the clock figures most, and with them the
reference arrivals, the crossing slack and the port slack above.
