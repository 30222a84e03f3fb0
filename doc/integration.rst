Gaspeite-CRX integration
========================

``crx`` is placed in the modem as one hardened block in sky130hd.
Its outline is an L, a 2,534 um square less its north-east quarter, and the
NPDSCH decoder sits in the notch beside the block's decoder pins.
The block contains seven OpenRAM macros, takes four clocks (``clk_dsp``,
``clk_bus``, ``rx_clk`` and ``clk_slp``) and is timed in two modes, ``func``
and scan ``shift``.
It has one supply pair, fed at the ends of its met5 straps.

Run 14 passes sign-off, and the block misses only the project's own insertion
delay target (see Limitations and open items).
The figures here come from run 14, the layout of flow variant ``base`` built
in a clean clone from the RTL frozen at commit ``a44fcc3`` (Gaspeite-CRX
specification, section RTL freeze) with the flow files of commit ``0735f61``.
Run 14 replaces run 10, the earlier layout, and was built by a flow with
three added steps (Gaspeite-CRX specification, sections Floorplan and Clock
trees).
The clock tree is balanced again on global-route parasitics before the flow's
own global route, met1 and met2 are obstructed in the strips between the die
and core edges, and a clock buffer over the fanout limit is cloned.
It was judged by ``signoff run signoff/crx.toml -D variant=base --record``,
which passes 31 checks with ``frozen``, ``levels`` and ``record`` not
applicable, and by the project's own reports on the same layout.
That run was made with ``--record`` and not as a release run (``--release``).
Every table names the run and the command that made its figures.
The top is timed with the block's hand-off views of run 14, which are
committed in ``views/``, and the folder's README ("crx hand-off views")
describes how each view was built and checked.

Outline and pins
----------------

The die is the polygon (0, 0), (2534, 0), (2534, 1267), (1267, 1267),
(1267, 2534), (0, 2534) in um.
The notch, where both x and y exceed 1,267 um, is not part of the block.
The core is inset from the die edge by 10.12 um on the west, 10.44 um on the
east, 10.88 um on the south, 12.56 um on the north and about 10.3 um from both
notch edges, and no cell of the block lies outside it.

Every signal pin sits on the die edge and reaches 2 um into the die.
Pins on met2 are 0.28 um wide and pins on met3 are 0.30 um high, each centred
on a track of its layer.

The clock and reset pins sit on the south edge straight below the clock hub,
which stands in the west channel of the combiner banks at about x = 470 um.
The host bus follows east of them, then the power-manager, test and scan pins.

.. list-table:: Signal pins (run 14 layout, ``views/crx_pins.csv`` from ``make views``)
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
   * - ``clk_dsp``, ``clk_bus``, ``clk_slp``
     - south, y = 0
     - met2
     - x = 460.69, 469.89, 479.09
     - 9.2
   * - ``rst_dsp_n``, ``rst_bus_n``, ``rst_slp_n``
     - south
     - met2
     - x = 488.29, 497.49, 506.69
     - 9.2
   * - ``irq``, then ``s_axi_*``
     - south
     - met2
     - x = 543.95 to 1,519.15
     - 9.2
   * - ``pm_alarm``, ``pm_stop_ack``, ``pm_stop_req``, ``pm_wake_ack``, ``pm_wake_req``
     - south
     - met2
     - x = 1,548.13 to 1,584.93
     - 9.2
   * - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - south
     - met2
     - x = 1,614.37 to 1,770.77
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
The abstract ``views/crx.lef`` leaves the notch free on every layer, since its
obstructions on met1 to met4 are the L itself, and ``make views-check`` fails
on any obstruction over the notch.
A placer that keeps cells out of a macro's whole ``SIZE`` also keeps them out of
the notch, so the decoder needs a placement region of the top's own.

The final database also obstructs the strip between each edge of the L and
the core, on met1 along the level edges and on met2 along the upright ones,
so that the block's own long runs there take met3 or met4.
These strips lie inside the L, which the abstract already covers on met1 to
met4, so the abstract is the same with or without them.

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
may lag the ``clk_bus`` pin by at most 0.028 ns and lead it by at most 0.253 ns.

