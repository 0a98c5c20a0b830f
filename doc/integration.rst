SCAR integration notes
======================

SCAR is handed over as one hardened block of 2,885.27 × 1,697.22 µm with its supplies on TopMetal1. The chip places it
with the south edge facing the front-end sequencer and the west edge facing the stimulator and the APB. These notes
give what the chip needs beyond *SCAR interface*. Release 1.9 is release 1.8's 150 MHz block with the memory
self-test of its twelve RAMs (Memory self-test below), with three RTL repairs (a refit's RIDGE, a self-test under a
stall, frames cut short in DROPPED) and REVISION 5, on a new layout. Its outline, pins, pin order and supply straps are
those of every earlier release; its placement, clock tree, scan chains and masks are its own. The figures below are
release 1.9's, from its sign-off run 59 (runs/), unless a figure names another run.

Views
-----

``make views`` writes the views of the routed block into ``build/views``. They are built, not committed. While eco/
holds a change, they are made from the change's routed database; release 1.9 holds none, so its views come from its
own routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``scar.gds``
     - the merged layout, cells and RAMs included
   * - ``scar.lef``
     - abstract with pins, antenna data and obstructions on Metal1 to TopMetal1 over the whole outline
   * - ``scar_slow.lib``, ``scar_fast.lib``
     - functional timing views at 1.08 V, 125 °C and at 1.32 V, −40 °C, each written with its own corner alone loaded
   * - ``scar_shift_slow.lib``, ``scar_shift_fast.lib``
     - shift timing views at the same two corners, each written in a session of its own
   * - ``scar.v``, ``scar.pg.v``
     - the routed netlist without fill cells, without and with supply connections
   * - ``scar.spef``
     - parasitics extracted with the kit's rules
   * - ``scar_func.sdc``, ``scar_shift.sdc``
     - the block's constraints of each mode, as the timer holds them on the routed database

Each timing view is written from its mode's clocks and case values alone, without the port drivers and loads, which
the chip's own constraints supply.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Clocks
     - Held by case analysis
   * - ``scar_slow.lib``, ``scar_fast.lib``
     - functional
     - clk 150 MHz, pclk 50 MHz
     - ``scan_en`` and ``test_mode`` low
   * - ``scar_shift_slow.lib``, ``scar_shift_fast.lib``
     - scan shift
     - clk and pclk 25 MHz
     - ``test_mode`` high

The views leave out the exceptions that end on a clock (the bounded crossings between clk and pclk), so they can be
stricter than the block. ``scan_out`` has no arcs in the functional views, because functional mode holds it low. They
keep setup and hold on ``scan_in``, since the kit's scan flops check their scan input in either mode. Their cell area,
4.658 mm², is not the die's 4.897 mm²: take the outline from the LEF. The sign-off command does not compare them with
the layout.

The shift views let the chip time scan through the block. Every ``scan_out`` bit has a clock-to-output arc and every
``scan_in`` bit setup and hold, on clk for chains 0 to 14 and on pclk for chain 15, and ``scan_en`` has setup and hold
on both clocks. ``scan_en`` is left free in these views, because a case value would take its own arcs off the pin.
Besides shift mode's arcs they therefore hold an arc from ``scan_en`` to each ``scan_out`` bit, and the chip's own
case value on ``scan_en`` removes that arc and the setup and hold again in its shift timing. The shift views leave
out:

- ``test_mode``, which has no arcs. The chip must hold it static through test.
- The chains inside the block. The block's own sign-off times them in shift mode.
- Capture with ``test_mode`` high and ``scan_en`` low, for which no view is written.

The port budgets of the block's constraints count from the mean clock arrival at the registers. In the hand-off
SDC every ``set_input_delay`` and ``set_output_delay`` states this with ``-reference_pin`` on the clock pin of the
register nearest that mean at both corners, one pin for clk and one for pclk, so a timer that propagates the clocks
through ``scar.v`` and ``scar.spef`` counts each budget from that pin's arrival. The files source nothing and need
only ``scar.v`` and the kit's cell and RAM Liberty to be read. The driving cell of the inputs is named without its
library, so that the Liberty of either corner serves.

Inside the block the RAMs' ``A_BIST_EN`` pins, which the RAM's Liberty gives no check, are bounded by a data check
against each RAM's own ``A_CLK`` (*SCAR specification*, Memory self-test): 1.0 ns of setup before the RAM's next edge
and 0.4 ns of hold after the launching one. ``scar_func.sdc`` carries the 24 ``set_data_check`` lines as the timer
writes them, with a rising and a falling line for each pin and check, and the values of the 150 MHz grade
(-5.667 ns setup and 7.067 ns hold, which hold the period). A chip that times the block flat at another period must
read the block's constraints at that period rather than these lines. In release 1.6 the pins had a maximum delay,
which no timer took without a warning; a timer reads the data checks without one.

