Run 59: release 1.9's sign-off
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on ``b1cf7e9`` (the RTL, benches and documents of release 1.9), on
run 58b's layout, which make reused from the build folder. Synthesis had run again after two makes started together
rewrote its content stamp, and gave the same netlist by hash, so no layout stage ran again. The command ran all checks in about 68 minutes, then the scan shift and
four-state benches and the planted-fault runs.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1846 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 2114 s
   PASS  power        4 of 4 items passed, 2919 s
   PASS  gatesim      24 of 24 items passed, 2992 s
   PASS  ir           2 of 2 items passed, 3151 s
   PASS  mutants      2 of 2 items passed, 3464 s
   OPEN  goals        10 of 11 items passed, 0 s
           fail cell_area_um2: 2.1361e+06 (at most 2.0919e+06) [open: release 1.8 places 2,122,218 um2 ...]
   PASS  faults       2 of 2 items passed, 587 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scar (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

Every check passed but the cell-area goal, which ``signoff/pending`` lists; its row still gave release 1.8's figure
in this run and now gives release 1.9's. The power goal passed by 0.045 mW. The seven planted RAM faults were caught
on the RTL in both simulators and on both netlists (28 runs).

============================  ================  ================
Figure                        Run 54 (1.8)      Run 59 (1.9)
============================  ================  ================
Synthesized cells             94,165            94,237
Registers                     17,876            17,909
Placed cells                  118,900           120,314
Cell area µm²                 2,122,218         2,136,070
Setup / hold ns               +0.422 / +0.064   +0.354 / +0.063
Power mW (clock)              39.201 (13.587)   40.769 (15.221)
IR drop                       0.065%            0.107%
Wire µm                       8,029,633         8,086,962
Lines / branches              98.8 / 98.0%      98.8 / 98.0%
Mutants caught                90.0 / 80.0%      90.0 / 80.0%
============================  ================  ================

The power rose with the clock tree: ``make power-units POWER_RUN=scar`` puts 13.371 mW in 4,775 tree buffers, and
the routed netlist holds 545 more tree buffers than release 1.8's. The tree builder ran with release 1.8's settings
on the new placement; the cause of the larger tree was not traced. The mutant draw gave one new survivor, 94, the
reset of the new drop event's register, which is equivalent under the minimum reset length (*SCAR verification*,
Known weaknesses).

Not run in this run: the kit's extra DRC rules, ``make views views-check``, ``make stage-cells`` (the layout was
built without ``STEP_SAVES``) and ``make clock-domains``.
