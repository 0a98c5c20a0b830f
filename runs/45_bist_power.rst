Run 45: the self-test's own power
=================================

``signoff run signoff/scar_bist_power.toml --only power,ir -j 2`` on run 43's layout. The configuration includes
``signoff/scar.toml`` and points the power check at the bench run whose added test starts a self-test on good RAMs
(``test=bypass,seed=12,then=bist``), within the window from the figure ``bist_start_ns``, printed before the START
write, to ``bist_end_ns``, printed when ``irq`` has risen after DONE. The window is 69.0 µs: the test's 10,333
cycles (68.9 µs) and the APB transfers at its ends. It is measured once, by the power check's method, at the typical
corner; it is not a limit. A first try named the run ``test=bypass`` alone, which the command refused as no run of
the bench.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 2281 s
   total 183 mW on the run test=bypass,seed=12,then=bist, mode func, corner typ_1p20V_25C
   drop/VDD 0.10708 % (at most 3), 1.28 mV at clkbuf_leaf_687_clk (2822.47, 249.757)
   drop/VSS 0.094333 % (at most 3), 1.13 mV at rebuffer6190 (2792.34, 1342.2)

==========================  ==============  =====================
Figure                      Self-test       Workload (run 43)
==========================  ==============  =====================
total                       183.0 mW        40.8 mW
RAMs (macro)                135.0 mW        3.4 mW
clock, sequential           17.8, 24.8 mW   15.1, 18.5 mW
combinational               5.3 mW          3.8 mW
energy of the window        12.6 µJ         n/a
static IR drop              0.107%          0.087%
==========================  ==============  =====================

Every RAM performs an access in every cycle of the march, and the RAMs draw three quarters of the total. The
static drop stays far under the 3% limit with the supply fed at every TopMetal1 strap; the chip's own feed decides
the real figure.
