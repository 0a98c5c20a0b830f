SCAR verification
=================

The testbench ``tb/scar_tb.sv`` was written from *SCAR specification* and *SCAR interface*, separately from the RTL.
It drives the ports only, checks every output beat against the reference model's expected data in ``tests/cases``, and
measures the latency and refit figures from the ports. The sign-off command runs it on the RTL, on the synthesized and
on the routed netlist, for coverage and for mutants. Release 1.4 folded release 1.3's patch into tb/, and release 1.6
added the self-test's tests to it (Memory self-test below); the sign-off's ``lock`` check compares the limits and
``tests/cases`` with the locked copies. The unit benches in
``tb/unit`` and the netlist benches in ``tb/scan`` are not locked. Release 1.4 changed one of them: the sample-path
unit bench connects the stream input's new ``scan_en`` port and checks that the stream's data registers change only
after a beat and that no frame-buffer register loads without one (*SCAR design review*, Q8).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - ten frames at 30 kS/s spanning one refit, ``cln_out_ready`` low on a random third of cycles, every beat
       bit-exact, no beat lost or repeated, STATUS and the COEF view after the refit; gives the activity for power
   * - ``stalls``
     - ready low in long stretches starting in every cycle of a slot, COEF reads inside the stretches and during a
       refit that writes the other set
   * - ``gap``
     - trains exactly G apart (accumulated, new set on the first frame) and one just inside G (either outcome,
       checked against the model for the one taken)
   * - ``short_gap``
     - a pulse in the frame after a train end: SHORT_GAP, and the first train's coefficients exact
   * - ``fault``
     - D = 0 in three channels: zero coefficients and SOLVE_FAULT; corner, edge and dead neighbours
   * - ``overrun``
     - dropped frames with markers in them, DROPPED, a train end in a dropped frame
   * - ``enable``
     - ENABLE cleared in mid-refit and in mid-train, tables rewritten, output equal to input
   * - ``resets``
     - each reset alone in mid-traffic and both together at the minimum length, swept over every cycle of an APB
       write, an access in the first cycle after each reset, CONFIG after each reset; IRQ_FORCE set before a core
       reset in traffic (cleared, ``irq`` low within four pclk cycles of ``rst_n`` falling) and before an APB reset
       in traffic (kept, ``irq`` low during the reset and back at the fifth pclk edge after it); a CTRL write in the
       first pclk cycle after each reset alone and both, with IRQ_FORCE set before the reset
   * - ``regs``
     - first and last word of every block, every EXP word, refusals (a write to CONFIG included), IRQ per flag;
       IRQ_FORCE set and cleared with every flag clear and IRQ_ENABLE 0, then beside a flag that is not enabled and
       one that is; nine CTRL writes with both bits read back and ENABLE also seen through refused table writes;
       ``irq`` checked when each CTRL write completes and for four pclk cycles after
   * - ``framing``, ``pulse_limit``, ``bypass``
     - stray and cut frames, 2,048 and 2,049 pulses in one train, output equal to input with no valid set

