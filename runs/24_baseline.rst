Run 24: baseline of release 1.4, release 1.3 signed off again
==============================================================

A clean clone of commit ``e939fdb`` (release 1.3) into an empty build folder, placed where no locked copies are
found, then ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and ``make views views-check``. The lock now holds the
folded bench of release 1.4, which release 1.3's ``tb/`` does not equal, so the clone was placed away from it and
``lock`` was not compared: the command found no lock there and compared nothing. Every other check ran. ``make
signoff`` took 2,394 s (40 minutes) from synthesis, the views and their read-back 1 minute more.

The build
---------

The clone rebuilt release 1.2's layout and applied the change, byte for byte as in runs 22 and 23:

============================================  ====================
File                                          sha256 (first 16)
============================================  ====================
release 1.2 routed DEF, ``build/flow``        ``c6f4d140e6a2911d``
release 1.3 routed DEF, ``build/eco/flow``    ``1987545ab16fccef``
release 1.3 routed netlist                    ``3559ecae62875470``
release 1.3 GDS                               ``f1df91f0760b389e``
============================================  ====================

Sign-off
--------

.. code-block:: text

   N/A   lock         (no lock found where the clone was placed, so nothing was compared)
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  bench        16 of 16 items passed, 282 s
   PASS  slack        39 of 39 items passed, 812 s
   PASS  frozen       13 of 13 items passed, 870 s
   PASS  power        4 of 4 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  faults       2 of 2 items passed, 191 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS scar-eco: 31 passed; not applicable: lock, rebuilt, levels
   SCAN PASS: 16 chains
   build/eco/flow/5_route.v: RESET PASS: 21 control outputs known

``make views views-check`` passed: views read back, die 2,885.27 × 1,697.22 µm in the LEF, DEF and GDS, both modes'
SDC compared at slow and fast. This read-back stands in for run 23's, whose outputs were not kept.

The power check gave 62.568 mW, equal to run 22's to the last digit, so the rebuilt release 1.3 is the baseline.

Worst paths and skew
--------------------

From the command's timing reports, the worst setup path at the slow corner and the worst hold path at the fast corner
in each mode, as in run 22:

.. code-block:: text

   func, setup, slow_1p08V_125C: slack +0.386 ns
     Startpoint: g_lane[8].u_gram_lane.partial_high_q[0]$_DFFE_PP0P_
     Endpoint:   g_lane[8].u_gram_lane.product_q[33]$_DFFE_PP0P_
   func, hold, fast_1p32V_m40C: slack +0.042 ns
     Startpoint: apb_pwdata[1] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.wdata_q[1]$_DFF_P_
   shift, setup, slow_1p08V_125C: slack +26.500 ns
     Startpoint: scan_in[15] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.prdata_q[9]$_DFF_PP0_
   shift, hold, fast_1p32V_m40C: slack +0.042 ns, the same path as in func

``make reports`` (``clock_5_route.rpt``) gave the clock skew at the registers:

.. code-block:: text

   clock  corner   sinks   mean_ns    min_ns    max_ns   skew_ns port_regs port_worst  limit_ns
   clk    slow    16848     2.264     2.131     2.549     0.418     294     +0.078     0.300
   clk    fast    16848     0.986     0.933     1.171     0.238     294     +0.038     0.300
   pclk   slow       89     1.107     1.093     1.120     0.027      79     -0.014     0.400

The stall reaches 3,069 endpoints (3,023 registers, 23 clock gates, 12 RAM enables, 11 RAM inputs). Its worst setup
is +1.319 ns at the slow corner and its farthest register, 2,219 µm away, has +2.288 ns.

Where the power goes
--------------------

The power check's groups (typical corner, 7.8125 ns, the ``workload`` run with seed 1):

=====================  ========  ======
Group                  mW        Share
=====================  ========  ======
internal               49.105    78.5%
switching              13.432    21.5%
leakage                0.031     0.1%
clock                  14.837    23.7%
sequential             38.502    61.5%
combinational          6.289     10.1%
macro                  2.940     4.7%
=====================  ========  ======

``make power-units POWER_RUN=scar-eco`` summed ``power/instances.tsv`` by unit. Named cells go by their name, and
each of the 89,478 unnamed cells goes to the unit whose registers, gates or RAMs its output reaches first:

=======================  ======  ========  ======
Unit                     Cells   mW        Share
=======================  ======  ========  ======
clock tree buffers       6,910   13.820    22.1%
frame buffer             6,227   13.395    21.4%
Gram lanes, 11 together  34,437  15.423    24.6%
solver lane              22,661  7.437     11.9%
RAM macros (12)          12      2.940     4.7%
refit control            1,868   2.037     3.3%
spare modules            2,539   1.449     2.3%
stream input             378     1.402     2.2%
gather                   33,427  1.194     1.9%
coefficient store        1,550   1.190     1.9%
clock gates              505     1.018     1.6%
control                  873     0.566     0.9%
register block           1,386   0.330     0.5%
subtraction              3,973   0.283     0.5%
other                    4,220   0.084     0.1%
=======================  ======  ========  ======

