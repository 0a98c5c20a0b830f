SCAR specification
==================

SCAR removes stimulation artifacts from the 128 channels of the recording front end.
Every stimulus pulse couples an artifact into all channels. We model the artifact in each channel as a weighted sum of
the samples of its up to eight grid neighbours, fit the weights by regularized least squares over a window of frames
after each pulse of a train, and subtract the weighted sum from every later sample.

The block is one hardened level, ``scar``, in IHP SG13G2. Release 1.5 runs ``clk`` at 150 MHz (6.6667 ns), the
grade above the 128 MHz (7.8125 ns) of releases 1.0 to 1.4. Ports and registers are specified in
*SCAR interface*. The review findings are in *SCAR design review*.

Data flow
---------

A frame holds one 16-bit sample of each channel. At 30 kS/s it arrives every 5,000 clock cycles at 150 MHz (4,267 at
128 MHz), and the testbench keeps its frames 4,267 cycles apart, 35.2 kS/s at 150 MHz. It comes as 16 beats
of 128 bits on a valid-only stream. We process one channel every 8 cycles, so a frame takes 1,024 cycles and the
block is idle for the rest.

.. code-block:: text

   smp_in ──> stream_in ──> frame_buffer ──> gather ──> broadcast ──┬──> 11 Gram lanes + banks ──> sum bus ──> solver lanes
   stim_* ─┘                                  (C2S, S2C)             │                                             │
                                                                     └──> subtract ──> cln_out     coefficient RAM <┘

For channel *c* the gather forms the nine-sample vector ``x0..x8``: ``x0 = y`` is the channel's own sample and
``x1..x8`` are the samples of its grid neighbours, zero where a neighbour is absent.
In an accumulated frame the Gram lanes add, per channel, the 36 products ``xi·xj`` (1 ≤ i ≤ j ≤ 8) and the 8 products
``xi·y``, each shifted left by the frame's window exponent. After a train closes, the solver lanes solve
``(G + λI) w = b`` for every channel and write eight Q3.12 coefficients into the inactive half of the coefficient
RAM. From the next frame boundary on, the subtraction emits ``y − round(Σ wi·xi)``, saturated to 16 bits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - Stream input
     - ``scar_stream_in``
     - input registers of the sample stream and the markers at the pins
   * - Frame buffer
     - ``scar_frame_buffer``
     - frame assembly by ``smp_in_sof``, two halves of 128 × 16 bits, swap, overrun and framing checks, marker
       collection, the slot counter
   * - Gather
     - ``scar_gather``
     - C2S and S2C tables, neighbour index pipeline, nine 16-bit sample selectors, broadcast register
   * - Gram lane (×11)
     - ``scar_gram_lane``
     - one bank, one 16 × 16 multiplier, 0 to 7 shift, 56-bit adder, read-modify-write sequencer
   * - Refit
     - ``scar_refit``
     - sum bus past the banks, hand-out of channels to the solver lanes, collection of results
   * - Solver lane (×L)
     - ``scar_solver_lane``
     - integer to FP32, ridge add, LDLᵀ, substitutions, Q3.12 rounding
   * - Coefficient store
     - ``scar_coef_store``
     - the twelfth RAM, two sets, prefetch for the subtraction, solver writes and register reads
   * - Subtraction
     - ``scar_subtract``
     - eight Q3.12 × 16 products, rounding, subtraction, saturation, beat assembly, output register, stall
   * - Control
     - ``scar_control``
     - window and train state, frame tags, accumulate and skip decisions, refit start, status events
   * - Registers
     - ``scar_regs``, ``scar_apb_bridge``
     - register file in the core, APB slave and handshake in the pclk domain
   * - Wrappers
     - ``scar_sram_512x64``, ``scar_clock_gate``, ``scar_sync``, ``scar_reset_sync``
     - the only places where kit cells and RAM macros are instantiated

Schedule
--------

Cycle 0 is the cycle in which the last (16th) beat of a frame is on the input pins. The beat is registered at the
pins in cycle 1 and written into its half in cycle 2. The sample selectors take two pipeline stages, so the broadcast
register holds channel 0 from cycle 4. We call this start offset S, and **S = 4**.

Slot *k* of a frame is the 8 cycles from ``S + 8k``. During slot *k* the broadcast register holds the vector of channel
*k*, and the units work on channel *k* in fixed phases of the slot:

.. list-table::
   :header-rows: 1

   * - Unit
     - Phases of slot *k*
   * - Gram lane
     - channel taken in phase 0, accumulate flags in phase 1, reads of its four entries in phases 2 to 5,
       write-backs in phases 6 and 7 and in phases 0 and 1 of slot *k* + 1
   * - Coefficient store
     - reads word 0 in phase 1 and word 1 in phase 2; the eight coefficients are stable from phase 4 to 7
   * - Subtraction
     - two multipliers take one pair of coefficients in each of phases 4 to 7, with the sample pair and a one-hot
       coefficient select registered in the phase before; the result enters the assembly register 11 cycles after
       the slot's first cycle for the last channel of a beat

A lane's entries of channel *k* are written back before it reads those of channel *k* + 1, which are other words, so
the read-modify-write never meets itself.

.. list-table:: Latency without back-pressure
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Output beat *b* valid
     - ``S + 8(8b+7) + 12``
     - the beat's last channel is 8b+7; at most 12 cycles from the first cycle of its slot
   * - Last beat of a frame
     - 1,040 cycles after the frame's last input beat
     - ``4 + 8·127 + 12 = 1,032``, within 1,040

A frame whose predecessor is still being processed when it completes waits in its half and starts a fixed number of
cycles (at most 4) after the predecessor's last slot. The latency bounds hold for frames that did not wait.

Stall
-----

The output register loads on the port handshake (``cln_out_valid`` and ``cln_out_ready`` at the clock edge), next to the
output pins. Beside it an assembly register collects the eight results of the next beat. A full assembly register moves
into the output register when that is empty or being taken.

The stall is ``asm_full & out_valid``, two registers and one gate. In a stalled cycle every sample-path register holds:
the frame buffer's read side and the slot counter, the gather pipeline, the broadcast register, all eleven Gram lanes,
the coefficient prefetch, the subtraction pipeline and the assembly register. A RAM access issued before the stall rose
would still be performed by the macro and its data lost, so the stall also gates ``A_MEN`` of every bank (for Gram
lane accesses) and of the coefficient RAM (for subtraction reads) directly at the macro. The RAM keeps its read data
while it is not enabled. Refit reads of the banks are not gated, and the coefficient store keeps the prefetched words
in capture registers of their own, so solver writes and register reads may use the coefficient RAM in every stalled
cycle without disturbing them.

Because the assembly register fills only when a beat's last result arrives, the stall can begin only in phase 2 of
the slot after a beat's last channel (or before the slot 0 of a frame that waited); it can end in any cycle. The
testbench drops ``cln_out_ready`` in every cycle of a slot, so every such case occurs.

The stall cannot be pipelined: the assembly register can take no further result once it is full, and the next result
arrives one slot later at the earliest, so the stall must act on every enable in the next cycle.

Stall budget
~~~~~~~~~~~~

The farthest sample-path enable, at the west end of the north-west band, is about 3.1 mm (Manhattan) from the output
register, and the farthest RAM enable pin about 2.8 mm. The RAM clock pins run about 1.45 ns ahead of the registers
on a tree of their own (Clocks and resets), which a path into ``A_MEN`` loses, together with the derate on both
clock paths, since the two trees share only the clock pin. A clock gate's own clock arrives ahead of its registers
by the delay of its subtree. At the slow corner and 6.6667 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - Register or gate enable, ns
     - ``A_MEN``, ns
   * - Clock period
     - 6.667
     - 6.667
   * - Setup uncertainty
     - −0.25
     - −0.25
   * - Capture clock ahead of the stall register (RAM offset, or a gate ahead of its registers)
     - −0.5
     - −1.45
   * - 5% derate on the clock paths that the trees do not share
     - 0
     - −0.19
   * - Available
     - 5.92
     - 4.78
   * - Register clock to output and the AND gate
     - 0.6
     - 0.6
   * - Repeated wire at about 1 ns/mm
     - 3.1
     - 2.8
   * - Local fan-out to the enables
     - 0.4
     - 0.4
   * - Enable setup (flop mux or gate), or ``A_MEN`` setup (0.45 to 0.53 ns at slews up to 0.19 ns)
     - 0.6
     - 0.55
   * - 5% derate on the data path
     - 0.2
     - 0.2
   * - Estimate
     - 4.9
     - 4.55
   * - Left
     - 1.0
     - 0.23

