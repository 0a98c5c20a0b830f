Run 21: release 1.3's first sign-off, failed on equivalence
===========================================================

``signoff run signoff/scar_eco.toml -j 8 --record`` at commit ``47bdcdf``, on run 20's layout, with the synthesis of
the patched RTL as ``files.synth``. 58 minutes. Every check passed but one:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 941 s
   PASS  frozen       13 of 13 items passed, 951 s
   ERROR equiv        5 of 6 items passed, 1516 s
           error registers: 27 of 16674 registers' next states are undecided: u_subtract.pair_sum_q[10],
           u_subtract.pair_sum_q[11], u_subtract.pair_sum_q[12], u_subtract.pair_sum_q[13], u_subtract.pair_sum_q[14]
           and 22 more
   PASS  rtl          7 of 7 items passed, 2132 s
   PASS  faults       2 of 2 items passed, 452 s
   SIGNOFF FAIL scar-eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, record

The run wrote its figures to ``runs/signoff.csv`` although it failed; run 22 wrote them again.

Diagnosis
---------

The command's ``equiv`` compares the routed netlist, which is release 1.2's synthesis with five spares reconnected,
with ``files.synth``. Synthesis of the patched RTL built the pair sum of ``u_subtract`` anew: its latest path moved
from ``u_subtract.pair_sum_q[27]`` (release 1.2) to ``g_lane[2].u_gram_lane.partial_high_q[22]``, and the fan-in of
``pair_sum_q[20]`` went from 2,315 to 2,223 cells of another mix. The 27 registers of that adder are equal in
function (the command's ``rtl`` check proved the routed netlist against the patched RTL, and the equivalence checker
proved it EQUIVALENT, ``make equiv-eco``), but the command's own search stopped on them undecided.

- Synthesis with release 1.2's operator choices (``like``, 95 of 100 operators followed) gave the same adder, and
  ``--only equiv`` left the same 27 registers undecided (677 s).
- The leftover miter, given to the same ABC commands alone with no time limit, had not finished after 25 minutes.

Fix
---

``files.synth`` is now the netlist that the change implements: release 1.2's synthesized netlist with the change
file applied, the five spares added under their layout names and the three moved pins moved
(``flow/eco_netlist.py``, ``make eco-netlist``). The equivalence checker proves it against the patched RTL
(``make equiv-eco-netlist``), as it proves the routed netlist (``make equiv-eco``), and the command's ``rtl`` check
compares the routed netlist with the patched RTL itself.
