Run 36: the product stage, the skew bound and the offset trim
=============================================================

Five layouts on run 35c's clock step, each a full ``make route THREADS=8`` judged at routing. 36e is the layout
that release 1.5 signs off (commit ``54a40fb``).

The product stage
-----------------

Run 35c's only failing class was the subtraction. Its worst path ran from the slot-phase register through the phase
decode, the 4:1 selects of the coefficient pair and the sample pair, two 16 × 16 multipliers and the pair sum:

.. code-block:: text

   u_frame_buffer.slot_phase[0]$_DFFE_PP0P_/CLK   2.604   clock network delay (propagated)
   u_subtract.pair_sum_q[30]$_DFF_P_/D            8.650   data arrival time
   u_subtract.pair_sum_q[30]$_DFF_P_/CLK          2.327   clock network delay (propagated)
                                                 -0.060   slack (flow), -0.160 (command's parasitics)

36a registered the selected coefficient pair and sample pair in the phase before the product. That took word 0 of
the coefficients in phase 3, one phase before the coefficient store guarantees them, and the unit bench
``sample_path``, which drives noise on ``coef_words`` outside phases 4 to 7, failed on the first beat. It was
discarded. 36b registers only the sample pair, which the broadcast register holds for the whole slot, and a one-hot
coefficient select, and takes the coefficients by AND-OR in their own phase (commit ``12f5261``). The unit benches
and the top bench's 16 runs passed on it, with beat and frame latencies of 11 and 1,031 cycles as before.

The skew bound and the offset trim
----------------------------------

===  ===========================================  ========  =======  ========  ===========  ===============
Run  Change                                       Flow WNS  Hold     Skew ps   RAM offset   Result
===  ===========================================  ========  =======  ========  ===========  ===============
36b  bound 150 ps, aim 1.5 ns, trim to 0.15 ns    +0.315    +0.052   484       1.38–1.42    skew outlier
36c  tree bound 200 ps                             +0.281    +0.050   270       1.34–1.42    kept
36d  36c and a buffer on each early leaf           +0.325    +0.039   397       n/a          dropped
36e  36c, trim to within 0.05 ns of the aim        +0.371    +0.041   274       1.46–1.49    release
===  ===========================================  ========  =======  ========  ===========  ===============

Skew and offsets are ``make reports`` at the slow corner on the routed database. In 36b one gated branch, the
partial-product gate of lane 0, arrived 0.3 ns after the rest: its leaf buffer sat next to the gate, 430 µm from
the buffer that drives it. At 200 ps (36c) no such outlier appeared and the registers spread evenly from 2.354 to
2.625 ns. 36d buffered the 30 leaves that the placement estimate showed more than 100 ps early, but the routed
extraction gave a new late branch (2.747 ns) and the early end did not move, so it was dropped.

The command's slack on 36c (``--only parasitics,slack,electrical,corners``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
   func, setup, slow_1p08V_125C: slack +0.281 ns  u_coef_store.u_ram.u_ram to u_coef_store.word0_q[15]
   func, hold, fast_1p32V_m40C:  slack +0.043 ns  apb_pwdata[3] to u_apb_bridge.wdata_q[3]

The setup item passed at 6.6667 ns, so its pending row was removed. The review of the plan (*SCAR design review*,
Release 1.5, R1) showed that a trim stopping 0.15 ns short of the aim leaves the coefficient RAM read near zero
slack at the low end of its range, and 36e trims to within 0.05 ns. It needed four buffers behind the root (about
0.095 ns each), and the routed offsets are 1.463 to 1.493 ns at the slow corner and 0.62 to 0.64 ns at the fast one.

What stays open
---------------

The skew at the registers is 274 ps at the slow corner in 36e, over the bound of 250 ps. The tree builder held its
own estimate to 185 ps, and routing added the rest. No change tried here brought it under the bound without an
outlier elsewhere.