The ``A_MEN`` column is the narrow one, so the RAM clock offset and the stall are sized together: each 0.1 ns of
offset costs this path 0.1 ns, and the RAM read gains the same. The stall stays one register, since the estimate
leaves room without copies. The project's stall report (``make reports``) measures the real slack from the routed
database at both corners, and the README gives release 1.5's figures.

Arithmetic
----------

The reference model in model/ fixes every rule, and the RTL matches it bit
for bit.

Neighbours
~~~~~~~~~~

Sites form a 16 × 8 grid, ``site = 16·row + column``. The neighbours of site (r, c) in the order x1 to x8 are
(r−1, c−1), (r−1, c), (r−1, c+1), (r, c−1), (r, c+1), (r+1, c−1), (r+1, c), (r+1, c+1). Channel *c* has site
``C2S[c].SITE`` when ``C2S[c].VALID`` is set, and otherwise no neighbour. A neighbour is present when it lies inside the
grid and ``S2C[site].VALID`` is set, and its sample is that of channel ``S2C[site].CHANNEL``.

Accumulation
~~~~~~~~~~~~

Entry *g* of a channel lies in bank ``g div 4`` at word ``4·channel + g mod 4``.

* g = 0 to 35: ``G_ij`` for the pairs (1,1), (1,2) … (1,8), (2,2) … (8,8) in that order.
* g = 36 to 43: ``b_i = Σ xi·y`` for i = 1 to 8.

Products are exact signed 32-bit values, shifted left by the frame's exponent e (0 to 7) and summed exactly in signed
56 bits, stored sign-extended to 64. A train accumulates at most 2,048 pulses, and a window has at most 64 frames, so
every sum stays below ``2^30 · 2^7 · 64 · 2^11 = 2^54``. The first accumulated frame of a train writes its products and
later frames add, so the banks need no clearing pass and their power-up contents never reach a result.

Solver
~~~~~~

FP32 is IEEE binary32. Every operation rounds to nearest even, subnormal inputs and results are flushed to zero of the
same sign, and no operation is fused.

#. Each of the 44 sums is converted to FP32 exactly from the integer.
#. ``A`` is the symmetric 8 × 8 matrix of the G sums. A neighbour whose integer ``G_jj`` is zero is unused and gets
   ``A_jj = 1.0``, otherwise ``A_jj = G_jj + λ`` in one FP32 add (λ is RIDGE). An unused neighbour's row, column and
   ``b_j`` are exactly zero, so its coefficient comes out exactly zero and the others solve the smaller system.
#. Right-looking LDLᵀ, for j = 0 to 7: ``D_j = A_jj``, a fault unless ``D_j`` is positive and finite;
   ``R_j = 1/D_j`` correctly rounded; ``L_ij = A_ij · R_j`` for i > j; then ``A_ik = A_ik − L_ij · A_kj`` for
   j < k ≤ i, where ``A_kj`` is the column entry before scaling.
#. Forward substitution, column by column: ``z_i = z_i − L_ij · z_j`` for i > j, starting from ``z = b``.
#. Scaling: ``y_j = z_j · R_j``.
#. Back substitution, column by column from j = 7: ``w_i = w_i − L_ji · w_j`` for i < j.
#. A fault or a non-finite ``w_i`` makes all eight coefficients zero and sets STATUS.SOLVE_FAULT.
#. Each ``w_i`` is rounded to Q3.12 (nearest even) and saturated to [−8, 8 − 2⁻¹²].

Independent operations may run in any order, because each result depends only on its named operands.

Subtraction
~~~~~~~~~~~

``acc = Σ coef_i · x_i`` (35 bits, exact), ``r = (acc + 2^11) >>> 12``, output ``sat16(y − r)``.
With no valid active set, or with CTRL.ENABLE clear, every coefficient is zero and the output equals the input.

Windows, trains and refits
--------------------------

Reception
~~~~~~~~~

A frame begins with a beat that has ``smp_in_sof`` and ends with its 16th beat. After reset, input is taken from the
next ``smp_in_sof``. A beat without ``smp_in_sof`` while no frame is open is ignored and sets STATUS.FRAMING. A
``smp_in_sof`` before the 16th beat cuts the open frame short and starts a new frame. The cut frame counts as a
received and dropped frame. It sets FRAMING, not OVERRUN, and counts in STATUS.DROPPED.

Markers are one-cycle pulses. Those seen from the cycle after the previous frame ended through the cycle of a frame's
last beat belong to that frame, whether it is kept or dropped.

A frame is kept when its first beat finds a half free for it. A frame whose first beat comes while frame F is
processed and frame F+1 waits complete in the other half is dropped, even if a half is freed before its last beat.
Its beats are ignored until the next ``smp_in_sof``, and STATUS.OVERRUN is set and STATUS.DROPPED counts it after its
last beat.

Window offset and trains
~~~~~~~~~~~~~~~~~~~~~~~~

The window offset *t* and the markers follow received frames, dropped ones included. A frame with a pulse has t = 0,
every other frame has the previous t plus one, saturating at 64, and before the first pulse t = 64.

A pulse outside a train opens a train. Pulses are counted by frame, so a frame with several pulses counts once. A
train-end marker closes the open train after its frame, so a frame that
carries both markers is the window start in the train that it closes. A train-end marker outside a train is ignored.

When a frame's reception ends, it is a candidate for accumulation if a train is open (or closes with it),
``t < WINDOW_LEN``, ``EXP[t].EN`` is set, and the pulse that started its window is not beyond the 2,048th of the train.
Its shift is ``EXP[t].SHIFT``. Register values at that moment apply. A pulse beyond the 2,048th sets
STATUS.PULSE_LIMIT. A dropped frame is never accumulated, but a train-end marker in it still closes the train, and the
train's last kept frame then carries the close.

Processing decisions
~~~~~~~~~~~~~~~~~~~~

At the start of a kept frame's processing (its slot 0):

#. A finished coefficient set that waits for activation becomes the active set.
#. If the frame is a candidate and its train has no decision yet, the train is accumulated when no refit is pending or
   running. Otherwise the whole train is skipped and STATUS.SHORT_GAP is set. A refit is pending from its train's close
   until its last coefficient is written.
#. An accumulated frame writes the banks if it is its train's first accumulated frame and adds otherwise.

The refit starts when the last slot of the train's closing frame is done, or at the close if processing has already
passed the train's last kept frame, provided that the train has at least one accumulated frame. No bank is written while
a refit is pending or running, so the refit may read the banks at any time, and a finished set is never overwritten
before it becomes active.

Refit
~~~~~

The refit reads each channel's 44 sums over a 56-bit sum bus that runs past the banks, one word a cycle, hands channels
0 to 127 to the first free solver lane, and writes each result as two words into the inactive coefficient set. After
the last write it sets STATUS.REFIT_DONE, records REFIT_CYCLES and marks the set valid and waiting for activation.

Clearing CTRL.ENABLE stops a running refit, discards the open train and any closed train whose refit has not
started, clears both valid flags and cancels the activation of a finished set that waits for it, so the output equals
the input until the next refit. A change of ENABLE from 0 to 1 clears both valid flags, and the next train begins at
the next pulse. Writing 1 while it is set changes nothing.

Refit budget
~~~~~~~~~~~~

We quote a minimum train gap ``G = 51,600 / L`` cycles, with L = SOLVER_LANES (17,200 cycles or 115 µs at L = 3 and
150 MHz).
When the first pulse of a train comes at least G cycles after the last input beat of the previous train's last frame,
the train is accumulated in full and its first frame is processed with the new coefficients.

.. list-table:: Budget at L = 3
   :header-rows: 1

   * - Item
     - cycles
   * - Train gap G
     - 17,200
   * - Processing of the last frame
     - −1,040
   * - Sum-bus stagger ``(L − 1) · 44``
     - −88
   * - Start, result writes, activation
     - −70
   * - Left for 43 channels a lane
     - 16,002, or 372 a channel

The solver lane is designed for at most 330 cycles a channel with the sum load included, and it takes 264 on
average. With the one lane that was chosen (see Lane count), G is 51,600 cycles (344 µs at 150 MHz, 403 µs at 128
MHz), and the refit takes about 34,900 cycles (233 µs at 150 MHz) from the last input beat of the train's last
frame to the rise of ``irq``. A single channel's dependency chain through eight reciprocals is longer than that, so
each lane interleaves two channels in its pipelines. The
testbench measures ``refit_cycles`` from the last input beat of a train's last frame to the rise of ``irq`` for
REFIT_DONE, and the limit ``refit_cycles × L ≤ 51,600`` holds it to the quoted gap.

