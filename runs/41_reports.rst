Run 41: reports on release 1.5's routed database
================================================

The project's reports on the layout of runs 37 and 38 (routed DEF ``c510a1d5c4e9e952…``), with the report scripts of
commit ``4abeee4``: ``make clock-domains THREADS=4``, ``make slack-classes THREADS=4
SLACK_SPEF=build/signoff/scar/parasitics/slow_1p08V_125C.spef`` (the command's slow-corner extraction of run 37),
and ``make layout-picture``. The spare report, ``make reports`` and the power table by unit are those that run 37's
``make signoff`` wrote on the same database.

The clock-domain report
-----------------------

On release 1.5's database the report stopped:

.. code-block:: text

   Error: clock_domains.tcl, 164 clock_domains: cannot trace clk: net clknet_11_5__f_clk has no routed wire

The stop was in the register tree, not in the RAM tree. Of the 7,643 nets below the clock port, two have no wire:
``clknet_11_5__f_clk`` and ``clknet_11_10__f_clk``. Each holds only the output of its buffer (``clkbuf_11_5__f_clk``
and ``clkbuf_11_10__f_clk``, buf_2), and both were already without loads in the clock-tree database. A rebuild of the
tree on the placed database, in memory, showed why: the leaf buffers that drove the RAMs of lanes 3 and 5
(``clkbuf_leaf_172_clk`` and ``clkbuf_leaf_196_clk``) were the only loads of these two buffers. The RAM clock step
(``flow/ram_clock.tcl``) removes such a leaf buffer but not a parent that it leaves without loads.

The report now lists a tree buffer whose output has no load apart, and still stops on any other net without wire. It
starts a RAM branch at the buffer on the clock port's net whose sinks are all RAM clock pins, gives it a row of its
own, and gives the branch's offset against the mean latency of the clock's flops. The delay buffers behind the
register root count with the ungated domain. The 7,105 buffers whose input is on a clock net all appear in the
report.

.. code-block:: text

   domain                           clock  flops spare rams gates levels buffers sinks  wire_um   slow least/mean/most/skew
   clk ungated                      clk     1794   262    0   571  11-18    841   2365  107794.2  2.436/2.542/2.641/0.205
   clk RAM branch (ram_clock_root)  clk        0     0   12     0    6-6     19     12    9836.9  1.095/1.110/1.125/0.030

   branch                           corner  register_mean  RAM least/mean/most  offset least/mean/most
   clk RAM branch (ram_clock_root)  slow            2.588  1.095/1.110/1.125    1.463/1.478/1.493
   clk RAM branch (ram_clock_root)  typical         1.664  0.723/0.730/0.735    0.929/0.934/0.941

   UNLOADED BUFFERS
   clk ungated   clkbuf_11_5__f_clk    sg13g2_buf_2  16 clknet_11_5__f_clk
   clk ungated   clkbuf_11_10__f_clk   sg13g2_buf_2  16 clknet_11_10__f_clk

   clock  buffers   wire_um  gates  flops spares  rams   sinks  least/mean/most/skew by corner
   clk       7071  652682.3    571  16885   262    12   16897  flops slow 2.436/2.588/2.710/0.274
   pclk        34    4740.4      2     89     2     0      89  flops slow 1.064/1.088/1.099/0.035

The columns are shortened here; the summary by kind of domain is in *SCAR specification*, Clock tree. The register
skew and the RAM offsets equal those of ``make reports``. Run on bad inputs, the report stops: on release 1.5's
clock-tree database (exit 2, ``net ram_clock has no routed wire``), with the wire of ``ram_clock`` or of a delay-buffer
net removed in memory (exit 1 each), and on a folder without a routed database (exit 1). Each corner session took
about 5 s.

The two unloaded buffers are a defect of release 1.5's layout, left as they are: two buf_2 cells on the clock tree
with no function. The next layout's RAM clock step must also remove a parent that its removal leaves without loads.

Slack classes
-------------

.. code-block:: text

   class         failing  listed  worst_ns  worst path
   ram_read            0     808    +0.430  g_lane[10].u_gram_lane.u_bank.u_ram/A_DOUT[11] -> g_lane[10].u_gram_lane.read_q[11]$_DFF_P_/D
   ram_input           0       7    +0.740  u_subtract.stall$_DFF_PP0_/Q -> g_lane[9].u_gram_lane.u_bank.u_ram/A_MEN
   stall               0      11    +1.306  u_subtract.stall$_DFF_PP0_/Q -> g_lane[10].u_gram_lane.channel_q[4]$_DFFE_PP0P_/D
   subtract            0     127    +0.276  u_subtract.pair_select[3]$_DFFE_PP0P_/Q -> u_subtract.pair_sum_q[31]$_DFF_P_/D
   gram_lane           0     606    +0.352  g_lane[0].u_gram_lane.operand_b_q[11]$_DFF_PP0_/Q -> g_lane[0].u_gram_lane.partial_high_q[22]$_DFF_PP0_/D
   solver              0     737    +0.388  u_refit.g_solver[0].u_solver.channel_context[0].u_context.pivot[1]$_DFFE_PP0P_/Q -> ...operands_clear$_DFF_PP0_/D
   total endpoints 2742, failing 0

The coefficient RAM's worst read is +0.434 ns (``A_DOUT[14]`` to ``u_coef_store.word0_q[14]``). The subtraction's
+0.276 ns is the command's own worst setup, so the listing and the command agree on this extraction. The stall's
``A_MEN`` reads +0.740 ns here and +1.016 ns in ``make reports``, which times it from the flow's own extraction.

Spares and power by unit
------------------------

The spare report (run 37's ``make signoff``): 132 modules, 2,376 cells, all free, 2.00% of the 118,912 logic cells and
1.743% of their area, no logic cell beyond 150 µm of a spare of any kind, the worst kind aoi21 at 145.56 µm. Power by
unit (``make power-units`` on run 37's table): clock tree buffers 13.031 mW, solver lane 8.632, RAMs 3.353, refit
control 2.387, spare modules 1.706, coefficient store 1.398, clock gates 1.389, gather 1.215, the eleven Gram lanes
4.683 together.

The picture
-----------

``doc/scar_layout.png`` is drawn from run 37's routed DEF by ``make layout-picture`` (720 pixels wide).
