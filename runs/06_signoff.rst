Run 06: whole sign-off, SIGNOFF PASS
====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ``4f9e7bb``, with the run 04 layout (the flow's inputs
are unchanged since ``4ced3cb``, so no stage was rebuilt), both modes, three corners, in 58 minutes.

Run 05 had left three rows in ``signoff/pending``. This run was first started with them, and ``structure`` failed on
the stale row for ``apb_paddr[1:0]``, which the ``[[allow]]`` entry now covers:

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 205 s
           fail pending/unread_input: nothing fails under the pending row scar:structure:unread_input: remove the row

We stopped that start, removed the three rows, and set ``[decks] extra_rules = false``. The kit's extra DRC rules had
run for over 85 minutes in run 05 without an end, and the sign-off command leaves them out of a release of over 10,000
cells as well. They run on their own (see below). The report of the restarted run, shortened:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 231 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 407 s
   PASS  slack        39 of 39 items passed, 655 s
   PASS  gatesim      24 of 24 items passed, 1608 s
   PASS  power        4 of 4 items passed, 1925 s
   PASS  ir           2 of 2 items passed, 2417 s
           note: static, with ideal supplies: VDD over its 38 pin shapes on TopMetal1; VSS over its 38 pin shapes on TopMetal1
   PASS  rtl          7 of 7 items passed, 2490 s
           note: not a full proof: 498 of 53592 compare points rest on 20000 random cycles (g_lane[0].u_gram_lane.partial_high_q[10], ...)
   PASS  lvs          10 of 10 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2876 s
   PASS  drc          3 of 3 items passed, 3452 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts that ``make signoff`` runs after the command passed too: ``SCAN PASS: 16 chains`` and, on the
synthesized and the routed netlist, ``RESET PASS: 21 control outputs known``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
   * - Setup slack, func, slow / typical / fast
     - +0.496 / +2.527 / +2.988 ns
   * - Hold slack, func, slow / typical / fast
     - +0.248 / +0.144 / +0.071 ns
   * - Setup slack, shift, slow
     - +26.252 ns
   * - clk latency and skew at the registers, slow
     - 2.424 ns, 0.291 ns; port registers 0.117 ns
   * - Lines, branches covered
     - 98.6%, 97.5%
   * - Mutants caught, first and control draw
     - 96.7%, 85.0% (four survivors, see *SCAR verification*)
   * - Power on the workload, static IR drop
     - 60.1 mW, 0.080% (0.955 mV)
   * - Placed cells, die
     - 118,905 with fill and taps, 4.897 mm², aspect 1.700

The sign-off slack (+0.496 ns) is 0.41 ns below the flow's own figure (+0.907 ns). One known difference is the
wiring: the command scales the kit's nominal extraction by 1.12 in capacitance at the slow corner, where the flow
used the nominal rules. We have not traced the path-by-path difference.

What this run did not check: the kit's extra DRC rules (run on their own, below), metal density (there is no metal fill in the block), the
inside of the RAMs (black boxes in LVS and DRC), and the IR drop with the chip's real feed points. The ``rtl``
check proves 53,094 of 53,592 compare points and covers the rest, 498 partial-sum bits of the Gram lanes, with
20,000 random cycles.

Extra DRC rules on their own
----------------------------

``signoff run signoff/scar.toml --only drc -j 5 --out build/signoff/drc_extra`` with the configuration of commit
``5f1ff01``, which still runs the extra rules, on the same GDS, beside run 06. It ran 862 rules against the 590 of
the whole runs and found no marker in any part. Its one failure is the stale ``scar:drc`` row of that commit's
pending list, which run 06 removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8293 s
           fail pending/*: nothing fails under the pending row scar:drc: remove the row
   deck: ran 862 KLayout rules; markers in .../drc_extra/drc
   drc_violations = 0

The longest extra part took 7,520 s on one core, and the whole check 2 h 18 min.