Memories
--------

All twelve RAMs are RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 × 191.34 µm) behind ``scar_sram_512x64``, with the
functional bit mask all ones and A_DLY tied to 1. From release 1.6 the wrapper also holds the RAM's self-test unit on
the BIST port (Memory self-test).

.. list-table::
   :header-rows: 1

   * - RAM
     - Contents
     - Address
   * - Bank k, k = 0 to 10
     - entries 4k to 4k+3 of every channel
     - ``4·channel + entry``
   * - Coefficient RAM
     - two sets of 128 channels × 8 coefficients, four to a word
     - ``256·set + 2·channel + half``

Read data appears 6.4 ns after the clock at the slow corner, so it is registered at the macro's pins with no logic in
between. Inputs need up to 0.85 ns of hold at the slow corner, so they are driven from registers and hold buffers are
expected.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``clk``
     - 6.6667 ns
     - 40 ns
     - everything but the APB slave
   * - ``pclk``
     - 20 ns, asynchronous to clk
     - 40 ns
     - APB slave, its half of the handshake, the IRQ output

There are no generated clocks and no clock muxes. Clock gates are ``scar_clock_gate`` around sg13g2_slgcp_1 with
``scan_en`` on the test enable. The only crossing is the APB bridge: a four-phase request and acknowledge through
two-flop ``scar_sync`` stages, with address, write flag and data held stable while the request is high, plus the
IRQ level and the synchronized core-reset flag.

A register that loads in a minority of cycles sits behind a gate whose enable is exactly its load condition, so it
loads in the same cycles as an enabled register would. Release 1.4 added two groups (*SCAR power*):

- six gates in each Gram lane, over the operands, the partial products, the product, the sum, the RAM address and
  write enable, and the RAM write data, each with the enable that these registers had before;
- one gate over the stream's 128 data registers, enabled by ``smp_in_valid``, so that they load only with a beat and
  hold it between beats. The stream may carry anything between beats, and these registers feed every frame-buffer
  register's data pin. The gate holds no stall term, since a beat must be taken in a stalled cycle too.

The registers left on the free-running clock are the lanes' step and flag registers, the solver lane's control and
result registers, the coefficient store's write path, the control unit, the stream's valid, start-of-frame and
marker registers, and the spare flops.

RAM clock offset
~~~~~~~~~~~~~~~~

The RAM's read data appears up to 6.6 ns after ``A_CLK`` at the slow corner (6.8 ns with the 5% derate), and it is
registered at the macro's pins, so with a balanced tree the single-cycle read needs a period of about 7.2 ns. The
RAM clock pins therefore run ahead of the registers by design. We aim at 1.45 to 1.55 ns ahead of the mean register
arrival at the slow corner on the routed database (about 0.6 ns at the fast one), which leaves the read about
0.3 ns and the stall's ``A_MEN`` gate about 0.2 ns in the estimate (Stall budget). The clock-tree step aims at
1.55 ns on placement estimates and stops within 0.05 ns of it. The estimates read 0.06 to 0.14 ns longer than the
routed extraction, so from release 1.7 the routing step's trim brings the routed offset into the window (Skew trim).
The other RAM inputs have several ns to spare, and their input hold at the macro, up to 1.05 ns, gains the offset
too.

The clock-tree step builds it. The register tree is built first with its skew bounded. The RAM clock pins, ``A_CLK``
and from release 1.6 ``A_BIST_CLK``, are then found by one query of the RAM's Liberty, taken off the register tree,
and put on a tree of their own from the clock port, one pin of each RAM for the tree builder and the other on the
same leaf net. Every tree buffer that the move leaves without a load is removed, up the tree. Buffers behind the
register tree's root bring the offset to the aim, and a RAM that runs too far ahead would get a buffer in front of
both its clock pins. ``make reports`` measures the achieved offset of every RAM at both corners from the routed
database, against the mean register arrival and against the registers that launch into its inputs and capture its
read data, and both clock pins' arrival with their difference. The skew figure of the clock report covers the
registers alone, without the RAMs and clock gates.

Clock tree
~~~~~~~~~~

The register tree's skew is held to 250 ps at the slow corner, measured by ``make reports`` on the routed database
over the registers alone. The tree builder is bounded at 150 ps, since routing adds about 100 ps to its estimate.
The RAM branch and the clock gates are outside this figure, and the port registers keep their own limit of 300 ps
from the mean.

``make clock-domains`` gives the tree by gating domain. On release 1.8's routed database (run 56) it reads, in
summary, with release 1.7's (run 50) in brackets:

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 14 16 16

   * - Domain
     - Sinks
     - Buffers
     - Levels
     - Wire
     - Latency slow, ns
     - Latency typical, ns
   * - clk, ungated
     - 1,825 flops, 262 spare flops, 607 gates
     - 657 (976)
     - 11 to 18 (12 to 19)
     - 105,530 µm (114,880)
     - 2.514 to 2.713 (2.700 to 2.894)
     - 1.616 to 1.743 (1.715 to 1.838)
   * - clk, RAM branch
     - 24 clock pins of 12 RAMs
     - 19 (22)
     - 6 (8)
     - 9,678 µm (10,142)
     - 1.094 to 1.174 (1.263 to 1.314)
     - 0.719 to 0.770 (0.821 to 0.854)
   * - clk, 607 gated domains
     - 16,226 flops
     - 3,588 (6,908)
     - 15 to 17 (16 to 18)
     - 472,054 µm (547,806)
     - 2.527 to 2.743 (2.699 to 2.929)
     - 1.633 to 1.767 (1.735 to 1.871)
   * - pclk, ungated and two gates
     - 89 flops, 2 spare flops
     - 34 (35)
     - 4 to 8 (2 to 6)
     - 5,732 µm (4,817)
     - 1.354 to 1.379 (1.015 to 1.041)
     - 0.872 to 0.882 (0.651 to 0.672)

Release 1.8's tree fills its leaves with up to eight registers within 120 µm (60 µm before) and aims at a slew of
0.20 ns at the slow corner (0.16 ns before), so the gated domains take half the buffers of release 1.7's. The pclk
tree, small in either release, is one to two levels deeper at the new slew aim. The ungated domain holds the trim's
buffers (the ``sg13g2_buf_16`` behind the register root, one level more, and most of its 29 ``sg13g2_buf_1``).

The RAM branch starts at ``ram_clock_root`` on the clock port's net. In release 1.8 its pins run 1.466 to 1.546 ns
ahead of the mean latency of the clock's flops at the slow corner, and both pins of each RAM share one leaf net. No
tree buffer is left without a load. Over all flops the slow corner's skew is 229 ps, as ``make reports`` gives it
(229 ps in release 1.7).

``rst_n`` (core) and ``presetn`` (APB) assert asynchronously and release through ``scar_reset_sync`` in their own
domain. With ``test_mode`` high the pins control the internal resets directly. ``rst_n`` must stay low for at least
32 clk cycles, and ``presetn`` for at least 8 pclk cycles, long enough for both synchronizers and the handshake to
return to idle. What each
domain sees when the other resets alone is in *SCAR interface*, section Resets.

Skew trim
~~~~~~~~~

Release 1.6's routed tree (run 46) shows where the routed skew comes from. Its trunk runs on Metal4 and Metal5, as
the flow's clock estimate assumes (77% of 362 mm), and its short leaf nets run on Metal2 and Metal3 (78% of 261 mm).
Against the routed extraction, the placement estimate on which the tree builder balances reads every register's
clock late, by 0.07 to 0.26 ns. The error differs from branch to branch and builds up over ten or more buffer levels,
and the routed wire by layer explains only 39% of its spread, so no single wire setting brings the estimate to the
extraction.

From release 1.7 the flow trims the tree on the routed database, in a stage of the routing step after detailed
routing. It measures every register's clock and every RAM's offset on the flow's extraction at the slow corner, as
``make reports`` does, and acts in two steps.

- RAM offset. If the least offset is below 1.45 ns, a tree buffer goes behind the register tree's root, which delays
  every register alike. A RAM then above 1.55 ns gets another size of its leaf driver (which may clock a second RAM),
  or failing that a pad in front of both its clock pins. Each takes the tree buffer size that brings the offsets
  nearest 1.50 ns.
