Run 10: release 1.0 from a clean clone
======================================

A clean clone of commit ``a8454df`` (release 1.0) into an empty build folder, then ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` and ``make views views-check`` with the floorplan, route and slack checks of CI, without
``--record``. The whole run took 53 minutes: synthesis, the flow to GDS and the equivalence of the routed netlist about
seven, the sign-off command 46, and the scan benches, the views and their read-back the rest.

Before the release
------------------

The testbench's workload run gained six FIGURE lines (frames and beats checked, ready-low and measured cycles,
the ready-low share, frames lost) on commit ``6dbb3b4``. ``signoff run --only lock,design,bench,coverage,mutants``
on that commit passed with run 08's coverage and mutant figures (the same four survivors) and showed the six new
figures as recorded ones, which ``runs/signoff.csv`` did not hold. ``signoff run --only bench --record`` then added
them (commit ``76a6b94``), so that this run compares them.

The build
---------

The clean clone rebuilt the block byte for byte: the routed netlist (sha256 ``43c9108ff365d8fe…``), the routed DEF
(``e8973896753f59a8…``) and the GDS (``e49882f165241d3b…``) equal those of runs 04 to 08, as do the stall and clock
reports. The equivalence checker proved the routed netlist equal to the RTL with every x of the reference free:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0; ...
   check_route: router violations 0
   check_route: antenna nets 0
   check_route: unrouted nets 0
   check_slack: worst max slack 0.907 ns
   check_slack: worst min slack 0.075 ns
   check_floorplan: 50 passed, 0 failed

The sign-off
------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 190 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 506 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 1339 s
   PASS  lvs          10 of 10 items passed, 2287 s
   PASS  rtl          7 of 7 items passed, 2738 s
   PASS  drc          3 of 3 items passed, 2750 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2778 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS scar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS: 16 chains
   build/flow/5_route.v: RESET PASS: 21 control outputs known

The ``lock`` check was not applicable: where the clone stood, the command found no locked copy of the limits to
compare with. In the working copy the same limits file passed ``lock`` in run 08 and in ``signoff lock``. The ``record`` check compared all 27 figures of ``runs/signoff.csv`` and found each
equal. The outline goal passed: 4.8969e+06 µm², between 4.892e+06 and 4.902e+06.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
   * - Setup slack, func, slow / hold slack, fast
     - +0.496 ns / +0.071 ns
   * - ``refit_lane_cycles``, the largest refit of all bench runs (``overrun`` run)
     - 35,445 (at most 51,600)
   * - Workload run: frames and beats checked, ready low, frames lost
     - 10 and 160; 13,194 of 39,450 cycles (33.4%); 0
   * - Lines, branches covered; mutants caught, first and control draw
     - 98.6%, 97.5%; 96.7%, 85.0%
   * - Power on the workload, static IR drop
     - 60.1 mW, 0.080%
   * - Synthesized cells, buffers and ties aside
     - 86,552 (ceiling 220,000)

Stall analysis
--------------

``make reports`` on this build, one corner a session in functional mode (``stall_5_route_slow.rpt``):

.. code-block:: text

   stall register u_subtract.stall$_DFF_PP0_ at 1477.4 886.4 um, 5_route.odb, slow corner, func.sdc
   3069 endpoints: 12 ram_enable, 23 clock_gate, 11 ram_input, 3023 register

   check         worst_ns distance_um  endpoint
   setup_slow       1.458        2022  u_coef_store.other_din_q[14]$_DFFE_PP0P_/D
   hold_slow        0.786         457  u_frame_buffer.start_pending$_DFFE_PP0P_/D

   distance_um  setup_slow  hold_slow
        2102       2.395      3.636  g_lane[0].u_gram_lane.din_q[2]$_DFFE_PP0P_/D
   RAM enables
        1837       3.601      2.535  g_lane[0].u_gram_lane.u_bank.u_ram/A_MEN

and at the fast corner (``stall_5_route_fast.rpt``): worst setup +5.066 ns and worst hold +0.298 ns at the same two
endpoints, +5.439 / +1.457 ns at the farthest register and +5.901 / +1.018 ns at the farthest RAM enable.

Views
-----

``make views`` wrote the GDS, the LEF abstract, the slow and fast Liberty (each in a session with its corner alone),
the netlists with and without supplies, the SPEF and the SDC by mode. ``make views-check`` read them back and passed:

.. code-block:: text

   Cell name: scar in the LEF, both Liberty views, scar.v, scar.pg.v and the GDS
   Signal pins: 383 (202 input, 181 output), 364 of them bits of 7 buses, compared by name and direction between
   the LEF and 8 other readings: slow Liberty (router), slow Liberty (timer), slow Liberty linked in a netlist
   (timer), fast Liberty (router), fast Liberty (timer), fast Liberty linked in a netlist (timer), scar.v (timer),
   scar.pg.v (timer)
   GDS labels: 385 compared with the LEF pins by name, text layer and position
   Sizes: LEF 2885.27 x 1697.22 um, DEF die 2885.27 x 1697.22 um, GDS box 2885.27 x 1697.22 um
   Read warnings: abstract.log 3, gds.log 0, timing_fast.log 0, timing_netlist.log 0, timing_pg_netlist.log 0,
   timing_slow.log 0
   Result: PASS

The read-back was seen to fail on a copy of the LEF with a pin renamed and a direction flipped, on a changed SIZE
and on a cut Liberty file.

Run 11: the same release with the locked limits compared
--------------------------------------------------------

Because ``lock`` had nothing to compare where the first clone stood, a second clean clone of ``a8454df`` was placed
where the command finds the locked copy, and ran the same commands (51 minutes). It rebuilt the same routed netlist,
DEF and GDS, and its stall reports and view read-back equal run 10's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS scar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 16 chains
   build/flow/5_route.v: RESET PASS: 21 control outputs known
   Result: PASS

What was not checked
--------------------

- The kit's extra DRC rules, which a release of this size leaves out; run 09 ran them on this same GDS and found no
  marker.
- Metal density (the block has no fill), the inside of the RAMs, and the IR drop with the chip's feed points.
- The ``rtl`` check's 498 Gram-lane partial-sum points, covered by 20,000 random cycles rather than proved; the
  equivalence checker proves the whole routed netlist.
- In the views: timing arcs and values, LEF obstructions and antenna data, GDS shapes other than pin labels, the
  SPEF and the SDC. ``scan_out`` has no arcs in the timing views, and the three router warnings of the read-back
  are counted, not judged.
