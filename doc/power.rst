SCAR power
==========

Release 1.3 draws 62.568 mW on the sign-off workload (the testbench's ``workload`` run with seed 1, typical corner,
7.8125 ns). Release 1.4 keeps its function and register map and must draw at most 56.3 mW, measured the same way, with
every limit and sign-off margin unchanged. These notes give where the power goes, the plan for release 1.4 and, once
built, what each change gained. Run 24 (runs/) is the baseline: release 1.3 rebuilt from its commit and signed off
again, with the power check's table summed by unit, the workload's activity and the clock tree by gating domain.

Where the power goes
--------------------

Sequential cells draw 38.5 mW of the 62.6, the clock network 14.8, combinational cells 6.3 and the RAMs 2.9.
Leakage is 0.03 mW. Two causes account for most of it.

- A register whose clock pin sees every edge draws about 5 µW on this workload whatever it holds. 4,593 registers
  have no clock gate, and their leaf buffers drew 12.9 mW on top (9.6 µW a buffer). The Gram lanes hold 2,948 of
  them (14.4 mW), loading in 8.7% of cycles; the solver lane 768 (3.9 mW), the spare modules 262 (1.4 mW), the
  coefficient store 244 (1.2 mW).
- The stream's input registers load the stream every cycle, and between beats it carries anything (the bench drives
  random words). Their outputs feed the data pins of all 4,096 frame-buffer registers, which are gated but then draw
  2.6 µW each (10.7 mW), and the stream registers themselves draw 1.1 mW. Only 160 beats of the 58,721 cycles are
  stored.

The RAMs, the datapaths and leakage are small shares. Each Gram bank is enabled in 1.7% of cycles and none of its
reads is wasted. The coefficient RAM (0.54 mW) performs 2,304 subtraction reads while no coefficient set is valid.
Of the solver's FP32 datapath toggles, at most 7% fall in cycles whose result is not taken.

Plan
----

The changes are taken in the order of their measured shares. Each keeps the function: every register loads in the
same cycles as before, or holds a value that no output, RAM pin or later load can see.

.. list-table::
   :header-rows: 1
   :widths: 4 26 30 16 24

   * - Id
     - Change
     - Cause it removes
     - Expected
     - Checked by
   * - P1
     - Clock gates on the Gram lanes' pipeline registers: operands, partial products, product, sum, RAM address and
       write enable, RAM write data, six gates a lane, each enabled exactly when the register loaded before
       (``advance`` and its steps, or a refit read)
     - 2,530 of the lanes' 2,948 free-clock registers and their leaf buffers
     - 10 to 14 mW
     - locked bench, unit bench ``accum``, equivalence, scan shift, stall report (gate enables), power check
   * - P2
     - A clock gate on the stream's data registers, enabled by ``smp_in_valid``
     - the idle stream's toggles at the 4,096 frame-buffer data pins and at the stream registers
     - about 11 mW
     - locked bench, unit bench ``sample_path``, equivalence, scan shift, power check
   * - P3
     - Leaf clusters of the clock tree up to 120 µm across (from 60), still at most 8 sinks
     - gated domains whose flops spread wider than a leaf, 2.7 flops a leaf buffer behind gates against 4.8 in the
       free domain
     - 1 to 2 mW, fewer clock buffers
     - clock domain report, clock skew, port skew, slack
   * - P4
     - The flow's layer capacitance set from a least-squares fit of the sign-off's slow-corner extraction of run
       24's database against each net's routed length by layer (Metal2 0.169 to 0.165, Metal3 0.183 to 0.217,
       Metal4 0.166 to 0.197, Metal5 0.086 to 0.169 fF/µm), and the repair margin on global routes set to the worst
       shortfall that the refitted estimate leaves among nets above 70% of their limit (31.6%, so 32), in place of a
       blanket 10% on estimates that read Metal5 at half its value
     - repair on estimates that were 37% short on the mean near the limit, so that a blanket margin had to stand in
     - under 1 mW, either way
     - correlation report (``make rc-correlation``), electrical check, buffer count
   * - P5
     - Cell sizing after routing, only if the three above leave the goal unmet
     - oversized cells off the critical paths
     - not estimated
     - slack check at the same uncertainty and OCV

Not taken, each with its reason:

- The coefficient RAM's subtraction reads while no set is valid: the macro draws 0.54 mW in all, and stopping those
  reads needs the valid flag in front of the stall's gating at the macro, on the stall's longest path.
- Operand isolation in the solver: at most 7% of its datapath toggles are unused, under 0.2 mW.
- Clock gates on the Gram lanes' accumulation window (``run_q``): the datapaths already toggle little (0.02 a bit and
  cycle), and P1 stops their clocks outside the eight steps.
- The solver lane's 768 free-clock registers (3.9 mW): kept for a later attempt, if P1 to P4 fall short.
- Spare flops on a gated clock: the 262 spare flops stay on the free clock. Their 1.4 mW is not needed for the goal,
  and a gated clock for them would change the spare module, the ECO stage's rule for taking a flop and three spare
  checks. They are the cause of release 1.2's skew tail, which P3 rebuilds.

Hazards and how each is covered
-------------------------------

- A gate's enable is sampled by its latch while the clock is low, so its path must arrive before the gate's own clock
  edge, which comes earlier than the registers' (the gate sits above their subtree). The stall reaches each of the 66
  new gates in the Gram lanes; the stall report lists gate enables among its endpoints, at both corners.
- The stall: a stalled cycle must leave every pipeline register as it was. P1's enables contain ``advance``, as the
  registers' enables did, so a stalled cycle stops their clocks; bench runs ``workload`` and ``stalls`` cover it.
- A refit read of a Gram bank loads the RAM address while the lane is idle; the address gate's enable keeps the
  refit read term (``sum_read``).
- The capacitance limit: the guard covers the worst refitted shortfall near the limit, which is a repair buffer whose
  detailed route detours 1,837 µm over a RAM stack (``net22952``, 298.7 of 300 fF extracted). The guard does not
  cover slew, whose extraction was not read; the electrical check judges both at sign-off.
- Scan: every new gate is the kit's gate with a test enable on ``scan_en``, so shift clocks pass; the scan shift bench
  flushes every chain on the routed netlist.
- Four-state reset: the stream's data registers have no reset and now hold their last beat; the frame buffer stores
  only valid beats, so no unknown reaches an output (four-state bench on both netlists).