Every run compares the whole CONFIG word after power-up with the bench's REVISION and the lane count that the bench
was built for, which ``+lanes=L`` gives (1 by default, the specification's count). REVISION is 5, so CONFIG must read
0x0000_0501. The field read is never taken as
the expected count. ``resets`` expects the same word after each reset alone and both together, wherever it checks
reset values, in its sweep too, and ``regs`` after a refused write. A model case generated for another lane count
than ``+lanes`` fails the run. On release 1.2's sources, copies of the RTL with a bad CONFIG made the bench fail as
below (``tests/config_faults.sh``, on one lane unless noted). The copies that lose CONFIG after a reset count reset
edges in simulation code, so that the word is still right after power-up. The unit bench of the register block,
which expects the same word at three lanes, failed on the first three copies and on the one that loses CONFIG after
a write.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Copy
     - Runs that fail
     - First failure
   * - REVISION 1 (``VALUE`` 8'd1)
     - all twelve
     - ``after power-up: CONFIG is 0x00000101, expected 0x00000201``
   * - REVISION 0
     - all twelve
     - ``after power-up: CONFIG is 0x00000001, expected 0x00000201``
   * - lane field tied to 2
     - all twelve
     - ``after power-up: CONFIG is 0x00000202, expected 0x00000201``
   * - CONFIG reads 0 after any core reset that follows power-up
     - ``resets``
     - ``after a core reset in traffic: CONFIG is 0x00000000, ...``
   * - CONFIG reads 0 after an APB reset that follows power-up
     - ``resets``
     - ``after an APB reset in traffic: CONFIG is 0x00000000, ...``
   * - CONFIG reads 0 from the fifth core reset on, which comes in the sweep
     - ``resets``
     - ``core reset 0 cycles into a write: CONFIG is 0x00000000, ...``
   * - CONFIG reads 0 after a write to it
     - ``regs``
     - ``after a refused write: CONFIG is 0x00000000, ...``
   * - lane field tied to 1, at two and four lanes
     - ``workload``
     - ``after power-up: CONFIG is 0x00000201, expected 0x00000202`` (and ``0x00000204``)
   * - ``+lanes=1`` at two and four lanes
     - ``workload``
     - ``after power-up: CONFIG is 0x00000202, expected 0x00000201``
   * - cases of four lanes run at two
     - ``workload``
     - ``case: workload was generated for 4 solver lanes but the bench runs at 2 (+lanes)``

All twelve runs took 42 to 47 s of Verilator time in release 1.0's sign-off runs on a loaded machine, and 34 s (run
13) and 46 s (run 14) on release 1.1's patched copy, against the 40 s that the sign-off command advises. With release
1.2's CONFIG checks they took 45 s (run 17) and 37 s (run 19). The added reads lengthen ``resets`` by about a sixth of its simulated time and
leave the other runs as they were.

Memory self-test
----------------

Release 1.6 adds the memory self-test, and the bench left the lock for this release, because its new registers and
REVISION 4 needed new tests and the locked copy probed the old register map. ``tests/cases`` stays locked and
unchanged. Against release 1.5 the bench's diff adds tests, the REVISION value, the new registers and the ties of
the new ports; every earlier test and check stays. Two harness changes go with it: ``test_mode`` is driven by the
bench, and the main block became a task so that a run can go on to a second test.

The sign-off command takes at most twelve runs, which release 1.5 already used, so each new test follows one of
the twelve runs as its ``+then=`` test, after both resets, from a cleared bench state:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What the added test checks
   * - ``bypass``, then ``bist``
     - reset values and refused words; a test with its interrupt (BUSY, BIST_CYCLES 10,333, ``irq`` timed from the
       START write, all twelve RAMs pass); DONE cleared by writing 1; IRQ_ENABLE; a test without the interrupt;
       then the workload case bit-exact, so the refit after a test is checked against the model
   * - ``regs``, then ``bist_rules``
     - START refused with ENABLE set, with a refit running and during a test; a CTRL write with ENABLE refused and
       one with IRQ_FORCE accepted; COEF reads refused with data 0; bypass frames during a test with ready low a
       third of the time, none lost
   * - ``resets``, then ``bist_resets``
     - a core reset in a test (everything cleared, no late DONE, the next test passes); an APB reset in a test (the
       test finishes, results read after); both resets together
   * - ``framing``, then ``bist_test_mode``
     - ``test_mode`` raised for 100 cycles in a test fails every RAM, with FIRST at RAM 0 and bit 0; a clean test
       follows

Release 1.9 adds four runs in the same way, for a RIDGE write during a refit, a self-test started while a
cleaned frame is stalled, and frames cut short. The bench and the case list left the lock for them, and the five
locked cases are regenerated byte for byte. The model cancels the activation of a finished set when ENABLE clears,
and the generator applies register writes in the middle of a case for the two new cases (``ridge``,
``bist_stall``). Each test was run on release 1.8's RTL with that release's REVISION, where it failed as below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What the added test checks
     - On release 1.8's RTL
   * - ``enable``, then ``ridge_write``
     - the ``ridge`` case's first train refitted while RIDGE is written 2^40 some 3,000 cycles into the refit
       (REFIT_BUSY read before and after the write); every frame and all 512 COEF words hold the weights of the
       setup's RIDGE (2^16); a second train with the same samples is refitted with 2^40
     - ``case ridge frame 3 beat 1 ...`` wrong from channel 12, ``COEF[49] is 0x00000000, expected 0xff030000``
   * - ``short_gap``, then ``bist_stall``
     - a set active, ready low from just after output beat 4 so that the stall holds channel 56, ENABLE cleared,
       a self-test started and ready raised after DONE; each channel of the held beat cleaned or equal to its
       input, the beats before it cleaned and the later ones equal to their input
     - ``frame 9 channel 56, in the stalled beat, left as -926: input -3326, cleaned 62``
   * - ``fault``, then ``bist_stall_waited``
     - the same with the stall on slot 0 of a frame that waited, before any coefficient read
     - passes: no read is held at that point
   * - ``overrun``, then ``cut_frames``
     - a frame cut by the next one counts once in DROPPED with FRAMING alone; clearing FRAMING keeps the count and
       clearing OVERRUN clears it; stray beats do not count; two cut and two overrun frames count four; a frame
       cut while both halves were occupied counts once without OVERRUN, also when a frame dropped by overrun cuts it
     - ``STATUS is 0x00000020, expected 0x00010020``; ``0x00020022, expected 0x00040022``; ``0x00010022, expected
       0x00010020``

``ridge_write`` and ``bist_stall`` also run at two and four lanes in ``make sim-lanes``. The four tests add about
8 s of Verilator time, so the twelve runs take 42 to 49 s against the command's advice of 40 s.

The planted RAM faults need a module bound into the RAM model, which the command's design check refuses inside the
design, so they run outside it: ``make bist-faults`` on the RTL in both simulators, and ``make bist-faults-netlists``
on the synthesized and routed netlists, both in ``make signoff`` and the first in CI. Each is a run of its own and
passes only when the test reports FAIL, exactly that RAM's RAM_FAIL bit and FIRST with the RAM, address and bit
worked out from the march:

==========  ===========================  ====================  ===================
Fault       RAM                          Planted at            First failure
==========  ===========================  ====================  ===================
stuck0      6, the farthest bank         address 183, bit 60   183, bit 60
stuck1      11, the coefficient RAM      496, bit 17           496, bit 17
rise        2                            162, bit 33           162, bit 33
fall        4                            348, bit 57           348, bit 57
decoder     9                            69 and 457            457, bit 0
coupling    10                           257 on 256, bit 7     256, bit 7
two         2 and 11                     rise and stuck1       RAM 2
==========  ===========================  ====================  ===================

The fault module also checks, at every RAM, the idle edges around each change of ``A_BIST_EN``, the BIST enables low
while it is low, the bit mask all ones on every self-test write, and each test's 10,240 operations with
``A_BIST_EN`` high for 10,244 edges. The unit bench ``bist_unit`` checks every edge of the schedule, all 10,240
operations with their order, address and data, the capture, the search and the record, idle levels, ignored
starts, core resets, shift mode, and nine planted faults, among them a bridge between two bits that only the
checkerboard finds. The register unit bench models the four registers and their refusals with a stub of the units,
and sweeps a DONE clear over the edge that sets DONE. ``make bist-proof`` proves the idle cycles
(*SCAR specification*, Memory self-test).

Each new check was seen to fail on a bad input: a planted fault in a run that expects none, a cycle count off by one
in each bench, a wrong expected record, the fault runs without the fault module, and eleven mutated copies of the RTL
(a bit-mask bit held low, ``A_BIST_EN`` falling one edge late, results visible while BUSY, the capture not kept,
``test_mode`` not gating ``A_BIST_EN``, a start taken during the search, DONE one edge early, a DONE clear winning
over DONE, START taken during a refit or a test, a COEF read allowed during a test), all run by hand outside make.
``make bist-proof-faults`` fails the proof on three planted faults.

Release 1.3
-----------

The bench requires ``irq`` to show IRQ_FORCE (ORed with the enabled flags) when a CTRL write completes, and to keep
it for four pclk cycles. On the patched RTL, over twelve seeds, ``irq`` took its new level at the fourth rising pclk
edge after the core performed the write in 129 of 132 CTRL writes and at the third in the other 3. The register
block's unit bench also holds ``core_irq`` high from the clk cycle after a CTRL write sets IRQ_FORCE, and sets
IRQ_FORCE before each of its 24 quiet resets so that ``irq`` shows whether the reset kept it.

The change's sign-off configuration plants two faults in the patch, and each must fail the bench. Their outcome in
the release run is in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fault
     - Copy of the patch
   * - ``revision_two``
     - ``scar_revision`` keeps the value 2, so CONFIG reads 0x0000_0201
   * - ``irq_force_dropped``
     - ``irq_q``'s next value leaves out IRQ_FORCE, so IRQ_FORCE reads back but never reaches ``irq``

Workload figures
----------------

The ``workload`` run ends with the figures below, counted from what the testbench drove and compared, not from the
case's header. The span runs from the case's first input beat to its last output beat compared with the model, and
``cln_out_ready`` is sampled at the pins in every cycle of it. An expected frame counts as lost when it never comes
out or stops short of 16 beats, and every loss also fails the run. When an output frame begins with the first beat
of a later expected frame, the frames before it are counted as lost and skipped, so that the frames after a loss
are still compared with their own data.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Figure
     - Counts
     - Seed 1
   * - ``workload_frames_checked``
     - output frames whose 16 beats were compared with the model
     - 10
   * - ``workload_beats_checked``
     - output beats compared with the model
     - 160
   * - ``workload_ready_low_cycles``
     - cycles of the span with ``cln_out_ready`` low
     - 13,194
   * - ``workload_measured_cycles``
     - cycles of the span
     - 39,450
   * - ``workload_ready_low_percent``
     - share of the span with ``cln_out_ready`` low
     - 33.4
   * - ``workload_frames_lost``
     - expected frames that never came out or came out short
     - 0

The simulator and Verilator print the same values. Copies of the testbench that drove only 15 beats of frame 4 or
of frame 9 while still expecting it reported one lost frame and failed, and with frame 4 cut the five frames after
it still matched the model. A copy that held ``cln_out_ready`` low from the ninth beat of the last frame on also
reported one lost frame and failed. The frame latency figures are not printed for this run, because every frame meets low ready.

Workload activity
-----------------

``make activity`` runs the ``workload`` run (seed 1) on the RTL with a dump of the signals that the block's power
depends on, and writes ``build/activity/activity.txt``. Flops are counted in the routed netlist that
``ACTIVITY_NETLIST`` names, by default the release layout's. The dump module is written into the build folder from
that netlist's clock gates and flops and from the RTL's signal names, which a first run dumps at time 0, so a gate or
register that the netlist names and the RTL lacks stops the report. The bench and ``tests/cases`` are used as they
are. The whole target took 46 s, of which the report script took 40 s.

The report follows these rules:

- Every value is sampled at the rising edges of its clock after its reset is released, core signals on ``clk`` and
  the APB bridge's on ``pclk``. A toggle is a bit that differs from its value one cycle before, so glitches are not
  counted.
- A flop is behind a clock gate when its clock pin is reached from the gate's output through clock buffers, and is
  ungated when it is reached from ``clk`` or ``pclk`` through buffers alone. An ungated flop is mapped to its RTL
  register by name, and the register's load condition is measured for the Gram lane's registers only.
- A Gram bank read is used when the lane's read-capture gate is enabled at an edge after the read and no later than
  the bank's next access, since ``read_q`` then takes its data. A subtraction read of the coefficient RAM is used when
  ``sub_valid_q`` is high, because ``coef_words`` is masked otherwise, and a COEF read when it sets
  ``read_valid_q``.
- A datapath value is not used in a cycle in which the register that takes it does not load. The Gram lane's adder
  output is formed in the script from ``addend`` and ``product_q``, as the RTL forms it for ``sum_q``.

On release 1.3's routed netlist the run gave the figures below. The workload lasts 58,721 core cycles and 22,937
``pclk`` cycles after reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Clock gates
     - 505 gates with 12,344 flops behind them, enabled in 3.05% of cycles weighted by flops. The solver lane's
       117 gates (4,386 flops) are enabled in 7.7%, the frame buffer's 32 gates (4,096 flops) in 0.01%
   * - Ungated flops
     - 4,593 (4,579 on ``clk``). Each Gram lane has 268, the solver lane 768, ``u_stream_in`` 132, ``u_coef_store``
       244, ``u_control`` 109 and the spare modules 264. ``u_stream_in`` loads a new value in 97% of cycles
   * - Gram banks
     - each enabled in 1,024 cycles (1.74%), with 512 reads and 512 writes, and no unused read
   * - Coefficient RAM
     - enabled in 3,385 cycles (5.76%), with 3,129 reads and 256 writes. 2,304 of its 2,560 subtraction reads and 55 of
       its 569 COEF reads are not used
   * - Gram lane datapaths
     - the registers load in every slot of every frame, so 87% to 90% of the multiplier, product and adder toggles
       fall in slots whose sums are never written (``run_q`` low)

The report does not give the power itself, which the sign-off command reports by instance. It does not measure the
clock tree's own activity, glitches or the load conditions of ungated registers outside the Gram lanes. The 264
spare flops have no RTL register.

Other lane counts
-----------------

The design is built with one solver lane, but the RTL accepts 1 to 4, and so does the testbench. The bench
instantiates the top with its default parameters, as sign-off requires, and ``+cases=DIR`` names the folder of model
cases (``tests/cases`` by default). ``make sim-lanes`` writes a copy of the top file with ``SOLVER_LANES`` set to 2
and to 4 into the build folder, generates the cases for each count there with ``model/gen_cases.py --lanes L --out
DIR``, and runs ``workload``, ``stalls``, ``gap`` and ``fault`` at both lane counts with ``+lanes=L``. Each run must end in the pass line. The eight runs take
about 100 s on one core. In those four runs the refit stays well inside the quoted gap at each lane count:

.. list-table::
   :header-rows: 1

   * - L
     - Quoted gap G (cycles)
     - Train's last input beat to ``irq`` (cycles)
   * - 1
     - 51,600
     - 34,548 to 35,140
   * - 2
     - 25,800
     - 17,959 to 18,354
   * - 4
     - 12,900
     - 9,867 to 10,118

With four lanes the refit of the replayed train in ``stalls`` ends within the replayed frames, so that run checks
that the first set is active as soon as the train has closed.

Earlier releases
----------------

Release 1.1 was verified on a patched copy of the RTL and the testbench (commit ``732933c``). Its bench compared the
whole CONFIG word, 0x0000_0101 at one lane, after power-up, after each reset and after a refused write, with the lane
bits held to the count that the run read first. Release 1.2's bench carries those checks in ``tb/`` itself, with the
lane count given to the bench and the reset sweep included (see above). Release 1.2's sign-off configuration plants
REVISION at 1 as a fault that the bench must catch, since the random draw of mutants need not reach the field, and
release 1.3's plants REVISION at 2 for the same reason. Release 1.4's ``signoff/scar.toml`` plants both of release
1.3's faults in the folded RTL: REVISION at 2, and IRQ_FORCE cut from ``irq``.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Seen to fail on
   * - ``tb/scan/scar_scan_shift_tb.v`` (``make scan-shift``)
     - a different pattern through each of the 16 chains, delivered after exactly the chain's length
     - a skipped flop; a flop wired into another chain
   * - ``tb/scan/scar_reset_x_tb.v`` (``make four-state``)
     - from all registers at X, no control output unknown after reset
     - a disconnected reset; the chain ends without reset before ``scan_out`` was gated
   * - ``flow/check_floorplan.tcl``
     - utilization by region, pair gaps and blockages, pin sides and order, RAM orientation, chains, layers; from
       release 1.8 the utilization of each region on the placement, clock tree, global and detailed routing
       databases against that stage's limits (pins, chains and layers on the placement database alone)
     - swapped pins, a turned RAM, a missing blockage, a cut chain; a routed and a placed database with one region's
       buffers swapped to eight-fold drive, and a database of no known stage (``tests/floorplan_faults.sh``,
       ``make floorplan-faults``, in CI)
   * - ``flow/slack_classes.py`` (``make slack-classes``)
     - setup endpoints by class on the sign-off's extraction, failing above release 1.7's count of endpoints within
       0.1 ns of failing (none)
     - a listing with one endpoint moved to 0.05 ns, a line cut short and an empty listing
       (``tests/slack_classes_faults.sh``, ``make slack-classes-faults``, in CI)
   * - ``flow/skew_trim.tcl`` (routing stage)
     - stops the stage when a RAM offset ends outside 1.45 to 1.55 ns, the register skew over 250 ps or a trimmed
       register's inputs under the hold guard
     - a copy of the flow with a window of 2.5 to 2.6 ns, which no trim can reach (``tests/ram_offset_stop.sh``,
       run 53u); two trial placements whose late gated domain drove the trim out of the window (runs 53m, 53r)
   * - ``flow/check_route.py``, ``flow/check_slack.py``
     - router violations, antenna nets, unrouted nets and negative slack not listed in ``signoff/pending``
     - made-up reports with violations and with a missing figure
   * - ``flow/activity_report.py`` (``make activity``)
     - writes the activity report only when the netlist, the RTL's names and the dump agree and the dump is whole
     - a missing netlist, dump or end record; a dump cut at half its lines and one cut inside its last line; an
       unparsed line in the dump, the end record and the netlist; a netlist without ``endmodule``; a clock gate that
       the RTL lacks; a signal that the dump lacks (``tests/activity_faults.sh``, ``make activity-faults``)
   * - ``tests/check_docs.py`` (``make docs-check``)
     - every ``.rst`` of the README, ``doc/`` and ``runs/`` parsed by docutils, with any warning or error failing it
     - a list-table row with one cell too few, a short title underline, an unknown target, a missing file and a folder
       with no ``.rst`` (``tests/docs_faults.sh``, ``make docs-faults``, in CI)
   * - unit bench ``sample_path``, stream hold
     - the stream's data registers keep their value in every cycle after one without ``smp_in_valid``, and no
       frame-buffer beat register loads without ``beat_valid``
     - a copy of the RTL whose stream gate is held open (``tests/stream_hold_fault.sh``, ``make stream-hold-fault``,
       in CI)
   * - ``flow/power_units.py`` (``make power-units``)
     - sums the power check's table by unit, each unnamed cell given to the unit that its output reaches first
     - a row cut short, another header, an instance that the netlist lacks, a netlist without ``endmodule``, a cell
       that no Liberty file holds and a missing table (``tests/power_units_faults.sh``, on run 24's table)
   * - ``flow/rc_compare.py`` (``make rc-correlation``)
     - joins the flow's estimates with a SPEF's totals: per-layer fit, shortfall statistics, the guard and the nets
       nearest the limit
     - a missing or cut SPEF, a removed capacitor, a short table, unparsed lines, an unknown section or unit, a
       renamed net, an unmapped id and an unknown watched net (``tests/rc_correlation_faults.sh``, ``make
       rc-faults``, in CI)
   * - ``flow/clock_domains.tcl`` (``make clock-domains``)
     - the clock trees by gating domain, with the RAM clock branch as a domain of its own and its offset; stops on a
       missing database and on a tree net without routed wire, except the output of a tree buffer that has no load,
       which it lists apart
     - release 1.0's clock-tree database in place of a routed one, and a folder without a routed database (run outside
       make, once); on release 1.5's database, its clock-tree database (exit 2 on ``ram_clock``), and the wire of
       ``ram_clock`` or of a delay-buffer net removed in memory (exit 1 each, run 41)
   * - ``make sim-lanes``
     - the bench's ``workload``, ``stalls``, ``gap`` and ``fault`` runs at two and four solver lanes
     - a copy of the RTL that hands every channel to lane 0 (``BENCH FAIL sets``)
   * - ``make unit``
     - every test of every unit bench in ``tb/unit`` ends with exit 0 and the line ``BENCH PASS``, on the patched copy
       while ``eco/`` holds a patch
     - a gather table entry that resets to 1 (``sample_path``); a solver lane bench without its pass line, which exits
       0; a register bench that does not compile; release 1.3's RTL against release 1.2's register bench
   * - ``flow/eco_check.py`` (``make eco-check``)
     - between the base DEF and the ECO's: no component added, removed, moved, turned or resized (fill, antenna and
       tie cells included); every net outside the change file's ``nets`` list with the same pins and shapes; each
       listed net's pins as the change file's lines put them, and routed when it has two pins or more; the used
       spares against the stage's list of chosen spares; no held layer's mask changed. It reports each listed net's
       layers before and after, the layers whose shapes differ and the wire length added and removed
     - a cell moved by one site; a fill cell turned; an unlisted net with one segment changed; an unlisted net that
       gains a pin; a free spare taken into use; the revision tie left on its old net; a listed wire moved to Metal5;
       a ``nets`` line short of one net; a list of chosen spares naming another module's spare; the base against
       itself; a cut DEF; an unparsed change line (``tests/eco_check_faults.sh``); on release 1.1's layout, the repair
       trial of run 12, in which the router moved a neighbour's wire
   * - ``flow/compare_sdc.py`` (``make views-check``)
     - each mode's hand-off SDC read alone at both corners, against the block's constraints on the routed database
     - an SDC that sources the sign-off helper or the block's own files, an unknown command, a changed port delay and
       a dropped reference pin (``tests/bad_sdc.sh``)
   * - ``flow/compare_views.py`` (``make views-check``)
     - every view's pins against the LEF, the sizes against the routed DEF, and the scan arcs of each timing view
       against its mode
     - a shift view without its ``scan_out`` arcs, one without its ``scan_en`` arcs, a chain's ``scan_in`` moved to
       the other clock, the shift view handed over as the functional one and a missing shift view
       (``tests/bad_timing_views.sh``)

   * - ``flow/spare_report.py`` (``make spare-report``)
     - from the routed DEF, each kind of spare's count, area share and largest Manhattan distance from any logic
       cell to a free spare, held to 150 µm until a change uses spares and reported after; every module must hold
       every kind; the used spares (an input off the module's ties, a loaded output, or a flop's Q with loads
       besides its scan successor) listed and, on an ECO's layout, matched with the stage's list of chosen spares
     - the module whose loss uncovers the most logic removed (2,345 cells uncovered on release 1.2, as its own loss table
       predicts); one kind removed from one module and from every module; a DEF with no logic cell, one cut in its
       components and one cut at its end; an unparsed component line; a missing DEF; a used spare missing from the
       list, and a listed spare left free (``tests/spare_faults.sh``)
   * - ``flow/check_spare_netlist.py`` (``make spare-check``)
     - from the routed netlist, that each REVISION bit has exactly one loaded tie cell, with one load in the
       combinational fan-in of its read-data register's D pin, and that the bits spell the revision that the RTL
       (on an ECO's layout, the patched RTL) sets; that every spare module holds the configured cells, its free
       gates take inputs from its own ties alone and drive nothing, and its free flops have D tied low, Q on its
       scan successor alone and in a chain, and a clock, clear and scan enable that no tie cell holds. On an ECO's
       layout, each spare that the change file uses has every pin that the file moves on the net it names, the
       new nets have exactly the named driver and loads, the moved pins are where the file puts them, and a flop
       chosen by clock and clear has its clock from that port and its clear from the named register's source with
       the same polarity
     - a revision bit folded onto a net that nothing drives and onto the block's shared tie-high; bit 1 moved to
       its tie-high (the copy passes against revision 7); a spare NAND2 removed; a gate input on another module's
       tie; a flop whose Q drives nothing; a flop clear on its tie-high; an unknown master; an ``assign`` line; a
       netlist cut in half and one without ``endmodule``; a missing netlist; on an ECO netlist, revision 2, no
       change file, a free spare taken into use, the tie-low of bit 0 still loaded, the tie rewire undone, a used
       spare's input left on its tie, the chosen flop cleared from a tie and the list of chosen spares naming
       another module's spare (``tests/spare_netlist_faults.sh``); the first routed netlist of release 1.2 (run
       15), whose 262 spare flops had their clear on the tie-high of the flops without reset

