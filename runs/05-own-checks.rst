Own checks: reset, scan and supplies
====================================

Three checks of the project's own were added and each was seen to fail once on
a bad input.

``scripts/check_reset_x.sh`` simulates the RTL in Icarus with the kit's cell
models, holds every reset for its minimum length and requires that no control
output is unknown afterwards.
It passes::

   RESET X PASS control outputs after reset: 00000110001000000000000000

With the ``clk_dsp`` reset left out (``+skip_dsp_reset``) the decoder outputs stay
unknown and it fails::

   RESET X FAIL control outputs after reset: xxxxx110001000000000000000

``scripts/check_scan.sh`` writes the placed netlist of the ``base`` variant,
traces each chain from ``scan_in`` to ``scan_out`` through the scan data pins and
the port buffers, and shifts a pseudo-random pattern through all eight chains
with the 20 MHz scan clock on every clock port, ``test_mode`` and ``scan_en`` high.
It took 2 minutes 51 seconds and passed::

   SCAN PASS 8 chains of 754 755 754 755 755 241 219 39 flip-flops

With every expected length one too long (``+length_offset=1``) it fails with 4,160
mismatches.

``scripts/check_supply.tcl`` requires every supply pin on a net, each supply net
in one piece and a legal placement.
On the global-placement database it failed, because the placer's timing
buffers are connected to the supplies only at detailed placement::

   FAIL supply_pins: 20972 supply pins without a net

On the detailed placement it passes, so the flow in CI now runs through
detailed placement.

Faults in the sign-off run
--------------------------

Each own check has a ``[[fault]]`` entry in ``signoff/crx.toml``.
The sign-off command runs the check on a clean copy of the project and its
build, where it must pass, and on a copy with the defect planted, where it must
fail and print the text listed under ``says``.
RTL defects are planted by a patch, and layout defects by a script in
``tests/faults`` (or ``flow/fault_macro.tcl``) that edits the copy's
``6_final.odb`` of the variant.

.. list-table:: Own-check faults
   :header-rows: 1

   * - Fault
     - Defect
     - Check
     - Failure
   * - ``reset_left_out``
     - the decoder queue's entry count left out of the ``clk_dsp`` reset
     - ``make reset-x``
     - ``dec_valid`` unknown after reset
   * - ``scan_enable_low``
     - the scan enable of ``u_fft.count[2]`` on a tie cell instead of ``scan_en``
     - ``make scan``
     - chain 3 unknown from cycle 755, 547 mismatches
   * - ``clock_leaf_delay``
     - four ``clkdlybuf4s50_2`` cells ahead of the first leaf buffer of the ``clk_dsp`` datapath tree
     - ``make clock-report``, ``func`` at ff
     - ``clk_dsp`` skew 1.574 ns against 0.6
   * - ``macro_in_channel``
     - combiner bank 1 moved 40 um into the cross channel
     - ``make check-floorplan``
     - banks 0 and 1 111.80 um apart against 140
   * - ``supply_pin_open``
     - ``VPWR`` of the root clock gate disconnected
     - ``make check-supply``
     - 1 supply pin without a net
   * - ``gate_without_latch``
     - ``crx_clock_gate`` as an AND of the clock and its enables, without the latch
     - ``make pulse-rtl``
     - 64 failures, with pulses down to 0 ns

``signoff run signoff/crx.toml -D variant=v4 --only lock,faults`` caught all
six in 410 s, with every check passing on the clean copy.
Most of that time is the two scan simulations of about three minutes each.

The clock report is run in ``func`` at ff alone, because the clean layout fails
at ss (open item).
The layout checks read ``6_final.odb`` and the RTL checks read the RTL at
``FFT_WIDTH`` 11.
``make scan-fault``, ``make clock-report-fault`` and ``make check-supply-fault``
plant the same defects into a database under ``build/``.
``make reset-x-fault`` and ``make pulse-fault`` still hold ``rst_dsp_n`` high
and substitute the gate model.

The reset fault first passed.
The testbench's vector of control outputs was 26 bits wide for 27 bits, so
``dec_valid`` and ``dec_last`` were cut off and never judged.
It is now 27 bits wide, and the clean RTL passes::

   RESET X PASS control outputs after reset: 000000110001000000000000000
