Run 52: release 1.7 measured step by step
=========================================

Release 1.7's layout rebuilt from the current flow before any change for release 1.8, with a database saved after
every step that adds or sizes cells, and measured step by step.

Rebuild
-------

``make gds THREADS=8 STEP_SAVES=1`` at commit ``c1b591f`` (the step saves, ``make stage-cells`` and the near-failing
count in ``make slack-classes``; no other flow change since ``b0b2260``), in an empty build folder. Synthesis took
13 s and the layout three minutes. The synthesized netlist (``fd6fd76e…``), the routed DEF (``1d0732e99d71eb34…``),
the routed netlist (``930bad8a…``) and the GDS (``7fbac6e38b21af6c…``) are byte for byte run 48's, so writing the step
databases changes nothing. The command's ``placement``, ``parasitics``, ``slack`` and ``power`` checks on it
(``--out build/signoff/base_meas``, 14 minutes at ``-j 8``) gave run 48's figures: cell area 2,201,983 µm², setup
+0.163 ns, hold +0.035 ns, power 41.196 mW.

Where the area goes
-------------------

``make stage-cells`` reads each saved step and compares it with the one before. Its area column sums from the
synthesized netlist (1,630,371 µm², RAMs left out) to 2,201,983 µm², the command's ``cell_area_um2``. By kind, at the
end (the step that added a kind in brackets):

