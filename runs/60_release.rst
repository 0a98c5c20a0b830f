Run 60: release 1.9's release run
=================================

A clean clone of ``1bb5886`` at ``/work/scar_release``, where the locked limits are found, with an empty HOME and an
empty build folder: ``make signoff THREADS=8`` without ``--record``, then ``make views views-check THREADS=8``. The
area goal is pending, so the run goes without ``--release`` and must end in SIGNOFF OPEN with that goal alone open.
It ran on eight of the fifteen cores beside a CI dry run on the other seven.

.. code-block:: text

   OPEN  goals        10 of 11 items passed, 0 s
           fail cell_area_um2: 2.1361e+06 (at most 2.0919e+06) [open: release 1.9 places 2,136,070 um2 ...]
   PASS  faults       2 of 2 items passed, 517 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF OPEN scar (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

Every check passed but the cell-area goal, and ``record`` compared 37 figures with run 59's. The 28 planted-fault
runs passed. ``make signoff`` took 79 minutes. The synthesized netlist (``2895240248e7cba4…``), the routed DEF
(``0bebbdd3d5d4b364…``), the routed netlist (``3da9906be8f6f588…``) and the GDS (``c99e536216c93a6f…``) are byte for
byte those of runs 58b and 59, so run 59's figures and reports describe this layout.

``make views views-check`` built the views and read them back in 69 s:

::

  Read warnings: abstract.log 5, gds.log 0, timing_fast.log 0, timing_netlist.log 0, timing_pg_netlist.log 0, ...
  Result: PASS
  func: 2 clocks (clk 6.666700 ns, pclk 20.000000 ns), 4 uncertainties, 1516 port delays on 379 ports, 2 case values,
    6 exceptions, 48 data checks, 383 loads, 202 driving cells, 2 derates, compared at slow and fast
  Result: PASS

The five warnings on the abstract are the router's, as in release 1.8 (*SCAR integration notes*).

CI
--

A CI dry run of ``1bb5886`` (a clean clone, an empty HOME, ``.ci/run``) passed in 2,460 s on seven cores beside this
run (release 1.8's on all cores: 1,779 s). Its flow built the same routed DEF at eight threads, and its mutant step
took 1,440 s of that.
