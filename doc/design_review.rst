SCAR design review
==================

The plan was read against the requirements before design work, separately from its writing, with the requirements and
the plan as the only inputs. A second reading of the plan against the requirements found five more cases (S1 to S5).
Each row gives the failing case, its severity, the fix now in *SCAR specification*, and the testbench run or flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall that rises while a RAM read is in flight loses or repeats it: the RAM performs the next read anyway and
       the capture register takes the wrong word, so one entry's sum is written back to another.
     - high
     - The stall gates ``A_MEN`` of every bank and of the coefficient RAM's subtraction reads at the macro; the RAM
       keeps its read data while disabled. Solver writes and register reads use every stalled cycle.
     - bench runs ``workload`` (ready low a third of cycles) and ``stalls`` (long stretches from every cycle of a
       slot); the stall report lists the RAM enable pins
   * - R2
     - At three lanes the refit ended after the quoted train gap of 17,200 cycles, and the refit figure was measured
       from the last output beat (17,249 × 3 > 51,600).
     - high
     - G = 51,600 / L is a promise counted from the last input beat of the previous train's last frame; lanes average
       at most 330 cycles a channel with two channels interleaved; ``refit_cycles`` ends at the rise of ``irq``.
     - bench run ``gap`` (trains exactly G apart and just inside G); the limit ``refit_lane_cycles``
   * - R3
     - A pulse in the frame after a train end started a new train that overwrote sums the refit had not read yet.
     - medium
     - A train whose first candidate frame starts processing while a refit is pending or running is skipped and sets
       SHORT_GAP.
     - bench run ``short_gap``
   * - R4
     - A south strip under the RAM stacks and narrow bands were overfilled (about 140% and 91%) while the centre stayed
       near 41%.
     - high
     - Full-height RAM stacks, the sample-path units at the south end of the centre column, bands of about 186 µm; the
       floorplan script reports utilization per region.
     - placement runs recorded in runs/, floorplan check in CI
   * - R5
     - Abutted RAM pairs break Metal2 spacing (0.05 µm against 0.21 µm), 5,152 markers in all.
     - high
     - At least 2 µm between pairs under a hard placement blockage.
     - floorplan check in CI; DRC of the first GDS
   * - R6
     - ENABLE toggled during a refit let the refit finish and validate weights fitted to the old tables.
     - medium
     - Clearing ENABLE stops the refit and discards the open train; setting it clears both valid flags.
     - bench run ``enable``
   * - R7
     - A zero or subnormal RIDGE faulted every channel that has an absent neighbour.
     - medium
     - A neighbour whose diagonal sum is zero is unused (diagonal 1.0, coefficient exactly 0); RIDGE must be positive,
       finite and normal, other writes are refused.
     - bench runs ``regs`` (refusals) and ``workload`` (corner, edge and dead neighbours)
   * - R8
     - The register map needed 1,351 words against 1,024 addresses.
     - medium
     - COEF holds two coefficients a word; blocks at 0x000, 0x100, 0x200, 0x400 and 0x800.
     - bench run ``regs`` (first and last word of every block)
   * - S1
     - A COEF read in a stalled cycle re-enables the coefficient RAM and replaces the prefetched word, so a channel is
       corrected with another channel's coefficients.
     - high
     - Each prefetched word has its own capture register, loaded in the cycle after its read is performed, whatever the
       stall does.
     - bench run ``stalls`` with COEF reads in stalled cycles
   * - S2
     - A new refit can write into a finished set before that set became active, so a mixture becomes active.
     - high
     - A refit is pending until its last coefficient write, and a train whose first candidate frame starts processing
       before then is skipped; a finished set activates at the next frame start, before the next refit can begin.
     - bench runs ``short_gap`` and ``gap``
   * - S3
     - The stall gated the refit's bank reads, so the sum bus repeated a word and the solver took it as the next sum.
     - high
     - Only Gram lane accesses are gated by the stall; refit reads are not.
     - bench run ``stalls`` with long stalls during a refit
   * - S4
     - With ENABLE clear the old coefficients kept being applied to samples of half-written tables.
     - medium
     - Clearing ENABLE clears both valid flags, so the output equals the input.
     - bench run ``enable``
   * - S5
     - Markers in a dropped frame had no defined effect, and t could count received or processed frames.
     - medium
     - t and markers follow received frames, dropped ones included; a train end in a dropped frame still closes the
       train.
     - bench run ``overrun``

Release 1.2
-----------

