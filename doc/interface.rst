SCAR interface
==============

SCAR has one sample stream in, one cleaned stream out, two stimulator markers, an APB3 slave with an interrupt, and
the scan ports. Everything but the APB slave and ``irq`` is synchronous to ``clk``. The behaviour behind these ports is
in *SCAR specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz (6.6667 ns) from release 1.5, 128 MHz in releases 1.0 to 1.4
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``smp_in_data``
     - in
     - 128
     - clk
     - input beat, lane k in bits 16k+15 to 16k
   * - ``smp_in_valid``
     - in
     - 1
     - clk
     - beat valid; the stream has no ready
   * - ``smp_in_sof``
     - in
     - 1
     - clk
     - first beat of a frame, qualified by ``smp_in_valid``
   * - ``cln_out_data``
     - out
     - 128
     - clk
     - cleaned beat, same lane order
   * - ``cln_out_valid``
     - out
     - 1
     - clk
     - output beat valid
   * - ``cln_out_sof``
     - out
     - 1
     - clk
     - first beat of a frame
   * - ``cln_out_ready``
     - in
     - 1
     - clk
     - sink ready
   * - ``stim_pulse``
     - in
     - 1
     - clk
     - pulse marker, one cycle high
   * - ``stim_train_end``
     - in
     - 1
     - clk
     - train-end marker, one cycle high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer refused
   * - ``irq``
     - out
     - 1
     - pclk
     - high while an enabled sticky STATUS flag or CTRL.IRQ_FORCE is set
   * - ``test_mode``
     - in
     - 1
     - static
     - high in scan modes; the reset pins then drive the internal resets directly
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs; chains 0 to 14 on ``clk``, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs; low in the RTL, driven by the chains after layout

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held low.

Sample streams
--------------

A frame is 16 beats. Beat b carries channels 8b to 8b+7, channel 8b+k on lane k. The input beat with ``smp_in_sof``
starts a frame. Beats may come in consecutive cycles or with gaps, and at 30 kS/s a frame
arrives every 5,000 cycles at 150 MHz (4,267 at 128 MHz).

The output stream has the same format and order, with ``cln_out_sof`` on the first beat of each frame. A beat transfers
at a rising edge of ``clk`` where ``cln_out_valid`` and ``cln_out_ready`` are both high. While ``cln_out_valid`` is high
and the beat has not transferred, ``cln_out_data`` and ``cln_out_sof`` stay unchanged. Every kept frame leaves the block
as exactly 16 beats in order, none lost or repeated, whatever ``cln_out_ready`` does.

Output beat b of a frame is valid no later than ``4 + 8(8b+7) + 12`` cycles after the cycle of the frame's last input
beat, and the last output beat no later than 1,040 cycles after it, when ``cln_out_ready`` has been high and the frame
did not wait for its predecessor. The sample path starts S = 4 cycles after the last input beat, and slot k begins at
cycle ``S + 8k``.

Overrun and framing
~~~~~~~~~~~~~~~~~~~

A frame whose first beat finds both halves of the frame buffer occupied (one being processed, one waiting) is
dropped, even if a half is freed before its last beat. Its beats are ignored up to the next ``smp_in_sof``, and
STATUS.OVERRUN is set and STATUS.DROPPED counts it after its last beat. A beat without ``smp_in_sof`` while no frame is
open is ignored and sets STATUS.FRAMING. A ``smp_in_sof`` before a frame's 16th beat cuts that frame short and starts
the new frame. The cut frame is dropped (no output) and counts in DROPPED, and it sets FRAMING, not OVERRUN.

Markers
~~~~~~~

``stim_pulse`` and ``stim_train_end`` are one-cycle pulses. A marker belongs to the frame whose reception ends next:
markers from the cycle after the previous frame's last beat through the cycle of a frame's last beat belong to that
frame. A frame cut short ends in the cycle of the ``smp_in_sof`` that cuts it, so markers up to and including that
cycle belong to it. Markers also belong to frames that are dropped, and the window offset counts dropped frames. Both markers may
belong to one frame. The specification's section Windows, trains and refits gives their effect.

Registers
---------

