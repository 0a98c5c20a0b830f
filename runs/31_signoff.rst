Run 31: release 1.4's sign-off with --record
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working tree of commit ``5937ee6`` (the layout of run 30,
whose inputs it keeps), then ``make views views-check``. ``make signoff`` took 2,093 s. Its ``--record`` wrote the
``scar`` rows of ``runs/signoff.csv``, committed in ``4bdb876``, the release commit.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        16 of 16 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 723 s
   PASS  electrical   19 of 19 items passed, 835 s
   PASS  slack        39 of 39 items passed, 838 s
   PASS  power        4 of 4 items passed, 1119 s
   PASS  rtl          7 of 7 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  lvs          10 of 10 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  routing      6 of 6 items passed, 1587 s
   PASS  mutants      2 of 2 items passed, 1818 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 192 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scar: 30 passed; not applicable: frozen, rebuilt, levels, record
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

``lock`` compared the folded bench, ``tests/cases`` and the limits with the locked copies. The goals include
``power_mw`` at most 56.3: 35.084 mW. Both planted faults, REVISION at 2 and IRQ_FORCE cut from ``irq``, failed the
bench. ``make views views-check`` passed: 383 signal pins across the LEF and the other views, 385 GDS labels, the
scan arcs of all 16 chains in the shift views, both modes' SDC at slow and fast.

Figures
-------

============================================  ===========================  ===========================
Figure                                        Run 31 (release 1.4)         Run 24 (release 1.3)
============================================  ===========================  ===========================
power on the workload                         35.084 mW                    62.568 mW
setup slack, func, slow                       +0.326 ns                    +0.386 ns
hold slack, fast                              +0.036 ns                    +0.042 ns
clock skew (command), port skew               0.456 ns, 0.097 ns           0.467 ns, 0.099 ns
static IR drop                                0.083% (0.99 mV)             0.095% (1.14 mV)
cells: synthesized, placed                    89,311, 117,873              94,639, 120,954
wire, vias                                    8,455,548 µm, 997,145        7,947,626 µm, 996,965
coverage, lines and branches                  98.6%, 97.5%                 98.6%, 97.5%
mutants caught, all and control               90.0%, 80.0%                 96.7%, 85.0%
============================================  ===========================  ===========================

The mutant draws changed with the RTL. Of 30 and 20 mutants, seven survived and one control mutant was proved
equivalent; *SCAR verification*, Known weaknesses, gives each.

Worst paths
-----------

From the command's timing reports, the worst setup path at the slow corner and the worst hold path at the fast corner
in each mode:

.. code-block:: text

   func, setup, slow_1p08V_125C: slack +0.326 ns
     Startpoint: u_frame_buffer.read_half$_DFF_PP0_
     Endpoint:   u_gather.bcast_x[21]$_SDFF_PP0_
   func, hold, fast_1p32V_m40C: slack +0.036 ns
     Startpoint: apb_pwdata[6] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.wdata_q[6]$_DFF_P_
   shift, setup, slow_1p08V_125C: slack +26.274 ns
     Startpoint: g_lane[4].u_gram_lane.din_q[31]$_DFF_PP0_
     Endpoint:   scan_out[10] (output port clocked by clk)
   shift, hold, fast_1p32V_m40C: slack +0.036 ns, the same path as in func

Reports
-------

``make reports`` on the routed database:

.. code-block:: text

   clock  corner   sinks   mean_ns    min_ns    max_ns   skew_ns port_regs port_worst  limit_ns
   clk    slow    16849     2.368     2.166     2.621     0.455     294     -0.091     0.300
   clk    fast    16849     1.030     0.944     1.190     0.246     294     -0.034     0.300
   pclk   slow       89     1.057     1.043     1.069     0.026      80     -0.014     0.400
   pclk   fast       89     0.463     0.453     0.466     0.013      80     -0.009     0.400

The stall reaches 473 endpoints (89 gate enables, 12 RAM enables, 11 RAM inputs, 361 registers), against 3,069 in
release 1.3. Its worst setup is +1.460 ns at the slow corner and +5.040 ns at the fast, its worst hold +1.242 and
+0.473 ns. The farthest register, 2,724 µm away (``g_lane[5].u_gram_lane.first_q``), has +3.495 / +3.099 ns at the
slow corner and +5.902 / +1.230 ns at the fast; the farthest gate enable (``g_lane[5]``'s product gate, 2,635 µm)
+2.703 / +3.971 ns at the slow corner; the farthest RAM enable (``g_lane[5]``'s bank, 2,537 µm) +1.993 / +3.992 ns
slow and +5.237 / +1.603 ns fast.

``make rc-correlation`` on the same database and its slow-corner extraction: no net lies above 70% of its
capacitance limit, the nearest at 58.8% (176.5 of 300 fF). The refit layer values still hold (fitted against
configured: Metal2 1.137, Metal3 0.978, Metal4 0.979, Metal5 0.989), and the global-routing estimate of the load
reads 5.9% high on the mean, 8.0% low at the 95th percentile.

Layout files: routed DEF ``17766e2346613799…``, routed netlist ``b6affa9a32380b57…``, GDS ``4320d14923a14303…``.

Not run: the kit's extra DRC rules and metal density, as in every release.
