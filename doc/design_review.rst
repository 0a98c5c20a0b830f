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
       change; listed as open.
     - none yet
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
