Run 02: placement at three lanes
================================

The L = 3 netlist (134,559 cells) was placed on the plan's trial outline (core 2,941 × 1,711 µm) and on the
outline that the 62% rule gives for its scan netlist.

=======================  ====================  ====================
Figure                   trial outline         62% outline
=======================  ====================  ====================
die                      2,969 × 1,746 µm      3,264 × 1,920 µm
die area                 5.18 mm²              6.27 mm²
placed cells             155,226               156,602
utilization core         88.0%                 66.2%
utilization bands        85.1% to 89.3%        65.7% to 67.2%
worst setup, slow        −1.52 ns              −0.82 ns
total negative slack     −191 ns               −331 ns
worst hold, fast         −0.67 ns (no tree)    −0.68 ns (no tree)
congestion               no overflow           no overflow
=======================  ====================  ====================

The 62% outline is over the 6 mm² limit, so three lanes cannot be built within the specification. The lane
count went to one (run 01).

The failing paths told us two more things. ``u_coef_store.sub_valid_q`` to ``u_subtract.pair_sum_q`` had about
30 logic levels behind a poorly buffered wide net; the subtraction's product stage was reworked before run 03
and the path is gone. The "path delay" group failed by 0.84 to 0.90 ns from ``scan_en`` to the scan-enable
pins, because ``scan_en`` carried a pclk input delay and so fell under the pclk to clk crossing bound; the
constraints now give ``scan_en`` and ``test_mode`` the core clock alone.
