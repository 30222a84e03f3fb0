Run 1 and 2: adder mapping at synthesis
=======================================

The first placement of the full design (variant ``w12``) missed ``clk_dsp`` by
almost 10 ns at ss.
The resizer report after placement read::

   tns max -2153.12
   wns max -9.97

The worst path ran from ``u_estimator.integral[0]`` to ``u_estimator.corr_word[31]``
through 18 ``sky130_fd_sc_hd__fa_1`` and ``ha_1`` carry stages of about 0.93 ns
each, 21.91 ns of arrival against 11.94 ns required.
The flow's stock ``ADDER_MAP_FILE`` maps every adder to a ripple chain of the
kit's full-adder cell, so the 32-bit loop filter add, which the RTL does in one
cycle, became a 32-stage chain.

Synthesis was changed to ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS = -noabc`` (variant ``w12f``), so that ABC maps the adders as
parallel-prefix logic.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells at synthesis
     - WNS after placement (ns)
     - TNS (ns)
   * - ``w12``
     - 35,684
     - -9.97
     - -2153
   * - ``w12f``
     - 49,139
     - +1.32
     - 0

The new recipe costs 38% more cells but almost no area (0.313 against 0.314 mm2
of standard cells), because ABC's area script uses many small cells.
The count is therefore 40% over the planned 35,000.
``FFT_WIDTH`` = 11 gives 47,262 cells, which is nearer the plan but still 35%
over it.
The block stays at 12 for now, because the exponent test was sized for 12-bit
bins and would need a longer run at 11.

The placed slack of run 2 was read again in OpenSTA with both modes' SDCs and
placement parasitics: +1.32 ns setup and +0.14 ns hold in ``func``, +19.41 ns
and +0.17 ns in ``shift``.
The clock tree, routing and extracted parasitics have not been run on this
variant.
