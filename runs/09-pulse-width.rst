Pulse widths behind the clock gates
===================================

The block stops and restarts ``clk_dsp`` at three latch-based gates, each a
``crx_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_4``.
The root gate follows the power state, and the datapath and combiner gates
behind it follow their units' work.
``test_mode`` drives the test enable of every gate, so in shift the same three
outputs carry the scan clock.
The acceptance test measures pulse widths only at the four clock ports, which
the testbench drives itself, so a pulse cut short at a gate could not be seen
(design review, case F3).

Check
-----

``scripts/check_pulse.sh`` reads the RTL (the design's file list, elaborated at
``FFT_WIDTH``) or a netlist into Yosys, and ``scripts/clock_probes.py`` traces
the clock ports forward through buffers, inverters and delay cells to the
registers and macros.
A cell on that network that also takes an input from off it can cut a pulse,
and its output is watched.
On all three levels the trace found the same three gates, each with its test
enable on ``test_mode`` through buffers alone, and no clock multiplexer.

.. list-table:: Watched clocks
   :header-rows: 1

   * - Gate instance
     - Output
     - Enable (RTL name)
     - Test enable
     - Clock
   * - ``u_clkrst.u_gate_root.u_gate``
     - ``u_clkrst.clk_root``
     - ``radio_on``
     - ``test_mode``
     - ``clk_dsp`` port
   * - ``u_clkrst.u_gate_dp.u_gate``
     - ``clk_dp``
     - ``u_clkrst.dp_open``
     - ``test_mode``
     - ``u_clkrst.clk_root``
   * - ``u_clkrst.u_gate_cmb.u_gate``
     - ``clk_cmb``
     - ``u_clkrst.cmb_open``
     - ``test_mode``
     - ``u_clkrst.clk_root``

The testbench ``tb/crx_pulse_tb.v`` runs in Icarus with the kit's functional
cell models, in which flip-flops have a delay of 1 ns and other cells none, and
with the SRAM models.
It fails on a high or low pulse at a watched output shorter than 45% of the
period of the clock port behind it (13.021 ns in function, 50 ns in shift, the
shorter of the two across a change of clocks).
It also fails on an unknown level at a watched output once reset has been
applied, on a watched clock that does not run in both modes, and on a gate whose
enables never change with its own clock pin high, or never with it low.

.. list-table:: Stimulus
   :header-rows: 1

   * - Step
     - Content
   * - power-up
     - every reset held for four ``clk_slp`` periods
   * - symbols and stop
     - ``BLOCK_CFG`` and a start written, one subframe started with ``rx_sof``, 480 samples, ``rx_clk`` stopped, then the ``pm_stop_req`` handshake in four phases
   * - ``test_mode`` with the radio off
     - six pulses of ``test_mode``, each after a new stop, rising and falling 1.1 to 12.3 ns after a ``clk_dsp`` rising edge
   * - wake and ``clk_dsp`` resets
     - the ``pm_wake_req`` handshake, 150 samples, then six ``rst_dsp_n`` pulses asserted and released at the same offsets, during a burst and after it
   * - joint resets with the radio off
     - ``rst_dsp_n`` and ``rst_bus_n`` together after a stop, once in each phase, which opens the root gate at once
   * - shift
     - every port on the 50 ns scan clock, ``test_mode`` and ``scan_en`` high, random ``scan_in``, then ``scan_en`` and ``test_mode`` each lowered and raised in both phases of the scan clock
   * - function again
     - every reset, the functional clocks, 150 samples and 400 cycles

``rx_clk`` runs at 60 ns, inside the quarter of ``clk_dsp`` that the writer
allows.
``clk_slp`` runs 32 times fast (953.675 ns) so that its reset completes
quickly, and it feeds no watched clock.
Clocks are switched between function and shift only while every port is low.

Run
---

The targets were run on the layout of variant ``v4`` (``FFT_WIDTH`` 12, with
``FLOW_RESULTS`` set to its results folder, as ``FLOW_VARIANT=v4`` gives in a
tree that built it)::

   make pulse FLOW_VARIANT=v4
   make pulse-fault