.. list-table:: Slack between clk_dsp and clk_bus (run 14 layout, ``make interface-report``, flow extraction, ``func``)
   :header-rows: 1

   * - Launch to capture
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Hold endpoint
   * - ``clk_bus`` to ``clk_dsp``
     - ss
     - +3.193
     - +0.429
     - ``u_combiner.block_ki[0]``
   * - ``clk_dsp`` to ``clk_bus``
     - ss
     - +7.280
     - +0.879
     - ``u_regs.u_done.stage1``
   * - ``clk_bus`` to ``clk_dsp``
     - ff
     - +9.452
     - +0.028
     - ``u_combiner.block_ki[0]``
   * - ``clk_dsp`` to ``clk_bus``
     - ff
     - +10.630
     - +0.253
     - ``u_regs.u_done.stage1``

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

.. list-table:: Clock arrival at the registers (run 14, sign-off timing, ``func`` and ``shift`` alike)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Reference (ns)
   * - ``clk_dsp``
     - ss
     - 4.370
     - 4.585
     - 4.831
     - 4.585
   * - ``clk_dsp``
     - tt
     - 2.400
     - 2.532
     - 2.709
     - 2.532
   * - ``clk_dsp``
     - ff
     - 1.578
     - 1.663
     - 1.791
     - 1.663
   * - ``clk_bus``
     - ss
     - 4.282
     - 4.309
     - 4.336
     - 4.310
   * - ``clk_bus``
     - tt
     - 2.400
     - 2.415
     - 2.431
     - 2.415
   * - ``clk_bus``
     - ff
     - 1.603
     - 1.614
     - 1.625
     - 1.614
   * - ``rx_clk``
     - ss
     - 1.070
     - 1.099
     - 1.131
     - 1.094
   * - ``rx_clk``
     - tt
     - 0.604
     - 0.622
     - 0.642
     - 0.621
   * - ``rx_clk``
     - ff
     - 0.410
     - 0.422
     - 0.436
     - 0.422
   * - ``clk_slp``
     - ss
     - 1.076
     - 1.082
     - 1.087
     - 1.082
   * - ``clk_slp``
     - tt
     - 0.602
     - 0.606
     - 0.609
     - 0.606
   * - ``clk_slp``
     - ff
     - 0.395
     - 0.398
     - 0.400
     - 0.398

The table counts the block's 4,323 registers.
``make clock-report`` also counts the SRAM clock pins and uses the flow's own
extraction, and it gives the figures below for the same layout.

.. list-table:: Clock insertion delay with the SRAM clock pins (run 14 layout, ``make clock-report``, ``func`` and ``shift`` alike)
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
     - 3,852
     - 4.445
     - 4.679
     - 4.940
     - 0.494
   * - ``clk_dsp``
     - fast
     - 3,852
     - 1.694
     - 1.802
     - 1.918
     - 0.224
   * - ``clk_bus``
     - slow
     - 241
     - 4.475
     - 4.503
     - 4.529
     - 0.054
   * - ``clk_bus``
     - fast
     - 241
     - 1.703
     - 1.717
     - 1.730
     - 0.027
   * - ``rx_clk``
     - slow
     - 219
     - 1.089
     - 1.117
     - 1.149
     - 0.060
   * - ``rx_clk``
     - fast
     - 219
     - 0.433
     - 0.447
     - 0.463
     - 0.030
   * - ``clk_slp``
     - slow
     - 39
     - 1.071
     - 1.077
     - 1.082
     - 0.010
   * - ``clk_slp``
     - fast
     - 39
     - 0.420
     - 0.423
     - 0.426
     - 0.007

Run 14 meets the planned skew of 0.6 ns in every domain at ss and ff, and
misses the planned insertion delay at ss (see Limitations and open items).
The second balance on global-route parasitics cut the ``clk_dsp`` skew at ss
from 0.938 ns on run 10 to 0.494 ns, and moved its insertion at ss from 3.954
to 4.892 ns on run 10 up to 4.445 to 4.940 ns.
The header of ``views/crx_func.sdc`` and ``views/crx_shift.sdc`` lists the
arrival of each clock at every corner with sign-off's extraction, and the
Liberty models in ``views/`` carry the insertion in their arcs.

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

