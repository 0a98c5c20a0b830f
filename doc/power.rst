SCAR power
==========

Release 1.3 draws 62.568 mW on the sign-off workload (the testbench's ``workload`` run with seed 1, typical corner,
7.8125 ns). Release 1.4 keeps its function and register map and must draw at most 56.3 mW, measured the same way, with
every limit and sign-off margin unchanged. These notes give where the power goes, the plan for release 1.4 and what
each change gained. Run 24 (runs/) is the baseline: release 1.3 rebuilt from its commit and signed off again, with the
power check's table summed by unit, the workload's activity and the clock tree by gating domain.

The workload is the same for every figure here. Run 24's sign-off took the bench from release 1.3's patched copy,
which is byte for byte the locked bench that release 1.4 folds into ``tb/``, with the same ``tests/cases``. The power
check simulates that run on the final netlist and annotates every pin from it, gated clock nets included, and
extracts the parasitics itself, so the flow's wire settings do not enter the figure.

Where the power goes
--------------------

Sequential cells draw 38.5 mW of the 62.6, the clock network 14.8, combinational cells 6.3 and the RAMs 2.9.
Leakage is 0.03 mW. Two causes account for most of it.

- A register whose clock pin sees every edge draws about 5 µW on this workload whatever it holds. 4,593 registers
  have no clock gate: 268 in each Gram lane (2,948, 14.4 mW), 768 in the solver lane (3.9 mW), 264 spare flops
  (262 on ``clk``, 1.4 mW), 244 in the coefficient store (1.2 mW), 132 stream input registers, 109 in the control
  and 128 elsewhere. The 1,336 buffers of the free-running part of the tree, trunk included, drew 12.9 mW.
- The stream's input registers load the stream every cycle, and between beats it carries anything (the bench drives
  random words). Their outputs feed the data pins of all 4,096 frame-buffer registers, which are gated but then draw
  2.6 µW each (10.7 mW), and the stream registers themselves draw 1.1 mW. A frame stores 16 beats in its 4,267
  cycles.

The RAMs, the datapaths and leakage are small shares. Each Gram bank is enabled in 1.7% of cycles and none of its
reads is wasted. The coefficient RAM (0.54 mW) performs 2,304 subtraction reads while no coefficient set is valid,
and 55 APB reads of COEF while no set is valid or ENABLE is clear, which return 0 as specified. Of the solver's FP32
datapath toggles, at most 7% fall in cycles whose result is not taken.

Plan
----

Release 1.4 is a new layout, built whole from the folded RTL by the flow, in the same outline, pin order, RAM
placement and grid; it is no engineering change on release 1.3's database. The changes were taken in the order of
their measured shares and each was measured alone on a routed layout (Results). Each keeps the function: every
register loads in exactly the cycles in which it loaded before, or holds a value that nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 4 26 30 16 24

   * - Id
     - Change
     - Cause it removes
     - Expected
     - Checked by
   * - P1
     - Clock gates on the Gram lanes' pipeline registers, six a lane, each with the enable that its registers had
       (table below)
     - 2,662 of the lanes' 2,948 free-clock registers, and the leaf buffers that only they load
     - 10 to 13 mW
     - locked bench, unit bench ``accum``, equivalence, scan shift, stall report with the gate enables, port skew,
       power check
   * - P2
     - A clock gate on the stream's 128 data registers, enabled by the port's ``smp_in_valid`` in the cycle of the
       data, with no stall term, since the stream cannot be held back
     - the idle stream's toggles at the 4,096 frame-buffer data pins and at the stream registers
     - about 11.7 mW
     - locked bench, unit bench ``sample_path`` (its stream-hold checks), equivalence, scan shift, four-state,
       port skew, power check
   * - P3
     - Leaf clusters of the clock tree up to 120 µm across (from 60), still at most 8 sinks
     - gated domains whose flops spread wider than a leaf: 2.7 flops a leaf buffer behind gates against 4.8 on the
       free clock, 320 gates with 8 flops or fewer holding 1,168 buffers
     - under 1 mW (the buffers behind gates drew 0.86 mW in all); fewer buffers
     - clock domain report, clock skew, port skew, slack
   * - P4
     - The flow's layer capacitance set from a least-squares fit of the sign-off's slow-corner extraction of run
       24's database against each net's routed length by layer (Metal2 0.169 to 0.165, Metal3 0.183 to 0.217,
       Metal4 0.166 to 0.197, Metal5 0.086 to 0.169 fF/µm), and the repair margin on global routes set to the worst
       shortfall that the refitted estimate leaves among nets above 70% of their limit (31.6%, so 32), in place of a
       blanket 10% on estimates that read Metal5 at half its value
     - repair on estimates that were 37% short on the mean near the limit, so that a blanket margin had to stand in
     - under 1 mW, either way
     - correlation report on the new database, electrical check, buffer count
   * - P5
     - Cell sizing after routing, only if P1 to P4 leave the goal unmet
     - oversized cells off the critical paths
     - not estimated
     - slack at both corners at the same uncertainty and OCV, electrical check, stall report

