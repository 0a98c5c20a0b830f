Run 07: whole sign-off after the lane-count runs
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ``b6e0a17``, on the same layout as run 06 (no stage
rebuilt), after the testbench took a case-folder option and ``make sim-lanes`` was added.

The first start of this run, on commit ``fd9b879``, failed at once. That bench passed the lane count to the top as a
parameter, which the sign-off command refuses, and the mutants could not build it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/parameters: 1 overrides of the design's parameters: tb/scar_tb.sv:45 scar #
   ERROR mutants      0 of 1 items passed, 311 s
           error run: the bench does not build: %Error-PINNOTFOUND: tb/scar_tb.sv:46:4: Parameter not found: 'SOLVER_LANES'

We stopped it, put the bench's top instance back on the default parameters, and let ``make sim-lanes`` simulate a copy
of the top file with the lane default changed. The restarted run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 208 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 1383 s
   PASS  mutants      2 of 2 items passed, 2712 s
   PASS  drc          3 of 3 items passed, 2939 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PASS scar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN PASS: 16 chains
   build/flow/5_route.v: RESET PASS: 21 control outputs known

Every figure of ``report.json`` equals run 06's but the bench's simulation time (42.4 s against 44.3 s), so
``runs/signoff.csv`` is unchanged. The same four mutants survive. What run 06 left unchecked is still unchecked.

A clean clone of ``b6e0a17`` with an empty home folder then ran ``.ci/run`` in 18 minutes and passed. Its flow rebuilt
the block from synthesis through detailed routing at the default thread count, and wrote a routed netlist
byte-identical to the one signed off here (sha256 ``43c9108f…``), with the same flow slack (+0.907 ns setup, +0.075 ns
hold).
