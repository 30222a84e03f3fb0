Runs B to D: mutation baseline and survivors
============================================

The mutation check first failed its baseline: with no mutant switched on, the
RTL as Yosys reads it did not pass ``workload``::

   error run: with no mutant on, run test=workload of crx_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1491480.1 ns: CORR_WORD after line 2850: read 00000000, expected 0008d680

The combiner was replaced, module by module, by its Yosys output in the
testbench.
Only the combiner failed, and in it two kinds of write through a variable
part-select lost data in simulation: the last-bin flag of a queue entry
(``entries[write_ptr*WIDTH +: WIDTH]``) and a slot's exponent
(``exponents[pass_slot*4 +: 4]``).
Both are now written under one compare per entry or slot.
The RTL passed before and after, so the behaviour is unchanged.

Run C then caught 25 of 30 mutants over all modules, one short of the bar of
26, and met the control-logic bar.
Tests were added for the wake timer's alarm time with a count of 100, for every
refused ``rx_clk`` edge after a reset, for back-to-back AXI write data with
``BREADY`` low, for a lower bound on ``LOOP_CYCLES`` and for stop acknowledges
while idle.
Run D caught 27 of 30 and 18 of 20.

.. list-table:: Survivors of run D
   :header-rows: 1

   * - Place
     - Why no test reaches it
   * - ``crx_combiner.v``, stream start term
     - while the block is finishing, the control state is only waiting or discarding
   * - ``crx_combiner.v``, stream mask
     - the mask is used only when the stream term is set, with the same value
   * - ``crx_combiner.v``, division counter bit 3
     - the longer division is absorbed by the bin queue before the next bin
   * - ``crx_combiner.v``, wait for a row being halved
     - the sweep takes 351 cycles and symbols are at least 548 cycles apart
   * - ``crx_estimator.v``, busy terms
     - the 512-cycle latency window keeps the clock open longer than these terms

Coverage in run D was 99.48% of lines and 98.24% of branches with no
exclusion.
The lines not reached are the sum saturation, which the exponent rule keeps out
of reach, two wait branches for the same timing reason as the sweep survivor,
the default control state, the exponent limit of 15, the latency counter's
limit of 1023, the reset scan bypass (``test_mode`` high) and the saturation of
``DROP_COUNT``.