P1's gates, each holding registers that shared one enable in release 1.3 (``advance`` is ``~stall``):

=======  =====================================  ====================================================
Gate     Registers                              Enable, as the registers' enable in release 1.3
=======  =====================================  ====================================================
operand  ``operand_a_q``, ``operand_b_q``       ``advance & |step[4:1]``
partial  ``partial_high_q``, ``partial_low_q``  ``advance & |step[5:2]``
product  ``product_q``                          ``advance & |step[6:3]``
sum      ``sum_q``                              ``advance & |step[7:4]``
access   ``address_q``, ``wen_q``               ``sum_read | (advance & lane_load & lane_men_next)``
din      ``din_q``                              ``advance & |step[8:5]``
=======  =====================================  ====================================================

``step``, ``channel_q``, the accumulate flags, ``lane_men_q``, ``refit_men_q`` and the read flags keep their free
clock and their enables, 26 registers a lane, as their share is small: P1 gates 242 of each lane's 268.

Not taken, each with its reason:

- The coefficient RAM's subtraction reads while no set is valid: the macro draws 0.54 mW in all, and stopping those
  reads needs the valid flag in front of the stall's gating at the macro, on the stall's longest path.
- Operand isolation in the solver: at most 7% of its datapath toggles are unused, under 0.2 mW.
- Gates on the Gram lanes' accumulation window (``run_q``): the lanes' registers load in every slot, also in slots
  whose sums are never written, and 87% to 90% of their datapath toggles fall there. Adding the window to the
  enables would change the cycles in which registers load, which needs a proof of its own, for about 1 mW.
- The solver lane's 768 free-clock registers (3.9 mW): left for a later release, since P1 and P2 meet the goal.
- Spare flops on a gated clock: the 264 spare flops stay on the free clock. Their 1.4 mW is not needed for the goal,
  and a gated clock for them would change the spare module, the ECO stage's rule for taking a flop and three spare
  checks. Run 24 found them to be the cause of release 1.2's skew tail through one stray leaf; no setting here bounds
  the tree builder's skew, so the new tree's skew is reported, not promised.

Hazards and how each is covered
-------------------------------

- A gate's enable is sampled by its latch while the clock is low, so its path must arrive before the gate's own
  clock edge, which comes earlier than its registers' by the subtree below it. The stall, ``sum_read`` and
  ``smp_in_valid`` reach the new gates; the stall report lists gate enables among its endpoints at both corners, and
  the slack check times every gate enable, the port's included, at the port budget.
- The stall: a stalled cycle must leave every pipeline register as it was. P1's enables are the registers' own,
  ``advance`` included, so a stalled cycle stops their clocks exactly where it held them before. A refit read loads
  the RAM address through the access gate's ``sum_read`` term in the same cycles as in release 1.3; the refit reads
  a lane's bank only after its last write-back (*SCAR specification*, Refit). Bench runs ``workload`` and ``stalls``
  and the unit bench ``accum`` cover both. The workload accumulates a single frame per window, so the other bench
  runs (``gap``, ``stalls``, ``overrun``) and ``accum`` carry the read-modify-write of longer windows.
- The stream registers have no reset and now hold their last beat. Their only readers are the frame-buffer beat
  registers, which load only under a valid beat; the sample-path unit bench checks both that the stream registers
  change only after a beat and that no beat register loads without one, and fails on a copy whose gate is held open
  (``tests/stream_hold_fault.sh``). The four-state bench checks that the control outputs are known after reset.
- Port skew: the stream registers are port registers behind one gate spread along the south edge; the clock report
  holds port registers within 300 ps of the mean at both corners.
- The capacitance limit: the guard covers the worst refitted shortfall near the limit on run 24's database, a repair
  buffer whose detailed route detours 1,837 µm over a RAM stack (``net22952``, 298.7 of 300 fF extracted). Routes
  differ on the new layout, so the correlation runs again on it. The guard does not cover slew, whose extraction was
  not read; the electrical check judges both at sign-off.
- Scan: every new gate is the kit's gate with its test enable on ``scan_en``, so shift clocks pass; the scan shift
  bench flushes every chain on the routed netlist, and the slack check times shift-mode hold at the fast corner.

Results
-------

