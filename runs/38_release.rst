Run 38: release 1.5 from a clean clone
======================================

A clean clone of commit ``2623714`` into an empty build folder, placed where the locked limits are found, with an
empty home folder, then ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` without ``--record``, and ``make views
views-check``. ``make signoff`` started at 12:09:46 and took 2,176 s (36 minutes) from synthesis; the views and their
read-back took 1 minute more.

The build
---------

The clone rebuilt the layout from synthesis, and every layout file equals run 37's: routed DEF
``c510a1d5c4e9e952…``, routed netlist ``d0bc5ea6c2b35700…``, GDS ``af2c73c388c843e0…``. The command's worst paths
equal run 37's.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  bench        16 of 16 items passed, 794 s
   PASS  coverage     3 of 3 items passed, 843 s
   PASS  electrical   19 of 19 items passed, 897 s
   PASS  slack        39 of 39 items passed, 901 s
   PASS  power        4 of 4 items passed, 954 s
   PASS  rtl          7 of 7 items passed, 1016 s
   PASS  lvs          10 of 10 items passed, 1279 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  routing      6 of 6 items passed, 1526 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 156 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS scar: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

The other checks passed as in run 37. ``lock`` compared the limits, the bench and ``tests/cases`` with the locked
copies, and ``record`` the 27 figures of ``runs/signoff.csv`` that run 37 wrote. ``signoff/pending`` is empty, so
nothing was open. The figures equal run 37's: 40.261 mW on the workload, setup +0.276 ns, hold +0.023 ns, IR drop
0.065%, coverage 98.6% and 97.6%, mutants 93.3% and 80.0%, 91,048 synthesized cells.

Worst paths
-----------

.. code-block:: text

   func, setup, slow_1p08V_125C: slack +0.276 ns
     Startpoint: u_subtract.pair_select[3]$_DFFE_PP0P_
     Endpoint:   u_subtract.pair_sum_q[31]$_DFF_P_
   func, hold, fast_1p32V_m40C: slack +0.023 ns
     Startpoint: apb_pwdata[26] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.wdata_q[26]$_DFF_P_
   shift, setup, slow_1p08V_125C: slack +26.110 ns
     Startpoint: scan_in[15] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.prdata_q[9]$_DFF_PP0_
   shift, hold, fast_1p32V_m40C: slack +0.023 ns, the same path as in func

The worst RAM read is that of run 37, on the same layout: +0.430 ns from lane 10's bank to its ``read_q[11]``, and
+0.434 ns from the coefficient RAM to ``word0_q[14]`` (``make slack-classes`` with the command's slow-corner
extraction, run 41).

The bench
---------

The ``workload`` run prints the same lines as in run 37: the refit is done at cycle 41,981, 34,895 cycles after its
train's last input beat, and 10 frames are checked with none lost. Frame 9 is the frame checked against the refitted
set.

Views
-----

.. code-block:: text

   Signal pins: 383 (202 input, 181 output), 364 of them bits of 7 buses, compared by name and direction between
     the LEF and 14 other readings
   GDS labels: 385 compared with the LEF pins by name, text layer and position
   Sizes: LEF 2885.27 x 1697.22 um, DEF die 2885.27 x 1697.22 um, GDS box 2885.27 x 1697.22 um
   Result: PASS
   func: 2 clocks (clk 6.666700 ns, pclk 20.000000 ns), 4 uncertainties, 1516 port delays on 379 ports, ...,
     compared at slow and fast
   shift: 2 clocks (clk 40.000000 ns, pclk 40.000000 ns), ..., compared at slow and fast
   Result: PASS

Not run: the kit's extra DRC rules (run 40 ran them on this GDS) and metal density.