Release 1.2's plan (*SCAR specification*, Changes after release and Engineering changes) was read the same way, by a
reader who had no part in it and got only the requirements and the plan. It found eight cases (E1 to E8).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Three tie-low cells for 25 tied inputs put nine loads on one tie net, over the kit's fanout limit of 8, and
       dont_touch keeps repair off it.
     - high
     - None needed in the layout: the module has a fourth tie cell, the tie-high, which takes the NAND2 and AND2
       inputs, so the tie nets carry 4, 8, 8 and 5 loads. The plan's table now says which inputs it takes.
     - sign-off electrical check (fanout); the spare netlist check holds each tie net to 8 loads
   * - E2
     - A metal-only change cannot be written: the change file names only a register's Q or D net or a new net, not a
       tie net or a spare's pin, and nothing holds such a change to metal alone. Moving a spare flop's Q would also
       break its scan chain.
     - high
     - The plan now keeps a used spare flop's Q on its scan load. Change-file lines that reconnect named spare and
       tie pins, and goals of no added or resized cell, are left to the release that makes the first metal-only
       change; listed as open. Now closed by release 1.3's ECO stage: its change file names spares by kind and moves
       pins, and its sign-off goals allow no cell added, removed, moved or resized (see Release 1.3).
     - none in release 1.2; in release 1.3 the ECO check, the sign-off's frozen check and its goals
   * - E3
     - Every spare flop is on clk with the core reset, so a fix in the pclk domain (APB side, interrupt) would need a
       clock tree change, the wrong reset and a chain that mixes clocks.
     - medium
     - One more module at the centre of the pclk flops, with its flops on pclk, cleared by the APB reset and in chain
       15.
     - placement log and floorplan check (chain 15 of 89 flops); the spare netlist check
   * - E4
     - The checkerboard misses 150 µm by a few micrometres at the centre column's edges for some lattice origins, and
       the check at a module's corners can miss it.
     - medium
     - The corner check only guides the choice of sites. The spare report measures every kind from every logic cell on
       the routed DEF and fails above 150 µm; the worst kind reads 145.3 µm.
     - ``make spare-report`` in CI and ``make signoff``; ``tests/spare_faults.sh``
   * - E5
     - If synthesis folded a revision bit's constant, or a module lost a cell or a tie connection, the function is the
       same, so the equivalence check and the benches still pass and the fault shows only at the first metal change.
     - medium
     - A netlist check of the revision tie cells (one loaded output each, its load in the fan-in of its read-data
       register, the values spelling REVISION) and of every spare module's cells and connections.
     - ``make spare-check`` in CI and ``make signoff``; ``tests/spare_netlist_faults.sh``
   * - E6
     - Six RAMs, three bands and two gaps fill 1,651.86 µm of the 1,659.42 µm core, leaving 7.56 µm unaccounted.
     - low
     - The north pair's band is 172.98 µm tall and takes the two rows; the plan now says so.
     - floorplan check
   * - E7
     - The plan's 2.0% and 1.7% do not follow from its own cell counts.
     - low
     - The plan gives the denominators: the placed logic cells (every standard cell but fill, antenna cells and
       spares) and their area.
     - spare report
   * - E8
     - Each point has one module of each kind within 150 µm, so two hold fixes or two new flops at one place cannot
       both use a near spare.
     - low
     - None. The plan states the capacity; a second fix takes a spare from a module farther away.
     - none

Release 1.3
-----------