- Leaves. Each clk leaf whose registers arrive more than 0.23 ns ahead of the latest register gets one
  ``sg13g2_buf_1`` in front of its driver, about 0.09 ns at the slow corner and 0.04 ns at the fast one. The
  change must leave the leaf's registers 0.10 ns of setup slack on their outputs and 0.07 ns of hold slack on their
  inputs at either corner (the repair margins and 0.05 ns for the nets routed again), in both modes, since the
  flow leaves ``scan_en`` free. Otherwise the buffer comes out again and a smaller driver is tried, and a leaf that
  neither suits is kept. A leaf that a clock gate drives is kept too, since a buffer there would move the gate's
  clock pin. From release 1.9 a leaf that one buffer leaves more than 0.23 ns ahead gets a second one in front of
  the first, under the same guards, because release 1.9's tree routed 0.361 ns wide and five leaves of the root's
  branch needed 0.13 ns (run 58).

The new and resized buffers are legalized with every other cell held, the nets that change are routed again, and
``reports/5_route_skew_trim.rpt`` gives the arrival range and offsets before and after, every leaf trimmed or kept,
and the trimmed registers' worst slack afterwards, with OVER where the skew is still above 250 ps. The 0.02 ns left
under the bound covers the routes that change, which moved the skew by 3 ps in trial 47. Each buffer draws about
2 µW on the workload (a clock tree buffer's share in run 43), so the aim trims the fewest leaves that meet the bound
with that margin: 60 leaves in trial 47f, against 251 at an aim of 0.20 ns. Every later step (fill, the GDS, the
netlist, the views and the sign-off) reads the trimmed database.

The estimate reads the RAM offset 0.06 to 0.14 ns longer than the routed extraction (runs 42 and 47), more than the
window's width allows for, so the aim of 1.55 ns on estimates stays and the routed offset is set by the trim.

Registers
---------

The register file ``scar_regs`` runs on clk and holds every register of *SCAR interface*, section Registers.
``scar_apb_bridge`` runs on pclk. It holds a transfer's address, write flag and data and raises a request, which the
core takes through a two-flop synchronizer. The core performs the access in its execute cycle, registers the read data
and error, and raises the acknowledge, which crosses back the same way and completes the transfer.

CTRL has two bits, and every accepted CTRL write loads both: ENABLE (bit 0) and, from release 1.3, IRQ_FORCE (bit 1).
IRQ_FORCE is ORed into the next value of the core's interrupt register beside the enabled flags:

``irq_q <= |(sticky & IRQ_ENABLE) | (bist_done & bist_irq_enable) | IRQ_FORCE``

``irq_q`` crosses to pclk through a two-flop synchronizer and the bridge's output register, which drives ``irq``. A
flag and IRQ_FORCE take the same path: one clk cycle into ``irq_q``, two pclk edges in the synchronizer and one in
the output register. A clk cycle (6.6667 ns) is shorter than a pclk cycle (20 ns), so ``irq`` has its new level by
the fourth rising pclk edge after the clk edge that loads CTRL. The acknowledge of that write needs the same four
edges before the transfer completes, so software finds ``irq`` changed when its CTRL write completes.

IRQ_FORCE and ENABLE are core registers, cleared by the core reset alone:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - IRQ_FORCE
     - ``irq``
   * - Core alone
     - cleared, with ``irq_q``
     - falls within four pclk cycles after ``rst_n`` falls, as the low ``irq_q`` passes the synchronizer and the
       output register, and stays low while ``rst_n`` is low
   * - APB alone
     - kept
     - low at once, because the APB reset clears the synchronizer and the output register. After release the reset
       synchronizer takes two edges, and the level of ``irq_q`` then passes the synchronizer and the output register,
       so ``irq`` is back at the fifth rising pclk edge when IRQ_FORCE or an enabled flag is set.
   * - Both
     - cleared
     - low, until a flag or a CTRL write sets it again

Test
----

Modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high, clk and pclk at 25 MHz). Every flop is
a scan flop. There are 16 chains: ``scan_in[14:0]`` to ``scan_out[14:0]`` on clk and chain 15 on pclk, so no chain mixes
clocks and no lockup latch is needed. Flops are swapped after the floorplan and chains are stitched by location after
global placement. No chain ends on a synchronizer's first stage.

Memory self-test
----------------

From release 1.6 the block tests its twelve RAMs at speed on the tester. Software starts the test over APB, all
twelve RAMs run one march test at once at the functional clock, and the block reports a pass or fail for each RAM,
with the first failing RAM, address and bit (*SCAR interface*, Memory self-test). The test runs through each RAM's
own BIST port, so the functional RAM paths keep their timing, and it takes 10,333 cycles, 68.9 µs at 150 MHz.

Structure
~~~~~~~~~

Each RAM has its own self-test unit, ``scar_bist_unit``, inside its wrapper ``scar_sram_512x64`` and placed in the
band beside the RAM's pin edge. A unit holds:

- the sequencer of the march, with its address counter, element and background;
- the write data and expected data, both made from the background, the polarity and the address's lowest bit;
- the compare of all 64 bits, a sticky fail flag and the record of the first failing address and bit, whose bit is
  found after the march in the word that the capture register keeps;
- the registers that drive the BIST pins, ``A_BIST_EN`` among them, and the hold that keeps the functional port idle.

One controller, ``scar_bist_control``, sits inside the register file. It starts all twelve units with one
registered start and collects their done and fail flags and the record of the first failing RAM. Every signal
between the controller and a unit is registered at both ends, so no path crosses the die in less than a cycle.

The compare takes the read data from capture registers at the RAM's pins, so the test adds no load to ``A_DOUT``
where a capture register exists:

- in a Gram lane, ``read_q`` holds bits 55 to 0. Bits 63 to 56 are written as sign extension and never read by the
  function, so each lane gets eight capture flops on ``A_DOUT[63:56]``, loaded on self-test reads alone (88 flops);
- in the coefficient store, ``read_word_q`` holds all 64 bits.

Each capture register's clock gate also opens on a self-test read, one cycle after the read is performed, until
the first mismatch: from then on the capture register keeps the failing word.

Each half of the word holds one expected level, the even bits one and the odd bits the other, so the compare is an
AND and an OR tree over each half rather than 64 exclusive-ORs. After the march the unit steps through the 64 bit
positions of the kept word, one a cycle, and records the first that differs. That costs a 64-to-1 multiplexer in
place of a 64-bit priority encoder, about 130 cells less a unit.

March
~~~~~

The test is March C− over the 512 words, first with a solid background and then with a checkerboard. ``D(a)`` is the
background word of address ``a``: all zeros for the solid background, and ``0x5555_5555_5555_5555`` at even and
``0xAAAA_AAAA_AAAA_AAAA`` at odd addresses for the checkerboard, which alternates by bit and by address. ``w0``
writes ``D(a)``, ``w1`` writes its complement, and ``r0`` and ``r1`` read and expect them.

=======  =========  ============  ==========
Element  Order      Operations    Cycles
=======  =========  ============  ==========
M0       up         w0            512
M1       up         r0, w1        1,024
M2       up         r1, w0        1,024
M3       down       r0, w1        1,024
M4       down       r1, w0        1,024
M5       up         r0            512
=======  =========  ============  ==========

Each background takes 5,120 operations, and the two take 10,240, one operation a cycle, with no gap between
elements or backgrounds. Up runs from address 0 to 511, down from 511 to 0. The test detects stuck-at, transition and
address decoder faults, and coupling faults between words, and the checkerboard adds coupling between neighbouring
bits of a word and between neighbouring words at opposite levels. ``A_BIST_BM`` follows the BIST write enable, so
every self-test write is a whole word, as every functional write is, without a tie cell on each of its 768 pins.

The march reaches the RAM through its BIST pins and reads through ``A_DOUT``, so it tests the array, the decoders,
the output stage and the read data wires. It does not test the functional input pins (``A_ADDR``, ``A_DIN``,
``A_MEN``, ``A_WEN``, ``A_REN``) and their wires, which only the chip's functional patterns reach; scan covers the
flops that drive them.

Sequence
~~~~~~~~

