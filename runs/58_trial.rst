Run 58: release 1.9's first layouts
===================================

The RTL of ``59a8b72`` (release 1.8's with the three repairs and REVISION 5) through release 1.8's flow, in the
checkout's build folder at eight threads. Synthesis gave 94,249 cells, 17,909 of them registers (release 1.8:
94,165). Placement, the clock tree and global routing ran as in release 1.8, and global routing's repair left 2,205
tracks over the adjusted capacity (release 1.8: 2,513).

58a: the skew trim stops the routing stage
------------------------------------------

The routed tree measured 0.361 ns from its earliest to its latest register on the extraction (262 ps in trial 53b of
release 1.8). The trim moved every leaf earlier than 2.480 ns by one buffer, which left five leaves of the
root's own branch short of that limit, and the stage stopped on its own bound:

.. code-block:: text

   before: 18084 registers from 2.348 to 2.710 ns, skew 0.361 ns; leaves earlier than 2.480 ns are trimmed
   trimmed: clknet_leaf_93_clk (clkbuf_leaf_93_clk), 1 registers from 2.348 to 2.437 ns by skew_trim40447
   after: 18084 registers from 2.437 to 2.708 ns, skew 0.272 ns OVER 0.25; 366 leaves trimmed
   Error: route.tcl, 15 skew_trim: register skew 0.272 ns on the extraction, over the bound of 0.250 ns

One ``sg13g2_buf_1`` moves a leaf by about 0.09 ns, and the earliest leaves needed 0.13 ns. The trim has no way to
speed the late end (2.708 ns), so the early leaves have to come up to it.

58b: a second step
------------------

The trim now puts a second buffer in front of the first where one leaves a leaf short of the limit, and keeps it only
if the leaf still meets both guards (``ea93225``). Only the routing stage ran again (3 minutes):

.. code-block:: text

   after: 18084 registers from 2.467 to 2.708 ns, skew 0.242 ns; 366 leaves trimmed
   RAM offsets after: 1.482 to 1.499 ns
   trimmed leaves' registers after: worst setup slack on their outputs 0.508394 ns, worst hold slack on their inputs 0.080237 ns

Five leaves took two buffers, for example ``clknet_leaf_93_clk`` from 2.348 to 2.529 ns. Detailed routing finished with no violation, no antenna net and no unrouted net. The
flow's own extraction gave setup +0.322 ns and hold +0.048 ns. The command's slack and electrical checks
(``--only slack,electrical``, 4 minutes) passed 39 of 39 and 19 of 19 items with setup +0.354 ns and hold
+0.063 ns. On that extraction ``make slack-classes`` found no endpoint within 0.1 ns of failing, and the floorplan
check, the routed netlist's equivalence to the RTL, the spare report and check, and their bad copies passed.

============================  ===========  ===========
Figure                        58a          58b
============================  ===========  ===========
Register skew after the trim  0.272 ns     0.242 ns
Leaves with two buffers       0            5
Routing stage                 stopped      finished
============================  ===========  ===========

The layout of 58b is the one that run 59 signs off.
