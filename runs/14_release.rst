Run 14: release 1.1 from a clean clone
======================================

A clean clone of commit ``732933c`` (release 1.1) into an empty build folder, placed where the locked limits are found,
then ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, ``make views views-check`` with the floorplan, route and slack
checks of CI, the ECO check's fault script and the SDC's bad copies, without ``--record``. ``make signoff`` took 56
minutes, the views and their read-back 1.5 more.

The build
---------

The clone rebuilt release 1.0's routed database from ``rtl/`` and the layout scripts, passed the base check, and ran
the ECO stage on it. Every layout file equals that of runs 12 and 13:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - release 1.0 routed DEF, ``build/flow/5_route.def``
     - ``e8973896753f59a8…`` (as runs 04 to 11)
   * - release 1.0 routed netlist
     - ``43c9108ff365d8fe…`` (as runs 04 to 11)
   * - release 1.1 routed DEF, ``build/eco/flow/5_route.def``
     - ``f26bceb8de8ce40a…``
   * - release 1.1 routed netlist
     - ``6990397c8743683f…``
   * - release 1.1 GDS
     - ``507c1c64fba9b820…``

The ECO check passed with 3 cells added, 9 nets with changed wires and 240.57 µm of wire added. The equivalence checker
proved the ECO's routed netlist equal to the patched RTL with every x of the reference free. The router's checks and
the slack check passed on both layouts (0 violations, 0 antenna nets, 0 unrouted nets, +0.907 and +0.075 ns), and
the floorplan check passed.

The sign-off
------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 216 s
   PASS  slack        39 of 39 items passed, 714 s
   PASS  equiv        6 of 6 items passed, 556 s
   PASS  frozen       6 of 6 items passed, 1225 s
   PASS  rtl          7 of 7 items passed, 2412 s
   PASS  lvs          10 of 10 items passed, 2523 s
   PASS  mutants      2 of 2 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 2885 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 68 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS scar-eco: 32 passed; not applicable: rebuilt, levels
   SCAN PASS: 16 chains
   build/eco/synth/scar.v: RESET PASS: 21 control outputs known
   build/eco/flow/5_route.v: RESET PASS: 21 control outputs known

``lock`` compared the locked limits. ``record`` compared the figures that run 13 wrote and found each within its
bound. The planted mutant of the new CONFIG term failed the bench, so ``faults`` passed. The outline goal passed at
4.8969e+06 µm². Setup slack is +0.496 ns (func, slow), hold +0.071 ns (fast), power 60.1 mW and the static drop
0.080%, all as in release 1.0. The frozen check gave ``cells_added=3 cells_moved=0 cells_resized=0
nets_rerouted=9``. The bench took 46 s of Verilator time in this run, against 34 s in run 13 on a less loaded
machine.

Reports and views
-----------------

``make reports`` on the ECO layout gave the stall reports of release 1.0 line for line (README, Stall analysis). The
views were rebuilt from the ECO layout and read back. The pins, labels and sizes agreed as in run 10 (383 signal pins,
385 GDS labels, 2,885.27 × 1,697.22 µm). Each mode's SDC was read alone at both corners and matched the block's
constraints (2 clocks, 4 uncertainties and 1,516 port delays on 379 ports a mode). ``tests/bad_sdc.sh`` ended with
``6 passed, 0 failed``: every bad copy failed the read-back. ``tests/eco_check_faults.sh`` ended with ``ECO CHECK
FAULTS PASS``: the moved-cell, rerouted-net, self-compare, cut-DEF and bad-repair copies each failed the ECO check.

Not run
-------

The kit's extra DRC rules (``extra_rules = false``) and the density rules were not run on this GDS.