Known weaknesses
----------------

- ``bist_stall_waited`` passes on release 1.8's RTL too. By the stall's rule a stall begins in phase 2 of a slot, or
  before slot 0 of a frame that waited, so only the word-1 read can be held, and ``bist_stall`` is the one run
  that reaches the cancelled read.
- A Gram lane's read that the self-test's hold cancels is left as it is: its stale write-back lands in a bank of test
  patterns, which the next train's first accumulated frame rewrites before a refit reads it. The accumulation unit
  bench checks the next refit's sums after such a test; the top bench does not.
- The case generator decides whether a frame is kept at its last beat, the design at its first. No case has a frame
  whose reception spans a half being freed, so the two agree on every case.
- The model's rule that ENABLE cleared cancels a waiting activation is checked by the model's own checks only; no
  case clears ENABLE in that window.

- The skew trim can only delay early leaves. Two of release 1.8's trial placements (runs 53m and 53r) routed one
  gated domain of lane 8 (``read_high_q``, driven straight from its clock gate, and the self-test record) 0.3 ns
  later than the rest; the trim then moved over 3,000 leaves, the RAM offsets left their window and the routing
  stage stopped, as it should. The release's own layout routes that domain with the rest. A placement that repeats
  it needs a change of that branch (a buffer behind the gate), which the trim does not make.