Fill and decap cells (102,341) draw nothing. Each Gram lane drew 1.369 to 1.427 mW. The registers alone, split by whether their clock pin sees every edge (from
``activity/activity.tcl``, which the power check used):

==========================  ======  ========  ================  =========================
Registers                   Count   mW        µW per register   Data pin toggles a cycle
==========================  ======  ========  ================  =========================
Gram lanes, free clock      2,948   14.394    4.88              0.018
frame buffer, gated         4,096   10.652    2.60              0.500
solver lane, gated          4,386   3.993     0.91              0.085
solver lane, free clock     768     3.947     5.14              0.014
spare flops, free clock     262     1.444     5.51              0
coefficient store, free     244     1.157     4.74              0.002
stream input, free clock    132     1.148     8.70              0.484
other                       4,101   1.767
==========================  ======  ========  ================  =========================

Two causes stand out. A register whose clock runs every cycle costs about 5 µW whatever it holds, and the Gram lanes
have 2,948 such registers that load in under a tenth of the cycles. The frame buffer's registers are gated, but the
stream's input registers load the idle stream every cycle, so the data pins of all 4,096 frame-buffer registers
toggle half the cycles and draw 2.6 µW each.

Activity on the workload
------------------------

``make activity`` on the RTL with release 1.3's routed netlist (*SCAR verification*, Workload activity):

- 505 clock gates hold 12,344 flops and are enabled in 3.05% of cycles, weighted by flops; the frame buffer's 32 gates
  in 0.01%, the solver lane's 117 in 7.7%, each Gram lane's read-capture gate in 0.87%.
- 4,593 flops have no gate: 268 in each Gram lane, 768 in the solver lane, 244 in the coefficient store, 132 in the
  stream input (a new value in 97% of cycles), 109 in the control, 264 spare flops. The Gram lane registers load in
  8.7% of cycles (``step`` in 17.4%).
- Each Gram bank is enabled in 1,024 cycles of 58,721 (1.74%), 512 reads and 512 writes, none unused. The
  coefficient RAM is enabled in 3,385 (5.76%); 2,304 of its 2,560 subtraction reads fall while no coefficient set
  is valid and 55 of its 569 COEF reads are not returned.
- The Gram lanes' multiplier, product and adder outputs toggle 0.016 to 0.028 times a bit and cycle, and 87% to 90%
  of those toggles fall in slots whose sums are never written. None falls in a cycle in which the next register
  does not load. The solver's FP32 datapath toggles 0.08 to 0.16 times a bit and cycle, 0% to 7% of it unused.

Clock tree
----------

``make clock-domains`` on release 1.3's layout: 6,881 buffers on ``clk`` (5,778 buf_2, 407 buf_4, 386 buf_8,
310 buf_16), 599.8 mm of routed wire, 503 gates, 16,848 flops, 12 RAMs; flop latency 2.131 to 2.549 ns at the slow
corner (skew 0.418 ns), 0.301 ns at the typical. The RAMs' clock pins come about 0.8 ns before the flops'.

- The ungated domain has 4,579 flops (262 spare), 1,336 buffers, 151.4 mm, 6 to 13 levels and all of the skew
  (0.406 ns). Its buffers drew 12.87 mW (9.6 µW each), the 5,564 buffers behind gates 0.86 mW.
- 320 of the 503 gated domains have 8 flops or fewer but hold 1,168 buffers: a leaf buffer drives 2.7 flops behind a
  gate against 4.8 in the ungated domain, because a gate's flops spread over up to 930 × 540 µm and a leaf cluster
  spans at most 60 µm.
- The median distance from a gate to the centroid of its flops is 14.6 µm; four gates sit over 100 µm away.

The skew rise from release 1.1 to 1.2 (0.249 to 0.418 ns) was traced by rebuilding releases 1.0 and 1.2 and
comparing them domain by domain. Only the ungated domain moved (0.176 to 0.406 ns). Its latest six flops
(``g_lane[9].din_q[45,50-53]``, ``g_lane[10].sum_q[43]``) hang on a leaf at y = 790 µm driven from a buffer at
y = 340 µm whose other leaves all lie near 340, 280 ps later than release 1.0's path to them. That leaf is already in
``4_cts.odb``, so the capacitance margin, which acts only in global-route repair, is not its cause. With the same
placement and the 262 spare flops taken off the clock before the tree, skew was 0.239 ns; without spare modules at all
it was 0.316 ns, since nothing bounds the tree builder's skew.

Not run
-------

``lock`` (see above). The kit's extra DRC rules and metal density, as in every run since release 1.0.
