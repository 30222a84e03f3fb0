Gaspeite-CRX interface
======================

This document specifies what is seen at the ports and registers of ``crx``.
The processing behind them is specified in the specification document
(symbol framing, rotator, FFT, combining and estimator sections).

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``rx_clk``
     - in
     - 
     - front-end sample clock, 1.92 MHz, may stop without notice
   * - ``rst_rx_n``
     - in
     - async
     - front-end domain reset, active low
   * - ``rx_i[11:0]``, ``rx_q[11:0]``
     - in
     - ``rx_clk``
     - sample, two's complement
   * - ``rx_valid``
     - in
     - ``rx_clk``
     - sample present on this edge
   * - ``rx_sof``
     - in
     - ``rx_clk``
     - first sample of a subframe, qualified by ``rx_valid``
   * - ``dec_data[31:0]``
     - out
     - ``clk_dsp``
     - combined sum, I in bits 31 to 16, Q in bits 15 to 0
   * - ``dec_valid``
     - out
     - ``clk_dsp``
     - word offered
   * - ``dec_last``
     - out
     - ``clk_dsp``
     - word 167 of a subframe
   * - ``dec_exp[3:0]``
     - out
     - ``clk_dsp``
     - block exponent of the subframe being sent
   * - ``dec_ready``
     - in
     - ``clk_dsp``
     - decoder accepts the word
   * - ``s_axi_*``
     - 
     - ``clk_bus``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``
   * - ``irq``
     - out
     - ``clk_bus``
     - interrupt, active high level
   * - ``clk_dsp``
     - in
     - 
     - 76.8 MHz datapath clock
   * - ``clk_bus``
     - in
     - 
     - 38.4 MHz bus clock, rising edges aligned with ``clk_dsp``
   * - ``clk_slp``
     - in
     - 
     - 32.768 kHz sleep clock
   * - ``rst_dsp_n``, ``rst_bus_n``, ``rst_slp_n``
     - in
     - async
     - domain resets, active low
   * - ``pm_stop_req``, ``pm_wake_req``
     - in
     - async
     - power-manager requests, four-phase
   * - ``pm_stop_ack``, ``pm_wake_ack``
     - out
     - ``clk_dsp``
     - acknowledges, four-phase
   * - ``pm_alarm``
     - out
     - ``clk_slp``
     - wake timer expired
   * - ``test_mode``, ``scan_en``
     - in
     - 
     - test controls, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan clock
     - scan chains

Decoder stream
~~~~~~~~~~~~~~

A word is transferred on a rising ``clk_dsp`` edge with ``dec_valid`` and
``dec_ready`` both high.
Once ``dec_valid`` is high it stays high, with ``dec_data``, ``dec_last`` and
``dec_exp`` unchanged, until the word is taken.
``dec_ready`` may stay low for any time.
The stream holds the ``N_SF * 168`` words of one block in slot order, and
``dec_valid`` is low whenever the combiner is not streaming.
An assertion of ``rst_dsp_n`` lowers ``dec_valid`` at once, between clock
edges, and the subframe being sent ends without ``dec_last``.
The decoder's stream input must therefore be reset together with ``rst_dsp_n``.

Front end
~~~~~~~~~

A sample is taken on every rising ``rx_clk`` edge with ``rx_valid`` high.
Samples are refused while either ``rst_rx_n`` or ``rst_dsp_n`` holds the write
side in reset, on the first four ``rx_clk`` edges after the later of the two
releases (two in the reset synchronizer and two of hold-off), and when the FIFO
is full.
The buffer writer discards samples until the next ``rx_sof`` after reset, after
a reset of the front end alone and after a radio stop.
Refused samples never reach the buffer and are not counted.
Discarded samples are counted in ``DROP_COUNT``.

Across a radio stop and a reset of ``rst_rx_n`` alone, the front end must keep
its subframe timing, so that the first ``rx_sof`` afterwards marks a subframe a
whole number of subframes after the last one, and its oscillator must keep its
phase.
The block then brings the rotator's phase forward over the missed subframes, as
the Rotator section of the specification (Phase over a gap) describes, and
counts them in the block's subframe index (specification, Combining), so each
later subframe is combined into its own slot.
A phase jump of the front end's oscillator across the gap is not corrected.

Power manager
~~~~~~~~~~~~~

Both handshakes are four-phase.
``pm_stop_ack`` rises after ``pm_stop_req`` has risen and the block is idle (no
burst, no combining, an empty FIFO and no word offered), and falls after
``pm_stop_req`` falls.
``pm_wake_ack`` rises after ``pm_wake_req`` has risen and the root clock gate has
opened, and falls after ``pm_wake_req`` falls.
A stop request while stopped and a wake request while running are acknowledged
without a change of state.
``clk_dsp`` must keep running while the radio is off, because the handshakes
are taken on it and the length of the gap is measured on it.