- Release 1.8's trials were each run on one placement. Their repairs vary by some 15,000 µm² and 0.2 ns from one
  placement to the next (run 53), so the smaller changes are judged by the cells that they remove at their own
  step, not by the routed total.

- Run 59 (release 1.9) caught 90.0% and 80.0% of its draws, as before. Its survivors 7, 10, 24, 91, 100 and 104
  are run 43's 7, 10, 24, 91, 99 and 103, and its equivalent 108 is run 43's 107: the new drop event's mutant took
  number 94 and moved the later numbers by one. Mutant 94 removes the reset of ``u_control.dropped_q``. The
  register loads ``rx_frame_end & ~rx_frame_kept`` at every clock edge, and both terms are held at 0 by the reset,
  so it is 0 from the first clock edge of any reset on. Every reset lasts at least 32 clock cycles, so the mutant
  is equivalent under the specified reset length, and no test can catch it.
- Run 43 (release 1.6) drew new mutants; 90.0% and 80.0% were caught, within the bars. Survivors: 10, 91, 99 and 103
  are release 1.5's 8, 90, 97 and 101 under new numbers (below). Three are the self-test's:

  - 107, ``run_q`` stuck at 0 in the unit's ``lead`` term: while the march runs, the timer is held at 0, so the
    lead's compares with 2 and 4 are false whatever ``lead`` is, and after it ``tail_q`` is set. The mutant is
    equivalent.
  - 7, ``fail_line_q[2]`` stuck at 0 in the controller's choice of the lowest failing RAM, and 24, ``~fail_q`` stuck
    at 0 in lane 8's unit, so that ``first_fail`` never rises. Under 24 the record's clock gate stays shut at the
    first mismatch, so the record keeps address 0 with the right lowest bit; no later mismatch overwrites it, as
    release 1.6's notes had it. Both survive the command's draw, because its runs fail every RAM at once
    (``bist_test_mode``), where RAM 0 is the lowest and its record is read, and none of them can fail one RAM alone.
    From release 1.7 the unit benches catch both (run 47): the register bench's ``bist_first`` test fails chosen
    RAMs, among them RAMs 2 and 11 with RAMs 0 and 1 passing, and checks ``RAM_FAIL`` and ``BIST_FIRST`` with every
    RAM as the lowest failing one; the self-test unit bench's test with two stuck words checks that the record keeps
    the first failure (address 400, bit 38) against a later word with a lower address and a lower bit. Each mutant,
    applied by hand to a copy of the RTL, fails its unit bench, and mutant 7 fails the planted run ``two`` as well.
    Mutant 24 in lane 8's unit alone passes ``two``, whose faults are in RAMs 2 and 11; applied to all twelve units
    it fails it. Release 1.6's unit benches already caught both.

