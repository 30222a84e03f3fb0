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

Survivors after run 10
----------------------

Run 10 left four survivors, two in the draw over all modules and two in
control logic (28 of 30 and 18 of 20 caught).
Each was followed through the RTL under the input timing of the
specification (Symbol framing), in which ``rx_clk`` runs at no more than a
quarter of ``clk_dsp``, so a symbol of 137 samples spans at least 548
``clk_dsp`` cycles.
No legal stimulus tells any of them apart at the ports, except by one latency
that the specification leaves open, so no test was added and the testbench is
unchanged.

.. list-table:: Survivors of run 10
   :header-rows: 1

   * - Mutant
     - Effect
     - Why no legal stimulus reaches it
   * - 25, ``crx_combiner.v``, division counter bit 3 inverted
     - The counter reads 8 where it holds 0, so the subframe division loads
       its operands 8 cycles late and then takes its 16 steps as before.
     - The quotient and remainder are unchanged. Only the bins at positions 0
       and 16 wait longer in the bin queue, which never held more than two
       entries in any run, and the last bin, the correction word and
       ``LOOP_CYCLES`` keep their timing. A block that ends on a symbol of a
       later subframe starts its stream 8 cycles later (twice in
       ``acceptance``, with the same words), and a stop requested during the
       division can be acknowledged up to 8 cycles later. The specification
       gives no latency for either.
   * - 26, ``crx_combiner.v``, wait for a row being halved
     - A symbol no longer waits while the sweep of its own slot halves its
       own row.
     - A sweep starts at the end of a pass, after symbol 13 or on the first
       symbol of a later subframe, and halves the rows in ascending order in
       about 351 cycles. A row that a symbol of the same slot claims first is
       halved by that symbol's read-modify-write instead. The next symbol
       reaches the combiner at least 518 cycles later (548 less the wait of up
       to 30 cycles ahead of a symbol 0 after a gap), after the sweep has
       ended. In ``exponent``, the only run with
       sweeps, every sweep ended at least 69 cycles before the next symbol
       arrived.
   * - 91, ``crx_combiner.v``, stream mask
     - The mask in the first pipeline stage is loaded in every cycle without a
       bin issue, not only when a stream word is issued.
     - Equivalent. Only a stream word reads the mask further down the
       pipeline, and it loads the mask in its own issue cycle with the same
       value as in the RTL. The proof did not finish within its time limit.
   * - 108, ``crx_estimator.v``, busy terms
     - The estimator no longer holds the datapath gate open for a bin or a
       correlation term.
     - The latency window still holds the gate open from the start of each
       burst until the correction update, for at most 512 cycles. The last bin
       of a burst reached the estimator at most 300 cycles after the burst
       started in every run, because the combiner falls behind the FFT by more
       than a few cycles only during the division. It could fall further
       behind only by waiting for a sweep, which has always ended by then
       (mutant 26).

The timing figures come from the ten bench runs with a monitor bound into the
combiner and the estimator, in a build of the testbench kept outside the
repository.
The stream latency of mutant 25 was measured in the same way, with the
mutation written into a copy of the combiner.
No run ends a pass with its overflow flag set before symbol 13, so the sweep
that a later subframe starts, and the halving of a claimed row by a symbol's
own read-modify-write, are never exercised.
For that case the argument rests on the RTL alone.

The check was repeated on the unchanged RTL and testbench with
``signoff run signoff/crx.toml --only bench,mutants,coverage``.
All ten bench runs passed, and the four survivors and every figure match run 10.

.. list-table:: Mutation and coverage, repeated check
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - mutants, all modules
     - 28 of 30 caught, 3 more proved equivalent
     - 26
   * - mutants, control logic
     - 18 of 20 caught
     - 14
   * - lines
     - 99.51% (1,209 of 1,215)
     - 90%
   * - branches
     - 98.36% (599 of 609)
     - 90%

Sweep case
----------

The ``sweep`` run now exercises the halving of a pass that ends early.
It combines one slot (``N_SF`` = 1, ``N_rep`` = 128) from the hard-limited
input of ``exponent``.
The first two subframes, the last and the one after the first cut are whole.
Every other subframe carries symbol 0 alone, followed by 0, 40 or 95 samples
of symbol 1 before the next ``rx_sof``, so row 0 reaches the overflow level at
its 31st repetition in about a tenth of the time of whole subframes.
The pass in which the overflow flag is set is cut by an early ``rx_sof``
(subframe 30), by a radio stop in symbol 1 (subframe 61) and by ``rst_rx_n``
alone in symbol 1 (subframe 122), and the block ends at exponent 3.
Each halving therefore starts on the next subframe's symbol 0, which claims
row 0 and halves it in its own read-modify-write while the sweep halves rows 1
to 13.

A monitor bound into the combiner, in a build of the testbench kept outside
the repository, gave the counts below for the ``sweep`` run.
In the other ten runs it counted no sweep started by a later subframe and no
claimed row, and ``exponent`` had its ten sweeps after symbol 13.

.. list-table:: Combiner monitor, ``sweep`` run
   :header-rows: 1

   * - Event
     - Count or time
   * - sweeps started by a later subframe's first symbol
     - 3
   * - rows claimed by a symbol of the same slot
     - 3, row 0 each time, one cycle after the sweep started
   * - sweeps after symbol 13
     - 0
   * - cycles in which a symbol waited for a row being halved
     - 0
   * - sweep length
     - 358 cycles
   * - next symbol after the sweep ended
     - 147 to 176 cycles

``signoff run signoff/crx.toml --only bench,coverage`` passed all eleven bench
runs on the unchanged RTL.
The ``sweep`` run takes 1.6 ms of simulated time and about 0.5 s.
Coverage stayed at 99.51% of lines and 98.36% of branches, because the two
wait branches are still not reached, and mutant 26 remains without a legal
stimulus.
With the claimed row's own halving removed from a copy of the combiner,
``sweep`` failed on all 168 words (word 0 read at exponent 15 against 3)
while ``exponent`` passed.
The mutation check was not run again.

Mutant 108 and the stop acknowledge
-----------------------------------

The stop handshake does not tell mutant 108 apart either.
The estimator's input valid is the combiner's third pipeline stage
(``s3_rmw``), and its registered copy is high while the fourth stage
(``s4_rmw``) writes the same bin back, so ``cmb_busy`` holds ``dsp_idle`` low
in both cycles with or without the two terms.
The terms therefore act only on the datapath gate's enable, and only outside
the latency window.

A monitor bound into the block, in a build kept outside the repository,
compared the datapath gate's enable and ``dsp_idle`` with and without the two
terms in every ``clk_dsp`` cycle of the twelve bench runs.
They never differed.
A bin or its registered copy reached the estimator at most 303 cycles after
its burst started (``sweep``), at least 209 cycles before the window closes.
In a copy of the testbench, the stop of the ``gap`` run was then requested 0
to 520 cycles after the burst of symbol 13 started.
The RTL and the mutant acknowledged every request on the same edge, and every
request made before the correction update was acknowledged 15 cycles after it.
With the window cut to 256 cycles in a copy of the estimator, the RTL still
passes ``workload``, ``loop``, ``stops`` and ``gap``, and the mutant fails the
first three on ``CORR_WORD``, so the bench does see the two terms once a bin
falls outside the window.
No test was added for mutant 108.