.. list-table::
   :header-rows: 1

   * - Kind
     - Area µm²
     - Share
     - Cause
   * - Registers (17,876, scan flops)
     - 1,135,744
     - 51.6%
     - RTL; the scan swap adds 259,474 (floorplan)
   * - Synthesized logic
     - 619,472
     - 28.1%
     - RTL and synthesis
   * - Setup buffers (``rebuffer``)
     - 155,340
     - 7.1%
     - 113,723 timing-driven placement, 27,619 tree stage, 13,998 global routing
   * - Clock tree
     - 106,861
     - 4.9%
     - 7,877 buffers (tree stage)
   * - Synthesized buffers
     - 42,083
     - 1.9%
     - kept by every step
   * - Scan-enable tree
     - 38,930
     - 1.8%
     - 2,682 ``sg13g2_buf_4`` (placement)
   * - Spares
     - 36,404
     - 1.7%
     - 2,376 cells (placement)
   * - Fanout buffers
     - 26,668
     - 1.2%
     - 10,491 placement, 2,509 tree stage, 13,668 global routing
   * - Clock gates
     - 18,785
     - 0.9%
     - RTL
   * - Hold buffers
     - 7,270
     - 0.3%
     - 372 tree stage, 6,898 global routing
   * - Tie cells at RAM pins
     - 5,661
     - 0.3%
     - 780 (placement's repair)
   * - Port buffers
     - 3,607
     - 0.2%
     - 378 (placement)
   * - Slew and capacitance buffers
     - 4,255
     - 0.2%
     - placement, tree stage and global routing
   * - Skew trim, RAM clock tree, antenna, other
     - 904
     - 0.0%
     - routing stage
   * - **Total**
     - **2,201,983**
     - 
     - 

The layout adds 571,612 µm² to the synthesized netlist: 259,474 for scan (the same registers with a scan mux), then
312,139 in the steps below.

Step by step
------------

Slack is setup at the slow corner and hold at either corner, on the estimate that the step itself used: placement
estimates with ideal clocks for the placement steps, placement estimates behind the tree for the tree stage, global
routes for the global-routing stage, the router's extraction for detailed routing. Each row is the step's change.

.. list-table::
   :header-rows: 1

   * - Step
     - Change µm²
     - What it added, removed or resized
     - Setup WNS / TNS
     - Hold WNS
   * - Floorplan (scan swap)
     - +259,474
     - 17,876 registers to scan flops
     - n/a
     - n/a
   * - Spares, scan, port buffers
     - +78,135
     - 2,682 scan-enable buffers 38,930; 2,376 spares 36,404; 378 port buffers 2,743
     - −266.3 / n.m.
     - −8.97
   * - Timing-driven placement
     - +63,907
     - 19,619 setup buffers +139,493; 9,080 synthesized buffers out −74,630
     - −1.646 / −750
     - −8.98
   * - Placement's repair
     - +22,020
     - 1,854 fanout buffers 14,308; 780 ties 5,661 174 slew buffers 2,431
     - ;   −1.245 / −1,7
     - 54  −8.94
   * - Clock tree
     - +107,059
     - 7,877 clock buffers
     - −2.721 / −2,188
     - −0.054
   * - Tree stage: repair_design
     - +3,805
     - 423 fanout, 34 slew buffers
     - −2.733 / −2,383
     - −0.054
   * - Tree stage: setup repair
     - +7,610
     - 4,476 setup buffers in, 3,137 out; 1,915 resized
     - −0.345 / −11.0
     - −0.055
   * - Tree stage: hold repair
     - +991
     - 50 hold buffers; 81 port buffers resized
     - −0.338 / −10.9
     - +0.039
   * - Global route
     - 0
     - 
     - −1.075 / −32.9
     - −0.023
   * - Global route: repair_design
     - +17,926
     - 1,978 fanout, 115 slew, 110 capacitance buffers
     - −1.647 / −295
     - −0.022
   * - Global route: setup repair
     - +3,188
     - 1,751 setup buffers in, 1,110 out
     - −0.277 / −15.3
     - +0.006
   * - Global route: hold repair
     - +7,080
     - 927 hold buffers, 23 antenna diodes
     - −0.289 / −17.5
     - +0.048
   * - Detailed route
     - 0
     - 
     - +0.098 / 0
     - +0.057
   * - Skew trim
     - +419
     - 61 buffers
     - +0.186 / 0
     - +0.057

Before timing-driven placement the port buffers give ``test_mode`` a single buffer for the reset-bypass pin of every
register, hence −266 ns; the timing-driven placement buffers that net. The worst paths of the global-routing stage
(−0.289 ns at its end) run from ``scan_en`` through the scan-enable tree into the ``SCE`` pins of the pclk registers;
neither sign-off mode has them (both hold ``scan_en`` by case analysis), but the repair reads them as its worst end:
it judged its target out of reach and took fewer steps (RSZ-9960), and a trial power recovery after it was taken back
because it cost slack there (run 53).

Path classes of the added cells
-------------------------------

Each endpoint's worst setup path marks the cells on it, after the step and at its estimate; a cell on none is "off
worst paths". Of the timing-driven placement's 19,619 setup buffers, 11,845 lie on no endpoint's worst path, 1,919 on
port paths, 1,743 on the read side, 1,095 in the solver, 885 in the Gram lanes, 781 on RAM reads and 505 on RAM
inputs. Of the tree stage's 4,476, 1,992 are off worst paths and 1,913 on port paths; of global routing's 1,751, 1,197
are off worst paths and 207 on RAM reads. Tracing each buffer of the timing-driven placement back to the first driver
that is no buffer: 1,911 sit in one tree under the synthesized tie-high cell whose net reaches 10,104 reset pins, 12
RAM ``A_DLY`` pins and 15 data pins; 1,498 under the 7,735-load select of the frame buffer's write side; 598 under
``u_frame_buffer.read_half``; 89 and fewer under each bit of ``u_regs.wdata_q``.

Utilization by region
---------------------

Cell area over free area, in percent (``make stage-cells``; the routed figures equal ``reports/5_route_util.rpt``):

=================  ===========  ===========  ===========  ===========  ===========  ===========  ======  ====
Stage              band west 0  band west 1  band west 2  band east 0  band east 1  band east 2  centre  core
=================  ===========  ===========  ===========  ===========  ===========  ===========  ======  ====
Placement          68.8         66.3         68.6         67.3         68.1         69.0         71.6    70.6
Clock tree stage   72.9         64.7         73.6         71.5         70.0         74.6         76.0    74.7
Global routing     73.2         65.7         73.8         72.8         71.2         75.1         77.1    75.7
Detailed routing   73.3         65.7         73.8         72.8         71.2         75.1         77.1    75.7
=================  ===========  ===========  ===========  ===========  ===========  ===========  ======  ====

The floorplan check now holds each region at each of these four stages to release 1.7's figure rounded up to the next
whole percent (``utilization_limits`` in ``flow/config.tcl``); before, one set of limits (72, 80, 80%) applied to the
placement alone. Pins, scan chains and layers stay checked on the placement database, where the chains have no repair
buffers yet, and the report says so for the other stages. ``make floorplan-faults`` sees the check fail on bad inputs
and pass on the layout:

.. code-block:: text

   route_clean: passes
   route_crowded: fails as it should: FAIL utilization/5_route/band_east_2: 92.9% of the free area (limit 76%)
   place_crowded: fails as it should: FAIL utilization/3_place/centre: 86.8% of the free area (limit 72%)
   unknown_stage: fails as it should: FAIL utilization/4_cts_copy: no utilization limits for a database named 4_cts_copy

Endpoints near failing
----------------------

``make slack-classes SLACK_SPEF=build/signoff/base_meas/parasitics/slow_1p08V_125C.spef`` (the command's slow-corner
extraction of this layout, ``func`` mode):

.. code-block:: text

   class         failing   near  listed  worst_ns
   ram_read            0      0     896    +0.193
   ram_input           0      0       9    +0.825
   stall               0      0      54    +1.026
   ports               0      0       5    +1.078
   read_side           0      0     342    +0.567
   gram_lane           0      0     716    +0.162
   solver              0      0     832    +0.194
   refit               0      0      31    +0.876
   coef_store          0      0      38    +1.169
   subtract            0      0     146    +0.229
   other               0      0      61    +0.452
   total endpoints 3130, failing 0, near failing (below 0.1 ns) 0

Release 1.7 has no setup endpoint within 0.1 ns of failing, so the limit of ``make slack-classes`` is 0
(``NEAR_LIMIT``). ``make slack-classes-faults`` sees it fail on a listing with one endpoint moved to 0.05 ns, on a
line cut short and on an empty listing, and pass on the layout's own.

The global-routing estimate against the extraction
--------------------------------------------------

The same endpoints at the global-routing estimate of the stage's final database, against the command's extraction
(extraction minus estimate, endpoints under 0.6 ns): Gram lanes median +0.086 ns (least −0.171), RAM reads −0.097
(least −0.163), solver +0.048 (least −0.067), subtraction +0.152. So the estimate reads the critical classes about
as the extraction does, and RAM reads 0.1 ns better than they are; the stage's worst figure of −0.289 ns comes from the
``scan_en`` paths that the sign-off does not time.
