Run 44: release 1.6 from a clean clone
======================================

A clean clone of commit ``5d5cbf6`` into an empty build folder, placed where the locked limits are found, with an
empty home folder, then ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` without ``--record``, and ``make views
views-check``. ``make signoff`` started at 19:26:10 and took 4,059 s (68 minutes) with the planted-fault runs; the command's last
check ended 2,607 s after it started.

The build
---------

The clone rebuilt the layout from synthesis, and every layout file equals run 43's: routed DEF
``cc7ad40f80cb4a72…``, routed netlist ``113bc2edd9179c98…``, GDS ``1e84bfcc600e2b5e…``.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  crossings    6 of 6 items passed, 423 s
   PASS  bench        16 of 16 items passed, 497 s
   PASS  electrical   19 of 19 items passed, 983 s
   PASS  slack        39 of 39 items passed, 985 s
   PASS  coverage     3 of 3 items passed, 1467 s
   PASS  lvs          10 of 10 items passed, 1783 s
   PASS  power        4 of 4 items passed, 2036 s
   PASS  routing      6 of 6 items passed, 2065 s
   PASS  rtl          7 of 7 items passed, 2104 s
   PASS  gatesim      24 of 24 items passed, 2155 s
   PASS  ir           2 of 2 items passed, 2281 s
   PASS  mutants      2 of 2 items passed, 2537 s
   PASS  drc          3 of 3 items passed, 2607 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 373 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS scar: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

``lock`` compared the limits and ``tests/cases`` with the locked copies, and ``record`` the 37 figures of
``runs/signoff.csv`` that run 43 wrote. ``signoff/pending`` is empty, so nothing was open. The figures and worst
paths equal run 43's: 40.814 mW on the workload, setup +0.108 ns, hold +0.065 ns, IR drop 0.087%, coverage 98.8% and
98.0%, mutants 90.0% and 80.0%.

The planted RAM faults passed after the command: seven runs each on the RTL in the four-state simulator and in
Verilator, and on the synthesized and routed netlists, each caught with the right RAM, address and bit.

Views
-----

``make views`` wrote the views, and ``make views-check`` failed on its SDC read-back of the functional mode:

.. code-block:: text

   Warning 1551: build/views/scar_func.sdc line 797, 'u_coef_store.u_ram.u_ram/A_BIST_EN' is not a valid endpoint.
   Error: read_timing.tcl, 109 scar_func.sdc gave 12 warnings

The views' SDC carries the maximum delay of one period to the twelve ``A_BIST_EN`` pins. The pin has no timing arc
at the macro, so the static timer warns that it is no valid endpoint, though it still times the path, and the read-back fails
on any warning by design. The sign-off command's sdc, exceptions and constrained
checks accept the constraint (runs 43 and 44). The views check was not made to pass in this release; it stays open.

Not run: the kit's extra DRC rules and metal density, and the slack check at 128 MHz.