The ``clk_dsp`` reset tree is buffered by the flow from wherever its
synchronizer is placed.
``make reset-report`` times its 2,310 reset pins on run 14 with the flow's
extraction, and the latest (``u_rotator.step[3].full.y_q[0]``) is reached
6.104 ns after the synchronizer's output at ss and 2.337 ns after it at ff.
Recovery and removal pass at every corner.

.. list-table:: Reset timing inside the block (run 14, sign-off timing, ``func``)
   :header-rows: 1

   * - Check
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - recovery, worst
     - +5.680
     - +8.854
     - +10.109
   * - removal, worst
     - +0.488
     - +0.249
     - +0.154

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

.. list-table:: Handshake timing (RTL of commit ``a44fcc3``, ``crx_clkrst`` unchanged since ``cd4dc6c``)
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
At 10 fF no pin of run 14 exceeds the 0.75 ns slew limit at any corner
(sign-off ``electrical``).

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
Sign-off's own extraction gives +1.087 ns on ``dec_ready`` at ss, against
+1.372 ns with the flow's extraction below.

.. list-table:: Worst slack at the ports (run 14 layout, ``make interface-report``, flow extraction)
   :header-rows: 1

   * - Ports
     - ``func`` setup, ss (ns)
     - ``func`` hold, ff (ns)
     - ``shift`` setup, ss (ns)
     - ``shift`` hold, ff (ns)
   * - front end
     - +267.394
     - +0.102
     - +33.594
     - +0.494
   * - ``dec_ready``
     - +1.372
     - +0.243
     - +32.441
     - +0.243
   * - decoder outputs
     - +2.809
     - +0.499
     - +33.878
     - +0.499
   * - host inputs
     - +8.767
     - +0.103
     - +35.006
     - +0.103
   * - host outputs, ``irq``
     - +9.544
     - +0.243
     - +35.783
     - +0.243
   * - ``scan_in``
     - +7.478
     - +0.030
     - +34.840
     - +0.030
   * - ``scan_out``
     - +7.000
     - +0.355
     - +34.672
     - +0.355
   * - resets
     - +10.826
     - not checked
     - held
     - held
   * - power-manager requests
     - +10.192
     - not checked
     - +47.171
     - not checked
   * - power-manager outputs
     - +10.963
     - not checked
     - +47.942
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

.. list-table:: Supply connection points (run 14 layout, met5 straps of ``views/crx.lef``)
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

.. list-table:: Static IR drop and power (run 14, sign-off ``ir`` and ``power``)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``VDD`` drop, worst
     - 0.105% (1.89 mV) at ``u_fft.u_delay32`` (855.37, 1,781.79 um)
     - 3%
   * - ``VSS`` drop, worst
     - 0.109% (1.96 mV) at the same place
     - 3%
   * - power on the workload run, tt
     - 37.2 mW, of which 31.6 mW in the SRAMs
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
In run 14 the worst setup paths at tt (+3.050 ns) and ff (+3.852 ns) are reads
from combiner bank 1.

Scan
----

Every flip-flop is a scan flip-flop, and eight chains are stitched by location
after global placement.
No chain mixes clocks or ends on a synchronizer's first stage.

.. list-table:: Scan chains (run 14 layout, ``make scan STAGE_DB=6_final.odb``)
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
     - 764
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk_dsp``
     - 765
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk_dsp``
     - 765
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk_dsp``
     - 765
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk_dsp``
     - 765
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

The chains hold all 4,323 registers of the block.
The ``clk_dsp`` chains include the registers behind the root gate and both unit
gates.

