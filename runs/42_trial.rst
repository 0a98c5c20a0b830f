Run 42: release 1.6's trial layouts at 6.6667 ns
================================================

Four layouts of the self-test's RTL, each a full ``make route THREADS=8`` from synthesis (about three minutes),
judged by ``make reports``, ``make clock-domains`` and the command's parasitics and slack checks. 42b is the layout
of the release.

Cells
-----

Release 1.5 placed 121,290 cells, fill and RAMs aside, and the plan allows 4% more (4,851). The first RTL, with a
64-bit priority encoder for the lowest failing bit in each unit, synthesized to 96,382 cells (+5,334 against
91,048) and placed 6,684 more cells than release 1.5 at the placement stage alone. Three changes followed:

- the compare by an AND and an OR tree over each half of the word, and the failing bit found after the march in
  the kept word, one position a cycle (*SCAR specification*, Memory self-test): +4,849 at placement;
- four copies of each write-data register, so that each drives eight pins without a buffer tree: +5,665 at
  placement, more repair buffers and a worse synthesis, so it was dropped;
- ``A_BIST_BM`` on the BIST write enable in place of a tie cell on each of its 768 pins (42b).

=====  ====================================================  ==============  ======
Run    Change                                                Placed cells    Growth
=====  ====================================================  ==============  ======
42a    search after the march, ``A_BIST_BM`` tied high        126,233         4.08%
42b    42a, ``A_BIST_BM`` on the write enable, aim, bound     123,199         1.57%
=====  ====================================================  ==============  ======

By kind against release 1.5 (42b): 1,153 more flops, 36 more clock gates, 362 more leaf buffers of the clock tree,
1,774 more repair buffers (``rebuffer``), 2,901 fewer fanout buffers and 548 fewer hold buffers, and 1,704 fewer
tie-low cells, since the BIST pins that release 1.5 tied low are now driven.

Timing
------

=====  =============================================  =============  =========  ========  =========  ===========
Run    Change                                         Setup          Hold       Overflow  Skew slow  RAM offset
=====  =============================================  =============  =========  ========  =========  ===========
42a    self-test RTL and flow, aim 1.5, bound 200 ps  +0.242 ns      +0.058 ns  2,484     282 ps     1.410–1.435
42b    aim 1.55 ns, bound 150 ps, mask on wen         +0.245 ns      +0.071 ns  1,342     255 ps     1.453–1.491
42c    42b, a buffer behind early gated domains       +0.154 (flow)  +0.058     1,481     259 ps     1.447–1.482
42d    42c, a buffer on early leaves                  +0.258 (flow)  +0.066     not kept  262 ps     1.461–1.490
=====  =============================================  =============  =========  ========  =========  ===========

Setup and hold are the command's slack check on 42a and 42b (42 items each: the three more than release 1.5 are the
maximum delay to the ``A_BIST_EN`` pins), and the flow's own figures on 42c and 42d. Overflow is global routing's
after repair; every layout routed with no router violation. Offsets are the RAM clock pins' lead on the mean
register arrival at the slow corner, from ``make reports``.

In 42a the RAM offsets came out 0.04 ns under the aim window of 1.45 to 1.55 ns: the clock-tree step's estimate read
1.484 to 1.497 ns, about 0.07 ns longer than the routed extraction. 42b aims at 1.55 ns, which gave 1.453 to
1.491 ns at the slow corner and 0.630 to 0.646 ns at the fast one. Both clock pins of each RAM share one leaf net and
arrive together (0.0 ps apart at both corners).

42b's worst paths with the command's extraction (``make slack-classes``, run 42b's SPEF):

.. code-block:: text

   class         failing  listed  worst_ns  worst path
   ram_read            0     896    +0.337  u_coef_store.u_ram.u_ram/A_DOUT[51] -> u_coef_store.word1_q[51]$_DFF_P_/D
   ram_input           0       8    +1.015  u_subtract.stall$_DFF_PP0_/Q -> g_lane[10].u_gram_lane.u_bank.u_ram/A_MEN
   coef_store          0       8    +0.889  u_coef_store.read_word_q[41]$_DFF_P_/Q -> u_coef_store.u_read_gate.u_gate/GATE
   subtract            0      46    +0.244  u_subtract.pair_select[3]$_DFFE_PP0P_/Q -> u_subtract.pair_sum_q[26]$_DFF_P_/D
   0.913 g_lane[0].u_gram_lane.u_bank.u_bist.count_q[2]$_DFFE_PP0P_/Q g_lane[0]...u_bist.u_record_gate.u_gate/GATE

The coefficient RAM's read is +0.337 ns, against +0.434 ns on release 1.5's layout (run 41); its capture register
``read_word_q`` now also feeds the compare, whose path to the capture gate is +0.889 ns. The self-test's own worst
path is +0.913 ns, from the search's position counter through the 64-to-1 multiplexer to the record's clock gate.
No BIST pin input is among the 2,638 endpoints listed within 1.6 ns of failing. The stall reaches 478 endpoints;
its worst setup is +1.340 ns at the slow corner (lane 10's ``A_MEN``, 736 µm) and +4.269 ns at the fast, its worst
hold +0.818 and +0.322 ns.

Congestion
----------

Global routing of 42b left 432 congestion entries in its report, against 968 in 42a and 1,993 on release 1.5's
layout. The most lie along the east stack's south band, beside the coefficient RAM's pin edge (102 between y = 200
and 400 µm), then along the east stack's upper bands (28 or fewer a band); the maximum overflow of one edge is 14
tracks. Detailed routing finished each layout with no violation.

The skew
--------

Release 1.5 missed the register skew bound of 250 ps (274 ps). Three attempts were made here, each judged on the
routed layout:

- 42b bounds the tree builder at 150 ps, since routing had added about 100 ps to its estimate: 255 ps. The earliest
  registers were a gated domain of the solver (``u_fixed_gate``, 35 flops, 2.549 ns against a mean of 2.702 ns),
  and the latest the product registers of lane 1 (2.804 ns).
- 42c adds a step after the RAM clock offset that puts a buffer behind a gate whose whole domain arrives more than
  0.1 ns ahead of the mean on the clock-tree estimate. It delayed that solver domain, but the routed skew was 259 ps,
  now between spare flops at 2.550 ns and lane 3's write data at 2.809 ns.
- 42d also gives such a buffer to a leaf whose registers all arrive more than 0.12 ns early. The estimate found one
  leaf, and the routed skew was 262 ps, with the same spare flops earliest.

What limits it is the difference between the clock-tree step's estimate and the routed extraction: the leaves that
come out earliest after routing (spare modules' flops, the solver's domain) do not stand out on the estimate, so a
step in the clock-tree stage cannot find them. 42b, the best, is the release layout, and the domain and leaf step of
42c and 42d was dropped. A repair on the routed database would need the routed arrivals and a new route of the
touched clock nets; it was not tried.
