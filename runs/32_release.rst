Run 32: release 1.4 from a clean clone
======================================

A clean clone of commit ``4bdb876`` into an empty build folder, placed where the locked limits and the locked bench
are found, then ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` without ``--record``, and ``make views
views-check``. ``make signoff`` took 2,344 s (39 minutes) from synthesis, the views and their read-back 1 minute more.

The build
---------

The clone rebuilt the layout from synthesis, and every layout file equals run 31's: routed DEF
``17766e2346613799…``, routed netlist ``b6affa9a32380b57…``, GDS ``4320d14923a14303…``. The clock and stall reports
equal run 31's byte for byte.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  bench        16 of 16 items passed, 701 s
   PASS  coverage     3 of 3 items passed, 797 s
   PASS  electrical   19 of 19 items passed, 1060 s
   PASS  slack        39 of 39 items passed, 1071 s
   PASS  power        4 of 4 items passed, 1105 s
   PASS  rtl          7 of 7 items passed, 1262 s
   PASS  lvs          10 of 10 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1404 s
   PASS  routing      6 of 6 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 1862 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 215 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS scar: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

``lock`` compared the limits, the folded bench and ``tests/cases`` with the locked copies, and ``record`` the 27
figures of ``runs/signoff.csv`` that run 31 wrote. ``signoff/pending`` is empty, so nothing was open. The figures
equal run 31's: 35.084 mW on the workload, setup +0.326 ns, hold +0.036 ns, IR drop 0.083%, coverage 98.6% and
97.5%, mutants 90.0% and 80.0%, 117,873 placed cells.

The worst paths are run 31's: func setup at the slow corner +0.326 ns (``u_frame_buffer.read_half`` to
``u_gather.bcast_x[21]``), hold at the fast corner +0.036 ns in both modes (``apb_pwdata[6]`` to
``u_apb_bridge.wdata_q[6]``), shift setup at the slow corner +26.274 ns (``g_lane[4].u_gram_lane.din_q[31]`` to
``scan_out[10]``).

Views
-----

.. code-block:: text

   Signal pins: 383 (202 input, 181 output), 364 of them bits of 7 buses, compared by name and direction between
     the LEF and 14 other readings
   GDS labels: 385 compared with the LEF pins by name, text layer and position
   Sizes: LEF 2885.27 x 1697.22 um, DEF die 2885.27 x 1697.22 um, GDS box 2885.27 x 1697.22 um
   Result: PASS
   func: 2 clocks (clk 7.812500 ns, pclk 20.000000 ns), 4 uncertainties, 1516 port delays on 379 ports, ...,
     compared at slow and fast
   shift: 2 clocks (clk 40.000000 ns, pclk 40.000000 ns), ..., compared at slow and fast
   Result: PASS

Not run: the kit's extra DRC rules and metal density, as in every release.