Release 1.3's plan, a metal-only change on release 1.2's database (*SCAR specification*, Registers and Engineering
changes), was read the same way, by a reader who had no part in it and got only the requirements and the plan. It
found fifteen cases (M1 to M15). Four more cases that the plan had to settle stand as M16 to M19. Where a check
belongs to the release's sign-off run, its result is in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The spare flop query matched the clear of ``u_regs.irq_q``, while IRQ_FORCE is specified like ENABLE, cleared
       by the core reset alone. Had ``irq_q``'s clear been joined with the APB reset, the chosen flop would lose
       IRQ_FORCE at an APB reset.
     - medium
     - The query matches the clear of ``u_regs.enable_q``: the same driver, with the same polarity, through buffers
       and inverters.
     - bench run ``resets`` (an APB reset in traffic keeps IRQ_FORCE) on the RTL, and on the change's netlist in the
       sign-off's bench check; equivalence of the change's netlist with the patched RTL
   * - M2
     - The query could take a flop on a gated clock leaf, so that IRQ_FORCE would load only while that gate is open,
       for example only while ENABLE is set.
     - medium
     - The clock is traced through buffers and inverters, with no inversion, to the ``clk`` port. A clock gate ends
       the trace and the flop is refused.
     - equivalence of the change's netlist; bench run ``regs`` writes CTRL = 0x2 with ENABLE clear and reads it back
   * - M3
     - New paths between the register file and the APB side could be crossings that no constraint covers.
     - low
     - None needed. Every new path starts and ends at clk registers: from ``u_regs.wdata_q``, the register block's
       decode and state registers and the IRQ_FORCE flop, to that flop, ``u_regs.irq_q`` and ``u_regs.rdata_q[1]``.
       The crossing of ``irq_q`` to pclk is release 1.2's.
     - sign-off crossings and constrained checks on the change's netlist (runs 22 and 23)
   * - M4
     - The plan counted pclk edges from ``irq_q``, but a CTRL write reaches ``irq_q`` one clk cycle after the write,
       so at some phases ``irq`` changes one pclk edge later than the plan's bound.
     - medium
     - *SCAR interface* bounds ``irq`` at four pclk cycles after the core performs the write, which is no later than
       the end of the CTRL write, and the bench now requires the new level when each CTRL write completes. The
       phase between the clocks is not swept; the writes fall where the runs put them.
     - bench runs ``regs`` and ``resets``; the register block's unit bench (``core_irq`` high one clk cycle after a
       write that sets IRQ_FORCE)
   * - M5
     - The plan tested no reset against the new bit: ``presetn`` in each cycle of a CTRL write, ``rst_n`` in each
       cycle of the ``irq_q`` crossing, both together, and ``irq`` during an APB reset with IRQ_FORCE set.
     - medium
     - The bench sets IRQ_FORCE before a core reset in traffic (``irq`` low within four pclk cycles), before an APB
       reset in traffic (``irq`` low during it and back within five pclk cycles after ``presetn`` rises), and before
       a CTRL write in the first pclk cycle after each reset alone and both. The reset sweeps of release 1.2 remain:
       each reset in every cycle of a RIDGE write in the testbench, and over five kinds of access in the register
       block's unit bench. Neither sweep uses a CTRL write, since IRQ_FORCE loads at the same execute edge and from
       the same held request as every other register.
     - bench run ``resets``; the register block's unit bench (IRQ_FORCE set before each of its 24 quiet resets, and
       ``irq`` checked after)
   * - M6
     - The change file names generated nets (``_040750_``, ``net18095``). A database rebuilt with other names would
       have other nets under them.
     - high
     - The stage stops unless the base DEF's sha256 is release 1.2's.
     - the sha256 check at the start of the stage, in CI and ``make signoff``; runs 16 and 19 rebuilt releases 1.0,
       1.1 and 1.2 byte for byte
   * - M7
     - Held wires become obstructions only within a window, so a new wire routed outside it could cross a held wire
       that the routing session does not see.
     - high
     - The window is the box around the cells on all changed nets together, widened by 20 µm, and the read-back runs
       the router's DRC check on the whole spliced layout.
     - read-back DRC check (no violation on release 1.3's change); sign-off DRC and LVS on the change's GDS (runs 22
       and 23)
   * - M8
     - Metal fill would have to be removed and drawn again where the new wires run, and its density checked.
     - low
     - None needed in the layout, which has no metal fill. Metal density is checked neither by the project nor in
       the sign-off configuration, and stays open.
     - none
   * - M9
     - IRQ_FORCE's Q drives three gate inputs and its scan load from an sdfrbpq_1, over a few hundred micrometres in
       the plan.
     - low
     - All five spares come from one module, ``spare_91``, so the gates on Q stand beside the flop.
     - sign-off slew and capacitance checks at the slow corner (runs 22 and 23)
   * - M10
     - The setup margin of the two longer paths, to ``u_regs.irq_q`` and ``u_regs.rdata_q[1]``, was estimated, not
       shown.
     - medium
     - ``make eco-timing`` reports the worst setup and hold slack through each changed net and each used spare on
       release 1.2's database and on the change's. CI holds the change's timing to signoff/pending.
     - ``make eco-timing``; CI slack check on the change's layout; sign-off slack at both corners (runs 22 and 23)
   * - M11
     - Reused nets keep their other loads (``net18095`` feeds IRQ_ENABLE[1], ``_040476_`` selects ENABLE's load), so
       a wrong pin on them would change another register.
     - medium
     - The stage reports every net whose pins change with its pin counts before and after, and stops unless that set
       is the change file's.
     - equivalence of the change's netlist with the patched RTL (CI and ``make signoff``); the stage's net report
   * - M12
     - The query is circular: where a spare goes depends on where its partners went.
     - low
     - Spares are chosen in the change file's order, and partners not yet chosen are left out, so the result is
       fixed for a base and a change file.
     - the stage's spare report, in CI on every landing
   * - M13
     - A read-back of 0x1 alone would not find the two CTRL bits swapped, and a CTRL write that sets IRQ_FORCE
       clears ENABLE unless software writes it back.
     - medium
     - The bench writes nine CTRL values (0x3, 0x1, 0x3, 0x2, 0x0, all ones, 0x1, 0xFFFF_FFFC, 0x0) and reads both
       bits, with ENABLE also seen through the table writes that it refuses. *SCAR interface* states that a CTRL
       write sets both bits, so software reads, modifies and writes to keep ENABLE.
     - bench run ``regs``; the register block's unit bench (random CTRL data 0 to 3)
   * - M14
     - The frozen base layers cover cells and their places, not wires, and a DEF written and read again could change
       other nets' wires unseen.
     - medium
     - The splice keeps every byte of the reconnected DEF but the changed nets' entries and the vias that they add,
       and the ECO check compares every net's wiring between release 1.2's DEF and the change's.
     - the ECO check (CI and ``make signoff``); the sign-off's frozen check with the held layers (runs 22 and 23)
   * - M15
     - Hand-off views built from release 1.2's database would lack IRQ_FORCE, and a chip flow that matches
       registers by name would not find ``u_regs.irq_force_q``.
     - medium
     - make builds the views from the change's database while eco/ holds a change file, and *SCAR integration notes*
       give the instance map.
     - ``make views-check`` on the change's views (runs 22 and 23)
   * - M16
     - The pclk module ``spare_131`` has free flops by the APB side. By distance alone the query could put IRQ_FORCE
       on pclk with the APB reset.
     - high
     - The query refuses ``spare_131``'s flops, whose clock and clear both differ, and the stage lists the flops it
       refused.
     - the stage's log; equivalence of the change's netlist; bench run ``resets``
   * - M17
     - Tie nets lose pins: ``spare_91``'s three tie-low nets lose ten inputs, and REVISION bit 0's tie-low net its
       only load. A tie net left with its old wire would still touch the pins that moved.
     - high
     - The tie nets are in the change file's list and are routed again whole. Bit 0's tie-low net, left with its tie
       cell alone, keeps no wire, so the two tie cells are not shorted.
     - the stage's check of the listed nets; read-back DRC and unrouted-net checks; sign-off LVS (runs 22 and 23)
   * - M18
     - The register block's unit bench expects CTRL bit 1 to read 0 and REVISION 2, so it fails on the patched RTL,
       and left as it was it would not test the change.
     - medium
     - The patch changes the unit bench too: REVISION 3, IRQ_FORCE in its model, and a monitor that ``core_irq`` is
       high one clk cycle after a write sets IRQ_FORCE. ``make unit`` runs the unit benches on the patched copy.
     - ``make unit`` in CI
   * - M19
     - The held layers must be known before the change is routed. Too few would let the change reach a mask that
       should stay, and too many would fail the sign-off.
     - medium
     - Derived from release 1.2's wires of the changed nets (Metal1 to Metal4, Via1 to Via3, nothing on Via4 or
       Metal5) and the new routing on Metal2 to Metal4: Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
       the frozen layers of the change's sign-off configuration. The stage reports each changed net's former layers.
     - the sign-off's frozen check (runs 22 and 23); the stage's net report

Release 1.4
-----------

Release 1.4's power plan (*SCAR power*, Plan) was read before the release layout was built by a reader who had no
part in it and got only the requirements, the baseline record (run 24) and the plan. The reader worked the five
cases that the release asked for (Q1 to Q6) and found fifteen more (Q7 to Q21). The plan in *SCAR power* is the one after these
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - P1 puts the RAM address and write-enable registers on one gate whose enable holds a refit-read term. Had
       the write enable loaded under another condition in release 1.3, a refit read could turn into a write of
       stale data.
     - medium
     - The plan gives each gate's registers and shows that they shared one enable in release 1.3 (``address_q`` and
       ``wen_q`` load under ``sum_read | (advance & lane_load & lane_men_next)``, ``din_q`` under its own); each
       gate's enable is that enable.
     - equivalence of the routed netlist with the RTL; unit bench ``accum``; bench runs ``workload``, ``stalls``
       and ``gap`` (runs 31 and 32)
   * - Q2
     - A refit read in a stalled cycle while a slot's write-back is pending would take the address register.
     - medium until stated
     - The refit reads a lane's bank only after its last write-back, as in release 1.3, and the access gate loads in
       the same cycles as the release 1.3 register did; stated in *SCAR power*, Hazards.
     - bench runs ``stalls`` and ``gap``; unit bench ``accum``
   * - Q3
     - A removed RAM read whose data a later cycle uses.
     - none
     - No change removes a RAM read.
     - bench run ``workload`` (bit-exact)
   * - Q4
     - An operand held through a stall: P1's gates hold the operands, partial products and product exactly as the
       enables did. The stream gate must take a beat in a stalled cycle.
     - none
     - The stream gate's enable is the port's ``smp_in_valid`` in the data's cycle, with no stall term.
     - bench run ``stalls`` (no frame lost); unit bench ``sample_path``
   * - Q5
     - A gate's enable path at the slow corner: the gate's clock edge comes earlier than its registers' by the
       subtree below it, and the stall, ``sum_read`` and ``smp_in_valid`` now end at gate enables.
     - low
     - The stall report lists the gate enables among its endpoints at both corners, and the slack check times every
       gate enable, the port's at its budget.
     - stall report and slack check (runs 27, 31 and 32)
   * - Q6
     - A spare flop on a gated clock loads only while its gate is open, so a change that took it would be wrong in
       every other cycle. The plan also claimed that P3 rebuilds the spares' skew tail.
     - none; low for the claim
     - Spare flops stay on the free clock. The claim is dropped; the new tree's skew is reported.
     - spare checks; clock report
   * - Q7
     - The 128 stream registers are port registers behind one gate spread along the south edge, so their latency may
       leave the port skew limit.
     - medium
     - Port skew is among P2's checks.
     - clock report, port registers within 300 ps of the mean at both corners (runs 26, 31 and 32)
   * - Q8
     - P2 cannot be proved register by register against release 1.3, so the function rests on every reader of the
       stream registers being qualified by a valid beat.
     - medium
     - The frame-buffer beat registers are the only readers and load only under a valid beat. The sample-path unit
       bench checks that the stream registers change only after a beat and that no beat register loads without one.
     - unit bench ``sample_path``; ``tests/stream_hold_fault.sh`` sees it fail on a copy with the gate held open
   * - Q9
     - The stream registers stay unknown from reset to the first beat.
     - low
     - No path but the frame buffer's valid-qualified loads reads them (Q8).
     - four-state bench on both netlists; unit bench ``sample_path``
   * - Q10
     - New gated subtrees add chain hops between gated and free registers; shift hold is tight.
     - none
     - Every new gate has its test enable on ``scan_en``.
     - scan shift bench; shift-mode hold in the slack check
   * - Q11
     - The baseline might have been measured with another bench than release 1.4's.
     - high until shown
     - Run 24's sign-off took the bench from release 1.3's patched copy, byte for byte the locked bench, with the same
       cases; stated in *SCAR power*.
     - run 24's record; ``lock`` in runs 31 and 32
   * - Q12
     - Gated clock nets that the RTL does not name might carry a default activity in the power check.
     - medium until stated
     - The power check simulates the workload on the final netlist and annotates every pin from it, clock pins
       included, with its own extraction; stated in *SCAR power*.
     - power check in each run
   * - Q13
     - The workload accumulates one frame a window, so its read-modify-write through P1's gates is not exercised
       there.
     - medium
     - The other bench runs and the unit bench ``accum`` accumulate over longer windows; stated in *SCAR power*.
     - bench runs ``gap``, ``stalls``, ``overrun``; unit bench ``accum``
   * - Q14
     - P4's guard is fitted on run 24's database, and a detour on the new layout is not bounded by it; slew was not
       read.
     - medium
     - The correlation runs again on release 1.4's database; the electrical check judges capacitance and slew.
     - ``make rc-correlation`` on the new database; electrical check (runs 31 and 32)
   * - Q15
     - The plan did not say whether release 1.4 is an engineering change or a new layout.
     - medium
     - A new layout from the folded RTL in the same outline, pin order, RAM placement and grid; stated in the plan.
     - sign-off from a clean clone (run 32)
   * - Q16
     - P3's expected 1 to 2 mW exceeds what all buffers behind gates drew (0.86 mW).
     - low
     - Estimate corrected; P3 measured alone, it added 0.8 mW and was taken out.
     - run 28
   * - Q17
     - P2 alone may meet the goal; P1 and the rest should follow only as needed.
     - low
     - Each change was measured alone (runs 25 to 29); P1 and P2 each saved about 13.6 mW, and both are kept.
     - runs 26 and 27
   * - Q18
     - The plan's counts did not add up (free flops, spare flops, buffers).
     - low
     - Counts reconciled in *SCAR power*: 264 spare flops, 262 of them on ``clk``; 128 free flops in smaller units.
     - ``make power-units``, ``make clock-domains``
   * - Q19
     - The reason for not gating the accumulation window was partly wrong: the lanes' registers load in slots whose
       sums are never written.
     - low
     - Reason corrected.
     - none needed
   * - Q20
     - P5's checks named only slack.
     - low
     - Electrical check, fast-corner hold and the stall report added; P5 was not needed.
     - none
   * - Q21
     - 55 COEF reads of the coefficient RAM were not returned, unexplained.
     - low
     - They fall while no set is valid or ENABLE is clear, and return 0 as specified.
     - bench runs ``enable`` and ``bypass`` (COEF reads 0 with ENABLE clear and with no valid set)