``scar.pg.v`` connects the RAMs' supplies by the names of the RAM's LEF (``VDD!``, ``VDDARRAY!``, ``VSS!``). The
kit's RAM Liberty names them without the ``!``, and its cell Liberty has no supply pins, so a timer that reads
``scar.pg.v`` warns on every supply connection. ``scar.v`` has no supply connections and reads without them. The read-back
of ``scar.pg.v`` turns that warning off, so it would not show another fault of the same kind there. The router's
read-back gives five warnings, which are counted and not judged: ``scan_out`` has no arcs in either functional view,
and each later view names the cell that ``scar_slow.lib`` already holds, since all four are read in one session.

We read the views back with ``make views-check``, each with the tool that uses it. The router reads the technology
LEF, ``scar.lef`` and the four Liberty views in one session. The static timer links each Liberty view alone as a leaf
cell of a one-instance netlist, and reads ``scar.v`` and ``scar.pg.v`` on the kit's cells. KLayout reads the GDS. In
every reading the pins must match the LEF bit by bit, by name and direction. VDD and VSS are expected as supply pins
of every Liberty view and as inout ports of ``scar.pg.v``, and never in ``scar.v``. Each LEF pin needs a GDS label on
its metal's text layer inside one of its shapes. The LEF size must equal the die of the routed DEF and the GDS
bounding box. Each shift view must hold the scan arcs above, with each chain's ``scan_in`` on the clock of its
``scan_out``, and the functional views no arc at ``scan_out``, ``scan_en`` or ``test_mode``. The static timer also
reads each mode's SDC on ``scar.v``, once with the slow and once with the fast cell and RAM Liberty and nothing else.
Its clocks, uncertainties and port delays (minimum and maximum, edge, clock and reference pin), case values,
exceptions, data checks, loads, driving cells and derates must equal those of the block's own constraints as the router reads them
on the routed database with both corners and the tree built. A difference, a view that can't be read or a listing
that doesn't parse fails the target, and so does an SDC that sources a file, uses an unknown command or draws a
warning. Timing values and the SPEF are not compared. The counts go to ``build/views_check/summary.txt`` and
``summary_sdc.txt``. ``tests/bad_sdc.sh`` reads bad copies of the SDC and ``tests/bad_timing_views.sh`` bad copies of
the timing views, each of which must fail. In run 31, on release 1.4's views, the read-back passed: 383 signal pins (202 inputs, 181 outputs)
agreed across the LEF and 14 readings of the other views, the shift views held the scan arcs of all 16 chains at both
corners, 385 GDS labels matched their LEF pins, and the LEF, the DEF die and the GDS box all measure
2,885.27 × 1,697.22 µm.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Edge
     - Layer
     - Pitch
     - Pins, in order
   * - south
     - Metal2
     - 4.8 µm
     - lanes 0 to 3 west to east, each as ``smp_in_data`` (16 bits) then ``cln_out_data`` (16 bits); then
       ``smp_in_valid``, ``smp_in_sof``, ``cln_out_valid``, ``cln_out_sof``, ``cln_out_ready``; then lanes 4 to 7
   * - west
     - Metal3
     - 1.68 µm
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB, ``irq``, ``stim_pulse``, ``stim_train_end``
   * - east
     - Metal3
     - 1.68 µm
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The south pins keep the sequencer's order, so the sample buses need no crossing outside the block.

Supplies
--------

VDD and VSS are vertical TopMetal1 straps, 2.2 µm wide and 75.6 µm apart, over the full core height. The chip's
grid joins them from TopMetal2, which the block leaves free. The block uses every layer from Metal1 to TopMetal1 over
its outline, so the chip routes across it on TopMetal2 only.

In release 1.9 the workload of the testbench draws 40.8 mW at 150 MHz (run 59), and the block's own static drop is
0.107% (1.28 mV) with the supply fed at every strap. The 3% per rail of the specification covers the chip's grid and the block together, so the chip's share
is what remains.

Clocks and resets
-----------------

Insertion delay and skew are release 1.9's, from ``make reports`` on its routed database (run 59). The register
tree is trimmed on the routed extraction and buffers behind its root set the RAM clock offset (release 1.8:
2.641 / 1.158 ns and 229 / 101 ps on clk, 1.368 / 0.592 ns on pclk).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at the registers, slow / fast
     - Skew, slow / fast
   * - ``clk``
     - 6.6667 ns
     - 2.585 / 1.174 ns
     - 242 / 91 ps
   * - ``pclk``
     - 20 ns, asynchronous to clk
     - 1.202 / 0.522 ns
     - 45 / 33 ps

The RAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of each RAM, on one net) are reached 1.48 to 1.50 ns (slow) and
0.66 to 0.68 ns (fast) earlier than the registers, by design (*SCAR specification*, RAM clock offset). They hang on a tree of their own from the ``clk`` pin, which
therefore drives two buffers, the roots of the register tree and of the RAM tree. The fast corner pairs the RAM's
view at −55 °C with the cells' at −40 °C, as the kit provides them. Port budgets count from the mean
arrival at the registers, and the timing views carry the insertion delay in their arcs, so the chip balances its tree
to the block's pins with the views, not with an ideal clock.

``rst_n`` and ``presetn`` assert asynchronously. ``rst_n`` must stay low for at least 32 clk cycles, and ``presetn``
for at least 8 pclk cycles.

Software tells the releases apart by CONFIG.REVISION (bits 15 to 8), which reads 0 in release 1.0, 1 in release 1.1,
2 in release 1.2, 3 in releases 1.3 to 1.5, 4 in releases 1.6 to 1.8 and 5 in release 1.9. The ten releases have the
same pins, outline,
supplies and timing views' interface. Release 1.5 differs from release 1.4 in its clock (150 MHz) alone, so CONFIG
cannot tell them apart. From release 1.3, CTRL bit 1 (IRQ_FORCE) holds ``irq`` high for a test of the interrupt
line; in earlier releases the bit reads 0 and a write to it has no effect. Release 1.6 adds the memory self-test and
its registers at 0x608 to 0x614, which read as unmapped in earlier releases. Releases 1.7 and 1.8 differ from release
1.6 in their layout and constraints alone, so CONFIG cannot tell them apart. Release 1.9 keeps a refit's RIDGE from its
start, cleans no sample with a coefficient read that a self-test cancelled, and counts frames cut short in
STATUS.DROPPED, where earlier releases counted overruns alone.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz. Chains 0 to 14 run on clk,
1,205 or 1,206 flops each, and chain 15 on pclk with 89 flops, 18,173 in all (release 1.9). The chains hold the 264 spare flops too. ``scan_out`` is held low while ``scan_en`` is low, so the
chains are not seen at the outputs in functional mode.

Memory self-test
----------------

From release 1.6 the block tests its twelve RAMs at speed (*SCAR specification*, Memory self-test; registers in
*SCAR interface*). The tester or the chip's software runs it over APB with the functional clocks running:

#. Hold ``test_mode`` and ``scan_en`` low and leave CTRL.ENABLE clear (a START is refused while it is set or a
   refit runs).
#. Write BIST_CTRL with START (bit 0), and IRQ_ENABLE (bit 1) to have ``irq`` rise at the end.
#. Wait for ``irq`` or poll BIST_STATUS until BUSY clears and DONE is set: 10,333 clk cycles, 68.9 µs at 150 MHz
   (80.7 µs at 128 MHz), plus the APB transfers.
#. Read BIST_STATUS: FAIL (bit 2) and one RAM_FAIL bit for each RAM (bits 27 to 16); on a fail, BIST_FIRST gives
   the lowest-numbered failing RAM, its first failing address and its lowest failing bit. BIST_CYCLES reads 10,333.
#. Clear DONE (write 1 to bit 1 of BIST_STATUS) and set ENABLE to resume. The coefficient sets are invalid after a
   test, so the output equals the input until the next train has been refitted.

Frames keep flowing during the test and leave unchanged. A core reset stops a test at once and leaves the RAMs'
contents undefined; an APB reset lets it finish. The test reaches the RAM arrays, decoders and read data through
the BIST port; the functional input pins of the RAMs and their wires are left to the chip's functional patterns,
since scan covers only the flops that drive them. During the test every RAM is accessed in every cycle: the block draws 183 mW at the typical corner and 150 MHz,
135 mW of it in the RAMs, for about 69 µs (12.6 µJ), with a static drop of 0.107% fed at every strap (run 45).

Changes after tape-out
----------------------

The block carries 132 spare modules and a revision number built from tie cells, so that a fix after the base masks
exist can be made in metal (*SCAR specification*, Changes after release).

- Spare cells are named ``spare_<module>_<kind>_<n>``; ``reports/spare_sites.txt`` of the placement stage lists
  each module's site and clock. Gates are tied to their module's tie cells with open outputs, and the flops are in
  the scan chains. Every logic cell has a spare of each kind within 150 µm (``make spare-report``).
- The 16 tie cells of CONFIG.REVISION sit beside ``u_regs.rdata_q[15:8]``. A new revision moves each changed bit's
  read-logic pin from one tie cell to the other.
- The ECO stage of the flow takes the release's routed DEF as its base and checks its sha256 first. It chooses
  spares by query, moves pins and routes only the nets whose pins change, with every other wire held.

Release 1.3 was the first such change, on release 1.2's database: five cells of the module ``spare_91`` gave
CTRL.IRQ_FORCE and one tie pin moved to set REVISION 3. Release 1.4 synthesizes that logic from the RTL, so a netlist
of release 1.4 or later needs no instance map, and all 2,376 spare cells of the 132 modules are free in releases 1.4
to 1.9.
