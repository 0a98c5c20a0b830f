Run 15: release 1.2's layout with spare cells
=============================================

``make route gds THREADS=8`` from synthesis of the release 1.2 RTL (CONFIG.REVISION from tie cells) through the same
floorplan, outline, pins and power grid as release 1.0. The placement stage inserts the spare modules after the first
global placement and places the revision tie cells beside their read-data registers. Each layout took about four
minutes, two and a half of them in routing. Three layouts were made; the third is the release's.

Spare sites
-----------

The first version chose every site greedily on the sampled row points, with the reach cut by the spread of a module's
cells as well as by the sampling. It gave 209 modules (3,762 cells, over 3% of the logic): the first 70 picks each
reached over 200 points, and the last 60 reached 1 to 10 scattered points each. Laying the sites out by region first
(a line along each band, a checkerboard over the centre) and checking each kind of spare at the module's corners
took that to 131 modules, with 6 sites added where a point was missed and 6 dropped.

Layouts
-------

- **15a** (commit ``da4012c``): 131 modules. The spare flops took the clear net that most flops share, which was the
  tie-high net of the 9,937 flops without reset, so they had no reset. The spare netlist check, written after this
  layout, fails it on all 262 spare flops ("held by the tie cell").
- **15b** (commit ``622bada``): the clear now comes from the most shared net that no tie cell drives, the core reset
  for clk and the APB reset for pclk, and a 132nd module stands at the centre of the pclk flops with its flops on
  pclk (review case E3). The command's ``--only slack,electrical`` then failed one pin:

  .. code-block:: text

     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[7].u_gram_lane.read_q[47]$_DFF_P_/Q
          313.4 fF (at most 300)

  The flow's own extraction had that net under the limit, and repair on global routes had no margin.
- **15c** (commit ``d46ed55``): repair on global routes keeps 10% of each capacitance limit in hand. It found 683 nets
  within that margin and buffered them (1,421 buffers).

.. code-block:: text

   spares: clk clear _001746_, 6647 of 16586 flops
   spares: pclk clear _001715_, 42 of 87 flops
   spares: 131 sites (131 laid out, 6 added, 6 dropped) reach 20978 row points within 140.2 um
   spares: 132 modules, 2376 cells, the last on pclk
   spares: 16 revision tie cells beside their read-data registers

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 12, 13)
     - 15a
     - 15b
     - 15c
   * - Synthesized cells
     - 94,501
     - 94,634
     - 94,634
     - 94,634
   * - Setup / hold, flow's timing after routing
     - +0.907 / +0.075 ns
     - +0.702 / +0.040 ns
     - +0.563 / +0.047 ns
     - +0.574 / +0.047 ns
   * - Setup / hold, the command's ``--only slack,electrical``
     - +0.496 / +0.071 ns
     - +0.474 / +0.039 ns
     - +0.440 / +0.043 ns
     - +0.386 / +0.042 ns
   * - Electrical check
     - 19 of 19
     - 19 of 19
     - 17 of 19
     - 19 of 19
   * - Router violations, antenna nets, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Core utilization after routing
     - n/a
     - 71.3%
     - n/a
     - 71.1%
   * - Scan flops stitched
     - 16,673
     - 16,935
     - 16,937
     - 16,937

Global routing of 15a left 3,761 tracks over the adjusted capacity on 1,070 gcell edges, 7 of them short of real
tracks, at the band mouths (for example x = 2,074 to 2,081 µm, y = 922 to 929 µm, where ``band_east_1`` opens on the
centre column), and 15c left 4,288 tracks on 1,265 edges, 30 of them short. The detailed router finished them with
no violation, in each layout. Hold is about 0.03 ns lower than
in release 1.1, still over the flow's margin of 0.02 ns.

On 15c the equivalence checker proved the routed netlist equal to the RTL with every x of the reference free
(EQUIVALENT, 12 RAMs compared at their pins). The spare report passed, every kind within 145.3 µm of every logic cell,
with 2,376 spare cells, 2.00% of the 118,573 logic cells and 1.76% of their area. Removing any one of 128 of the 132
modules leaves some logic cell without a spare of some kind within 150 µm. The spare netlist check passed: the revision ties
spell 2, each through two to four gates to its read-data register, and the spare flops are cleared by the core reset
(131 modules) and the APB reset (one).
