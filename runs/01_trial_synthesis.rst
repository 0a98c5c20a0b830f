Run 01: trial synthesis at every lane count
===========================================

The complete RTL was synthesized at the slow corner for SOLVER_LANES = 1 to 4 (``make synth L=N``), with
``constraints/func.sdc``. The RAMs add 1,801,229 µm² to every area.

=====  ===================  ========  =========  =============  ==============================
L      logic cells          buffers   all cells  cell area µm²  synthesis estimate at 7.8125 ns
=====  ===================  ========  =========  =============  ==============================
1      86,552               7,802     94,356     1,568,121      met, 0.17 ns spare
2      106,112              9,385     115,499    1,963,336      met, 0.22 ns spare
3      126,055              10,857    136,914    2,366,616      met, 0.22 ns spare
4      145,810              12,848    158,660    2,764,033      met, 0.32 ns spare
=====  ===================  ========  =========  =============  ==============================

One solver lane costs about 21,000 cells and 0.40 mm², much of it the flip-flop storage of its two channel
contexts (4,743 flops a lane). The other big units are the gather (about 29,000 cells, mostly the nine sample
selectors) and the frame buffer (4,128 flops).

Placement added 15% to 16% to the synthesized count: 155,226 placed against 134,559 at L = 3 (run 02) and
109,531 against 94,368 at L = 1 (run 03). The placed counts come out at about 109,000 (L = 1), 133,000 (L = 2),
155,000 (L = 3) and 182,000 (L = 4), so **L = 1** is nearest the planned 110,000 placed cells. It is also the only
count for which the outline rule leaves comfortable room under 6 mm² (run 02 shows L = 3 over the limit).

One lane refits 128 channels in about 34,900 cycles (bench figure), inside the quoted gap of 51,600 cycles
(403 µs) at L = 1.