Each change was built alone on the folded RTL and measured by the power check on its routed database, with the
workload, corner and period above (runs 25 to 30). Slack is the command's, with its extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 34 26 10 12 12

   * - Id
     - Change
     - Cause
     - mW saved
     - Setup / hold ns
     - Run
   * - 
     - folded RTL, no power change (62.494 mW)
     - reference
     - 0.074 from run 24
     - +0.487 / +0.036
     - 25
   * - P2
     - stream data registers behind a gate on ``smp_in_valid``
     - frame-buffer data pins toggling with the idle stream
     - 13.555
     - +0.630 / +0.048
     - 26
   * - P1
     - six gates a Gram lane
     - 2,662 lane registers on the free clock
     - 13.556
     - +0.533 / +0.049
     - 27
   * - P3
     - leaf clusters up to 120 µm
     - sparse leaves behind gates
     - −0.795, taken out
     - +0.357 / +0.049
     - 28
   * - P4
     - fitted layer capacitance, 32% guard
     - estimates 37% short near the limit
     - −1.017, kept
     - +0.791 / +0.047
     - 29
   * - 
     - P1, P2 and P4 (release 1.4, 35.084 mW)
     -
     - 27.484 from run 24
     - +0.326 / +0.036
     - 30, 31

Release 1.4 draws 35.084 mW, 43.9% below release 1.3 and 21.2 mW under the goal. P5 was not needed.

=============  =========  =========  =========
Group, mW      Run 24     Run 31     Change
=============  =========  =========  =========
internal       49.105     26.140     −22.965
switching      13.432     8.912      −4.520
leakage        0.031      0.032      +0.001
clock          14.837     12.691     −2.146
sequential     38.502     15.805     −22.697
combinational  6.289      3.648      −2.641
macro          2.940      2.940      0
=============  =========  =========  =========

By unit (``make power-units``), the frame buffer fell from 13.395 to 0.220 mW, the eleven Gram lanes from 15.423 to
3.992 mW and the stream input from 1.402 to 0.643 mW; the clock tree's buffers from 13.820 to 11.504 mW. The solver
lane (7.528 mW), the refit control (2.036), the spare modules (1.458) and the coefficient store (1.191) kept their
power, and are the next candidates.

Capacitance margin
------------------

``make rc-correlation`` runs the flow's own estimates after placement and after global routing on a routed database
(the latter from a global route of it with the flow's settings) and joins them net by net with the sign-off's
slow-corner extraction. On run 24's database, over 120,241 extracted nets:

========  ==============  ======================  ======
Layer     Flow, fF/µm     Fitted to extraction    Ratio
========  ==============  ======================  ======
Metal2    0.169           0.165                   0.97
Metal3    0.183           0.217                   1.19
Metal4    0.166           0.197                   1.19
Metal5    0.086           0.169                   1.97
========  ==============  ======================  ======

The fit has R² = 0.964. With the old values, the global-routing estimate of the 15 nets above 70% of their limit
fell short of the extraction by 36.7% on the mean, 47.9% at the 95th percentile and 50.4% at worst. With the fitted
values, by 3.3%, 20.3% and 31.6%. Over all nets the refitted estimate reads 5.4% high on the mean. The worst case
left is a repair buffer whose three loads lie across the west RAM stack, so that its detailed route detours 1,837 µm
(``net22952``, 298.7 of 300 fF extracted, 204 fF estimated). That is a placement of the buffer, which no layer value
fixes, and the 32% guard covers it.

``g_lane[7].u_gram_lane.read_q[47]``, the pin that read 313.4 fF in run 15b, drew 240.6 fF in run 24: a read-data
register with one far load 434 µm south across a RAM pair, routed 1,780 µm, 1,296 µm of it on Metal5, which the flow
priced at half its capacitance. Its cause was the Metal5 value, and the fitted values put its global-routing
estimate at 207 fF. In release 1.4 the register's far load sits elsewhere and the net draws 34.9 fF.

Buffers: the flow's repair on global routes inserted 1,499 buffers in run 25 (old values, 10%) and 1,781 in run 29
(fitted values, 32%), and the routed netlist holds 19,689 and 20,493 buffers besides the clock tree's. On release
1.4's database (run 31) no net lies above 70% of its limit; the nearest is at 58.8% (176.5 fF). The guard does not
cover slew, since extracted slews were not read; the electrical check passed on both.

Release 1.8 measured the guard's share on release 1.7's tree stage (run 53e): global routing with the margin at 0
inserted 2,520 µm² fewer buffers at its repair than with 32%, and after the setup and hold repairs that followed the
routed area was the same within 110 µm². Routed and extracted by the command, the unguarded layout has no net above
70% of its limit (the nearest 67.2%), so it gives no error to set a narrower guard from, and the guard stays at 32%.

Release 1.8 draws 39.201 mW on the workload against release 1.7's 41.196 mW (runs 48, 54). The clock share fell from
15.279 to 13.587 mW with 3,647 fewer tree buffers, and the rest with the smaller netlist and fewer repair buffers.

Release 1.9 draws 40.769 mW on the workload (run 59), 1.568 mW more than release 1.8 and 0.045 mW inside the goal of
40.814 mW. The clock share rose from 13.587 to 15.221 mW: the tree builder, with release 1.8's settings, made 4,775
buffers on the new placement against 4,230, and ``make power-units`` puts 13.371 mW in them. The rest of the block
draws 0.07 mW less. The RTL adds 32 RIDGE flops behind a clock gate that opens once a refit and one flop for the drop
event.
