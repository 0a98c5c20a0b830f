Run 12: the ECO stage of release 1.1
====================================

``make eco THREADS=8`` on commit ``4042715``: the change file of CONFIG.REVISION applied to release 1.0's routed
database, which the flow rebuilt from the checkout. The base DEF passed its sha256 check (``e8973896753f59a8…``, the
DEF of runs 10 and 11), so the base is release 1.0 byte for byte. The stage took 15 s in the router, and the ECO check
29 s.

First placement
---------------

The first version of the stage put each new cell into the nearest run of fill wide enough for it. The router then
reached the new pins by moving two nets that the change does not touch:

.. code-block:: text

   nets wire changed 11 ['_000010_', '_000011_', '_038034_', '_038650_', 'eco_revision_bit', ...,
                         'u_regs.rdata_q\[31\]', 'u_regs.state_q\[1\]', 'u_regs.write_q']

A Metal2 wire of ``_038034_`` ran straight over the place of the OR gate, from y = 920.6 to 955.9 µm at
x = 1,116.0 µm, and the router gave it a jog. Setting every other net dont-touch changed nothing. The stage now
takes the nearest fill run that no Metal2 wire or via of another net lies over, with half a site of clearance. With
that rule only the nine touched nets changed, and every other wire stayed.

The change
----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (µm)
     - Orientation
     - Fill removed
   * - ``eco_revision_exec``
     - sg13g2_nand4_1
     - 1,129.44, 922.32
     - MX
     - one fill_4 and one fill_2
   * - ``eco_revision_read``
     - sg13g2_nor2_1
     - 1,127.04, 914.76
     - MX
     - one fill_8
   * - ``eco_revision_bit``
     - sg13g2_or2_1
     - 1,138.08, 929.88
     - MX
     - one fill_8

Lines from the ECO check's report:

.. code-block:: text

   instances added                               3 (3 named)
   instances moved                               0 (0 named)
   instances re-sized                            0 (0 named)
   instances turned                              0 (0 named)
   nets with changed wires                       9 (9 named)
   fill removed                                  4 (4 named)
   fill added                                    5 (5 named)
   wire length of touched and rerouted nets (um)          549.29       789.87
   wire length added (um)                                 240.57
   ECO CHECK PASS

The nine rerouted nets are the Q nets of ``u_regs.state_q[0]``, ``[1]`` and ``[2]``, ``u_regs.write_q`` and
``u_regs.is_config_q``, which each gained a load, the old D net of ``u_regs.rdata_q[8]``, which now feeds the OR gate,
and the three new nets. The router's totals went from 7,924,855 to 7,925,095 µm of wire and from 988,898 to 988,927
vias. The router found no violation, no antenna violation and no unrouted net.

Timing
------

The stage times the layout constraints with extracted parasitics at both corners, before and after the change:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (slow)
     - Hold (fast)
     - Limit misses on cells
   * - release 1.0
     - +0.907 ns
     - +0.075 ns
     - 0
   * - release 1.1
     - +0.907 ns
     - +0.075 ns
     - 0

The paths through the new cells have at least +2.745 ns of setup slack and +0.311 ns of hold slack. The repair list
reads ``repairs 0``. The sign-off command's slack of the ECO layout (run 13) is release 1.0's: setup +0.496 ns (func,
slow) and hold +0.071 ns (fast) before and after.

Repair trial
------------

To try the repair, the stage was run once more with a hold target of 0.08 ns in place of 0 (``FLOW_ECO_MARGINS="0
0.08"``). It placed two sg13g2_dlygate4sd1_1 in fill beside the two endpoints below the target, rerouted their four
nets, and raised hold to +0.080 ns in one round. The ECO check failed on that layout, since the router had moved the
wires of ``g_lane\[2\].u_gram_lane.read_q\[0\]`` while it routed the new nets:

.. code-block:: text

   UNNAMED wires: g_lane\[2\].u_gram_lane.read_q\[0\] 23 -> 27 segments, 97.81 -> 98.77 um  no row touches this net
   ECO CHECK FAIL

The release layout has nothing to repair, so this path of the stage is not part of it. A repair that moves a
neighbour fails the check, as it should, and would need its cell in another place.

Not checked here
----------------

The stage's timing is the flow's own extraction and one reading of the layout constraints. The sign-off command's
timing, DRC, LVS and the rest ran on this layout in run 13. The ECO check compares DEF text and does not judge
placement legality, which the sign-off's placement check covers.