APB addresses are byte addresses of 32-bit words. Every transfer to a core register takes several ``pclk`` cycles
(``apb_pready`` low until the core has answered). Unmapped addresses and writes to read-only registers complete with
``apb_pslverr`` high and change nothing, and a refused read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Offset
     - Register
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - 0
     - bit 0 ENABLE (rw), bit 1 IRQ_FORCE (rw)
   * - 0x004
     - STATUS
     - 0
     - bit 0 REFIT_DONE, 1 OVERRUN, 2 SHORT_GAP, 3 SOLVE_FAULT, 4 PULSE_LIMIT, 5 FRAMING: sticky, write 1 to clear;
       bit 8 ACTIVE_SET, 9 SET0_VALID, 10 SET1_VALID, 11 REFIT_BUSY: read-only;
       bits 31 to 16 DROPPED: read-only count of dropped frames (overrun and cut short), saturating at 65,535,
       cleared with OVERRUN. REFIT_BUSY is set from the refit's start to its last coefficient write, and clear
       while a closed train waits for its refit to start
   * - 0x008
     - IRQ_ENABLE
     - 0
     - bits 5 to 0, one for each sticky flag of STATUS
   * - 0x00C
     - CONFIG
     - 0x500 + L
     - bits 2 to 0 SOLVER_LANES, bits 15 to 8 REVISION (both read-only; see below)
   * - 0x010
     - RIDGE
     - 0x3F800000
     - λ as FP32; a write of a value that is not positive, finite and normal is refused and the old value kept
   * - 0x014
     - WINDOW_LEN
     - 64
     - bits 6 to 0, 1 to 64; a write whose 32-bit value is outside 1 to 64 is refused
   * - 0x018
     - REFIT_CYCLES
     - 0
     - cycles from the start of the last refit to its last coefficient write (read-only)
   * - 0x100 + 4t
     - EXP[t], t = 0 to 63
     - 0
     - bit 3 EN, bits 2 to 0 SHIFT
   * - 0x200 + 4c
     - C2S[c], c = 0 to 127
     - 0
     - bit 7 VALID, bits 6 to 0 SITE; writes refused while ENABLE is set
   * - 0x400 + 4s
     - S2C[s], s = 0 to 127
     - 0
     - bit 7 VALID, bits 6 to 0 CHANNEL; writes refused while ENABLE is set
   * - 0x800 + 4n
     - COEF[n], n = 0 to 511
     -
     - read-only view of the active set: bits 15 to 0 coefficient 2(n mod 4), bits 31 to 16 coefficient 2(n mod 4)+1,
       of channel n div 4, in Q3.12; 0 while the active set is not valid

Unused bits read 0 and are ignored on writes, except in WINDOW_LEN. Coefficient i of a channel weights its neighbour x(i+1).

CONFIG.REVISION tells the block's releases apart:

=======  ===========================  ========  =========================
Release  Field                        REVISION  CONFIG with one lane
=======  ===========================  ========  =========================
1.0      absent                       0         0x0000_0001
1.1      added by engineering change  1         0x0000_0101
1.2      tie cells                    2         0x0000_0201
1.3      tie cells, bit 0 rewired     3         0x0000_0301
1.4      tie cells                    3         0x0000_0301
1.5      tie cells                    3         0x0000_0301
1.6      tie cells                    4         0x0000_0401
1.7      tie cells                    4         0x0000_0401
1.8      tie cells                    4         0x0000_0401
1.9      tie cells                    5         0x0000_0501
=======  ===========================  ========  =========================

Releases 1.4 and 1.5 have release 1.3's function and register map on new layouts, so REVISION stays 3. Release 1.5
is the 150 MHz grade of release 1.4, and software cannot tell the two apart by CONFIG. Release 1.6 adds the memory
self-test and its registers, so REVISION is 4, and releases 1.7 and 1.8 keep its function on new layouts. Release 1.9
keeps the RIDGE value of a refit's start through the refit, cleans no sample with a coefficient read that a self-test
cancelled, and counts frames cut short in DROPPED, so REVISION is 5.

CONFIG reads the same after power-up, after either reset alone and after both. A write to it is refused
(``apb_pslverr`` high) and changes nothing.

Memory self-test
~~~~~~~~~~~~~~~~

