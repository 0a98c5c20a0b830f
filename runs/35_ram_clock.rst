Run 35: a designed RAM clock offset
===================================

Three ways of putting the RAM clock pins ahead of the registers, each a full layout (``make route THREADS=8``)
from release 1.4's RTL at 6.6667 ns and judged at routing. The flow's figures are its own extraction. Sign-off
figures come from ``signoff run --only parasitics,slack`` on the routed DEF, and the clock figures from ``make
reports``.

35a: leaf buffers moved up the tree
-----------------------------------

Each RAM kept the leaf buffer that drove its pin alone, and the buffer's input was moved up the tree, one level a
pass, until the RAM ran about 1.4 ns ahead of the mean register arrival. The tree was built as in release 1.4, with
no bound on skew.

.. code-block:: text

   figures: setup_slack_ns=+0.096 hold_slack_ns=+0.051
   func, setup, slow_1p08V_125C: u_coef_store.u_ram.u_ram to u_coef_store.word0_q[49]
   clk    slow    16849     2.444     2.176     2.617     0.441

The RAMs ran 1.18 to 1.47 ns ahead at the slow corner and the read passed. The register skew of 441 ps was the tree
builder's own skew spent on data paths, which 35a left unbounded, so it was not taken.

35b: the same on a bounded tree
-------------------------------

With ``-max_skew 0.2`` the tree builder balanced the RAMs with the registers, 0.05 to 0.12 ns ahead, and built a
deeper tree whose levels are about 0.14 ns apart. Four passes of one level left the RAMs 0.48 to 0.71 ns ahead
(estimates), and the routed layout missed by 0.480 ns (TNS −168 ns). Moving each buffer up by as many levels as its
shortfall put five of them on the root net, 2.5 mm of wire away, and the mean register arrival rose from 2.36 to
3.19 ns in the estimate. Both were dropped. The upper levels of a balanced tree are too few and too far from the
RAMs to give the offset.

35c: a RAM tree of its own
--------------------------

The RAM clock pins were taken off the register tree, with the leaf buffers that drove them alone, and put on a new
net from the clock port, which got a tree of its own (12 sinks, 1.17 ns of latency and 8.5 ps of skew in the
estimate). Buffers behind the register tree's root then brought the offset to the aim of 1.4 ns. Four were needed, at
about 0.095 ns each.

.. code-block:: text

   ram_clock: pass 5, mean register arrival 2.741 ns, least RAM offset 1.304 ns, 0 changes
   ram_clock: 0 buffers in front of RAM pins, 4 behind the register tree's root

   clk    slow    16849     2.467     2.296     2.582     0.286
   g_lane[0].u_gram_lane.u_bank.u_ram   slow      1.167    +1.300    2.466    +1.299    2.488    +1.321
   u_coef_store.u_ram.u_ram             slow      1.196    +1.270    2.458    +1.262    2.528    +1.332

The routed offsets were 1.26 to 1.30 ns, about 0.1 ns below the estimate's. By class (``make slack-classes`` on the
command's parasitics):

.. code-block:: text

   class         failing  listed  worst_ns  worst path
   ram_read            0     808    +0.054  u_coef_store.u_ram.u_ram/A_DOUT[49] -> u_coef_store.word0_q[49]$_DFF_P_/D
   ram_input           0       9    +0.795  u_subtract.stall$_DFF_PP0_/Q -> g_lane[5].u_gram_lane.u_bank.u_ram/A_MEN
   stall               0      19    +0.702  u_subtract.stall$_DFF_PP0_/Q -> u_gather.u_vector_gate.u_gate/GATE
   ports               0       7    +0.580  cln_out_ready -> u_subtract.stall$_DFF_PP0_/D
   read_side           0     544    +0.498  u_frame_buffer.read_half$_DFF_PP0_/Q -> u_gather.bcast_x[115]$_SDFF_PP0_/D
   gram_lane           0     815    +0.246  g_lane[4].u_gram_lane.operand_b_q[2]$_DFF_PP0_/Q -> ...partial_low_q[23]
   solver              0     774    +0.354  u_reciprocal.remainder[3] -> u_reciprocal.remainder[4]
   subtract           12     122    -0.160  u_frame_buffer.slot_phase[0]$_DFFE_PP0P_/Q -> u_subtract.pair_sum_q[30]$_DFF_P_/D

The RAM read passed, and the stall's ``A_MEN`` gate kept +0.795 ns, near the budget's 0.5 ns left. With the
tree balanced, the subtraction's product stage, launched from the slot-phase register 277 ps after its capture
register's clock, became the only failing class. 35c's clock step was kept, and run 36 takes up the subtraction.
