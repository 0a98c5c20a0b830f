Run 04: the frozen outline through routing
==========================================

``make route gds reports`` on commit ``4ced3cb`` (one lane, core height 1,661.5 µm), from a clean build folder, 8
threads. This is the run behind the README's layout figures and the first full sign-off (run 05).

==============  ========  ============  ========  =======  ===========
Stage           cells     utilization   WNS ns    TNS ns   hold ns
==============  ========  ============  ========  =======  ===========
place           109,685   66.0%         −0.320    −5.84    −0.663 (1)
clock tree      115,651   69.3%         +0.821    0        +0.035
global route    118,905   70.2%         +0.763    0        +0.060
detailed route  118,905   70.2%         +0.907    0        +0.075
==============  ========  ============  ========  =======  ===========

(1) ideal clocks, at the RAM inputs, before hold repair.

The bands were 62% to 64% full after placement and the centre 67%, so neither region hides a crowded one. Global
routing reported 2,939 tracks of overflow on 1,179 gcell edges against the adjusted capacity, with no edge short of
tracks, and detailed routing ended with 0 violations. The route checks report 0 router violations, 0 antenna nets
and 0 unrouted nets.

A first attempt of this run failed setup by 2.70 ns on ``scan_out[15]``: the new AND gate puts ``scan_en`` on the
path to the pclk chain's output, which the flow's SDC then timed as a clk to pclk crossing through the whole
``scan_en`` tree. Both sign-off modes hold ``scan_en`` constant, so that path exists in neither, and the flow's SDC
now cuts it with a commented false path.

From ``make reports``:

- clk skew 249 ps at the slow corner and 80 ps at the fast one, insertion 2.26 ns and 0.99 ns; the 294 clk
  registers on port paths lie within 90 ps of the mean, and the 79 pclk ones within 17 ps.
- The RAM clock pins are reached 0.78 to 0.89 ns before the mean register arrival at the slow corner.
- The stall reaches its 3,069 endpoints with at worst +1.458 ns setup (slow) and +0.298 ns hold (fast). Its
  farthest register, 2,102 µm away in lane 0, has +2.395 ns and +1.457 ns.

The routed netlist was proved equivalent to the RTL (``make equiv-route``), with ``scan_en`` held at 0 and the scan
outputs left out.