- The self-test's RAM-side rules (idle edges, enables, bit mask, operation count) are checked only in the planted
  runs, which carry the fault module; the twelve command runs do not, and the proof covers the idle cycles alone.
  The planted runs are outside the command, so its mutant draw sees only the ``test_mode`` failure of the self-test
  (all RAMs, bit 0); mutants of the record's bit field or the per-RAM fail logic may survive there.
- One planted fault of each kind at a fixed place; none is found only by the checkerboard in the top bench, and the
  top bench has no coupling between bits of one word (the unit bench has one).
- START refused during a refit is tried only with ENABLE also set, since clearing ENABLE stops the refit; random
  register traffic never starts a test, so the refusals are checked by directed tests at chosen times. The top bench
  bounds the test's length only through BIST_CYCLES and an ``irq`` window of about 8 cycles; the exact edges are
  checked by the unit and register benches.
- A unit whose clock gate is held open without a start, which ``scan_en`` high with ``test_mode`` low does, runs a
  march on its own without hold. That combination is no mode of the block; in shift mode ``test_mode`` holds
  ``A_BIST_EN`` low.
- The planted netlist runs ran in the four-state simulator only.
- Seven mutants survive in run 31, within the bars (90.0% and 80.0% caught, against 85% and 70%), and one more was
  proved equivalent by the command. The draws changed with release 1.4's RTL, so the numbers differ from release
  1.3's (8, 90, 97, 107).

  - 8, ``~result_q`` inverted where the refit's result collector decides whether it has room; 97,
    ``coef_write_ready`` stuck at 0 in the same place; 90, the solver context's state after a fault leaving its
    FINISH state after one cycle. All three only move coefficient writes by a few cycles. The inverted
    ``~result_q`` would lose a result if one lane offered a result while the collector held another and a write was
    still pending, but the sum bus hands out channels 44 cycles apart, and the cases never bring three results
    together at two or four lanes, nor in a probe of the collector at three. The specification bounds the refit by
    the quoted gap but does not fix its length, so no test can tell these apart from the design.
  - 108, ``solver_q`` at ``scar_refit.v`` line 117 stuck at 1: it changes the register only while the sequencer waits
    for a free lane, and the next hand-out overwrites it before a sum is read, so it is equivalent at every lane
    count.
  - 29, the reciprocal's round-up ignoring the quotient's last bit (``sticky | quotient[1]``): it changes only an
    exact tie, where the remainder is zero and the guard bit one. The reciprocal of a significand in [1, 2) has a
    finite binary expansion only for 1.0, whose guard bit is zero, so no input reaches the tie, and the mutant is
    equivalent. No test can catch it.
  - 28, a Gram lane's ``lane_read_q`` taking ``~wen_q`` alone, so that the read-capture gate opens in more cycles: the
    extra captures take the bank's held output between accesses, and every slot's reads capture their own words
    before the sum uses them. A copy of the RTL with this mutant passed the unit bench ``accum`` too (run outside make),
    as well as the top bench's ``stalls`` and ``resets`` runs. The mutant is equivalent, so no test can catch it.

    In the kit's behavioural RAM model that the benches read, the output register is loaded only by a read, or by a
    write with ``A_REN`` high. The lane drives ``A_REN`` with ``~wen_q``, so its write cycles and idle cycles leave
    the output as it was. Every read is captured, a refit read in the next cycle and a lane read at the next
    advancing edge, and the mutant adds captures only at advancing edges that follow one with ``lane_men_q`` and
    ``wen_q`` both low. An extra capture therefore loads the word that ``read_q`` already holds, except after a core
    reset, when it takes the bank's last output. That word is never used. Slots start at least eight advancing edges
    apart, so each sum of a slot with reads takes ``read_q`` at the advancing edge right after the capture of its own
    entry, in both copies, and ``sum_data`` is masked outside the cycle after a refit capture. This second argument
    does not depend on the write behaviour, so a RAM that passed the written word through would not expose the
    mutant either. Note that the write-back of entry 0 is performed at the same edge as the capture of entry 3,
    between that entry's read and its sum, in every slot.

    We also simulated both copies of one lane side by side on random inputs (a comparison bench run outside make, not kept).
    The slots came as the frame buffer makes them, with random stalls and stretches of up to 80 cycles, core resets
    of 1 to 4 cycles, and refit reads either only after four idle lane cycles or at any time, with ``scan_en``
    pulses. The comparison covered ``sum_data``, ``busy`` and the bank's inputs in every cycle, and the bank's words at
    the end.

    .. list-table::
       :header-rows: 1

       * - Inputs
         - Runs of 1,000,000 cycles
         - Sums from ``read_q``
         - Extra captures
         - Extra captures that changed ``read_q``
         - Differing runs
       * - block-level
         - 10
         - 503,689
         - 2,573,347
         - 496, all before the first capture after a reset
         - 0
       * - refit reads at any time (447,662 beside a lane sequence), ``scan_en`` pulses
         - 10
         - 357,332
         - 2,836,308
         - 392, all before the first capture after a reset
         - 0
       * - ``slot_phase`` random in every cycle, which the frame buffer never gives
         - 10
         - 696,850
         - 1,977,173
         - 408, all before the first capture after a reset
         - 5

    The last row shows that overlapping slots can use a word captured after a reset. A copy with mutant 101 differed
    in runs of 100,000 cycles with the first two input mixes, so the comparison can fail.
  - 101, release 1.4's access gate in a Gram lane enabled in every cycle: the address and write-enable registers
    reload between accesses. The top bench misses it, but a copy of the RTL with this mutant fails the unit bench
    ``accum`` with wrong refit sums from the first channel on (run outside make). The top bench is locked, so the unit
    bench is the test that catches it.
  - Equivalent by the command: 92, a solver context's ``issue_ready`` stuck at 1 where the grant already implies it.

