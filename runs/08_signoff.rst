Run 08: whole sign-off with the record compared
===============================================

``make signoff THREADS=8`` without ``--record`` on commit ``529a511``, in 52 minutes. The layout is the one of runs 04
to 07: the flow's inputs are unchanged since ``4ced3cb``, and no stage was rebuilt but the GDS, which is now streamed
without time stamps (sha256 ``e49882f1…``).

The commits since run 07 copy in the locked limits, which now hold the die area to the frozen outline as a goal, drop
the pending row on the cell ceiling, and take every x of the equivalence reference as free. Before the run, the
equivalence checker proved the synthesized and the routed netlist equal to the RTL under that job, where runs 06
and 07 had taken the reference's x as don't-care:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state
   serves; control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins
   alone: 12; ...

The x that the reference's findings name are the defaults of eight priority selections, each under a multiplexer that
keeps the register when no branch is taken. The solver context's three reads that an earlier note called past an end
are in range: the A port reads a 64-entry vector whose entries past the 36 of the matrix are zero, the scoreboard
reads a 64-bit vector padded with zeros past its 44 entries, and the column buffer's eighth entry is a constant zero.
No RTL was changed.

The report, shortened:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 216 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 565 s
   PASS  equiv        6 of 6 items passed, 627 s
   PASS  rtl          7 of 7 items passed, 2519 s
           note: not a full proof: 498 of 53592 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 2888 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 3011 s
   PASS  lvs          10 of 10 items passed, 3106 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS scar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 16 chains
   build/flow/5_route.v: RESET PASS: 21 control outputs known

The outline goal passed as ``die_area_um2/min`` and ``/max``: 4.8969e+06 µm², between 4.892e+06 and 4.902e+06.
The ``record`` check compared all 21 figures of ``runs/signoff.csv``, written by run 06, and each equals this run's.
The main figures are those of runs 06 and 07:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
   * - Setup slack, func, slow / hold slack, fast
     - +0.496 ns / +0.071 ns
   * - ``refit_lane_cycles`` (goal, the bench's largest refit, set by the ``overrun`` run)
     - 35,445 (at most 51,600)
   * - Beat and frame latency, largest of all runs
     - 11 and 1,031 cycles
   * - Lines, branches covered
     - 98.6%, 97.5%
   * - Mutants caught, first and control draw
     - 96.7%, 85.0% (survivors 8, 90, 97, 106, as before)
   * - Power on the workload, static IR drop
     - 60.1 mW, 0.080%
   * - Synthesized cells, buffers and ties aside / all
     - 86,552 / 94,356

What this run did not check is what run 06 left out: the kit's extra DRC rules (run on their own in run 09), metal
density, the inside of the RAMs, and the IR drop with the chip's real feed points.
