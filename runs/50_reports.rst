Run 50: reports on release 1.7's routed database
================================================

Run on run 48's database in the working tree of ``b0b2260``'s content; run 49 rebuilt it byte for byte (DEF
``1d0732e9…``, netlist ``930bad8a…``, GDS ``7fbac6e3…``), so these are the release's figures. Sign-off extraction is
run 48's.

Clock tree and offsets (``make reports``, ``make clock-domains``)
-----------------------------------------------------------------

::

  clock  corner   sinks   mean_ns    min_ns    max_ns   skew_ns port_regs port_worst  limit_ns
  clk    slow    18051     2.807     2.699     2.929     0.229     294     +0.088     0.300
  clk    fast    18051     1.215     1.159     1.261     0.102     294     -0.038     0.300
  pclk   slow       89     1.029     1.015     1.041     0.026      79     -0.013     0.400
  pclk   fast       89     0.449     0.438     0.456     0.019      79     -0.012     0.400

The RAM offsets are 1.493 to 1.544 ns at the slow corner and 0.620 to 0.647 ns at the fast one, and both clock pins of
every RAM arrive together (0.0 ps). The trim's report of the routing step:

::

  RAM offsets before: 1.401 to 1.455 ns, window 1.450 to 1.550 ns
  RAM offsets: clock_root_delay_132811 (sg13g2_buf_16) behind the register root, 1.506 to 1.559 ns
  RAM offsets: clkbuf_leaf_3_ram_clock from sg13g2_buf_16 to sg13g2_buf_4 in front of g_lane[4]..., now 1.503 ns ahead
  RAM offsets: clkbuf_leaf_5_ram_clock from sg13g2_buf_16 to sg13g2_buf_4 in front of g_lane[6]..., now 1.507 ns ahead
  before: 18051 registers from 2.612 to 2.933 ns, skew 0.321 ns; leaves earlier than 2.703 ns are trimmed
  after: 18051 registers from 2.699 to 2.929 ns, skew 0.229 ns; 60 leaves trimmed
  RAM offsets after: 1.493 to 1.544 ns

``make clock-domains`` by domain, against release 1.6, is in *SCAR specification*, Clock tree: 7,941 tree buffers
against 7,336. On the sign-off's max-RC extraction, ``make clock-estimate`` reads the registers from 2.854 to 3.089 ns
(spread 0.235 ns, against 0.301 ns for release 1.6 in run 46), and the estimate's error still spans 0.097 to
0.263 ns. ``make rc-correlation`` gives the clock nets by layer:

::

  nets      count          Metal1          Metal2          Metal3          Metal4          Metal5  extracted  placement     global
  leaf       6082        0  0.0%   118961 43.4%    89071 32.5%    37126 13.5%    28973 10.6%      39865      48703      50845
  other      2470        0  0.0%    28978  7.2%    67074 16.6%   122031 30.2%   185432 46.0%      57700      64927      78848

Stall (``make reports``)
------------------------

478 endpoints. Worst setup +1.149 ns (slow, ``g_lane[2]`` bank ``A_MEN``), worst hold +0.371 ns (fast,
``u_coef_store.sub_men_q``). Farthest RAM enable, ``g_lane[5]`` bank ``A_MEN`` at 2,522 µm: +1.331 / +3.374 ns setup /
hold slow, +4.287 / +1.362 ns fast.

Spares (``make spare-report``)
------------------------------

132 modules, 2,376 cells, all free, 1.91% of the logic cell count and 1.653% of the area; the farthest logic cell is
145.6 µm from a spare of its kind (or2), within the 150 µm limit. The revision ties read 4.

``A_BIST_EN`` (``make bist-enable-paths``)
------------------------------------------

::

  slow  setup  window 5.417 ns  worst slack +2.430 ns  u_coef_store      hold  window 0.450 ns  worst slack +1.411 ns  g_lane[5]
  fast  setup  window 5.417 ns  worst slack +4.254 ns  u_coef_store      hold  window 0.450 ns  worst slack +0.320 ns  g_lane[5]

No warning while the constraints are read; all twelve pins have both checks.

128 MHz (``make slack-128mhz``)
-------------------------------

::

  PASS  parasitics   3 of 3 items passed, 378 s
  PASS  slack        39 of 39 items passed, 379 s
  figures: period_ns=7.8125 setup_slack_ns=1.3087 hold_slack_ns=0.035394

The data checks follow the period (setup margin 1.0 ns less 7.8125 ns): worst setup +3.576 ns slow, worst hold
+0.319 ns fast, no warning.

SDC read-back's bad inputs (``tests/bad_sdc.sh``)
-------------------------------------------------

On views made from this database (``make views``), the views pass and every bad copy fails with its own message, the
new one among them:

::

  data_check: scar_func.sdc at slow: data_check -rise_from=pin:g_lane[0].u_gram_lane.u_bank.u_ram/A_CLK
    -rise_to=pin:g_lane[0].u_gram_lane.u_bank.u_ram/A_BIST_EN hold has value 0.400000, the block's constraints 7.066700
  7 passed, 0 failed