- The check that ``irq`` stays low for four pclk edges after ``presetn`` rises counts the IRQ output register as
  well as the two synchronizers.
- The refit's ``sum_valid_q`` and ``sum_last_q`` are written at a two-bit lane index, which can name more lanes than
  there are at one and three lanes. The index is the lane that a channel was handed to, always below
  ``SOLVER_LANES``, so no write passes the end. Synthesis would drop such a write where some simulators write another
  bit.
- ``make unit`` runs the unit benches with the kit's cell models, as ``make sim`` does, so their own model of the
  clock-gate cell (``tb/unit/sg13g2_slgcp_1.v``) is read by no target. No sign-off check runs the unit benches.
- On release 1.2's sources the sample path bench fails its 256 table reads after reset in a four-state simulator.
  Its ``rst_n`` starts low and never falls, so the table registers, whose clock gates are closed, never see the
  reset. Release 1.3's patch, folded into tb/unit in release 1.4, lowers ``rst_n`` at 1 ns, before the first clock
  edge.
- At two and four lanes CONFIG is checked after power-up alone, since ``make sim-lanes`` runs neither ``resets`` nor
  ``regs``.
- The unit bench of the register block holds its own copy of the expected REVISION beside the testbench's constant,
  so a release that changes the field must change both.
- The spare report measures centre to centre and ignores blockages and wiring, so a spare that is within 150 µm may
  still be hard to reach in metal. It counts a spare as free whatever a later change has used, and it knows the kinds
  by name only.
