Run 49: release 1.7's release run
=================================

A clean clone of ``b0b2260`` at ``/work/scar_release``, where the locked limits are found, with an empty HOME and an
empty build folder: ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, then ``make views views-check THREADS=8``.
No ``--record``. It took 74 minutes to the end of the planted-fault runs and 75 with the views.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        39 of 39 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 2814 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 395 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS scar: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

``signoff/pending`` is empty, so nothing was open under ``--release``. The 28 planted-fault runs (seven faults on the
RTL in two simulators and on both netlists) passed. The synthesized netlist, the routed DEF (``1d0732e99d71eb34…``),
the routed netlist and the GDS (``7fbac6e38b21af6c…``) are byte for byte run 48's, so runs 50 and 51 describe this
layout. Figures as run 48: setup +0.163 ns, hold +0.035 ns, power 41.196 mW, IR 0.136%, 126,532 placed cells.

Views
-----

::

  Read warnings: abstract.log 5, gds.log 0, timing_fast.log 0, timing_netlist.log 0, timing_pg_netlist.log 0,
    timing_sdc_func_fast.log 0, timing_sdc_func_slow.log 0, timing_sdc_shift_fast.log 0, timing_sdc_shift_slow.log 0,
    timing_shift_fast.log 0, timing_shift_slow.log 0, timing_slow.log 0
  Result: PASS
  func: 2 clocks (clk 6.666700 ns, pclk 20.000000 ns), 4 uncertainties, 1516 port delays on 379 ports, 2 case values,
    6 exceptions, 48 data checks, 383 loads, 202 driving cells, 2 derates, compared at slow and fast
  shift: 2 clocks (clk 40.000000 ns, pclk 40.000000 ns), ... 6 exceptions, 0 data checks, ...
  Result: PASS

The functional SDC was read at both corners without a warning, with its 48 data-check lines (two edges of each of
the twelve pins, setup and hold) and every exception of the block's constraints. The router's five warnings on the
abstract are those described in *SCAR integration notes*.