Release 1.5
-----------

Release 1.5's plan (the 150 MHz grade: a RAM clock tree of its own with a trimmed offset, the register tree's skew
bounded, the product stage's selects registered a phase early, and the sections Stall budget and RAM clock offset of
*SCAR specification*) was read before the release layout was built by a reader who had no part in it and got only
the requirements, the trial record (run 34), the plan, the specification and the RAM's Liberty. The reader worked
the seven cases that the release asked for and thirteen more (R1 to R20). Figures marked as estimates are the
reader's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The trim stopped 0.15 ns short of the aim, so the routed offset could be 1.25 ns, where the coefficient RAM
       read keeps about 0 ns (worked from the Liberty's 6.47 ns access and run 34's path).
     - high
     - The trim adds root buffers until the least offset is within 0.05 ns of the aim. Routed offsets are 1.463 to
       1.493 ns at the slow corner.
     - ``make reports`` (run 36e, run 37); read class in ``make slack-classes``
   * - R2
     - The stall budget left out the derate on the two clock trees (about −0.19 ns), and ``A_MEN`` setup grows
       past 0.53 ns at slews over 0.19 ns.
     - medium
     - Both are lines of the budget in *SCAR specification*, Stall budget, worked at 1.45 ns.
     - stall report at both corners (run 37)
   * - R3
     - RAM read hold and ``A_MEN`` hold at the fast corner with the offset in place.
     - none
     - Worked: +1.49 ns and at least +0.38 ns.
     - hold at the fast corner (run 37)
   * - R4
     - A clock gate's clock arrives ahead of its registers, which the budget did not count.
     - low
     - A budget line for it.
     - stall report (gates listed with the registers)
   * - R5
     - Bounding the skew takes away skew that helped logic paths near +0.25 ns.
     - medium
     - Every class was timed again on the bounded tree (run 35c); only the subtraction failed, and it was changed.
     - runs 35c and 36, ``make slack-classes``
   * - R6
     - ``1 << (slot_phase[1:0] + 1)`` would wrap to zero in phase 3 if the index were not two bits wide.
     - medium
     - The RTL forms the index as a two-bit wire, so phase 3 selects pair 0. The unit bench ``sample_path`` drives
       noise on the coefficients outside phases 4 to 7 and failed on run 36a's wrong phase, so it sees the mapping.
     - unit bench ``sample_path``; bench run ``workload`` bit-exact
   * - R7
     - The plan's latencies (11 and 1,031) and the Schedule's bounds (12 and 1,032) read as if they disagreed.
     - medium
     - The Schedule's figures are bounds and the bench's are measured, with the locked bench's definition; no cycle
       is added.
     - bench (beat 11, frame 1,031 cycles)
   * - R8
     - The trial record said no RTL change was planned, and the plan changed the subtraction.
     - low
     - The change cites run 35c's path (slot phase to ``pair_sum_q[30]``, −0.160 ns).
     - run 35c
   * - R9
     - A stall in phase 2, a frame that waited and a core reset mid-frame against the new registers.
     - none
     - They load only when advancing in phases 3 to 6 of active slots and hold in a stall.
     - bench runs ``stalls``, ``resets``, ``gap``
   * - R10
     - A pipeline stage before the broadcast or in the subtraction.
     - none
     - Not needed. Before the broadcast it would change S and the frame latency, in the subtraction the beat
       latency.
     - none needed
   * - R11
     - At the bench's spacing of 4,267 cycles only frame 9 is checked against the refitted set, and a deeper FP32
       unit would leave none.
     - medium
     - The solver is not changed, and the run record gives the refit's end (cycle 41,981) against frame 9. The bench
       is locked, so a case at 5,000 cycles cannot be added to it.
     - bench run ``workload``; listed in the README
   * - R12
     - Refit budget with a deeper unit.
     - none
     - 34,895 cycles against 51,600.
     - bench figure ``refit_cycles``
   * - R13
     - Scan shift and capture with the offset clocks, and hold between a RAM's capture register and its chain
       neighbours.
     - none
     - The RAM offset enters no chain path; chains are timed and repaired like every register path.
     - shift mode of the slack check; scan shift bench
   * - R14
     - The RAM pins' extra hold uncertainty can add many delay cells in the RAM strips.
     - low
     - Kept from release 1.4; with the clock early, hold at the RAM inputs gains the offset.
     - routing and placement checks
   * - R15
     - The APB crossings at 6.6667 ns had no figure in the trial.
     - low
     - The crossings' bound follows the period; the command's crossings and slack checks judge them.
     - crossings and slack checks (run 37)
   * - R16
     - Each trim buffer moves the registers, and with them the port timing reference.
     - medium
     - The port budgets are set from the mean register arrival of the built tree when the SDC is read, so they follow.
     - port skew in the clock report; hold check (run 37)
   * - R17
     - Power rises with the clock, and the goal and the IR drop had no new figure.
     - medium
     - Both are measured on the release layout.
     - power and IR checks (run 37)
   * - R18
     - Taking the RAM pins off the tree after it is built could leave buffers without loads.
     - low
     - The step removes each leaf buffer that drove a RAM pin alone, with its net.
     - structure check (run 37)
   * - R19
     - *SCAR interface* still gave 128 MHz and 4,267 cycles and had no release 1.5 row.
     - low
     - Updated.
     - docs check
   * - R20
     - The RAM's fast view is at −55 °C and the cells' at −40 °C.
     - low
     - The kit's pairing, used as release 1.4 did; written in the integration notes.
     - none