- One extra clk cycle on the path to ``irq`` passes the testbench, because a CTRL write completes no earlier than
  the fourth pclk edge and ``irq`` may take up to that edge. Only the register block's unit bench, whose monitor
  wants ``core_irq`` high one clk cycle after the write, catches it.
- An APB reset that clears IRQ_FORCE cannot be planted in the RTL, because the register block has no APB reset
  to clear it with, so the check that the APB reset keeps IRQ_FORCE has not been seen to fail on a bad input.
- After a core reset alone the first CTRL write is refused, as *SCAR interface* specifies, so the test of a CTRL
  write in the first pclk cycle after that reset shows the refusal and not a write that takes effect. After both
  resets the bench takes either outcome.
- The reset sweeps run over a RIDGE write (testbench) and five kinds of access (the register block's unit bench),
  not over a CTRL write. A reset in each cycle of a write that sets IRQ_FORCE is not tested.
- The stream-hold checks of the sample-path unit bench run on the RTL alone; the routed netlist's stream registers are
  covered by the equivalence proof and the top bench.
- The ECO stage's routing session holds every other net as special and only the changed nets are spliced back, so
  the router cannot move a neighbour's wire. The ECO check compares DEF text, so it does not judge placement
  legality.
- The workload figures are printed only when the run reaches its end. A run stopped at 40 errors or by the watchdog
  prints BENCH FAIL without them. A frame that mismatches still counts in ``workload_frames_checked``, and the run
  fails on it.
- A lost frame is found by the first beat of a later frame, so a corrupted frame whose first beat equals the next
  frame's first beat would be counted as a loss rather than a mismatch. Either way the run fails.
- The ready-low share is measured and printed, not held to a third. It counts idle cycles between frames too, and
  no figure counts the cycles in which a beat was actually held back. The figures of seed 1 alone are given.