``make pulse`` passed on every level in 2 minutes 3 seconds (about 2 s for the
RTL, 35 s for the synthesized and 65 s for the final netlist).
Every level gave a shortest pulse of 6.511 ns high and low in function, against
a limit of 5.859 ns, and 25.000 ns in shift, against 22.5 ns.
A stop is a low pulse longer than 1.5 periods, and the longest run counts the
high pulses between two stops.
The datapath gate's longest run of 322 cycles is one symbol's burst.

.. list-table:: Pulses seen
   :header-rows: 1

   * - Level
     - Output
     - High pulses, function
     - Stops, function
     - Longest run
     - High pulses, shift
     - Enable changes, clock high / low
   * - RTL
     - ``clk_root``
     - 5,897
     - 10
     - 2,559
     - 181
     - 29 / 31
   * - RTL
     - ``clk_dp``
     - 1,739
     - 18
     - 322
     - 168
     - 27 / 6
   * - RTL
     - ``clk_cmb``
     - 1,641
     - 19
     - 297
     - 168
     - 21 / 6
   * - synthesized
     - ``clk_root``
     - 5,950
     - 10
     - 2,560
     - 181
     - 36 / 34
   * - synthesized
     - ``clk_dp``
     - 1,738
     - 18
     - 322
     - 168
     - 21 / 24
   * - synthesized
     - ``clk_cmb``
     - 1,640
     - 19
     - 297
     - 168
     - 23 / 24
   * - final
     - ``clk_root``
     - 5,941
     - 10
     - 2,559
     - 181
     - 54 / 36
   * - final
     - ``clk_dp``
     - 1,738
     - 18
     - 322
     - 176
     - 92 / 5
   * - final
     - ``clk_cmb``
     - 1,640
     - 19
     - 297
     - 176
     - 74 / 5

Fault run
---------

``make pulse-fault`` runs the RTL with ``tb/crx_pulse_fault_gate.v`` in place
of the kit's gate, a model without the latch (``GCLK = CLK & (GATE | SCE)``).
The kit's own model is kept out by defining its include guard.
The check failed as it should, with 64 failures::

   PULSE FAIL 4805.118 ns: clk_dp high pulse of 0.000 ns is under 45% of 13.021 ns
   PULSE FAIL 34592.943 ns: u_clkrst.clk_root high pulse of 5.411 ns is under 45% of 13.021 ns
   PULSE FAIL 64 failures

The zero-width pulses come from enables that registers change on the rising
edge, which the RTL does without delay.
The 5.411 ns pulse is ``test_mode`` rising 1.1 ns after an edge with the radio
off.

Open and unchecked
------------------

In both netlists a rise of ``test_mode`` with the radio off returned the power
state to running 1 ns later, while in the RTL it stays stopped.
The synthesized netlist maps each reset synchronizer's bypass
(``test_mode ? rst_n : stage2``) to an ``o21ai`` whose inputs take
``test_mode`` through a buffer and through a ``nand2``.
When ``test_mode`` rises with both data inputs high, the output can pulse low
for the difference between the two paths, and on ``u_rst_both_dsp`` that pulse
resets the power state.
The cell models have no delays, so the simulation shows the hazard but not
whether the real paths open it, and its timing was not examined.
No short pulse at a gate output came of it, and ``test_mode`` is 0 in
functional operation, so it matters only when test is entered.
The RTL is frozen and was not changed, and the case stays open.
Each ``test_mode`` pulse of the stimulus starts from a new stop for this reason.

The cell models carry no real delays, so the check judges the gates' logic and
not their timing.
An enable that changes too close to a gate's clock edge is the gating check's
concern in sign-off timing.
The netlists carry ``FFT_WIDTH`` 12 from synthesis, and the make variable reaches
the RTL elaboration only.
The final run's netlists have not been checked yet, and the targets are not part
of ``make ci``.