From release 1.6 four registers run the RAMs' self-test (*SCAR specification*, Memory self-test). They sit at words
that no earlier release mapped and that no test probes as unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Offset
     - Register
     - Reset
     - Fields
   * - 0x608
     - BIST_CTRL
     - 0
     - bit 0 START (write 1 to start a test, reads 0), bit 1 IRQ_ENABLE (rw): ``irq`` while DONE is set
   * - 0x60C
     - BIST_STATUS
     - 0
     - bit 0 BUSY (read-only), bit 1 DONE (sticky, write 1 to clear), bit 2 FAIL (read-only, any RAM failed);
       bits 27 to 16 RAM_FAIL (read-only), one for each RAM, bit 16 + r for RAM r
   * - 0x610
     - BIST_FIRST
     - 0
     - bit 31 VALID, bits 27 to 24 RAM, bits 21 to 16 BIT, bits 8 to 0 ADDRESS: the first failing RAM, address and
       bit of the last test (read-only)
   * - 0x614
     - BIST_CYCLES
     - 0
     - bits 13 to 0: cycles from the start of the last test to its DONE (read-only)

RAM r is the bank of Gram lane r for r = 0 to 10, and RAM 11 is the coefficient RAM. The first failing RAM is the
lowest-numbered RAM that failed, its address the first that mismatched in the march, and its bit the lowest
mismatching bit of that word. VALID is set when any RAM failed. A test takes 10,333 cycles, so BIST_CYCLES reads
10,333 after every completed test.

RAM_FAIL, FAIL, FIRST and BIST_CYCLES are cleared when a test starts and are valid once DONE is set; while BUSY is
set they read 0. A test leaves the RAMs holding test patterns, so both coefficient sets are invalid after it, as they
are with ENABLE clear, and the next train's refit starts from the first term of every Gram entry.

Interrupt
~~~~~~~~~

``irq`` is high while a sticky STATUS flag with its IRQ_ENABLE bit is set, while BIST_STATUS.DONE is set with
BIST_CTRL.IRQ_ENABLE, or while CTRL.IRQ_FORCE is set. IRQ_FORCE
lets software test the interrupt line. It changes neither STATUS nor IRQ_ENABLE, and it is a core register like
ENABLE: the core reset clears it and the APB reset leaves it as it is.

A write to CTRL sets both bits. Software that sets or clears IRQ_FORCE while the block runs must write ENABLE's
present value into bit 0 (read, modify, write), for example 0x3 to raise ``irq`` with ENABLE kept. Writing 0x2 clears
ENABLE and stops the block as any clearing of ENABLE does.

``irq`` is registered on ``pclk`` and follows its sources within the bounds below, counted in ``pclk`` cycles. A
register write completes no earlier than the fourth rising ``pclk`` edge after the core performs it, because the
acknowledge crosses back through a synchronizer and the ``apb_pready`` register.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - ``irq``
   * - A sticky flag set with its IRQ_ENABLE bit set
     - high within four cycles
   * - The last enabled flag cleared or disabled, IRQ_FORCE clear
     - low within four cycles
   * - A CTRL write that changes IRQ_FORCE
     - takes the level that IRQ_FORCE and the flags now give within four cycles after the core performs the
       write. It has the new level after the rising edge at which the write completes, and sampled at that edge it
       may still show the old level
   * - ``rst_n`` falls
     - low within four cycles, and low while ``rst_n`` stays low
   * - ``presetn`` low
     - low
   * - ``presetn`` rises, IRQ_FORCE or an enabled flag set
     - low at the first four rising edges, high again from the fifth

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table write against gather reads
     - Table writes are accepted only while ENABLE is clear; the gather then reads the tables for frames that are
       output unchanged, so the order is free.
   * - Subtraction reads, solver writes and COEF reads on the coefficient RAM
     - The subtraction reads in fixed cycles of each slot. Solver writes and COEF reads use the other cycles, and every
       cycle while the sample path is stalled, so neither is held off by a stall. A COEF read returns the active set; a
       solver write goes to the inactive set, so a COEF read never sees a half-written set.
   * - Output handshake against the stall
     - The output register loads on the port handshake. The stall holds the sample path while the next beat is
       assembled and the output register is still full. No beat is lost or repeated.
   * - Both markers on one frame
     - The frame is the window start (t = 0) of the train that it closes.
   * - A pulse while a refit is pending or running
     - The window starts and t counts, but the train whose first candidate frame starts processing before the refit's
       last coefficient write is skipped whole, and STATUS.SHORT_GAP is set.
   * - A train at least G = 51,600 / L cycles after the previous train's last input beat
     - Accumulated in full; its first frame is processed with the new coefficients.
   * - CTRL.ENABLE cleared
     - A running refit stops, the open train and any closed train whose refit has not started are discarded, both
       set valid flags clear, and a finished set that waits for activation is not activated. Channels whose slot
       starts after the core performs the write leave equal to their input. The channel in its slot at that moment
       may still be cleaned.
   * - CTRL.ENABLE set
     - A change of ENABLE from 0 to 1 clears both valid flags, and the next train begins with the next pulse.
       Writing 1 while it is set changes nothing.
   * - A write to RIDGE, WINDOW_LEN or EXP while frames flow
     - Takes effect for frames whose reception ends after the write completes; a running refit uses the RIDGE value
       that was set when it started.
   * - STATUS write-1-to-clear in the cycle a flag is set again
     - The flag stays set.
   * - IRQ_FORCE and enabled flags on ``irq``
     - ``irq`` is their OR, so clearing one leaves it high while another holds it, and the order is free.
   * - BIST_CTRL.START while CTRL.ENABLE is set, a refit is busy or a test runs (BUSY)
     - Refused: ``apb_pslverr`` high, and nothing changes, IRQ_ENABLE included.
   * - A CTRL write with ENABLE (bit 0) set while a test runs
     - Refused: ``apb_pslverr`` high, and neither CTRL bit changes. A CTRL write with bit 0 clear is accepted, so
       IRQ_FORCE can be changed during a test.
   * - A COEF read while a test runs
     - Refused: ``apb_pslverr`` high and read data 0, because the coefficient RAM is under test.
   * - Frames while a test runs
     - ENABLE is clear, so each frame leaves equal to its input, as in bypass, and none is lost.
   * - Pulse and train-end markers while a test runs
     - ENABLE is clear, so no train opens and no refit starts, as at any time with ENABLE clear.
   * - A BIST_STATUS write of DONE in the cycle that DONE is set
     - DONE stays set.
   * - Other register accesses while a test runs
     - Performed as at any other time.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and release synchronously in their own domain. ``rst_n`` must stay low