Cycles are counted in clk edges from E0, the edge at which the core performs the write that starts the test. The
RAM samples its pins at each edge, so a register loaded at edge n drives the RAM at edge n + 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - E0
     - START accepted: BUSY set, DONE, FAIL and FIRST cleared; the controller's start register loads
   * - E1
     - every unit's start register loads
   * - E2
     - the unit's hold rises
   * - E3
     - the functional enable registers load 0, also in a stalled cycle, because hold clears them ahead of the
       stall's load enable, so no functional access is performed from E4 on
   * - E5
     - ``A_BIST_EN`` rises at the unit's register; the RAM sees it at E6, or at E7 at the latest
   * - E8
     - the first operation is loaded into the BIST pin registers
   * - E9 to E10,248
     - the 10,240 operations, operation k at edge E9 + k
   * - E10 + k, E11 + k
     - a read performed at E9 + k is captured at E10 + k and compared at E11 + k
   * - E10,248
     - the BIST enables load 0 with the last operation performed
   * - E10,249
     - ``A_BIST_EN`` falls at the unit's register; the RAM sees it at E10,250, or at E10,251 at the latest
   * - E10,252
     - hold falls
   * - E10,252 to E10,315
     - the search of the kept word, bit position j at edge E10,252 + j
   * - E10,316
     - the unit's done rises; the unit starts to send its record, one bit a cycle
   * - E10,333
     - the controller has the record of the first failing RAM: DONE set, BUSY cleared

So no access of either port is performed at the edge before, at or after each change of ``A_BIST_EN``, as the RAM's
datasheet requires, and hold is high from three cycles before ``A_BIST_EN`` rises to three cycles after it falls.
The RAM may therefore see each change of ``A_BIST_EN`` one edge late without an access next to it.

``A_BIST_EN`` has no timing check in the RAM's Liberty. It selects the port whose enables the RAM samples, so from
release 1.7 the constraints check it against its own RAM's ``A_CLK`` with the setup and hold of those enables: 1.0
and 0.4 ns, the largest entries of ``A_MEN``'s tables in the slow Liberty (0.974 and 0.376 ns), at every corner.
Setup is checked at the RAM's first edge after the launch and hold at the launching edge, against the RAM's own
clock, which runs about 1.5 ns ahead of the registers. This is stricter than the schedule needs, since the idle
edges would allow a change to arrive one edge late. A data check is made on the same edge of both pins, so the SDC
gives the setup margin less one period and the hold margin plus one period (-5.667 and 7.067 ns at 150 MHz).

Release 1.6 bounded the pins with a maximum delay of one period. A pin without a check is no endpoint to the static
timer, which warns and then times the path to it as an internal endpoint: in the command's slack check (+2.222 ns
at the slow corner, run 46) and in the flow. The hand-off timer read the views' SDC with the same twelve warnings,
which fails ``make views-check``. With the data check the pins are endpoints, and no reader warns.
``make bist-enable-paths`` reports the twelve pins' setup and hold paths at the slow and fast corners on the
sign-off's extraction, and fails on a warning while the constraints are read, a missing check or a negative slack.
It also fails where a check's required time does not fall within the period that starts at the launching edge's RAM
clock, which catches margins written without the period. ``make bist-enable-faults`` shows it failing on six bad
constraint files (a setup or hold margin beyond the slack, a setup or hold margin without the period, release 1.6's
maximum delay, no check).

Hold also clears an access that the stall holds back (a subtraction read loaded at E2 and stalled from E3 on), so no
held access is performed after the stall ends. A subtraction read cleared in this way also clears its slot's valid
flag, because the read's capture register still holds the previous channel's word. That channel then uses no
coefficient and leaves equal to its input, and the products, which start in phase 4, never mix the two words. With
ENABLE clear every later slot uses no coefficient either, so frames that arrive during the test leave unchanged, as
in bypass. A Gram lane's held read is lost in the same way, and the lane later writes a stale entry into its bank.
The bank holds test patterns by then, and the next train's first accumulated frame writes every entry before a
refit can read it. No other
access can be pending, because a start is refused while a refit runs or ENABLE is set, and APB transfers are
performed one at a time, so no COEF read waits at E0. With ENABLE clear no train opens and no refit starts, so
markers during the test start nothing.
The test runs 10,333 cycles from E0 to DONE, which ``BIST_CYCLES`` reads back. Functional accesses may resume during
the search, after hold falls at E10,252, because the search reads registers alone: with ENABLE clear and COEF reads refused
while BUSY, no functional access loads a capture register then.

A proof from reset (``make bist-proof``, in CI) shows these idle cycles on both ports of a RAM in functional mode
(``scan_en`` and ``test_mode`` low), for the coefficient store and a Gram lane with their units as the RTL builds
them, the stall, the start and every other input left free. It also shows the BIST enables low while a unit is
idle, ``A_BIST_EN`` low with ``test_mode`` high, and the two clock pins on one net. The proof is unbounded (PDR)
and takes a few seconds; ``make bist-proof-faults`` shows it failing on three planted faults. We chose a proof over a bench
assertion because the gate-level runs drop assertions. Two exceptions are outside the proof and stated here: a core
reset is asynchronous and can land next to a BIST access, and ``test_mode`` forces ``A_BIST_EN`` low at any time.
After either, the RAM contents are undefined. The design tolerates that, because the coefficient sets are invalid
after a reset and a test, and a Gram entry starts from its first term in every window.

Results
~~~~~~~

A unit's fail flag is sticky from its first mismatch to the next start. Its record holds the address of the first
compare that mismatched, in march order, and the lowest mismatching bit of that word (15 bits). After done, each
unit sends its record on a line of its own, bit 0 first, one bit a cycle, and the controller takes the line of the
lowest-numbered failing RAM. FIRST then gives that RAM, its address and bit. The RAMs are numbered 0 to 10 for the
banks of lanes 0 to 10 and 11 for the coefficient RAM. The transfer costs the 15 record flops of each unit, behind a
clock gate of their own, one flop at the controller for the selected line and one for its delay, and a 15-bit
register, and no wide bus crosses the die. The twelve done lines meet in one AND at a single controller flop, since
the units run in step.

Clocking and power
~~~~~~~~~~~~~~~~~~

``A_BIST_CLK`` is on the same net as ``A_CLK`` at every RAM, on the RAM clock tree with its offset, because the RAM's
model clocks the macro from ``A_BIST_CLK`` in BIST mode while its timing model times ``A_DOUT`` from ``A_CLK`` alone.
The offset step works on each RAM's clock net, so a pad that trims a RAM's offset goes in front of both pins
together. ``make reports`` gives both pins' arrival at
each RAM and their difference, which must stay within 20 ps at the slow corner, and the read slack is charged with
it. The self-test read is therefore timed through the ``A_CLK`` arc.

Each unit's registers are behind a clock gate that opens from the start to the end of the record transfer, so the
units draw no clock power while idle. While idle and from reset ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``
are low and ``A_BIST_ADDR`` and ``A_BIST_DIN`` hold still, because the RAM's timing model charges each
``A_BIST_CLK`` edge by those levels (0.354 pJ with ``A_BIST_REN`` high alone, 0.64 mW over the twelve RAMs).
``A_BIST_EN`` comes from a register in the unit, ANDed with ``test_mode`` low at the RAM, and is bounded by the data
check of Sequence.

During the test every RAM performs an access in every cycle. The power check's method gives the test's own power
on its activity, with the static IR drop on that activity, as figures (Memory self-test power in *SCAR integration
notes*).

The units' registers are scan flops on the chains. In shift mode ``test_mode`` holds ``A_BIST_EN`` low, so shifting
never selects the BIST port.

Floorplan
---------

The RAMs block Metal1 to Metal4, and Metal5, the only signal layer above them, runs horizontally, so a row of RAMs blocks
all north-south signal routing across it. We place the twelve RAMs in two stacks of three pairs, against the west and
east core edges, each stack spanning the full core height. In each pair the upper RAM is R0 (pins down) and the lower
one MX (pins up), facing a horizontal band between them. The band holds the Gram lanes of both RAMs and opens toward
the centre. Pairs are separated by at least 2 µm under a hard placement blockage, because the RAM's Metal2 shapes end
0.025 µm from its pinless edge and two such edges abutted break Metal2 spacing. The coefficient RAM is the lower RAM of
the south-east pair, closest to the subtraction.

The centre column holds everything else. Its south end, under the pins, holds the stream registers, the frame buffer,
the gather and the subtraction. Its north part holds the solver lanes, and its west side the control and the register
file near the APB pins. The sum bus runs along the column past the band openings.

Outline
~~~~~~~

Utilization is the standard-cell area of the synthesized scan netlist over the core area outside the RAMs, and the
starting utilization is 62%. The die is 1.7 times as wide as tall and at most 6 mm². With ``A_cells`` the cell area
and the RAMs at 12 × 0.1501 = 1.801 mm²:

``A_core = A_cells / 0.62 + 1.801 mm²``

