Release 1.0
===========

Release 1.0 of ``crx`` is the layout of run 10: the whole block at
``FFT_WIDTH`` 11, built by ``make finish`` in a clean clone with the flow files
of commit ``a7af976`` and the RTL frozen at commit ``a44fcc3``, with the
hand-off views in ``views/`` made from it by ``make views``.
The release run is ``make signoff-run SIGNOFF_FLAGS=--release`` in that clone
at commit ``d1cbb88``, whose sign-off record (``runs/signoff.csv``) came from
the run before it, by group, with ``--record``.

Verdict
-------

The release run took 50 minutes (``SIGNOFF_FLAGS=--release`` in the clean
clone at commit ``d1cbb88``)::

   SIGNOFF FAIL crx (not signed off): 30 passed; failed: clocks, electrical;
   not applicable: frozen, levels

Under the release bars an open item fails, and the two failed checks hold
exactly the four rows of ``signoff/pending``: the ``clk_dsp`` port skew at ss,
the slew of three output ports at ss (one at typical), and the fanout of one
``rx_clk`` leaf. Every other check passed, DRC (42 minutes in the kit's deck),
LVS, routing, antennas, slack in both modes at every corner, IR drop, power,
the function checks on the RTL and both netlists, ``rebuilt`` (all nine
committed views equal the built ones), ``faults`` (the six own checks each
caught their planted defect) and ``record`` (the figures within 2% of
``runs/signoff.csv``).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, top ``crx``
     - ``rtl/``
   * - reference model, testbench and cases
     - ``model/``, ``tb/``, ``tests/``
   * - constraints for ``func`` and ``shift``
     - ``constraints/``
   * - flow settings and hook scripts, ECO stage
     - ``flow/``
   * - own checks, reports and picture scripts
     - ``scripts/``
   * - sign-off configuration, locked limits, open items
     - ``signoff/``
   * - specification, interface, design review, integration notes
     - ``doc/``
   * - hand-off views and checksums ("crx hand-off views")
     - ``views/``
   * - run table, run records, sign-off record, pictures
     - ``runs/``

Figures
-------

.. list-table:: Run 10
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells
     - 49,203 synthesized, 7 of them SRAMs
     - sign-off ``size``
   * - standard-cell area
     - 448,220 um2
     - sign-off ``placement``
   * - die and core
     - L of 4.816 mm2 and 4.708 mm2 (bounding boxes 6.421 and 6.310 mm2)
     - sign-off ``placement``, ``goals``
   * - utilization
     - 44.99% at the floorplan, 47.8% routed
     - flow synthesis, ``make check-floorplan STAGE_DB=6_final.odb``
   * - wire length
     - 1.88 m on met1 to met4
     - sign-off ``routing``
   * - power on the workload
     - 37.1 mW
     - sign-off ``power``
   * - static IR drop
     - 0.11% on ``VDD`` and on ``VSS`` (1.9 and 2.0 mV worst)
     - sign-off ``ir``
   * - loop latency
     - 321 cycles against 360
     - sign-off ``bench``, workload run

.. list-table:: Worst setup and hold slack, extracted (sign-off ``slack``, ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst setup path
   * - ``func``
     - ss_100C_1v60
     - +0.584
     - +0.373
     - u_fft.count[3]/Q to u_fft.u_stage3.genblk1.fixed.im_op[11]/D
   * - ``func``
     - tt_025C_1v80
     - +3.003
     - +0.152
     - u_combiner.u_bank1.u_macro/dout0[25] to u_combiner.s3_word[25]/D
   * - ``func``
     - ff_n40C_1v95
     - +3.830
     - +0.067
     - u_combiner.u_bank1.u_macro/dout0[25] to u_combiner.s3_word[25]/D
   * - ``shift``
     - ss_100C_1v60
     - +18.237
     - +0.373
     - u_combiner.u_bank1.u_macro/dout0[25] to u_combiner.s3_word[25]/D
   * - ``shift``
     - tt_025C_1v80
     - +20.382
     - +0.152
     - u_combiner.u_bank1.u_macro/dout0[25] to u_combiner.s3_word[25]/D
   * - ``shift``
     - ff_n40C_1v95
     - +21.210
     - +0.067
     - u_combiner.u_bank1.u_macro/dout0[25] to u_combiner.s3_word[25]/D

.. list-table:: Clock insertion delay and skew at the registers and macro pins (``make clock-report``, flow extraction, ns)
   :header-rows: 1

   * - Domain
     - ss
     - skew at ss
     - ff
     - skew at ff
   * - ``clk_dsp``
     - 3.954 to 4.892
     - 0.938
     - 1.559 to 1.898
     - 0.339
   * - ``clk_bus``
     - 4.292 to 4.344
     - 0.052
     - 1.636 to 1.662
     - 0.026
   * - ``rx_clk``
     - 1.085 to 1.132
     - 0.048
     - 0.431 to 0.455
     - 0.024
   * - ``clk_slp``
     - 1.264 to 1.276
     - 0.012
     - 0.489 to 0.497
     - 0.007

Misses
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``clk_dsp`` port registers near the mean arrival (sign-off ``clocks``)
     - 0.543 ns against 0.5 at ss, 2 of 211 registers
     - the combiner branch ends 0.3 to 0.5 ns after the other two once routed, while the balance used placement parasitics
   * - slew at three output ports (sign-off ``electrical``)
     - ``scan_out[2]`` 1.06 ns and ``pm_stop_ack`` 0.98 ns against 0.75 at ss, ``scan_out[2]`` 0.78 ns at typical
     - the flow's constraints put no load on outputs, sign-off puts 10 fF
   * - fanout of one ``rx_clk`` leaf (sign-off ``electrical``)
     - 22 against 20
     - the stock tree builder's clustering for ``rx_clk``
   * - clock insertion delay, ``clk_dsp`` and ``clk_bus``
     - 3.95 to 4.89 ns against 3.5 +/- 0.3 at ss
     - two clock gates, a port buffer and six ``clkbuf_16`` levels over the datapath's 1.7 mm spread
   * - ``clk_dsp`` skew at ss
     - 0.94 ns against 0.6
     - as for the port registers
   * - ECO stage
     - did not converge (runs 11 and 12)
     - untouched nets shorting with rerouted ones, and pins that lose their access points
   * - surviving mutants
     - 2 of 30 and 2 of 20
     - no bench run tells them apart yet

Views
-----

The committed views, each checked by ``make views-check`` and compared by the
release run's ``rebuilt`` check with the ones built from the layout:

::

   2709e05140a4a64789214cb3adaf7586a057e22ec4214c978ad6e2e639d1dd32  crx.lef
   7473906bdadf5f88df0baab48a39deead58458990e7cf31e1ad9a5b35b82bd2d  crx_pins.csv
   8640f455073e6610ab49d54d718ed4d00e2a6cb0f5b4af96dfbde688828da831  crx_func.sdc
   8b02b02de69c34d352bb352f7e80c1b99681a620099c7415b0ce138934316379  crx_shift.sdc
   63c5f624fe6f226f8d137d3c562b25f07e3e7d8247cb4c9f305da2628a3d651a  crx_ss_100C_1v60.lib
   9dcb304feb336a3f6718d3cfc410b56f00f335f5b5e842ec92bdc0d952a7170e  crx_tt_025C_1v80.lib
   48ac78d3a2f9c048d82360b40bab3e0af462ffe825690c80200eb195fbf798ee  crx_ff_n40C_1v95.lib
   29e5bae6ae0feb2f41aaf1abc8802ae5655d78d825999349952d59e69cfcd616  crx_arcs.rst

The GDS, the netlists and the SPEF are not committed; ``views/SHA256SUMS``
holds their checksums as built:

::

   c4172ee7f9406eda6e0403d90534e952db6cafcf72b45f94cd6f7827575db2ee  crx.gds.gz
   48d6bbc2ef624ec1d3d48afec25f564edede56d2c75c4db19862cba63acfd546  crx.v
   e860a6a029c3a55558ff21f2ee47e87e28b0fbe53b328dd9286d6b6ecb54654e  crx.pg.v
   39c254f89dffeffd59b66fa45f8fcc81261c70d2148eb4a58f7b2fa87cc0d289  crx_ss_100C_1v60.spef
   b949a3d10d8687be901adcd483d60b4bb52efb7b96df5b92b82c6e6b058cbed8  crx_tt_025C_1v80.spef
   00a391d58a183ff172c455a3129b95bbe81af6dd3f381d5d0d956fc692bba55d  crx_ff_n40C_1v95.spef
