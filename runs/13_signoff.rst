Run 13: sign-off of the ECO layout with ``--record``
====================================================

``signoff run signoff/scar_eco.toml -j 8 --record`` in the working copy on commit ``55f6ef6``, on the layout of run 12,
then the scan shift and four-state benches. The command took 40 minutes.

The configuration has release 1.0's limits and a frozen table that holds the ports, the clock tree, the placement, the
pins, the pin order and the outline to release 1.0's DEF. Its own goals allow no moved and no resized cell, at most
20 added cells and at most 20 rerouted nets. The design it reads is the patched copy of the RTL and the testbench, and
its reference netlist is the synthesis of the patched RTL.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 139 s
   PASS  slack        39 of 39 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  frozen       6 of 6 items passed, 981 s
   PASS  coverage     3 of 3 items passed, 1018 s
   PASS  gatesim      24 of 24 items passed, 1073 s
   PASS  rtl          7 of 7 items passed, 2091 s
   PASS  lvs          10 of 10 items passed, 2121 s
   PASS  routing      6 of 6 items passed, 2169 s
   PASS  mutants      2 of 2 items passed, 2348 s
   PASS  drc          3 of 3 items passed, 2394 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scar-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN PASS: 16 chains
   build/eco/flow/5_route.v: RESET PASS: 21 control outputs known

The frozen check found no change in any item it holds, and gave ``cells_added=3 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=9``. It does not count fill.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (this run)
   * - setup slack, func, slow
     - +0.496 ns
     - +0.496 ns
   * - hold slack, fast
     - +0.071 ns
     - +0.071 ns
   * - synthesized cells
     - 94,356
     - 94,501 (patched RTL)
   * - cells in the design (size check)
     - 86,552
     - 86,697
   * - wire length
     - 7.925 m
     - 7.925 m (+240.6 µm)
   * - power on the workload
     - 60.1 mW
     - 60.135 mW
   * - die area
     - 4.8969 mm²
     - 4.8969 mm²
   * - mutants caught
     - 96.7% and 85.0%
     - same survivors (8, 90, 97, 106)

The synthesized cell counts differ because the patched RTL is synthesized anew for the reference. The layout keeps
release 1.0's netlist with the three ECO cells. The sign-off's random draw of mutants held none on the new CONFIG
term, so that term's mutant (REVISION at 0) was added as a planted fault afterwards, on commit ``732933c``. Run alone
with ``--only faults``, the bench caught it: ``BENCH FAIL register: after power-up reset: CONFIG is 0x00000001,
expected 0x00000101``.

The 25 figures were written to ``runs/signoff.csv`` under the name ``scar-eco``, beside release 1.0's under
``scar``, and run 14 compared them.