The stack of three pairs needs ``6 × 191.34 + 3 × band + 2 × gap`` of height. The 6 mm² limit holds up to about
2.45 mm² of standard cells. With the plan's estimate of 2.0 mm² the core was 2,941 × 1,711 µm.

At RTL freeze the scan netlist of one lane has 1.568 mm² of cells before the scan swap. The floorplan script finds
the core height at which it fills 62% of the core outside the RAMs, 1,661.5 µm (439 rows), and the width follows
from the aspect. The outline is fixed there:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,885.27 × 1,697.22 µm, 4.90 mm², aspect 1.700
   * - Core
     - 2,845.44 × 1,659.42 µm
   * - Bands between the RAMs of a pair
     - 165.42 µm
   * - Gap between pairs (hard blockage)
     - 3.78 µm, one row
   * - South pin pitch
     - 4.8 µm (ten Metal2 tracks), so the 261 pins fit within the 1,276 µm centre column

The sign-off limits hold the die area to this outline, between 4.892 and 4.902 mm².

Release 1.5 keeps this floorplan, the RAM placement and the grid. The RAM clock tree runs from the clock pin to
both stacks on its own (Clocks and resets).

Cells on each RAM's pins are kept in a strip of the band along its pin edge, five rows deep (nine for the
coefficient RAM), so that the read data registers sit at the macro.

Lane count
~~~~~~~~~~

SOLVER_LANES (1 to 4) is set once, after the first synthesis, to the value whose placed cell count comes nearest the
estimate of about 110,000 placed cells. The sign-off limits plan a ceiling of 220,000 cells, twice the estimate,
because synthesis settings alone move the count by half. A lane is about 21,000 cells. Trial synthesis gave 94,356
cells at one lane, 115,499 at two, 136,914 at three and 158,660 at four, and placement adds 15% to 16%. One lane
places at about 109,500 cells, nearest the target, and three lanes need a 6.27 mm² die under the outline rule, over
the limit. **SOLVER_LANES is 1.**

Power
-----

Vertical TopMetal1 straps form the grid and are the block's supply pins, where the chip's TopMetal2 connects. They
join the Metal1 rails directly. Over each RAM, Metal5 straps cross its Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
and join TopMetal1. Over the cell rows there are no Metal5 straps: the grid generator could not join them to the
rails without via stacks across the whole width that block Metal2 to Metal4. Static drop stays within 3% per rail
at the workload's power.

Area recovery
-------------

Release 1.8 recovers cell area on release 1.7 with the same RTL (CONFIG 0x0000_0401), outline, pins, RAM places,
regions, grid, clocks and period. Its targets are a placed cell area of at most 2,091,881 µm² (5% below release 1.7's
2,201,983 µm²) and at most 40.814 mW on the workload, release 1.6's figure. Neither may be bought with slack: the
sign-off's extraction must keep a worst setup slack of at least +0.10 ns in ``func`` at the slow corner, no more setup
endpoints within 0.1 ns of failing than release 1.7 (none), and a worst hold slack of at least +0.035 ns. Margins,
budgets, corners, modes, the workload and the benches stay as they are, and so do the spares (1% to 2% of the logic by
area, every kind within 150 µm of every logic cell) and this specification's bounds on skew, port registers and RAM
offsets.

Where release 1.7's area goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 52 rebuilt release 1.7 with a database after every step that adds or sizes cells (``make stage-cells``). Of the
2.20 mm², the synthesized netlist holds 1.63 mm² and the scan swap adds 0.26 mm² to its registers. The remaining
0.31 mm² is the layout's:

=====================================  ========  ======================================================
Step                                   µm²       What it adds
=====================================  ========  ======================================================
Spares, scan enable, port buffers      78,135    2,376 spares (fixed by the spare rules), 2,682
                                                 ``sg13g2_buf_4`` on ``scan_en``, constant in both
                                                 sign-off modes
Timing-driven placement                63,907    19,619 buffers, less 74,630 of synthesized buffers
                                                 that it takes out
Placement's repair                     22,020    fanout and slew buffers, ties at RAM pins
Clock tree                             107,059   7,877 buffers; 56% of the leaves drive three registers
                                                 or fewer
Tree stage's repairs                   12,406    setup, design and hold repair
Global routing's repairs               28,194    17,926 of it nets near their limits, 7,080 hold
Skew trim                              419
**Total**                              312,139
=====================================  ========  ======================================================

Three causes stand out in the records. A single synthesized tie cell drives the reset pins of the 10,104 registers
without a reset, and timing-driven placement meets the fanout limit on that constant net with a tree of 1,911 buffers.
The clock tree builder's 60 µm cluster diameter leaves most leaves short of their eight registers, and every extra
leaf brings its share of the levels above. And the flow times paths that sign-off does not: ``scan_en`` into the
``SCE`` pins and ``test_mode`` into the reset pins, both held constant in every sign-off mode, are the flow's worst
ends at global routing (−0.29 to −0.55 ns), so each repair aims at ends it cannot mend.

Plan
~~~~

We take the causes in the order of their measured shares, change one thing at a time and measure each change on a
routed database with the command's area, power and slack checks and ``make slack-classes``, in a run of its own. The
repairs after a change vary from one placement to the next by some 15,000 µm² and 0.2 ns (run 53), so a change is
judged by the cells it removes at its own step and then kept only if the routed result holds the slack floor; the
accepted changes are confirmed together on one routed database.

1. The clock tree (107,059 µm², the largest share). A cluster diameter that lets the leaves fill to eight registers, and the buffer sizes
   the builder may use. The tree must keep the skew within 250 ps and the port registers within 300 ps of the mean at
   the slow corner, and the RAM offsets in 1.45 to 1.55 ns, after the trim.
2. Timing-driven placement's buffering (63,907 µm² net). Placement without it, repaired on the tree's estimates
   instead, is tried.
3. The scan-enable tree (38,930 µm²). The leaves, which drive eight ``SE`` pins within a scan stripe, take the
   smallest buffer. Their nets carry no timed transition, and the slew and capacitance limits stay checked by the
   command. The upper levels keep ``sg13g2_buf_4`` for their long wires.
4. The tie net. After the first placement each run of up to eight loads along the scan stripes gets a tie cell of its
   own beside it, so no tree is built on a constant.
5. The repairs' aim. The flow's constraints drop setup and recovery from ``scan_en`` and ``test_mode``, which no sign-off
   mode has, and keep their hold and removal, which the shift and reset-bypass paths need. The sign-off's constraints
   do not change.
6. Sizing down. A power recovery after setup repair at global routing sizes cells down and removes buffers where
   slack allows, never below the repair's own setup margin at the global-routing estimate.
7. Hold buffers at their cause. The ports and the RAM inputs hold most of the hold margin; the pads beyond the margin
   go only if the command's hold stays at least +0.035 ns.
8. Synthesis at high effort, which gave 0.7% less synthesized area for the same estimated slack.
9. The capacitance guard. Global routing from release 1.7's ``4_cts.odb`` with the margin at 0 and at 32% (run 53)
   gives the guard's own buffers, and the unguarded variant, routed and extracted, the nets near their limit. The guard
   stays at 32% unless a narrower guard by class of net covers the worst error there.

Each change's cause, cells, area, slack, endpoints near failing, power and run go into one table in the release's
record. A target still missed after three different attempts, each founded on a measured cause, stays pending with
its best figure, and the release then ends in SIGNOFF OPEN with that target alone open.

Result
~~~~~~

