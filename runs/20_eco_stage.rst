Run 20: release 1.3's metal-only change on release 1.2's routed database
=========================================================================

``make eco THREADS=8`` on the routed database of release 1.2 (its DEF checked against ``eco/base.sha256``), with the
change file ``eco/release_1_3_changes.txt``: CTRL bit 1 IRQ_FORCE from five spare cells, and REVISION bit 0 moved from
its tie-low to its tie-high cell. Three router sessions: reconnection (6 s), routing of the changed nets alone in a
scratch session with every other wire held (under a minute once clean), and the spliced result read back and checked
(30 s). Three tries were made; the third is the release's (commits ``4d54640`` and ``52396f4``, with the fixes noted).

Tries
-----

- **20a**: the query took the nearest free spare of each kind by distance alone: ``spare_91_or2_1``,
  ``spare_91_aoi21_1``, ``spare_91_inv_1``, ``spare_86_mux2_1`` and ``spare_91_flop_1``; 16 nets changed. The router
  ended its 64 passes with one violation:

  .. code-block:: text

     [WARNING DRT-9934] 1 pins can be entered only through a routing blockage or too near one (first: spare_86_mux2_1/X).
     violation type: Short
        srcs: net:eco_irq_force_next obstruction:
        bbox = (1089.5000, 837.7550) - (1089.7000, 838.4650) on Layer Metal2

  Two Metal2 wires of other nets (x = 1088.64 and 1089.60 µm) run over the mux's output pin. In release 1.2 that pin
  had no net, so the router was free to cross it; with those wires held, the pin cannot be reached.
- **20b**: Metal1 given to the router as well, to leave the pin on Metal1. The violations went between two and three
  (new shorts at ``spare_91_flop_1``'s Q) for 40 passes without converging, and the run was stopped.
- **20c**: the query leaves out a candidate if any pin that the change uses has no point where a Via1 pad lands with
  Metal2 spacing to every other net's Metal2. ``spare_86_mux2_1`` was left out, and all five spares came from module 91:

  .. code-block:: text

     eco: force_next: nearer spares left out, a pin under another net's Metal2: spare_86_mux2_1/X
     eco: force_next = spare_91_mux2_1, 156.5 um from the pins it joins
     eco: irq_force = spare_91_flop_2, 7.0 um from the pins it joins
     eco: irq_force: 2 free flops on another clock or clear left out: spare_131_flop_1 spare_131_flop_2

  The router ended with no violation after three passes (31 s). The splice then stopped on
  ``u_regs.u_revision.bits[0].high``, which had not been routed: the routing session compared the database's escaped
  names (``bits\[0\]``) with the list's, so it held the two revision nets as well. Names are now compared without the
  escapes (``flow/eco_route.tcl``), and the splice accepts a listed net left with one pin and no wire (bit 0's tie-low).

Result (20c)
------------

.. list-table::
   :header-rows: 1

   * - Label
     - Spare
     - Kind
     - Origin (µm)
     - To the pins it joins
   * - irq_next
     - ``spare_91_or2_1``
     - or2
     - 1,204.32, 979.02
     - 130.7 µm
   * - ctrl_read_n
     - ``spare_91_aoi21_1``
     - a21oi
     - 1,206.72, 979.02
     - 106.8 µm
   * - ctrl_read
     - ``spare_91_inv_1``
     - inv
     - 1,195.20, 979.02
     - 82.2 µm
   * - force_next
     - ``spare_91_mux2_1``
     - mux2
     - 1,212.00, 971.46
     - 156.5 µm
   * - irq_force
     - ``spare_91_flop_2`` (holds ``u_regs.irq_force_q``)
     - sdfrbpq_1
     - 1,195.20, 975.24
     - 7.0 µm

The distance is from the cell's centre to the centroid of the pins it joins, as the query measures it.

- 15 nets change pins, the change file's list; 14 are routed (bit 0's tie-low keeps only its cell). Release 1.2's wires
  of those nets ran on Metal1 to Metal4 and Via1 to Via3; the new wires on the same layers. Via4, Metal5 and every
  layer above are unchanged.
- Wire of the 15 nets: 651.8 µm before, 1,391.1 µm after (``make eco-check``, per net in ``reports/eco_check.txt``).
- Read-back of the spliced layout: 0 router violations, 0 antenna nets, 0 unrouted nets. Against release 1.2's DEF,
  the components, the special nets, the header and every other net's entry are byte for byte the same.
- ``make eco-check``: ECO CHECK PASS, no component added, removed, moved, turned or resized, no net outside the list
  changed. ``make spare-report``: 5 spares used, the used kinds now 269.3 to 269.8 µm from the farthest logic cell
  around module 91 (a reported figure once spares are used). ``make spare-check``: PASS, REVISION 3 from the ties.
- The routed netlist is equivalent to the patched RTL (equivalence checker, ``make equiv-eco``).

Slack through the change
------------------------

``make eco-timing``: the layout constraints (both modes at the functional clocks), extracted, on release 1.2's
database and on the change's. Worst setup at the slow corner and hold at the fast one, in ns.

.. list-table::
   :header-rows: 1

   * - Through
     - Before setup / hold
     - After setup / hold
   * - ``_040750_`` (enabled flags, into ``irq_q`` through the or2)
     - +6.202 / +0.302
     - +5.749 / +0.429
   * - ``_041566_`` (read data bit 1, through the a21oi and inverter)
     - +2.266 / +0.348
     - +1.786 / +0.466
   * - ``_040476_`` (CTRL write select, into the mux)
     - +4.855 / +0.279
     - +4.453 / +0.407
   * - ``net18095`` (``wdata_q[1]``, into the mux)
     - +2.696 / +1.088
     - +2.616 / +1.107
   * - ``u_regs.is_ctrl_q``
     - +5.724 / +0.196
     - +5.576 / +0.241
   * - ``spare_91_flop_2`` (IRQ_FORCE), its Q
     - +6.810 / +0.157 (scan path only)
     - +5.920 / +0.186
   * - the mux2 into IRQ_FORCE's D
     - no path
     - +3.704 / +0.287
   * - whole design
     - +0.603 / +0.051
     - +0.603 / +0.051
