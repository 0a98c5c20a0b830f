Run 22: release 1.3's sign-off with --record
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit ``7d89efa`` (the later commits up to the release change the
Makefile's order of definitions and documentation only), on the change's layout of run 20, rebuilt byte for byte
(DEF ``1987545a…``), with the netlist that the change implements as ``files.synth``. 47 minutes for the command,
then the scan shift and four-state benches.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 381 s
   PASS  frozen       13 of 13 items passed, 1085 s
   PASS  slack        39 of 39 items passed, 1283 s
   PASS  rtl          7 of 7 items passed, 2479 s
   PASS  drc          3 of 3 items passed, 2700 s
   PASS  mutants      2 of 2 items passed, 2801 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 536 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scar-eco: 31 passed; not applicable: rebuilt, levels, record
   chain 15 clock pclk length 89 measured 89 mismatches 0
   SCAN PASS: 16 chains
   build/eco/synth/scar.v: RESET PASS: 21 control outputs known
   build/eco/flow/5_route.v: RESET PASS: 21 control outputs known

- Frozen against release 1.2's routed DEF: ports, clock tree, placement, base layers, pins, pin order, outline, and
  the wires and vias on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Goals: cells added, removed, moved
  and resized 0, nets rerouted at most 15.
- Faults: ``revision_two`` and ``irq_force_dropped``, each planted in the patch, failed the bench.
- Figures (``runs/signoff.csv``, rows ``scar-eco``): setup +0.386 ns (func, slow), hold +0.042 ns (fast), power
  62.568 mW, 94,639 cells in the change's netlist, workload 10 frames and 160 beats bit-exact with ready low in
  13,194 of 39,450 cycles (33.4%) and 0 frames lost, refit 34,894 cycles (35,445 the largest), beat latency 11 and
  frame latency 1,031 cycles. Coverage 98.6% lines and 97.5% branches, mutants 96.7% and 85.0% caught (survivors 8,
  90, 97 and 107) on the patched RTL.
- The project's checks in the same ``make signoff``: ECO CHECK PASS, SPARE CELLS PASS, SPARE CHECK PASS (REVISION 3),
  both netlists EQUIVALENT to the patched RTL. The stall reports (``make reports``) on the change's database are within
  1 ps of release 1.2's.
- Then, on the same layout, ``make views views-check THREADS=8``: Result PASS for the views and for the SDC read-back.
  ``tests/eco_check_faults.sh``, ``tests/spare_faults.sh`` and ``tests/spare_netlist_faults.sh`` on this layout:
  every bad copy failed and the good ones passed (FAULTS PASS).

Worst paths
-----------

From the command's timing reports of this run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), the worst setup
path at the slow corner and the worst hold path at the fast corner in each mode. None runs through the change.

.. code-block:: text

   func, setup, slow_1p08V_125C: slack +0.386 ns
     Startpoint: g_lane[8].u_gram_lane.partial_high_q[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
     Endpoint:   g_lane[8].u_gram_lane.product_q[33]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
        9.2312   data arrival time
        9.6171   data required time
   func, hold, fast_1p32V_m40C: slack +0.042 ns
     Startpoint: apb_pwdata[1] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.wdata_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by pclk)
        0.5472   data arrival time
        0.5056   data required time
   shift, setup, slow_1p08V_125C: slack +26.500 ns
     Startpoint: scan_in[15] (input port clocked by pclk)
     Endpoint:   u_apb_bridge.prdata_q[9]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by pclk)
       13.4339   data arrival time
       39.9341   data required time
   shift, hold, fast_1p32V_m40C: slack +0.042 ns, the same path as in func

Through the change (``make eco-timing``, run 20's table): worst setup +1.786 ns (read data bit 1 through the a21oi and
inverter), worst hold +0.186 ns (IRQ_FORCE's Q), against +2.266 and +0.157 ns on the same nets before.