Release 1.6
-----------

Release 1.6 adds a memory self-test of the twelve RAMs through their BIST ports. Its plan was read twice before any
RTL was written. The first reader had the requirements, the plan, release 1.5's specification, interface, RTL,
flow scripts and run records, and the RAM's datasheet, Liberty, LEF and model; its findings (T1 to T8) were taken
into the plan. The second reader had only the requirements, the fixed plan, the self-test's section of *SCAR
specification* with its registers, and the RAM's datasheet, Liberty and model, and worked the ten cases that the
release asked for (B1 to B7). Figures marked as estimates are the readers'.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The model clocks the macro from ``A_BIST_CLK`` in BIST mode, but the Liberty times ``A_DOUT`` from ``A_CLK``.
       On the register tree ``A_BIST_CLK`` would arrive about 1.47 ns after ``A_CLK``, and the self-test read of the
       coefficient RAM would fail by about 1.2 ns (estimate) with no report showing it. Five flow scripts find RAM
       clock pins as ``A_CLK`` alone.
     - high
     - ``A_BIST_CLK`` on the same net as ``A_CLK``; the five scripts find the RAM's clock pins by one query;
       ``make reports`` gives both pins' arrival and their difference, at most 20 ps.
     - ``make reports``, ``make clock-domains`` (runs 42, 43)
   * - T2
     - With ENABLE clear the coefficient store still reads in phases 1 and 2 of every slot, so a change of
       ``A_BIST_EN`` meets a functional read in about 9% of changes (estimate). A COEF read is a second source.
     - high
     - A registered hold gates every RAM's functional enables, at least two cycles before and after ``A_BIST_EN``
       changes; a COEF read during a test is refused.
     - the idle proof; the bench's ``bist_rules`` test, with frames and COEF reads during a test
   * - T3
     - ``read_q`` holds bits 55 to 0, so bits 63 to 56 of the banks (45,056 bits, 11.5%) would go untested.
     - medium-high
     - Eight capture flops a bank on ``A_DOUT[63:56]``, loaded on self-test reads; the compare covers 64 bits.
     - the planted faults stuck0 (bit 60) and fall (bit 57)
   * - T4
     - The typical Liberty charges each ``A_BIST_CLK`` edge 0.354 pJ with ``A_BIST_REN`` high alone, 0.64 mW over
       twelve RAMs, over the idle budget of 0.5 mW.
     - medium
     - ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` low while idle and from reset, address and data still.
     - the power check on the workload (run 43)
   * - T5
     - The register unit bench probes every word from 0x01C to 0x0FC and every ninth word from 0x600 as unmapped,
       so registers at 0x024 would fail it.
     - medium
     - The registers sit at 0x608 to 0x614, off both grids.
     - the register unit bench, its probes unchanged
   * - T6
     - A core reset is asynchronous and can land next to a BIST access.
     - low
     - Stated as the one exception; the RAM contents are then undefined, which the design tolerates.
     - *SCAR specification*, Memory self-test
   * - T7
     - The plan did not say how the first failing RAM, address and bit reach the registers.
     - low
     - A serial record line from each unit, taken for the lowest failing RAM; its cells are counted.
     - planted-fault bench runs
   * - T8
     - The coefficient RAM read's +0.281 ns was run 36c's, not the release layout's.
     - low
     - The trial compares against the release layout's own figure, +0.434 ns (run 41).
     - the trial's slack classes
   * - B1
     - A subtraction read loaded at E2 and held by a stall from E3 keeps its enable register at 1, since the stall
       holds the register and ignores its D input. When the stall ends at E6 the read is performed at the edge at
       which the RAM sees ``A_BIST_EN`` rise.
     - high
     - Hold clears the enable registers ahead of the stall's load enable; the proof models the registers as built,
       with the stall free.
     - the idle proof, with the stall free, and its planted fault (a) in ``make bist-proof-faults``; the bench's
       frames during a test with ready low on a third of cycles
   * - B2
     - ``A_BIST_EN`` has no arc. The RAM clock runs 1.46 to 1.49 ns ahead of the registers, so with a maximum delay
       of one period alone the RAM could see the rise one edge late, next to the first operation.
     - medium
     - One more idle cycle: the first operation at E9; the maximum delay stays.
     - the sequence in the unit bench; the slack check on the ``A_BIST_EN`` pins
   * - B3
     - The march uses the BIST pins only, so the functional input pins of the RAMs and their wires (about 76 a RAM)
       are not tested, for example the coefficient RAM's ``A_ADDR[8]`` stuck at 0.
     - medium
     - Not fixed: the BIST port keeps the functional timing, as the plan decided. The specification and the
       integration notes say what the test reaches and what is left to the chip's functional patterns.
     - none
   * - B4
     - Every RAM is accessed every cycle during the test, about 134 mW for the RAMs alone at the typical corner
       (estimate), 3.3 times the workload, and the IR drop on it had no figure.
     - medium
     - The test's power and its IR drop are measured on its activity and given as figures.
     - the self-test power run (run 45)
   * - B5
     - A count from the parts gives about 320 cells a unit and about 4,600 cells in all before hold repair, close to
       the 4% ceiling of 4,851 (estimate).
     - medium
     - ``A_BIST_DIN`` from two registers; the compare by AND and OR trees over each half and the failing bit found
       after the march in the kept word, in place of a 64-bit encoder; the count is taken from synthesis and the
       trial.
     - the cell counts of runs 42 and 43
   * - B6
     - No outcome was given for markers during a test.
     - low
     - With ENABLE clear no train opens and no refit starts; a row in *SCAR interface*.
     - *SCAR interface*, Where requests meet
   * - B7
     - An offset step that trims each clock pin would put ``A_BIST_CLK`` on a pad of its own.
     - low
     - The offset step works on each RAM's clock net; ``make reports`` shows both pins on one net.
     - ``make reports``

Release 1.7
-----------

Release 1.7 makes release 1.6 ready for hand-off without a change of RTL. Four findings on release 1.6 (F1 to F4)
set its work. The plan for F1 to F3 (*SCAR specification*, Skew trim, RAM clock offset and Memory self-test) was then
read by one reader who had only the requirements, the plan and the records of runs 42 to 44, and who worked eight
cases through them: hold at the fast corner after the leaves move, the RAM offsets, the stall's paths to the RAM
enables, the port registers, the gated domains, scan shift, the workload's power and the timer's treatment of the
``A_BIST_EN`` constraint. Its findings are U1 to U12. Figures marked as estimates are the reader's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``make views-check`` fails on release 1.6's views: the hand-off timer reads the maximum delay to the twelve
       ``A_BIST_EN`` pins with a warning each ("not a valid endpoint"), and the check fails on any warning.
     - high
     - The pins are bounded by a data check against their RAM's ``A_CLK``, which no reader warns about; the
       views' SDC stays the functional SDC, and the read-back compares data checks as a kind of their own.
     - ``make views views-check`` on the release (run 50); ``tests/bad_sdc.sh`` with a changed data check
   * - F2
     - No report showed whether the ``A_BIST_EN`` wires were timed under the maximum delay.
     - high
     - Run 46 shows it on release 1.6's database: the command's slack check and the flow's timer time the paths as
       internal endpoints after the warning (+2.222 ns at the slow corner), the hand-off timer warns. The data check
       replaces the maximum delay, and ``make bist-enable-paths`` reports the twelve pins at both corners on the
       sign-off's extraction.
     - run 46; ``make bist-enable-paths`` and ``make bist-enable-faults`` (runs 47, 50); the command's slack check
   * - F3
     - Skew at the registers is 290 ps at the slow corner against 250 ps, and no attempt acted on its cause.
     - high
     - Measured first (run 46): the clock wire runs where the estimate assumes on the trunk, and the estimate's error
       varies branch by branch. A trim on the routed database acts on the measured arrivals.
     - ``make reports`` on the release (runs 48 to 50); ``reports/5_route_skew_trim.rpt``
   * - F4
     - Mutants 7 (the lowest failing RAM) and 24 (the first failure's record) survive the command's bench.
     - medium
     - Unit-bench tests: the register bench's ``bist_first`` and the self-test unit bench's two stuck words. Both
       mutants stay survivors of the command's draw (*SCAR verification*, Known weaknesses).
     - the unit benches, with each mutant applied by hand (run 47)
   * - U1
     - The plan's text did not say on which edges the timer makes a data check's setup and hold, and a hold margin
       written without the added period would pass and check nothing.
     - high
     - The timer makes setup on the RAM edge that matches the launch and hold one edge earlier (run 46), which the
       specification now states. ``make bist-enable-paths`` fails where a check's required time does not fall in the
       period from the launching edge's RAM clock, and two bad files without the period fail it.
     - ``make bist-enable-faults`` (run 47)
   * - U2
     - The trim's hold rule left 0.01 ns at the slow corner, its corner and checks were not stated, and nothing
       re-timed the design after the re-route.
     - medium
     - The rule is judged after each change, at both corners in one session, on every data, scan and reset input
       and every output: 0.10 ns of setup and 0.07 ns of hold must remain, or the buffer comes out again. The trim
       report gives the trimmed registers' worst slack afterwards; the sign-off times the result.
     - ``reports/5_route_skew_trim.rpt``; the command's slack check (runs 48, 49)
   * - U3
     - The offset step stops within 0.05 ns of its aim on estimates that read 0.06 to 0.14 ns long, so the routed
       offset can leave the window with no check failing. Trial 47a routed at 1.405 to 1.458 ns.
     - medium
     - The trim sets the offset on the extraction: a buffer behind the register root where the least offset is
       low, another size of a RAM leaf's driver where a RAM is high, and the report marks a window left.
     - ``make reports`` offsets on the release (runs 48 to 50)
   * - U4
     - A leaf that a clock gate drives would get the buffer on the gate's clock pin, which moves the gate against
       its enable.
     - medium
     - Such a leaf is kept, and the trim report says so.
     - ``reports/5_route_skew_trim.rpt``
   * - U5
     - Scope and outcome of the trim were open: pclk leaves, the measurement after the re-route, the database
       that later steps read.
     - medium
     - clk registers alone; the arrivals after are measured on a new extraction with OVER above 250 ps; every later
       step reads the trimmed database, which is ``5_route``.
     - ``reports/5_route_skew_trim.rpt``; the run records' hashes
   * - U6
     - The 0.2 mW allowance was not derived against the number of buffers.
     - low
     - About 2 µW a buffer: the aim of 0.23 ns trims 60 leaves in trial 47f, against 251 at 0.20 ns.
     - the command's power check (runs 48, 49)
   * - U7
     - The 128 MHz slack check was not run on release 1.6, and the data check's margins depend on the period.
     - low
     - The margins are written from ``clk_period``, so the 128 MHz SDC gets its own; ``make slack-128mhz`` runs on
       the release. *SCAR integration notes* says that the views' values are the 150 MHz ones.
     - ``make slack-128mhz`` (run 50)
   * - U8
     - The margins come from the slow Liberty's ``A_MEN`` alone.
     - low
     - Kept: the slow Liberty's entries are the larger at both corners, and address, data and mask matter only with
       an enable high, while both ports' enables are low at the edges around a change (the idle proof).
     - ``make bist-proof``; ``make bist-enable-paths`` at the fast corner
   * - U9
     - A report that fails on negative slack repeats part of the command's slack check.
     - low
     - Refused: the release asks for the bound to be seen to fail on a bad value, and the report is the flow's own
       reading of its constraint, as the flow's other slack reports are. The command's check is neither called nor
       copied.
     - ``make bist-enable-faults``
   * - U10
     - The stall's farthest enable is not reported apart from the worst.
     - low
     - ``make reports`` gives the stall's worst and farthest endpoints at both corners (stall report).
     - ``make reports`` (run 50)
   * - U11
     - The RAM offset's derivation quotes 6.6 ns read data, 6.8 ns with the derate.
     - low
     - Not changed in this release: the Liberty's ``A_DOUT`` delay runs from 6.31 to 6.73 ns over its table, and the
       command's slack check times the read with its derate in every sign-off.
     - the command's slack check
   * - U12
     - The records did not say where each open item is tracked.
     - low
     - The README's open items say which run closes or measures each.
     - README

Release 1.8
-----------

Release 1.8 recovers cell area on release 1.7 without a change of RTL. Its plan (*SCAR specification*, Area recovery)
was read by one reader who had only the requirements, the plan, the README and the records of runs 46 to 48 and 52,
and who worked eight cases through it: the setup paths that each kind of buffer serves, the capacitance guard, hold at
the ports and RAM inputs, the skew trim when hold buffers go, the clock tree and the RAM offsets, the spares' share,
scan on a new placement and the workload's power. Its findings are A1 to A11.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - A1
     - Sizing down after setup repair at the repair's own margin on the global-routing estimate spends slack: that
       estimate reads RAM reads up to 0.163 ns and Gram lanes up to 0.171 ns better than the extraction.
     - high
     - The recovery was tried at the repair margin and at 0.30 ns; in every trial an end still missed the aim and
       the router took each of its steps back, so it changed nothing (runs 53f, 53j, 53l, 53n). It is not in the flow.
       The release's slack by class is in run 56: no endpoint below +0.3 ns.
     - run 53; ``make slack-classes`` on the release
   * - A2
     - The plan's table counted the timing-driven placement's buffers gross: net of the 74,630 µm² of synthesized
       buffers that it removes, the clock tree is the largest share, and the tie tree was claimed twice.
     - medium
     - The table is restated net, the clock tree was taken first, and the tie change is credited with what it
       removed at its own step (6,285 µm²). Placement without the timing-driven buffers was tried and rejected
       (run 53a).
     - run 53
   * - A3
     - One routed sample per change cannot resolve a slack floor of 0.063 ns against a spread of 0.2 ns between
       placements, and the plan had no fallback.
     - medium
     - A change is judged by the cells that it removes at its own step, every trial gives its routed slack, and the
       chosen set is confirmed on the release's own layout by the whole sign-off. If that confirmation misses the
       floor, the last accepted change is dropped and the set confirmed again. Several placements per change were not
       run.
     - runs 53, 54, 55
   * - A4
     - Hold pads at the ports judged before the root buffer: a port end that loses its pad ends below zero once the
       root buffer moves every register.
     - medium
     - No hold pad is removed in release 1.8. The trim reports port hold around its root buffer: on release 1.7's
       global route it moved the worst clk port path (``smp_in_data[18]``) by −0.005 ns on the same reference and
       −0.012 ns with the constraints read again. The release's own tree needs no root buffer.
     - run 53t; the command's slack check
   * - A5
     - The trim's stop rule, as written, would stop on every leaf that takes a hold fix, and the stage did not stop
       on skew.
     - medium
     - The rule is judged after the trim, its hold fixes and its reroute: every trimmed register input at least the
       hold guard. The stage also stops on register skew over 250 ps and on any RAM offset outside its window. Port
       registers and RAM inputs stay with the command's clocks and slack checks.
     - ``flow/skew_trim.tcl``; run 53m (the stage stopped); ``tests/ram_offset_stop.sh`` (run 53u)
   * - A6
     - On a new tree the root buffer alone cannot aim the RAM offsets, and the window is wider than the RAM reads'
       setup headroom.
     - medium
     - The whole offset step stays (root buffer sized on the extraction, RAM leaf drivers resized or padded). The
       RAM reads are held by the slack floor, which the command and ``make slack-classes`` judge on every release.
     - runs 54, 55
   * - A7
     - A narrower capacitance guard risks release 1.2's 313.4 fF failure for at most 3.9% of the cut.
     - medium
     - The guard stays at 32%. The unguarded trial has no net above 70% of its limit, so it gives no error to set a
       narrower guard from.
     - run 53e
   * - A8
     - A change's run skips checks that the change touches (electrical, clocks, spares, shift bench,
       ``A_BIST_EN``).
     - medium
     - Candidates ran with the command's placement, parasitics, slack, power, clocks and electrical checks, and the
       release with the whole sign-off, the spare reports, the scan shift bench and ``make bist-enable-paths``. The
       ``A_BIST_EN`` data checks are in the plan's list of bounds.
     - runs 53, 54 to 56
   * - A9
     - The density allows some 17 registers in a 60 µm cluster, so the diameter alone cannot explain the small
       leaves.
     - low
     - Measured instead: at 120 µm the leaves with three registers or fewer fell from 56% to 21%, the tree from 7,877
       to 4,650 buffers and the skew before the trim from 321 to 262 ps, so the diameter was binding.
     - run 53b
   * - A10
     - Hold and removal from ``scan_en`` and ``test_mode`` need not stay timed in the flow: no shift path starts at
       either port.
     - low
     - Taken: the flow's constraints drop every path from the two ports. Shift paths start at a register and stay.
     - run 53n
   * - A11
     - ``tests/ram_offset_stop.sh`` is a test of a build script.
     - low
     - Kept: the release asks for a trial with a forced failure, and the record rebuilds from the script. It is not
       part of CI.
     - run 53u