Of the plan's steps, the flow keeps the clock tree's fuller leaves (120 µm clusters) with a slew aim of 0.20 ns at the
slow corner (101 ps at the typical one, against the sign-off's 150 ps), the smallest scan-enable leaves, tie cells of
eight loads, no path from ``scan_en`` or ``test_mode`` in its own constraints, and synthesis at high effort (run 53).
The timing-driven placement keeps its repair, the capacitance guard stays at 32%, no hold buffer is taken out, and
no power recovery runs: the router took every trial of it back. Release 1.8 places 2,122,218 µm², 3.6% below release
1.7, and draws 39.201 mW, with setup +0.422 ns and hold +0.064 ns. The area goal is missed by 30,337 µm² after three
attempts, and stays open; what limits it is in run 53.

Skew trim with fewer hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trim's root buffer sets the RAM offsets and stays. The port budgets count from the mean register arrival, which
the root buffer moves with every register, so the trim reads the worst hold from a port into a clk register before the
root buffer, after it on the old reference, and after it with the constraints read again, and reports all three. A
leaf that misses the hold guard with its buffer takes a smaller driver where one meets both guards, and otherwise keeps
the buffer and gets a hold fix (``sg13g2_buf_1``, then the delay cells) on each register input that misses, while that
input keeps the setup guard; only a leaf without setup slack for any step is kept as it was. After the trim and its
reroute, every trimmed register's inputs must keep the hold guard, that is the guard plus the move before it, and every
RAM offset must lie in its window, or the routing stage stops with an error. ``tests/ram_offset_stop.sh`` forces a
window that no trim can reach and sees the stage stop.

Changes after release
---------------------

A chip team most often needs a change once the base masks exist, and such a change must be made in metal alone.
Release 1.2 is a new implementation of release 1.1's function, through the same floorplan, outline and pin order,
with two things designed in for that: a revision number that metal can change, and spare cells spread through the
logic. Release 1.3 is the first change made with them (see Engineering changes). Release 1.4 folds release 1.3's
change into the RTL and builds a new layout from it, with every spare module in place and free again. Releases 1.5 to 1.9 are new
layouts, and the next change starts from release 1.9's routed database.

Revision number
~~~~~~~~~~~~~~~

CONFIG.REVISION (*SCAR interface*, Registers) comes from ``scar_revision``, which holds one tie-high and one tie-low
cell (sg13g2_tiehi, sg13g2_tielo) for each of its eight bits. A bit is wired to the cell that gives its value, and the
other cell stays unloaded beside it. Synthesis keeps both cells and their output nets, so the read-data logic takes
the bit from a cell pin and no constant is folded into it. The placement stage puts the two cells of bit i beside
``u_regs.rdata_q[8+i]`` and holds them with dont_touch.

A metal-only change sets a bit by moving the read logic's input pin from one tie cell to the other. The wire is a
few micrometres of metal with its vias, and no base layer changes. Release 1.3 sets bit 0 in this way.

Spare cells
~~~~~~~~~~~

Each spare module holds the cells that a logic or a hold fix needs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Count
     - Use
   * - inv
     - sg13g2_inv_1
     - 2
     - polarity, the commonest fix
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - a new term
   * - and2, or2
     - sg13g2_and2_1, sg13g2_or2_1
     - 1 each
     - a new term without a change of polarity
   * - aoi21, oai21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - a term and its gate in one stage
   * - mux2
     - sg13g2_mux2_1
     - 1
     - a select or a bypass
   * - xor2
     - sg13g2_xor2_1
     - 1
     - an inversion under control, or a compare
   * - buf
     - sg13g2_buf_2
     - 1
     - a split load or a long net
   * - delay
     - sg13g2_dlygate4sd3_1
     - 1
     - a hold fix
   * - flop
     - sg13g2_sdfrbpq_1
     - 2
     - a pipeline stage or a state bit, with reset and scan
   * - tie_low
     - sg13g2_tielo
     - 3
     - the other inputs, three cells since the kit allows a fanout of 8
   * - tie_high
     - sg13g2_tiehi
     - 1
     - the NAND2 and AND2 inputs, and the other constant for a fix

The 18 cells take 73.0 µm of row (276 µm²) and are packed into three abutting rows, 25.9 µm wide. Gate inputs are
tied to the module's own tie cells, outputs are left open, and dont_touch keeps the gates and tie nets from repair.
Every instance is named ``spare_<module>_<kind>_<n>``, so a later change finds spares by name, master and place. The
placement stage lists each module's site in ``reports/spare_sites.txt``.

The flops are left free, so that the tree builder clocks them. Their clock pin is on the root of their domain's
clock, their clear on that domain's reset (the clear net that most of its flops share, leaving out the tie-high
nets of the flops without reset) and their scan enable on ``scan_en``. Their D input is tied low. They are stitched
by location into the chains of their clock like every other flop, so the block stays full scan (16,937 scan flops).
A fix that uses a spare flop connects its D to the new logic and adds its loads to Q. Q also feeds the next flop's
scan input, so it keeps that load and the flop stays in its chain.

The modules are inserted after the first global placement, so that the logic already has its place, and before the
chains are stitched. They stay where they are put for the rest of the flow.

Every logic cell must have a spare of each kind within 150 µm, Manhattan, centre to centre. A kind sits at the same
offset from the site in every module, so on a lattice of sites each kind reaches as far as the lattice does, away from
the region edges. The sites are checked on row points sampled every third row and every 12 µm, at the four corners of
a module, so the reach is 150 − 6 − 3.78 = 140.2 µm. The lattice pitch keeps 4 µm more, 136.2 µm.

- Each band is 784.5 µm long and 165.42 µm tall (172.98 µm for the north pair's, which takes the two rows that the
  stacks leave over). A line of modules runs along its middle, so a point at the band's edge lies half the band
  height and a row from the line. Modules along the line are at most 2 × (136.2 − 86.5 − 3.78) = 92 µm apart, which
  gives 8 or 9 modules a band.
- The centre column (1,276 × 1,659 µm) gets every second point of a square lattice of pitch 136.2 µm, a checkerboard,
  with the points beyond its edges moved inside. The register block, on the column's west side near the APB pins,
  is covered by that lattice.
- Each site moves to the nearest place where a whole module fits in the free rows, outside the RAM-side strips.
  A point that is then missed gets a module at the nearest place, and a module that no point needs is dropped.
- The APB side runs on pclk with a reset of its own, so one more module stands at the centre of the pclk flops, with
  its flops on pclk, cleared by the APB reset and in chain 15.

The corner check is a guide for choosing sites. The spare report (``make spare-report``) is the measure: from the
routed DEF it gives each kind's count, its share of the area and its largest distance from any logic cell, and it
fails above 150 µm. Release 1.2 has 132 modules (53 in the bands, 78 over the centre, one on pclk) and 2,376 cells.
That is 2.0% of the 118,573 placed logic cells (every standard cell but fill, antenna cells and spares) and 1.8% of
their area. The bands need a module every 92 µm of their length, which is why the count lies at the top of the 1% to
2% we aimed for. Release 1.4 places the same 132 modules by the same rule. Its gates took 3,076 enable multiplexers
out of the logic, so the 2,376 spare cells are 2.06% of its 115,497 logic cells and 1.77% of their area.

Each point has one module of each kind within 150 µm. In the centre the nearest modules stand 272 µm apart
(Manhattan, on the checkerboard of pitch 136.2 µm), and along the bands 92 µm, so a fix that needs two delay cells or two multiplexers at one place, such as a hold fix on two
bits of a bus, takes the second from a module farther away.

RTL freeze
----------

The RTL is frozen from the commit that fixed the outline (runs/, run 04). A later RTL change needs a reason from a
report, a review finding or a failing test, and the outline stays as it is. After release, a change is made as an
engineering change on the routed database (see Engineering changes).

Engineering changes
-------------------

A change after release is made on the release's routed database, so that the signed-off placement, clock tree and
wiring stay as they are. Release 1.1 was made that way on release 1.0's database by an earlier form of the stage,
which placed three new gates in fill to add CONFIG.REVISION. That stage, with its patch, change file and sign-off
configuration, is in commit ``732933c``. Release 1.3 is the first metal-only change, made on release 1.2's database.
It adds CTRL.IRQ_FORCE from spare cells and sets REVISION to 3 by moving one pin from a tie-low to a tie-high cell.
No cell is added, removed, moved or resized. Its patch, change file and sign-off configuration are in commit
``e939fdb``. Release 1.4 folded the patch into rtl/, tb/ and model/, so eco/ holds no change now, and the stage's
base for the next change is release 1.9's routed database. This section describes the stage as release 1.3 used it.

Base
~~~~

rtl/, tb/ and the layout scripts stay as the base release froze them (release 1.2 for release 1.3, release 1.4 for
the next change), so ``make route`` rebuilds its routed database from the checkout. The stage starts only from a DEF whose sha256 is the release's (``eco/base.sha256``), because the
change file names nets that synthesis and the router generated (``_040750_``, ``net18095``), and a database rebuilt
with other names would have the wrong nets under those names. The RTL, model and testbench lines of a change are a
patch in eco/, which make applies to a copy in the build folder. Synthesis, the testbench, the unit benches and the
equivalence checker read that copy. No netlist or DEF of a release is committed.

While eco/ holds a change file, CI runs the stage on the database that it has just routed, and ``make signoff``
signs off the change's layout. ``make signoff-base`` signs off the base layout alone. With no change file,
``make signoff`` signs off the release's own layout.

Change file
~~~~~~~~~~~