Registers
---------

The registers are at byte addresses on the AXI4-Lite port.
Every access is a single 32-bit transfer.
``s_axi_wstrb`` and the two low address bits are ignored, and reserved bits read
as zero.
Unmapped addresses read as zero, ignore writes and respond OKAY.
One read and one write may be outstanding at a time.
A write is performed when both its address and its data have been accepted, and
its response follows in the next cycle.
When a read and a write are presented in the same cycle, the write is performed
first, so the read returns the written value.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x43525831
     - block identifier
   * - 0x004
     - ``COMMAND``
     - W, R
     - 0
     - write bit 0 = 1: start a block. Read bit 0: start request pending
   * - 0x008
     - ``BLOCK_CFG``
     - RW
     - 0x00000011
     - bits 3:0 ``N_SF`` (1 to 10), bits 15:4 ``N_REP`` (1 to 2048), bit 16 loop enable
   * - 0x00C
     - ``LOOP_GAIN``
     - RW
     - 0
     - bits 4:0 ``KP``, bits 12:8 ``KI``
   * - 0x010
     - ``BASE_WORD``
     - RW
     - 0
     - base frequency word, 2\ :sup:`32` is one turn per sample
   * - 0x014
     - ``STATUS``
     - R
     - 0x4
     - bits 1:0 block state (0 idle, 1 armed, 2 combining, 3 streaming), bit 2 radio running
   * - 0x018
     - ``CORR_WORD``
     - R
     - 0
     - estimator correction word
   * - 0x01C
     - ``DROP_COUNT``
     - R
     - 0
     - bits 15:0 dropped samples, saturating
   * - 0x020
     - ``SF_COUNT``
     - R
     - 0
     - bits 15:0 ``rx_sof`` marks written to the sample buffer
   * - 0x024
     - ``LOOP_CYCLES``
     - R
     - 0
     - bits 9:0 longest time from a burst's first read to the correction update, saturating at 1023, measured on every symbol that the estimator processes, with the loop enabled or not
   * - 0x028
     - ``BURST_CYCLES``
     - R
     - 0
     - bits 8:0 longest burst, in cycles from its first sample to its last, both counted (a 138-sample burst reads 138)
   * - 0x02C
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - bit 0 block done, bit 1 wake alarm
   * - 0x030
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for ``IRQ_STATUS``
   * - 0x034
     - ``WAKE_COUNT``
     - RW
     - 0
     - wake timer count in ``clk_slp`` periods
   * - 0x038
     - ``WAKE_CTRL``
     - RW
     - 0
     - write bit 0: 1 arms the timer with ``WAKE_COUNT``, 0 disarms it. Read: bit 0 last written arm value, bit 1 transfer pending, bit 2 armed as seen by the timer, which stays set after the alarm until a disarm or ``rst_slp_n``

``irq`` is high while any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set.
``IRQ_STATUS`` bit 0 is set when the last word of a block's stream has been taken,
and bit 1 on the rising edge of ``pm_alarm``.
A write-one-to-clear and a new event in the same cycle leave the bit set.

Requests between clocks
~~~~~~~~~~~~~~~~~~~~~~~

``BLOCK_CFG``, ``LOOP_GAIN``, ``BASE_WORD``, ``WAKE_COUNT``, the arm value and the
pending start request are cleared only when ``rst_bus_n`` and ``rst_dsp_n`` are
asserted together.
A reset of ``clk_bus`` alone keeps them, so a block in progress and a command
written before that reset are not changed.

A start request is held until the combiner takes it, which it does only when
idle.
A start written while a block is armed, combining or streaming is therefore
taken once the stream has ended.
While the radio is off the request waits, and is taken after the wake.
A second start written while one is pending is merged with it.
After a reset of ``clk_dsp`` alone, a request still pending is taken again.

The combiner latches ``BLOCK_CFG`` and ``LOOP_GAIN`` when the block's first symbol
reaches it, so writes after that apply to the next block.
The configuration should therefore be written before the start command.
``BASE_WORD`` applies from the first burst that starts after the write.

A write to ``WAKE_COUNT`` or ``WAKE_CTRL`` starts a transfer to the ``clk_slp``
side.
Every transfer carries both the count and the arm value, so a ``WAKE_COUNT``
write while the timer is armed rearms it.
A write made while a transfer is pending is kept and sent when that transfer
completes, within six ``clk_slp`` periods and three ``clk_bus`` periods of the
write, so the timer always ends with the last written values.
Arming loads the count and ``pm_alarm`` rises when it has counted down to zero,
with the delay counted from the send (Gaspeite-CRX integration, section
Power-manager handshakes).
Disarming, rearming or ``rst_slp_n`` lowers ``pm_alarm``, and a rearm restarts
the count.

Status registers that ``clk_dsp`` drives read as undefined during a reset of
``clk_dsp`` alone.
