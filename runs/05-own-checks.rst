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
