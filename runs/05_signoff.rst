Run 05: first full sign-off
===========================

``make signoff THREADS=8`` on the run 04 layout (commit ``4ced3cb``, routed netlist, DEF and GDS in
``build/flow``), both modes, three corners. The command's report lines, in the order they finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  macros       7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed

Before the run the routed netlist was proved equivalent to the RTL (``make equiv-route``).

The one failure is ``apb_paddr[1:0]``, which the interface ignores because APB addresses are byte addresses of
32-bit words. The configuration now lists both bits under ``[[allow]]`` with that reason; no full run has
confirmed it yet.

Power on the workload was about 60 mW (sum of ``power/instances.tsv``). The static drop read 0.08% on VDD and
0.07% on VSS. Those figures feed the grid over every TopMetal1 strap, as the block's pins are; the chip's real
feed points are not known here, so the drop is optimistic until ``[power] sources`` names them.

Mutants: 30 of the first draw and 20 of the control draw were run, within the bars, with six survivors in this
run. Two were answered by new checks after the run (an EXP bit and the APB reset synchronizer's first stage);
*SCAR verification* explains the four that remain.

DRC runs the kit's deck with its extra rules. The front-end, back-end and well rules finished with no marker
(front end 1,189 s), and so did four of the six extra-rule parts (the longest 1,713 s). Extra parts 0 and 3 had
run for 85 and 30 minutes without an end when the session had to stop, so the run gave no drc verdict, nor the
goals, faults and record checks that come after it. ``signoff/pending`` lists drc and record for that reason.

Next: a whole run with the same layout and ``--record``, started early enough for the extra rules, or with
``[decks] extra_rules = false`` as a release of this size takes them.
