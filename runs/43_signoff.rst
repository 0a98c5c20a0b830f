Run 43: release 1.6's sign-off with --record
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working tree of commit ``0f79d25``, which rebuilt the
layout from synthesis. It took 3,889 s (65 minutes), the planted-fault runs on both netlists included. Its
``--record`` wrote the ``scar`` rows of ``runs/signoff.csv``, committed in ``5d5cbf6``, the release commit.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  crossings    6 of 6 items passed, 617 s
   PASS  electrical   19 of 19 items passed, 1042 s
   PASS  slack        39 of 39 items passed, 1048 s
   PASS  bench        16 of 16 items passed, 1324 s
   PASS  coverage     3 of 3 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  rtl          7 of 7 items passed, 1771 s
   PASS  lvs          10 of 10 items passed, 1917 s
   PASS  routing      6 of 6 items passed, 2190 s
   PASS  gatesim      24 of 24 items passed, 2205 s
   PASS  power        4 of 4 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 2579 s
   PASS  ir           2 of 2 items passed, 2653 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 367 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scar: 30 passed; not applicable: frozen, rebuilt, levels, record
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

The other checks passed as well. ``lock`` compared the locked limits and ``tests/cases`` (two items: the bench has
left the lock). Both planted faults of the configuration, REVISION at 2 and IRQ_FORCE cut from ``irq``, failed the
bench. The scan shift bench measured 15 chains of 1,203 or 1,204 flops on clk and 89 on pclk with no mismatch. The
planted RAM faults (``make bist-faults``, ``make bist-faults-netlists``) passed: 7 runs each on the RTL in both
simulators and on the synthesized and routed netlists, each caught with the right RAM, address and bit.

Figures
-------

============================================  ===========================  ===========================
Figure                                        Run 43 (release 1.6)         Run 37 (release 1.5)
============================================  ===========================  ===========================
power on the workload                         40.814 mW                    40.261 mW
setup slack, func, slow                       +0.108 ns                    +0.276 ns
hold slack, fast                              +0.065 ns                    +0.023 ns
clock skew (command), port skew               0.300 ns, 0.101 ns           0.289 ns, 0.107 ns
static IR drop                                0.087% (1.04 mV)             0.065% (0.78 mV)
cells: synthesized, placed                    95,579, 125,809              91,048, 121,290
wire, vias                                    8,385,216 µm, 1,028,929      8,097,605 µm, 982,931
coverage, lines and branches                  98.8%, 98.0%                 98.6%, 97.6%
mutants caught, all and control               90.0%, 80.0%                 93.3%, 80.0%
============================================  ===========================  ===========================

Of 30 and 20 mutants, seven survived and one control mutant was proved equivalent (*SCAR verification*, Known
weaknesses): 10, 91, 99 and 103 as in release 1.5, and the self-test's 7, 24 and 107.

Worst paths
-----------

.. code-block:: text

   func, setup, slow_1p08V_125C: slack +0.108 ns
     Startpoint: u_refit.g_solver[0].u_solver.channel_context[0].u_context.pivot[1]$_DFFE_PP0P_
     Endpoint:   u_refit.g_solver[0].u_solver.channel_context[0].u_context.operands_clear$_DFF_PP0_
   func, hold, fast_1p32V_m40C: slack +0.065 ns
     Startpoint: spare_51_flop_2 (rising edge-triggered flip-flop clocked by clk)
     Endpoint:   g_lane[7].u_gram_lane.u_bank.u_bist.count_q[2]$_DFFE_PP0P_
   shift, setup, slow_1p08V_125C: slack +26.057 ns
     Startpoint: apb_psel (input port clocked by pclk)
     Endpoint:   u_apb_bridge.u_request_gate.u_gate
   shift, hold, fast_1p32V_m40C: slack +0.065 ns, the same path as in func

Reports
-------

``make reports`` on the routed database:

.. code-block:: text

   clock  corner   sinks   mean_ns    min_ns    max_ns   skew_ns port_regs port_worst  limit_ns
   clk    slow    18051     2.701     2.521     2.811     0.290     294     -0.106     0.300
   clk    fast    18051     1.170     1.096     1.209     0.113     294     -0.045     0.300
   pclk   slow       89     1.150     1.102     1.174     0.072      79     -0.027     0.400
   pclk   fast       89     0.500     0.480     0.511     0.031      79     -0.019     0.400
   clk skew at the registers, slow corner: 0.290 ns against a bound of 0.250 ns, OVER

The RAM clock pins run 1.487 to 1.520 ns ahead of the mean register arrival at the slow corner and 0.618 to
0.632 ns at the fast, and each RAM's two clock pins arrive 0.0 ps apart at both corners. The stall reaches 478
endpoints; its worst setup is +1.079 ns at the slow corner (lane 2's ``A_MEN``) and +4.202 ns at the fast, its worst
hold +0.856 and +0.319 ns. The spare report finds every logic cell within 150 µm of a free spare of every kind
(worst 145.56 µm). Placed cells grew by 3.73% over release 1.5 (plan: at most 4%).

The workload's power rose by 0.553 mW over release 1.5, against the plan's 0.5 mW: clock tree buffers +0.456 mW
(231 more tree buffers), clock gates +0.082 mW. This misses the plan's budget and is listed open.

Layout files: routed DEF ``cc7ad40f80cb4a72…``, routed netlist ``113bc2edd9179c98…``, GDS ``1e84bfcc600e2b5e…``.

Not run here: the kit's extra DRC rules and metal density, and the 128 MHz slack check.
