Run 15: release 1.2's layout with spare cells
=============================================

``make route gds THREADS=8`` on commit ``da4012c``, from synthesis of the release 1.2 RTL (CONFIG.REVISION from tie
cells) through the same floorplan, outline, pins and power grid as release 1.0. The placement stage inserted the spare
modules after the first global placement and placed the revision tie cells beside their read-data registers. The
flow took about four minutes, two and a half of them in routing.

Spare sites
-----------

The first version chose every site greedily on the sampled row points, with the reach cut by the spread of a module's
cells as well as by the sampling. It gave 209 modules (3,762 cells, over 4% of the logic): the first 70 picks each
reached over 200 points, and the last 60 reached 1 to 10 scattered points each. Laying the sites out by region first
(a line along each band, a checkerboard over the centre) and checking each kind of spare at the module's corners
took that to 131 modules, with 6 sites added where a point was missed and 6 dropped:

.. code-block:: text

   spares: core reset _078712_, 9980 flops
   spares: 131 sites (131 laid out, 6 added, 6 dropped) reach 20978 row points within 140.2 um
   spares: 131 modules, 2358 cells
   spares: 16 revision tie cells beside their read-data registers

The 262 spare flops joined the chains: 16,935 scan flops stitched, chains of 1,123 or 1,124 flops on clk and 87 on
pclk.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 12, 13)
     - Release 1.2 (run 15)
   * - Synthesized cells (logic, buffers, ties)
     - 94,501
     - 94,634 (86,848, 7,768, 18)
   * - Setup at placement, estimated
     - n/a
     - −0.946 ns (before repair and the tree)
   * - Setup / hold, flow's own timing after routing
     - +0.907 / +0.075 ns
     - +0.702 / +0.040 ns
   * - Setup / hold, the command's ``--only slack,electrical``
     - +0.496 / +0.071 ns
     - +0.474 / +0.039 ns (39 of 39, electrical 19 of 19)
   * - Global routing overflow
     - tracks over the adjusted capacity, none short
     - 3,761 tracks on 1,070 gcell edges, 7 edges short of tracks
   * - Router violations, antenna nets, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Core utilization after routing
     - n/a
     - 71.3% of the free area (bands 68.4% to 71.5%, centre 72.0%)

The 7 short edges lie at the band mouths (for example x = 2,074 to 2,081 µm, y = 922 to 929 µm, where
``band_east_1`` opens on the centre column); the detailed router finished them with no violation. Hold is 0.03 ns
lower than in release 1.1, still over the flow's margin of 0.02 ns and the command's bar of 0. The equivalence checker
proved the routed netlist equal to the RTL with every x of the reference free (EQUIVALENT, 12 RAMs compared at their
pins).

The spare report on the routed DEF (``make spare-report``) passed: every kind within 145.3 µm of every logic cell
(nor2 the farthest, at a port buffer on the bottom row), 2,358 spare cells, 1.97% of the 119,697 logic cells and
1.74% of the cell area. Removing any one of 130 of the 131 modules leaves some logic cell without a spare of some kind
within 150 µm.
