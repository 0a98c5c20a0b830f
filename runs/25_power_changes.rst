Runs 25 to 30: release 1.4's power changes, each measured alone
==================================================================

Each run is a whole layout from synthesis to detailed routing at ``THREADS=8``, then the sign-off command's power
check alone (``signoff run signoff/scar.toml --only power --out build/signoff/NAME``), with the workload, corner and
period of run 24, and its slack and electrical checks alone (``--only slack,electrical``). Run 25 is the folded RTL
of release 1.4 with no power change, the reference for runs 26 to 29; run 30 takes the changes that were kept.
Slack is the command's, with its extraction, worst of both modes; cells are the routed netlist's, fill aside.

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 10 10 14 16

   * - Run
     - Commit
     - Change (*SCAR power*, Plan)
     - mW
     - Saved
     - Setup / hold ns
     - Cells (clock buffers, gates)
   * - 24
     - ``e939fdb``
     - release 1.3, the baseline
     - 62.568
     -
     - +0.386 / +0.042
     - 120,954 (6,910, 505)
   * - 25
     - ``6f4cc74``
     - release 1.3 folded into the RTL, spares free again
     - 62.494
     - 0.074
     - +0.487 / +0.036
     - 122,370 (7,166, 505)
   * - 26
     - ``9763e38``
     - P2, the stream's data registers behind a gate on ``smp_in_valid``
     - 48.939
     - 13.555
     - +0.630 / +0.048
     - 121,086 (6,827, 506)
   * - 27
     - ``b81aae9``
     - P1, six gates a Gram lane over its pipeline registers
     - 48.938
     - 13.556
     - +0.533 / +0.049
     - 116,978 (7,475, 571)
   * - 28
     - ``72b479b``
     - P3, leaf clusters up to 120 µm
     - 63.289
     - −0.795
     - +0.357 / +0.049
     - 122,411 (4,525, 505)
   * - 29
     - ``91bb927``
     - P4, layer capacitance from the correlation and a 32% repair guard
     - 63.511
     - −1.017
     - +0.791 / +0.047
     - 123,683 (7,277, 505)
   * - 30
     - ``af88a71``
     - P1, P2 and P4 together
     - 35.084
     - 27.410
     - +0.326 / +0.036 (run 31)
     - 117,885 (7,451, 572)

Savings are against run 25. Run 25 differs from run 24 by 0.1%: IRQ_FORCE is synthesized logic and every spare is
free again.

What each run showed
--------------------

Power by group, in mW:

========  =======  ========  =========  ======  ==========  =============  ======
Run       Total    Internal  Switching  Clock   Sequential  Combinational  Macro
========  =======  ========  =========  ======  ==========  =============  ======
24        62.568   49.105    13.432     14.837  38.502      6.289          2.940
25        62.494   49.105    13.358     14.979  38.566      6.010          2.940
26        48.939   37.925    10.983     15.344  27.060      3.595          2.940
27        48.938   37.480    11.426     12.451  27.480      6.068          2.940
28        63.289   49.791    13.466     15.676  38.568      6.106          2.940
29        63.511   49.889    13.589     15.907  38.550      6.114          2.940
30        35.084   26.140    8.912      12.691  15.805      3.648          2.940
========  =======  ========  =========  ======  ==========  =============  ======

- P2 (run 26) took 11.5 mW off the sequential cells: the frame buffer's registers fell from 10.7 mW to almost
  nothing once their data pins stopped toggling, and the combinational share fell with the stream's buffer tree.
- P1 (run 27) took the same amount off, by another route: 2,662 of the Gram lanes' registers stopped seeing every
  clock edge, and the clock network lost 2.5 mW with the leaf buffers that only they loaded. The stall now reaches
  473 endpoints, 89 of them gate enables, instead of 3,069.
- P3 (run 28) cut the clock buffers from 7,166 to 4,525 but added 0.8 mW: the free-running leaves, which carry most
  of the clock power, grew longer. It was taken out (commit ``af88a71``).
- P4 (run 29) made the flow's repair on global routes insert 1,781 buffers and resize 855 cells, against 1,499 and
  180 in run 25, for 1.0 mW more. It is kept: the flow's estimates now agree with the sign-off's extraction on the mean,
  so the margin guards only the measured spread (*SCAR power*, Capacitance margin). Its setup slack rose to +0.791
  ns, since the flow now repairs on estimates that match the extraction.
- The two gating changes add up: run 30 is 27.4 mW below run 25, against 27.1 for runs 26 and 27 together.

Run 27's commit ``b81aae9`` is the gate change's own branch; run 29's is the correlation's, on the folded sources.
