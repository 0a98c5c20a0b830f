Run 37: release 1.5's sign-off with --record
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working tree, with the RTL, constraints and flow of commit
``54a40fb``, which built run 36e's layout (the commits up to ``2623714`` add the 128 MHz slack target and documents
alone). The layout was rebuilt from synthesis. The ``--record`` wrote the ``scar`` rows of ``runs/signoff.csv``,
committed in ``2623714``, the release commit. The command's last check, the mutants, ended 1,863 s after it started.
``make views views-check`` was not run here; run 38 ran it on the same layout.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        16 of 16 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  electrical   19 of 19 items passed, 1123 s
   PASS  slack        39 of 39 items passed, 1125 s
   PASS  lvs          10 of 10 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1355 s
   PASS  power        4 of 4 items passed, 1488 s
   PASS  rtl          7 of 7 items passed, 1551 s
   PASS  ir           2 of 2 items passed, 1696 s
   PASS  mutants      2 of 2 items passed, 1863 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 200 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scar: 30 passed; not applicable: frozen, rebuilt, levels, record
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

The other 15 checks (design, size, structure, crossings, antenna, parasitics, corners, placement, grid, macros,
gatesim, routing, exceptions, clocks, constrained, sdc) passed as well; the lines above are the ones that carry a
figure used in the docs. ``lock`` compared the locked limits, the bench and ``tests/cases`` with the locked copies.
Both planted faults, REVISION at 2 and IRQ_FORCE cut from ``irq``, failed the bench. The scan shift bench measured
every chain at its length (15 chains of 1,125 or 1,126 flops on clk, 89 on pclk) with no mismatch.

Figures
-------

============================================  ===========================  ===========================
Figure                                        Run 37 (release 1.5)         Run 31 (release 1.4)
============================================  ===========================  ===========================
clk period                                    6.6667 ns                    7.8125 ns
power on the workload                         40.261 mW                    35.084 mW
setup slack, func, slow                       +0.276 ns                    +0.326 ns
hold slack, fast                              +0.023 ns                    +0.036 ns
clock skew (command), port skew               0.289 ns, 0.107 ns           0.456 ns, 0.097 ns
static IR drop                                0.065% (0.78 mV)             0.083% (0.99 mV)
cells: synthesized, placed                    91,048, 121,290              89,311, 117,873
wire, vias                                    8,097,605 µm, 982,931        8,455,548 µm, 997,145
coverage, lines and branches                  98.6%, 97.6%                 98.6%, 97.5%
mutants caught, all and control               93.3%, 80.0%                 90.0%, 80.0%
============================================  ===========================  ===========================

The mutant draws changed with the RTL. Of 30 and 20 mutants, six survived (8, 29, 90, 97, 101, 108), one control
mutant was proved equivalent, and the command set mutant 28 aside by its own rule, as one that changes only a RAM's
idle pins (*SCAR verification*, Known weaknesses).

Worst paths
-----------

From the command's timing reports, the worst setup path at the slow corner and the worst hold path at the fast
corner in each mode:

.. code-block:: text

   func, setup, slow_1p08V_125C: slack +0.276 ns
     Startpoint: u_subtract.pair_select[3]$_DFFE_PP0P_
     Endpoint:   u_subtract.pair_sum_q[31]$_DFF_P_
   func, hold, fast_1p32V_m40C: slack +0.023 ns
     Startpoint: apb_pwdata[26] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.wdata_q[26]$_DFF_P_
   shift, setup, slow_1p08V_125C: slack +26.110 ns
     Startpoint: scan_in[15] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.prdata_q[9]$_DFF_PP0_
   shift, hold, fast_1p32V_m40C: slack +0.023 ns, the same path as in func

The command lists the 20 worst paths of each report, and no RAM read is among them. ``make slack-classes`` on the
same database with the command's slow-corner extraction (``SLACK_SPEF``, run 41) gives the worst RAM reads:

.. code-block:: text

   class         failing  listed  worst_ns  worst path
   ram_read            0     808    +0.430  g_lane[10].u_gram_lane.u_bank.u_ram/A_DOUT[11] -> g_lane[10].u_gram_lane.read_q[11]$_DFF_P_/D
   subtract            0     127    +0.276  u_subtract.pair_select[3]$_DFFE_PP0P_/Q -> u_subtract.pair_sum_q[31]$_DFF_P_/D
   0.434 u_coef_store.u_ram.u_ram/A_DOUT[14] u_coef_store.word0_q[14]$_DFF_P_/D

The coefficient RAM's worst read is +0.434 ns, against +0.281 ns in run 36c's flow timing; the subtraction class
reads +0.276 ns, the command's own figure.

The bench
---------

The ``workload`` run on the RTL:

.. code-block:: text

   scar_tb: test workload, seed 1, 1 solver lanes, clk 6.6667 ns, pclk 20.0 ns with phase 4.002 ns
   [544.002 ns, cycle 82] case workload: 10 frames, 10 kept, up to 1 refits
   [279874.002 ns, cycle 41981] refit 1 done, 34895 cycles after its train's last input beat
   FIGURE workload_frames_checked 10
   FIGURE workload_frames_lost 0

The case keeps its frames 4,267 cycles apart, so the refit, done at cycle 41,981, ends before frame 9 begins, and
frame 9 is the one frame that the bench checks against the refitted coefficient set. The earlier frames are checked
against the set loaded by the case (*SCAR design review*, Release 1.5, R11).

Reports
-------

``make reports`` on the routed database:

.. code-block:: text

   clock  corner   sinks   mean_ns    min_ns    max_ns   skew_ns port_regs port_worst  limit_ns
   clk    slow    16885     2.588     2.436     2.710     0.274     294     -0.125     0.300
   clk    fast    16885     1.134     1.068     1.179     0.111     294     -0.055     0.300
   pclk   slow       89     1.088     1.064     1.099     0.035      79     -0.025     0.400
   pclk   fast       89     0.470     0.454     0.485     0.031      79     -0.016     0.400
   clk skew at the registers, slow corner: 0.274 ns against a bound of 0.250 ns, OVER

The RAM clock pins run 1.463 to 1.493 ns ahead of the mean register arrival at the slow corner and 0.619 to 0.637 ns
at the fast. The stall reaches 501 endpoints (90 gate enables, 12 RAM enables, 11 other RAM inputs, 388 registers).
Its worst setup is +1.016 ns at the slow corner (lane 9's ``A_MEN``, 1,232 µm away) and +4.112 ns at the fast; its
worst hold +0.702 and +0.285 ns (``u_subtract.pair_first``).

Layout files: routed DEF ``c510a1d5c4e9e952…``, routed netlist ``d0bc5ea6c2b35700…``, GDS ``af2c73c388c843e0…``.

Not run here: the views and their read-back (run 38), the kit's extra DRC rules (run 40) and metal density.