for at least 32 ``clk`` cycles, and ``presetn`` for at least 8 ``pclk`` cycles. Whether an access is refused depends on
the core's state when the APB slave takes it, at the earliest at the fifth rising ``pclk`` edge after ``presetn`` rises.
So when both resets are released close together, an access whose setup phase began while ``rst_n`` was low is
performed normally if the core has left reset by then.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - Core reset (``rst_n`` low)
     - All core state returns to its reset value: registers, tables, tags, frame buffer, both set valid flags. Input
       beats and markers are ignored and ``cln_out_valid`` is low. APB accesses complete with PSLVERR and read data 0,
       including one that was waiting when the reset asserted. CTRL.IRQ_FORCE clears, and ``irq`` falls as given
       under Interrupt. After release, input is taken from the next ``smp_in_sof``. Beats and markers at the first two
       rising ``clk`` edges after ``rst_n`` rises are ignored. The APB side learns that the core has left reset
       through a two-flop synchronizer, so an access whose setup phase is sampled at one of the first three rising
       ``pclk`` edges after ``rst_n`` rises may be refused, and later ones complete normally.
   * - APB reset (``presetn`` low)
     - The APB slave returns to idle and ``irq`` is low. The core and its registers keep running, CTRL.IRQ_FORCE
       included, so ``irq`` returns after release when IRQ_FORCE or an enabled flag is set. A write that had
       reached the core before the reset is performed once, and none is performed twice. An access in the first
       ``pclk`` cycle after release completes normally.
   * - Both together
     - Everything returns to reset values, IRQ_FORCE included, and ``irq`` stays low.
   * - Core reset during a self-test
     - The test stops at once: BUSY, DONE, RAM_FAIL, FIRST and BIST_CYCLES clear, ``A_BIST_EN`` falls, and the
       RAM contents are undefined. The next test starts from the beginning.
   * - APB reset during a self-test
     - The test runs on to its end in the core, and its results are read after the reset ends.

Port timing
-----------

The input and output delays of the locked limits apply, counted from the mean clock arrival at the registers:
sample input 3.1 ns, cleaned output and ``cln_out_ready`` 3.5 ns, stimulator markers 3.9 ns, APB 9 ns in and out, scan
ports 25% of the period. Each port is driven by sg13g2_buf_4 and loaded with 20 fF.
