Run 17: release 1.2's sign-off with --record
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ``f104ae8``, the layout of run 15c, beside run 18. It took
53 minutes. The first attempt, on the layout before the tie nets were renamed, stopped in the command's netlist
reader:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 52 s
     error run: yosys exited with 1: .../layout/final.v:474332: ERROR: Cannot add cell `\spare_00_tie_high_1'
     because a signal with the same name was already created at .../layout/final.v:106533.7-106533.26!

Each spare tie net had its tie cell's name. The nets now end in ``_net``, and the run was started again on the
renamed layout.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 162 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 473 s
   PASS  slack        39 of 39 items passed, 483 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  ir           2 of 2 items passed, 1597 s
   PASS  rtl          7 of 7 items passed, 2383 s
   PASS  mutants      2 of 2 items passed, 2600 s
   PASS  drc          3 of 3 items passed, 2677 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 2896 s
   PASS  faults       1 of 1 items passed, 141 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scar: 30 passed; not applicable: frozen, rebuilt, levels, record
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

The planted fault (REVISION at 1) failed the bench, as the ``faults`` check requires. Before the command ran, the
equivalence checker proved the routed netlist equal to the RTL (EQUIVALENT), the spare report passed (every kind
within 145.3 µm) and the spare netlist check passed (revision 2 read from the tie cells, 132 modules).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Release 1.2 (run 17)
   * - Setup slack, func, slow
     - +0.496 ns
     - +0.386 ns
   * - Hold slack
     - +0.071 ns
     - +0.042 ns
   * - Power on the workload
     - 60.13 mW
     - 62.57 mW
   * - Placed cells, cell area
     - 118,908, 2.040 mm²
     - 120,954, 2.067 mm²
   * - Static IR drop, VDD
     - 0.080%
     - 0.095%
   * - Wire length
     - 7.925 m
     - 7.947 m
   * - Timed endpoints
     - 83,246
     - 84,302
   * - Coverage, mutants
     - 98.6% / 97.5%, 96.7% / 85.0%
     - 98.6% / 97.5%, 96.7% / 85.0%
   * - Port register skew, clk slow (the command)
     - n/a
     - 0.099 ns (limit 0.5)

Setup and hold are lower than in release 1.1 because the block was placed anew with 2,376 spare cells among the logic
and 1,421 more buffers from the capacitance margin (run 15c); both stay over the bars. Power rose by 2.4 mW with the
264 spare flops on the clock tree, the larger tree and those buffers. The 25 figures replaced release 1.0's rows named
``scar`` in ``runs/signoff.csv``.
