Run 55: release 1.8's release run
=================================

A clean clone of ``d1be5ac`` at ``/work/scar_release``, where the locked limits are found, with an empty HOME and an
empty build folder: ``make signoff THREADS=8`` without ``--record``, then ``make views views-check THREADS=8``.
The area goal is still pending after the attempts of run 53, so the run goes without ``--release``, as the release's
plan says for a missed target, and must end in SIGNOFF OPEN with that goal alone open.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  goals        10 of 11 items passed, 0 s
           fail cell_area_um2: 2.1222e+06 (at most 2.0919e+06) [open: release 1.8 places 2,122,218 um2 ...]
   PASS  faults       2 of 2 items passed, 333 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF OPEN scar (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

Every check passed but the cell-area goal, which ``signoff/pending`` lists; the power, setup and hold goals passed,
and ``record`` compared 37 figures with run 54's. The 28 planted-fault runs (seven faults on the RTL in two simulators and on both netlists) passed. The run took 59 minutes. The synthesized netlist (``156e9d0d…``), the routed DEF
(``7c25160c83e3dacb…``), the routed netlist (``cfabdcf1…``) and the GDS (``65a899bd745f11ea…``) are byte for byte run
54's, so runs 56 and 57 describe this layout. Figures as run 54: cell area 2,122,218 µm², setup +0.422 ns, hold
+0.064 ns, power 39.201 mW, IR 0.065%, 118,900 placed cells.

Views
-----

``make views views-check`` built the views from the release's database and read them back in 53 s:

::

  Read warnings: abstract.log 5, gds.log 0, timing_fast.log 0, timing_netlist.log 0, timing_pg_netlist.log 0,
    timing_sdc_func_fast.log 0, timing_sdc_func_slow.log 0, timing_sdc_shift_fast.log 0, timing_sdc_shift_slow.log 0,
    timing_shift_fast.log 0, timing_shift_slow.log 0, timing_slow.log 0
  Result: PASS
  func: 2 clocks (clk 6.666700 ns, pclk 20.000000 ns), 4 uncertainties, 1516 port delays on 379 ports, 2 case values,
    6 exceptions, 48 data checks, 383 loads, 202 driving cells, 2 derates, compared at slow and fast
  shift: 2 clocks (clk 40.000000 ns, pclk 40.000000 ns), ... 6 exceptions, 0 data checks, ...
  Result: PASS

The router's five warnings on the abstract are those described in *SCAR integration notes*, as in release 1.7.

CI
--

A CI dry run of ``d1be5ac`` (a clean clone, an empty HOME, ``.ci/run``, which builds the same layout at eight threads)
failed after 1,587 s in ``make bist-enable-faults``: ``hold_margin: exit 0, expected to fail with 'hold slack'``.
That bad copy of the constraints sets a hold margin of 2.0 ns, meant to lie beyond the paths' slack at both corners;
release 1.8's worst ``A_BIST_EN`` hold at the slow corner is 1.62 ns over the 0.4 ns margin, so the copy left
+0.02 ns and the report passed. The copy now sets 3.0 ns (``71ccca9``) and fails with ``hold slack -0.762 ns at
slow``; the CI dry run of ``71ccca9`` passed in 1,779 s (release 1.7: 2,141 s), with ``make slack-classes`` on its
extraction (no endpoint within 0.1 ns) and the floorplan and slack-classes bad inputs.