To shift, the tester holds ``test_mode`` and ``scan_en`` high and all four
resets high, and drives the 20 MHz (50 ns) scan clock on every clock pin.
``test_mode`` opens every clock gate and routes each reset straight from its
pin.
The four trees are not balanced against each other (``rx_clk`` and ``clk_slp``
arrive about 3.5 ns before ``clk_dsp`` at ss), which does no harm in shift
because no chain crosses domains.
All four clock pins can therefore be driven from one source, as the scan check
does.
A full load of the longest chain takes 765 cycles, 38.25 us at 20 MHz.

``scripts/check_scan.sh`` traces each chain from ``scan_in`` to ``scan_out``
through the scan data pins, the port buffers and the hold-repair delay cells
(``scripts/scan_chains.tcl``), then shifts a pseudo-random pattern through all
eight chains of the netlist in Icarus with the kit's cell models.
On the run 14 layout it passed, and its run time was not read on run 14.
With the scan enable of one flip-flop (``u_fft.count[2]``) tied low, as
``make scan-fault`` and sign-off's ``faults`` check do, it fails on the same
layout with 501 mismatches in chain 3.

In run 14 the ``shift`` mode has +18.337 ns of setup slack at ss and +0.085 ns
of hold slack at ff (sign-off timing).
Neither SDC times a capture cycle (``test_mode`` high and ``scan_en`` low), and
no test patterns have been generated.

Limitations and open items
--------------------------

The open items of run 14 are the project's own insertion delay target, which
the layout misses, the ECO stage and the limits of the Liberty models.
The four sign-off items that were open on run 10 (the ``clk_dsp`` port skew at
ss, the output slew at ss and at tt, and the fanout of one ``rx_clk`` leaf)
pass on run 14, and ``signoff/pending`` no longer exists.

.. list-table:: Open items with their figures (run 14 layout)
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Cause
     - Source
   * - clock insertion delay at ss
     - ``clk_dsp`` 4.445 to 4.940 ns, ``clk_bus`` 4.475 to 4.529 ns
     - 3.5 +/- 0.3 ns
     - As built, before any padding, the datapath branch (2,557 sinks) already ends at 4.699 ns on the flow's placement estimate, and the other ``clk_dsp`` branches are padded up to it. On global-route parasitics the combiner branch then ended latest (4.892 ns), so the free-running and datapath branches were padded again up to it. ``clk_bus`` is padded at its port to the mean of ``clk_dsp``.
     - ``make clock-report``, branches from the flow's clock tree and global-route logs
   * - ECO stage
     - did not converge on the run 10 block (run 12), not run on run 14
     -
     - Detailed routing of the changed block stopped on a pin without access point, and the second pass still stood at 19,340 markers when it was stopped.
     - run record "Runs 7 to 12: clock hub, SRAM pin buffers and the closure layout"
   * - output hold in the Liberty models
     - read up to 1.823 ns (ss), 0.996 ns (tt) and 0.655 ns (ff) better than the block without derates
     -
     - Liberty gives each output one clock-to-output arc, the latest, so hold at the outputs is read too well by the spread between the earliest and latest clock-to-output.
     - ``views/crx_arcs.rst`` (``make views``)
   * - handshake and reset ports in the Liberty models
     - differ from the block by up to 5.133 ns (ss), 2.753 ns (tt) and 1.798 ns (ff)
     -
     - These ports have no clock and are bounded with ``-ignore_clock_latency``, while the models hold the clock insertion inside their arcs.
     - ``views/crx_arcs.rst`` (``make views``)
   * - scan in the Liberty models
     - no arcs for ``scan_en`` and ``test_mode``, and none of ``shift``
     -
     - The models are written for ``func``, where both test controls are held low, so shift at the chip level must be timed on the block with ``views/crx_shift.sdc``.
     - ``make views``

Sign-off passes on run 14 in all 31 checks that apply, among them DRC, LVS,
antennas, IR drop, equivalence, the function checks on the final netlist and
the six planted faults of the own checks.
The slew, capacitance and fanout limits pass at every corner, and the
``clk_dsp`` port skew at ss is 0.191 ns against its limit of 0.5 ns.
The ECO stage is not used, so the layout is run 14's as the flow built it.
Neither SDC times a capture cycle, and no test patterns have been generated
(see Scan).
