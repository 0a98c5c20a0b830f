Run 19: release 1.2 from a clean clone
======================================

A clean clone of commit ``a3d1e20`` (release 1.2) into an empty build folder, placed where the locked limits
are found, then ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and ``make views views-check``, with the floorplan,
route and slack checks of CI, without ``--record``. ``make signoff`` took 55 minutes, the views and their read-back
2 more.

The build
---------

The clone rebuilt the layout from synthesis, and every layout file equals that of run 17:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - routed DEF, ``build/flow/5_route.def``
     - ``c6f4d140e6a2911d…`` (as ``eco/base.sha256``)
   * - routed netlist
     - ``7a9470a06df7ac17…``
   * - GDS
     - ``f4ea40134f18d51a…`` (as run 18)

The clock, stall and spare reports and the spare netlist check equal run 17's byte for byte. ``make eco`` stopped with
its note, since ``eco/`` holds no change file.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 561 s
   PASS  slack        39 of 39 items passed, 582 s
   PASS  drc          3 of 3 items passed, 2639 s
   PASS  rtl          7 of 7 items passed, 2646 s
   PASS  mutants      2 of 2 items passed, 2761 s
   PASS  lvs          10 of 10 items passed, 2779 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 64 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS scar: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

Every figure equals run 17's: setup +0.386 ns, hold +0.042 ns, 62.57 mW, 94,634 synthesized cells, wire length
7.947 m, and the bench's workload figures (10 frames and 160 beats bit-exact, ready low in 33.4% of cycles, no frame
lost, beat latency 11, frame latency 1,031, refit 34,894 cycles × 1 lane).

Views
-----

``make views views-check`` passed: 383 signal pins (202 inputs, 181 outputs) agreed between the LEF and 14 readings
of the other views, the shift views held the scan arcs of all 16 chains (15 on clk, 1 on pclk) at both corners, 385
GDS labels matched their LEF pins, and each mode's SDC, read alone at both corners, equalled the block's constraints.
The floorplan check passed 50 of 50, and the route and slack checks of CI found no router violation, no antenna or
unrouted net and no negative slack.
