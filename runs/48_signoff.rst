Run 48: release 1.7's sign-off with ``--record``
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working tree at commit ``9ad7f56`` (flow and constraints as
in the release), on trial 47f's layout, rebuilt from synthesis by the same commands. SIGNOFF PASS came after
44 minutes, and the scan shift, four-state and 28 planted-fault runs (RTL in two simulators, both netlists) passed
after it, 66 minutes in all.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2238 s
   PASS  clocks       16 of 16 items passed, 2497 s
   PASS  sdc          21 of 21 items passed, 2498 s
   PASS  mutants      2 of 2 items passed, 2613 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 381 s
   SIGNOFF PASS scar: 30 passed; not applicable: frozen, rebuilt, levels, record
   SCAN PASS: 16 chains
   build/synth/scar.v: RESET PASS: 21 control outputs known
   build/flow/5_route.v: RESET PASS: 21 control outputs known

The constraint change reaches synthesis, whose SDC it is part of, so the netlist is a new one (95,531 cells against
release 1.6's 95,579) and so is the layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 43)
     - Release 1.7 (run 48)
   * - Setup slack, func slow
     - +0.108 ns
     - +0.163 ns (``g_lane[2]`` ``operand_b_q[10]`` to ``partial_high_q[23]``)
   * - Hold slack, fast (both modes)
     - +0.065 ns
     - +0.035 ns (``smp_in_data[18]`` into ``u_stream_in.beat_data[18]``)
   * - Shift setup, slow
     - +26.057 ns
     - +26.289 ns
   * - Power on the workload
     - 40.814 mW
     - 41.196 mW (clock 15.279 mW)
   * - Static IR drop
     - 0.087%
     - 0.136% (1.63 mV)
   * - Cells: synthesized, placed
     - 95,579, 125,809
     - 95,531, 126,532
   * - Wire, vias
     - 8,385,216 µm, 1,028,929
     - 8,269,377 µm, 1,016,227
   * - Command's clock skew figure
     - 0.300 ns
     - 0.235 ns
   * - Coverage, mutants
     - 98.8 / 98.0%, 90.0 / 80.0%
     - 98.8 / 98.0%, 90.0 / 80.0%

The mutant draw is release 1.6's (same seed and RTL): survivors 7, 10, 24, 91, 99, 103 and 107.

Power
-----

The workload draws 0.382 mW more than release 1.6, against an allowance of 0.2 mW. Summed from the command's
``power/instances.tsv`` of both runs:

- the 61 buffers of the skew trim (60 ``sg13g2_buf_1`` and the ``sg13g2_buf_16`` behind the register root):
  0.168 mW, within the allowance;
- the rest of the clock tree, rebuilt on the new placement: +0.026 mW (more ``sg13g2_buf_2``, ``buf_4`` and
  ``buf_8``, fewer ``buf_16``);
- repair and port buffers of the new layout: +0.106 mW in ``rebuffer`` cells (21,504 against 19,617), +0.067 mW in
  the input port buffers, less in fanout and hold buffers;
- the logic common to both layouts: +0.038 mW.

So the trim itself stays within the allowance, and the new synthesis and placement that the constraint change brings
take the total over it. The miss stays open (README, Open items).

Not run here: the 128 MHz slack check, the kit's extra DRC rules and the views, which runs 50 and 51 cover.
