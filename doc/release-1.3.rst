Release 1.3
===========

Release 1.3 of ``crx`` is the layout of run 22: the whole block at
``FFT_WIDTH`` 11 with the RTL frozen at commit ``6e51741``, flow variant
``base-eco``.
Its synthesis, floorplan and placement come from run 21, a clean clone of
``6e51741``; its clock tree, routing and GDS from commit ``01ee00d``; and its
ECO (``make eco``) from commit ``f5c4b34`` (run record "Runs 20 to 22").
Its hand-off views in ``views/`` were made from it by ``make views`` and
committed in ``e4fbedc``.

Against release 1.2 it mends five RTL faults (design review, cases D1 to D5),
corrects the interface, the specification and the integration notes, and
brings every ``clk_dsp`` and ``clk_bus`` sink into the insertion window of
3.25 to 3.75 ns at ss on sign-off's extraction (case F11).

Verdict
-------

The whole sign-off run, ``make signoff-run FLOW_VARIANT=base-eco
SIGNOFF_FLAGS=--record`` in the clone of run 22 at commit ``e4fbedc``, took
31 minutes and wrote ``runs/signoff.csv`` (committed in ``4c3f7d5``)::

   SIGNOFF PASS crx: 31 passed; not applicable: frozen, levels, record

Setup +0.303 ns (ss, ``func``), hold +0.044 ns (ff, with 0.15 ns of pin skew
between ``clk_dsp`` and ``clk_bus``), IR drop 0.11%, power 38.6 mW on the
workload, clock-pin slew 120.2 ps at typical.
The own checks (``make own-checks FLOW_VARIANT=base-eco``) passed on run 22
with the ECO of ``255ee28``, one antenna diode and its rerouted nets short of
this layout, and ``make clock-report`` and ``make clock-power`` passed on this
layout itself.

The release run (``SIGNOFF_FLAGS=--release``) has not been made, so release
1.3 is not tagged.
Two earlier whole runs on run 22 failed and led to the ECO's last two steps
(run record "Runs 20 to 22"): the first on ``clocks`` (two sinks of one leaf at
160.56 ps of clock slew at typical), the second on ``antenna`` (one net that
the ECO had routed again).

Changes from release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (run 17)
     - Release 1.3 (run 22)
   * - subframes missed in a gap (D1)
     - not counted in ``j``; later subframes combined one slot early
     - counted, from the gap timer's subframe index
   * - loop at split decisions (D2)
     - swings to 10 to 18 times the offset at some carrier phases
     - within 1.5 to 2 times the offset at all 16 phases tried (model sweep)
   * - register write at a bus reset (D3)
     - performed one edge after acceptance, lost to ``rst_bus_n``
     - performed on the accepting edge, response in the next cycle
   * - catch-up under a new ``P`` (D4)
     - one period short
     - counted from the anchor
   * - ``rst_dsp_n`` alone (D5)
     - could set ``IRQ_STATUS`` bit 0 and split the power state
     - neither; ``pm_stop_ack`` on the eighth ``clk_dsp`` edge
   * - ``clk_dsp`` insertion at ss, sign-off's extraction, without derates
     - 3.102 to 3.700 ns
     - 3.322 to 3.734 ns
   * - synthesized cells
     - 49,203
     - 50,180
   * - detailed routing
     - three passes of 64 iterations, 2 hours 14 minutes
     - 10, 5, 4 and 3 iterations, 39 minutes

Not in this release
-------------------

``make signoff`` has not run as one command in a clean clone (design review,
case F15), and the other items under Open items in the README stand.
