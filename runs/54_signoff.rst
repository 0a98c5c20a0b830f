Run 54: release 1.8's sign-off with ``--record``
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working tree at commit ``0b373fe`` (flow, constraints and
pending list as in the release), on the layout that ``make gds STEP_SAVES=1`` had rebuilt from synthesis byte for
byte as trial 53q (routed DEF ``7c25160c83e3dacb…``). It ended in SIGNOFF OPEN after 37 minutes, the goal of cell
area alone open, and the scan shift, four-state and 28 planted-fault runs passed after it, 55 minutes in all.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 1411 s
   PASS  clocks       16 of 16 items passed, 1637 s
   PASS  mutants      2 of 2 items passed, 2187 s
   PASS  ir           2 of 2 items passed, 2211 s
   OPEN  goals        10 of 11 items passed, 0 s
           fail cell_area_um2: 2.1222e+06 (at most 2.0919e+06) [open: release 1.8 places 2,122,218 um2 ...]
   PASS  faults       2 of 2 items passed, 337 s
   SIGNOFF OPEN scar (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

Every other check passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions. The equivalence checker proved the routed netlist equal to the RTL before the command
ran. The goals of power (at most 40.814 mW), setup (at least +0.10 ns) and hold (at least +0.035 ns) passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (run 48)
     - Release 1.8 (run 54)
   * - Placed cell area, fill aside
     - 2,201,983 µm²
     - 2,122,218 µm² (goal 2,091,881 µm², open)
   * - Setup slack, func slow
     - +0.163 ns
     - +0.422 ns (``g_lane[4]`` bank ``A_DOUT[41]`` into ``read_q[41]``)
   * - Hold slack, fast (both modes)
     - +0.035 ns
     - +0.064 ns
   * - Power on the workload (clock)
     - 41.196 mW (15.279 mW)
     - 39.201 mW (13.587 mW)
   * - Static IR drop
     - 0.136% (1.63 mV)
     - 0.065% (0.78 mV)
   * - Cells: synthesized, placed
     - 95,531, 126,532
     - 94,165, 118,900
   * - Wire, vias
     - 8,269,377 µm, 1,016,227
     - 8,029,633 µm, 990,232
   * - Command's clock skew, port skew, clock slew at typical
     - 0.235 ns, n/a, n/a
     - 0.229 ns, 0.090 ns, 101 ps
   * - Coverage, mutants
     - 98.8 / 98.0%, 90.0 / 80.0%
     - 98.8 / 98.0%, 90.0 / 80.0% (the same RTL and bench; survivors 7 and 24 among them)

``runs/signoff.csv`` holds the new figures (cell area, setup, hold, power, synthesized cells and wire length changed).
