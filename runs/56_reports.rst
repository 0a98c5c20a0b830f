Run 56: reports on release 1.8's routed database
================================================

The project's reports on the routed database of run 54 (DEF ``7c25160c83e3dacb…``, GDS ``65a899bd745f11ea…``), which
the release run rebuilt byte for byte (run 55), with the command's extraction of run 54 where a report takes one.

Clock tree and offsets (``make reports``, ``make clock-domains``)
-----------------------------------------------------------------

.. code-block:: text

   clock  corner   sinks   mean_ns    min_ns    max_ns   skew_ns port_regs port_worst  limit_ns
   clk    slow    18051     2.641     2.514     2.743     0.229     293     -0.086     0.300
   clk    fast    18051     1.158     1.097     1.198     0.101     293     +0.037     0.300
   pclk   slow       89     1.368     1.354     1.379     0.025      79     -0.013     0.400
   pclk   fast       89     0.592     0.586     0.595     0.009      79     -0.006     0.400

The RAM clock pins lead the mean register arrival by 1.466 to 1.546 ns at the slow corner and 0.626 to 0.659 ns at
the fast one, inside the window of 1.45 to 1.55 ns. ``make clock-domains`` counts 4,264 tree buffers on clk (release
1.7: 7,842) and 34 on pclk, with 587 mm of clk tree wire; the ungated domain holds 1,825 flops and the 262 spare flops
on 657 buffers, 11 to 18 levels deep, and the largest gated domains (the frame buffer's beat gates, 128 flops each)
15 to 16. The skew trim (``5_route_skew_trim.rpt``)
resized three RAM leaf drivers, put a ``sg13g2_buf_16`` behind the register root and trimmed 29 leaves, from 267 to
229 ps; no leaf was kept and none took a hold fix.

Stall (``make reports``)
------------------------

478 endpoints. Worst setup +1.261 ns slow and +4.250 ns fast (``g_lane[0]`` bank ``A_MEN``), worst hold +0.810 ns
slow and +0.300 ns fast (``u_subtract.pair_first``); the farthest RAM enable (``g_lane[5]``, 2,899 µm) has +1.518 ns
of setup at the slow corner (README, Stall analysis).

Setup endpoints by class (``make slack-classes``)
-------------------------------------------------

With ``SLACK_SPEF`` the command's slow-corner extraction of run 54:

.. code-block:: text

   class         failing   near  listed  worst_ns
   ram_read            0      0     896    +0.422
   ram_input           0      0      35    +1.062
   stall               0      0      21    +1.209
   ports               0      0       6    +0.985
   read_side           0      0     311    +0.828
   gram_lane           0      0     884    +0.635
   solver              0      0     614    +0.641
   refit               0      0      33    +1.327
   coef_store          0      0      11    +1.161
   subtract            0      0     113    +0.581
   other               0      0      33    +1.138
   total endpoints 2957, failing 0, near failing (below 0.1 ns) 0
   PASS near failing: 0 endpoints below 0.1 ns, limit 0

No endpoint lies below +0.3 ns (release 1.7: 36, of them 25 in the Gram lanes and 5 RAM reads) and 95 below +0.5 ns
(release 1.7: 513), so the area was not bought with slack. The RAM reads are now the worst class.

``A_BIST_EN`` data checks (``make bist-enable-paths``)
------------------------------------------------------

All 48 checks met on the command's extraction: setup +2.315 ns slow and +4.195 ns fast, hold +1.620 ns slow and
+0.390 ns fast (release 1.7: +2.430, +4.254, +1.411, +0.320).

128 MHz (``make slack-128mhz``)
-------------------------------

The command's parasitics and slack checks with clk at 7.8125 ns: 39 of 39 passed, setup +1.568 ns, hold +0.064 ns.

Spares (``make spare-report``)
------------------------------

132 modules, 2,376 cells, all free: 1.715% of the standard-cell area and 2.04% of the 116,511 logic cells by count;
the farthest logic cell is 145.6 µm from an ``and2`` spare, within 150 µm. The spare netlist check passed.

Stages and floorplan (``make stage-cells``, floorplan check)
------------------------------------------------------------

``make stage-cells`` sums to 2,122,218 µm² from the synthesized 1,618,641 µm²: clock tree 73,536 µm² (release 1.7:
106,997), setup buffers 114,893 (155,340), scan-enable tree 21,903 (38,930), tie cells 15,038 (5,661), logic that
setup repair rebuilt 25,137 (none counted apart). The floorplan check passed on all four stages' databases, every
region below release 1.7's figure: 73.0% of the core's free area after routing (75.7%).
