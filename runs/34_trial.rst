Run 34: trial of release 1.4 at 150 MHz
=======================================

Release 1.4's RTL, floorplan and flow at clk 6.6667 ns, commit ``5269cae``: ``make route THREADS=8`` from
synthesis to the routed database (4 minutes for the layout), then the command's ``--only parasitics,slack`` on the
routed DEF, ``make reports`` and ``make clock-domains``. This run is the baseline that the changes of release 1.5 are
measured against. The same commit passed CI on a clean clone with an empty HOME in 1,120 s, with the setup item
listed as pending.

Sign-off slack
--------------

.. code-block:: text

   figures: period_ns=6.6667 setup_slack_ns=-0.26795 hold_slack_ns=0.046171
   func, setup, slow_1p08V_125C: slack -0.268 ns
     Startpoint: u_coef_store.u_ram.u_ram
     Endpoint:   u_coef_store.word0_q[49]$_DFF_P_
   func, hold, fast_1p32V_m40C: slack +0.046 ns
     Startpoint: smp_in_data[10] (input port clocked by clk)
     Endpoint:   u_stream_in.beat_data[10]$_DFF_P_
   shift, setup, slow_1p08V_125C: slack +26.479 ns

Typical and fast setup pass. The first estimate, release 1.4's +0.326 ns less 1.146 ns, was −0.82 ns. The flow's
timing repair took back most of that, since it worked to the new period from synthesis on.

Failing endpoints by class
--------------------------

``flow/slack_paths.tcl`` lists the worst setup path of every core-clock endpoint within 1.6 ns, timed at the slow
corner on the command's own parasitics (``parasitics/slow_1p08V_125C.spef``) in functional mode, and
``flow/slack_classes.py`` sorts them by class. The worst figure equals the command's to 3 ps.

=====================================================  =======  ========  ====================================================
Class                                                  Failing  Worst ns  Worst path
=====================================================  =======  ========  ====================================================
RAM read to its capture register                       204      −0.271    coefficient RAM ``A_DOUT[49]`` to ``word0_q[49]``
RAM inputs                                             0        +1.008    stall to ``g_lane[4]`` bank ``A_MEN``
stall to registers and clock gates                     0        +1.253    stall to the gather's vector gate
ports                                                  0        +0.754    ``cln_out_ready`` to the stall register
frame buffer read side, gather and broadcast           0        +0.648    ``u_gather.g_pair[2].first_q[0]`` to ``bcast_x[92]``
Gram lane                                              0        +0.259    ``operand_b_q[10]`` to ``partial_high_q[22]``
solver FP32 units                                      0        +0.383    a context's ``column[0]`` to ``operands_clear``
refit control                                          0        +1.427    ``state_q[0]`` to ``result_coef_q[126]``
coefficient store (other than the RAM read)            0        none      none within 1.6 ns
subtraction and assembly                               0        +0.246    ``u_frame_buffer.slot_phase[0]`` to ``pair_sum_q[28]``
scan (shift mode)                                      0        +26.479   ``scan_in[4]`` to a Gram lane's scan input
=====================================================  =======  ========  ====================================================

Every failing endpoint is a RAM read: 192 in the coefficient store, where the read data goes to three capture
registers (``read_word_q``, ``word0_q`` and ``word1_q``) through repair buffers, and 12 in lane 9's bank. The other
Gram banks were met by −0.016 to +0.126 ns. The read-half select to the broadcast, release 1.4's worst path, is no
longer within 0.5 ns.

RAM clock pins
--------------

``make reports`` (``clock_5_route.rpt``) gives each RAM's clock arrival and how far it runs ahead of the mean
register arrival, of the registers that launch into its inputs and of those that capture its read data:

.. code-block:: text

   ram                                  corner   arrival    offset launch_ns launch_off capture_ns capture_off
   g_lane[0].u_gram_lane.u_bank.u_ram   slow      1.373    +0.970    2.321    +0.948    2.277    +0.904
   g_lane[9].u_gram_lane.u_bank.u_ram   slow      1.510    +0.833    2.362    +0.852    2.378    +0.868
   u_coef_store.u_ram.u_ram             slow      1.529    +0.814    2.352    +0.823    2.364    +0.835
   u_coef_store.u_ram.u_ram             fast      0.687    +0.346    1.039    +0.352    1.049    +0.361

The RAM clocks ran 0.81 to 0.97 ns ahead at the slow corner (0.35 to 0.42 ns at the fast one). Nothing in the flow
asks for that: the tree builder spends skew on data paths unless a limit bounds it, and it put the RAMs early. The
same had happened in release 1.4 (0.75 to 0.93 ns in run 31), which is why the RAM read did not show at 7.8125 ns.

The read path of the coefficient RAM at the slow corner, from the flow's report:

.. code-block:: text

   1.605    1.605   clock network delay (propagated)
   6.782    8.387 ^ u_coef_store.u_ram.u_ram/A_DOUT[49]
   ...      8.708 ^ u_coef_store.word0_q[49]$_DFF_P_/D     (three repair cells)
            8.908   clock network delay at the capture register (2.241)
           -0.250   clock uncertainty
           -0.316   library setup time
   -0.293   slack

Clock tree
----------

.. code-block:: text

   clock  corner   sinks   mean_ns    min_ns    max_ns   skew_ns
   clk    slow    16849     2.343     2.155     2.675     0.519
   clk    fast    16849     1.034     0.959     1.249     0.291

The insertion delay at the registers is 2.343 ns at the slow corner. The skew of 519 ps has three parts. One sink,
lane 10's ``din_q[55]``, is placed 450 µm from the rest of its gate's registers and arrives at 2.675 ns. The spare
flops and a few refit registers on short leaves of the ungated tree arrive from 2.155 ns. Without those, the
registers lie within about 205 ps (0.1% to 99.9% of them between 2.180 and 2.438 ns).

Stall
-----

The stall register reaches 481 endpoints. Its worst setup is +1.198 ns at the slow corner (lane 4's ``A_MEN``, 1,551
µm away) and its worst hold +0.252 ns at the fast one. The farthest register, 2,065 µm away, has +2.505 ns.

Conclusions
-----------

- The RAM read is the wall. Its offset was not designed and is gone once skew is bounded, so release 1.5 designs it.
- With the RAM clocks 1.4 ns ahead, the RAM inputs lose about 0.5 ns. The stall's ``A_MEN`` gate at the farthest bank
  has +1.008 ns now, so it keeps about +0.4 ns.
- No logic class fails, and the nearest (+0.246 and +0.259 ns) would not justify a pipeline stage. No RTL change
  is planned.
- Skew must come down from 519 to at most 250 ps. The tree builder then has to be bounded, which removes the
  accidental RAM offset too.
