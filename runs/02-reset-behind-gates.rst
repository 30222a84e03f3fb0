Run A: registers behind the unit clock gates missed their reset
===============================================================

The first sign-off run of the testbench failed every case.
In ``baseband`` the first decoder word was wrong::

   BENCH FAIL 108192.3 ns: decoder word 0: expected exp=0 last=0 data=ffe9ffb2, got exp=0 last=0 data=00000000

A trace showed the combiner's ``expect_first`` register at 0 when the first
kept bin arrived, so symbol 0 of the first block was taken for the tail of an
earlier symbol and discarded.
The register is reset asynchronously by ``rst_dsp_sync_n``, which starts low and
never has a falling edge in a simulator that starts every register at zero.
The combiner's clock gate was closed throughout reset, so the register was never
clocked while reset was asserted either.

The unit clock gates now stay open while ``rst_dsp_sync_n`` is low.
In the chip this changes nothing, because the reset is asynchronous, but every
register behind the gates is then clocked through its reset in simulation from
any start state.
All seven runs passed after the change.