The change file names spares by kind and by what they do, never by instance, and the stage chooses each one by
query. Instances are named as in the routed DEF, and a register by its RTL name (``u_regs.irq_q`` for the instance
``u_regs.irq_q$_DFF_PP0_``). It has these lines:

- ``spare LABEL KIND``, a spare of one of the kinds in the spare modules. A flop adds ``clock PORT clear REGISTER``.
- ``input LABEL/PIN NET``, where the spare's input leaves its tie net for an existing net, or for the net on
  another spare's pin (``LABEL/PIN``).
- ``output LABEL/PIN NEWNET LOAD/PIN ...``, where the spare's output drives a new net and each load pin leaves its
  net for it.
- ``move INST/PIN NET``, where a pin leaves its net for another existing net.
- ``register LABEL NAME``, the register of the patched RTL that a spare flop holds.
- ``nets NAME ...``, every net whose set of pins changes.

The stage derives the nets whose pins change and stops unless they are exactly the listed ones. A net that loses a
pin, such as a spare's tie net, is then never left with its old wire.

Spare query
~~~~~~~~~~~

Each spare is the nearest free spare of its kind, by Manhattan distance from its centre to the centroid of the pins
that it joins: for an input, the driver of the net it reads, and for an output, the loads it will drive. Spares are
chosen in the order of the change file. A spare chosen earlier counts at its place, and one not chosen yet is left
out, so the result is fixed for a given base and change file.

- A gate is free while each input is on a tie net of its own module and its output drives nothing. A flop is free
  while its D is on a tie net and its Q drives only its scan successor.
- A flop is taken only if its clock traces through buffers and inverters, with no inversion, to the named clock
  port, and its clear traces to the same driver, with the same polarity, as the named register's clear. A clock gate
  ends the trace, so a flop on a gated leaf is refused. The flops of the pclk module (``spare_131``) fail on both
  counts, and the stage lists the flops it refused.
- A spare is taken only if each pin that the change uses has a point where a Via1 can land with Metal2 spacing to
  every other net's Metal2 shape. The routing step holds every other wire, so a pin under another net's Metal2 could
  be reached only by moving that wire. Without this rule the query chose ``spare_86_mux2_1``, whose X pin lies under
  another net's Metal2, and the router left one short there.

Routing and held wiring
~~~~~~~~~~~~~~~~~~~~~~~

The stage runs in three router sessions, with a splice between the second and the third:

#. Reconnection. On release 1.2's database the stage answers the queries, moves the pins, takes the wires off every
   net whose pins change, and writes the reconnected layout as DEF with those nets unrouted. It reports the spares
   it chose (``reports/eco_spares.txt``), the changed nets with their pin counts and former layers
   (``reports/eco_nets.txt``), and the register map (``reports/eco_registers.txt``).
#. Routing. A scratch session reads that DEF and makes every other signal net special, so that neither global nor
   detailed routing touches it. Their shapes within 20 µm of the box around the cells on the changed nets become
   fixed obstructions. The changed nets are routed on Metal2 to Metal4 and written out.
#. Splice. Only the changed nets' entries, and the vias that they use, are taken from the routing session's DEF
   into the reconnected DEF. Every other byte of that DEF stays as it was.
#. Read-back. The spliced DEF is read, checked for router violations, antenna nets and unrouted nets, timed at both
   corners and written as the change's routed database, DEF and netlist.

Release 1.2's wires of the changed nets use Metal1 to Metal4 and Via1 to Via3, and the new wires Metal2 to Metal4
with Via1 down to the cell pins. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 therefore keep their masks,
and the change's sign-off configuration names them as frozen layers. The layout has no metal fill, so none has to
be removed or added. The stage repairs nothing. A timing, DRC or antenna miss fails it and is fixed by routing the
wire again (an antenna miss by a change of its layers), never by a diode or a new cell.

Release 1.3
~~~~~~~~~~~

The patch adds ``irq_force_q`` to ``scar_regs``, cleared by the core reset and loaded from ``wdata_q[1]`` on an
accepted CTRL write. It is ORed into the next value of ``irq_q`` and read back in bit 1 of CTRL, as given under
Registers, and ``scar_revision`` holds 3. In the layout these cells do the same:

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 60

   * - Label
     - Kind
     - Instance
     - Connections
   * - irq_next
     - or2
     - spare_91_or2_1
     - A on ``_040750_``, the OR of the enabled flags that fed ``u_regs.irq_q``'s D; B on IRQ_FORCE; X drives
       ``u_regs.irq_q``'s D
   * - ctrl_read_n
     - aoi21
     - spare_91_aoi21_1
     - A1 on ``u_regs.is_ctrl_q``, A2 on IRQ_FORCE, B1 on ``_041566_``, bit 1 of the local read-data OR
   * - ctrl_read
     - inv
     - spare_91_inv_1
     - A on the aoi21's output; Y drives A1 of ``_118991_``, the a22oi that gates the read data with execute and
       read ahead of ``u_regs.rdata_q[1]``, in place of ``_041566_``
   * - force_next
     - mux2
     - spare_91_mux2_1
     - S on ``_040476_``, the inverted accepted CTRL write that selects ENABLE's load; A0 on ``net18095``, a buffered
       copy of ``u_regs.wdata_q[1]``; A1 on IRQ_FORCE; X drives the flop's D
   * - irq_force
     - flop
     - spare_91_flop_2
     - D from the mux; Q to the or2, the aoi21, the mux and its scan successor; clock, clear and scan enable as
       release 1.2 placed them (a clk tree leaf and ENABLE's clear)

All five come from the module ``spare_91``, between 7 and 157 µm from the pins they join. REVISION bit 0 is set by
moving pin B1 of its read gate ``_094729_`` from ``u_regs.u_revision.bits[0].low`` to
``u_regs.u_revision.bits[0].high``. The tie-low net keeps only its tie cell and no wire, because its old wire to B1
would join the two tie cells.

Fifteen nets change pins: the four new nets, ``_040750_``, ``_041566_``, ``_040476_``, ``net18095``,
``u_regs.is_ctrl_q``, the Q net of ``spare_91_flop_2``, the module's three tie-low nets, and the two tie nets of
REVISION bit 0. The fourteen that keep more than one pin are routed again. The read-back found no router violation,
no antenna net and no unrouted net.

The change keeps every instance name, so the register ``u_regs.irq_force_q`` of the patched RTL is the instance
``spare_91_flop_2`` in the netlist, and the stage writes that pair into its register map. The sign-off's rtl check
and the project's equivalence runs match renamed registers by their function, so none of them is given the pair. A
tool that matches registers by name needs it.

The netlist that the change implements is release 1.2's synthesized netlist with the change file applied: the five
spares added under their layout names (the flop as a plain ``sg13g2_dfrbpq_1`` on the clock and clear of
``u_regs.enable_q``, since synthesis writes no scan flop), the three moved pins moved, and the buffered copy
``net18095`` traced back to ``u_regs.wdata_q[1]`` (``make eco-netlist``). It stands as the sign-off's synthesized
netlist, against which the command's equiv check compares the routed one register by register. A synthesis of the
patched RTL (``make eco-synth``) builds the adders of ``u_subtract`` anew, and there the equiv check left 27
registers undecided (*the runs table*, run 21); it still gives the equivalence checker its reference.

Checks
~~~~~~

- The equivalence checker proves the change's routed netlist (``make equiv-eco``) and the netlist that the change
  implements (``make equiv-eco-netlist``) equal to the patched RTL in functional mode, with every x of the
  reference free.
- The ECO check compares release 1.2's DEF with the change's. It fails on any instance added, removed, moved,
  resized or turned, and on any net whose pins or wires changed that the change file does not list.
- CI holds the read-back to the router's checks and to the slack that signoff/pending allows. ``make eco-timing``
  gives the worst setup slack at the slow corner and the worst hold slack at the fast corner through each changed
  net and each used spare, on release 1.2's database and on the change's.
- The sign-off runs on the change's layout with the same locked limits as release 1.2 and a configuration of its
  own. Its frozen check holds the ports, clock tree, placement, base layers, pins, pin order and outline to release
  1.2's routed DEF, and the wires and vias on the held layers too. Its goals allow no cell added, removed, moved or resized and
  no more rerouted nets than the change file lists.
- The testbench and the unit benches run on the patched copy. Two faults planted in the patch, REVISION back at 2
  and IRQ_FORCE dropped from the next value of ``irq_q``, must each fail the testbench. The scan shift and
  four-state benches run on the change's netlist.
