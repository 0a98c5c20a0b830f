Run 47: release 1.7's trial layouts at 6.6667 ns
================================================

Each trial is ``make route gds reports THREADS=8`` from release 1.6's synthesized netlist (the RTL is unchanged),
about four minutes, judged by the skew trim's report, ``make reports`` and, for 47r and 47e, the command's checks run
alone. The constraint change (``A_BIST_EN``'s data check) enters every stage, so 47a to 47f place and route the block
anew; 47r routes release 1.6's own global routes again.

.. list-table::
   :header-rows: 1
   :widths: 8 56 10 12 14

   * - Run
     - Change
     - Leaves
     - Skew slow, ps
     - RAM offset, ns
   * - 47r
     - release 1.6's global routes, data check, trim at 0.20 ns
     - 77
     - 290 to 199
     - 1.481–1.522
   * - 47a
     - new layout, trim at 0.20 ns
     - 251
     - 321 to 220
     - 1.405–1.458
   * - 47b
     - offset step (a buffer behind the register root, pads on four RAMs); leaves kept below 0.15 ns of slack
       before the change
     - 232
     - 321 to 259
     - 1.452–1.547
   * - 47c
     - 47b, slack judged after the change
     - 251
     - 321 to 222
     - 1.452–1.547
   * - 47d
     - 47c, another size of a RAM leaf's driver before a pad
     - failed
     -
     -
   * - 47e
     - 47d, resized drivers legalized too
     - 251
     - 321 to 225
     - 1.496–1.547
   * - 47f
     - 47e, trim at 0.23 ns
     - 60
     - 321 to 229
     - 1.493–1.544

Skew in ps on the flow's extraction, before and after the trim, as ``make reports`` measures it afterwards.

What each step showed
---------------------

- 47r: the trim alone took release 1.6's 290 ps to 199 ps, and the command's parasitics and slack checks passed
  with the data check (setup +0.108 ns, hold +0.068 ns).
- 47a: the new placement came out with a wider tree (321 ps), and the offset, aimed at 1.55 ns on estimates,
  routed at 1.405 to 1.458 ns, below the window. The offset is therefore set on the extraction too.
- 47b: a ``sg13g2_buf_16`` behind the register root moved every register by about 0.10 ns (offsets 1.506 to 1.559
  ns), and the four RAMs above 1.55 ns then got an ``sg13g2_buf_8`` pad each, which took them to 1.454 to 1.462 ns.
  The slack rule, read before the change, kept 19 leaves, and the earliest of them left 259 ps.
- 47c: judged after the change, every leaf had the slack (none kept).
- 47d: the route stage stopped at ``[ERROR DPL-0033] detailed placement checks failed``, with
  ``clkbuf_leaf_1__001295_ (sg13g2_buf_4) overlaps _138144_``: a leaf driver made larger was held in place.
- 47e: with resized drivers free to move, RAM leaves 3 and 5 went from ``sg13g2_buf_16`` to ``sg13g2_buf_4`` in
  place of pads (each clocks two RAMs), offsets 1.496 to 1.547 ns. The command's parasitics, slack, electrical and
  clocks checks passed (setup +0.109 ns, hold +0.037 ns at the fast corner on ``smp_in_data[18]`` into the stream
  input, a port path), ``make views views-check`` passed with 48 data-check lines read back and no warning, and
  ``make bist-enable-paths`` and ``make bist-enable-faults`` gave the results below.
- 47f: 251 buffers at about 2 µW each would spend most of the power allowance, so the aim went from 0.20 to 0.23 ns,
  which leaves 0.02 ns under the bound: 60 leaves, 229 ps, and no router violation, antenna or unrouted net. This is
  the release's layout (runs 48 and 49).

``A_BIST_EN`` check on 47e
--------------------------

``make bist-enable-paths`` on 47e's extraction from the command (worst of twelve pins):

::

  slow  setup  window 5.417 ns  slack +2.430 ns  (u_coef_store)     hold  window 0.450 ns  slack +1.408 ns  (lane 5)
  fast  setup  window 5.417 ns  slack +4.254 ns  (u_coef_store)     hold  window 0.450 ns  slack +0.318 ns  (lane 5)

``make bist-enable-faults``:

::

  block: passes
  setup_margin: fails as it should: bist_enable_paths: g_lane[0].u_gram_lane.u_bank.u_ram/A_BIST_EN: setup slack -2.174 ns at slow
  hold_margin: fails as it should: bist_enable_paths: g_lane[1].u_gram_lane.u_bank.u_ram/A_BIST_EN: hold slack -0.060 ns at slow
  setup_edge: fails as it should: ...: setup required -1.250 ns after the launching edge's RAM clock, not within one period
  hold_edge: fails as it should: ...: hold required -6.217 ns after the launching edge's RAM clock, not within one period
  max_delay: fails as it should: ... build/bist_enable_faults/max_delay/constraints/func.sdc gave 1 warnings
  no_check: fails as it should: ...: no data check setup path at slow

Mutants 7 and 24 by hand
------------------------

Each mutant was applied to a copy of ``rtl/`` outside the repository, and the unit benches were run on it with
``make unit UNIT_SOURCES=COPY UNIT_BENCHES="bist_unit regs"`` and the planted run with ``make -k bist-faults
FAULT_NAMES=two RTL_FILES=...``. Both benches pass on the unchanged RTL, and so does ``two``.

- Mutant 7 (``if (fail_line_q[ram] && ram != 2)``): ``regs +test=bist_first: BENCH FAIL`` (RAMs 0x804 fail, FIRST
  0x8b0b0122 where RAM 2 is expected); ``registers`` fails too, as it did in release 1.6; ``two`` fails in both
  simulators, ``BIST_FIRST is 0x8b1101f0, expected 0x822100a2``.
- Mutant 24 (``mismatch & 1'b0``) in all twelve units: ``bist_unit: BENCH FAIL``, 60 errors, among them the new
  test's ``record 0x4c00 (address 0, bit 38), the bench's compare 0x4d90``; ``two`` fails, ``BIST_FIRST is
  0x82210000, expected 0x822100a2``. In lane 8's unit alone, as the command draws it, the unit bench cannot tell the
  instance and ``two`` passes, since its faults are in RAMs 2 and 11.

Not run on the trials: the whole sign-off, the power and IR checks, and the scan and planted-fault simulations.
