Run 46: release 1.6's clock tree and ``A_BIST_EN`` constraint, measured
=======================================================================

Measurements on release 1.6's routed database (run 43, DEF ``cc7ad40f…``) with the sign-off's slow-corner
extraction of run 43, before any change for release 1.7. The clock figures come from ``make rc-correlation`` and
``make clock-estimate`` with ``RC_DB`` and ``RC_SPEF`` on that database (the layer table is from commit ``474a351``,
whose scripts only report).

Where the clock wire runs
-------------------------

The flow estimates every clock net on Metal4 and Metal5 (``clock_wire_layers``). Routed, the tree splits in two:

========  =====  ===========  ===========  ===========  ===========  ==========  ==========
Nets      Count  Metal2 µm    Metal3 µm    Metal4 µm    Metal5 µm    Extracted   Placement
========  =====  ===========  ===========  ===========  ===========  ==========  ==========
leaf      5,741  118,299 45%  84,919 33%   32,723 13%   24,922 10%   38,481 fF   46,231 fF
other     2,206  30,045 8%    62,987 17%   130,024 34%  159,293 42%   55,633 fF   61,701 fF
========  =====  ===========  ===========  ===========  ===========  ==========  ==========

The trunk, gate outputs and the RAM branch run where the estimate assumes. The leaf nets, 45 µm long on average, run
mostly on Metal2 and Metal3, and both groups' wire capacitance is estimated 11 to 20% above the extraction. A fit of
the extracted resistance over clock nets of 100 µm and more gave 0.55 and 0.64 Ω/µm on Metal4 and Metal5, against the
flow's 0.63 and 0.68, with about 70 Ω a pin for the via stacks; too few clock nets run long on Metal2 or Metal3 for a
fit there.

Estimate against extraction, register by register
-------------------------------------------------

``make clock-estimate`` times each of the 18,051 clk registers on the placement estimate that the tree builder
balances on and on the extraction (slow corner, mean of early and late rising):

::

                least     mean     most   spread      std
  estimate      2.920    3.040    3.113    0.192    0.030
  extracted     2.706    2.873    3.007    0.301    0.044
  error         0.070    0.167    0.248    0.177    0.032

  The error (estimate less extraction) against each path's routed wire by layer and its buffer count explains 39%
  of the error's variance; residual spread 0.164 ns

The error builds up over the levels of the tree, a few ps a level, and differs from branch to branch. The earliest
registers (spare flops of modules 49 and 51, and lane 6's ``refit_read_q``, on leaves 137 to 147 behind one branch,
16 buffers, about 7.9 mm of path wire) read 0.23 ns early on the estimate; the latest (frame buffer beat 10 of half
1, 17 buffers, 8.8 mm) 0.10 ns. No single wire setting removes an error that wire explains only in part, so release
1.7 trims the tree on the extraction after routing (*SCAR specification*, Skew trim). The sign-off's extraction is the
max-RC one, so these arrivals run about 0.19 ns later than ``make reports``, whose skew was 290 ps.

``A_BIST_EN`` under release 1.6's maximum delay
-----------------------------------------------

The constraint was ``set_max_delay 6.6667 -to`` the twelve pins, which have no check in the RAM's Liberty.

- The command's slack check (run 43, ``timing/func/*/sta.log`` and ``sta.tsv``) warns twelve times at each corner,
  ``[WARNING STA-1551] SDC line 1, 'g_lane[0].u_gram_lane.u_bank.u_ram/A_BIST_EN' is not a valid endpoint.``, and
  then times twelve paths as internal endpoints at each corner: ``Endpoint: u_coef_store.u_ram.u_ram/A_BIST_EN
  (internal path endpoint)``, worst slack +2.222 ns at the slow corner, from the unit's ``enable_q``.
- The flow's timer (``logs/route.log`` of run 43) warns ``[WARNING STA-3441] constraints/ram_test.sdc line 7,
  set_max_delay: paths end at 'g_lane[0].u_gram_lane.u_bank.u_ram/A_BIST_EN' and 11 more, and all others are cut
  there.`` and times them too. On the flow's constraints, with ``test_mode`` free, the worst is +0.34 ns at the slow
  corner from the ``test_mode`` port.
- The hand-off timer (run 44, ``views_check/timing_sdc_func_slow.log``) reads ``Warning 1551:
  build/views/scar_func.sdc line 797, 'g_lane[0].u_gram_lane.u_bank.u_ram/A_BIST_EN' is not a valid endpoint.``
  twelve times at each corner, and ``make views-check`` fails on it.

So the paths were timed, but with a warning in every reader and no report of them in the record. With
``set_data_check`` from each RAM's ``A_CLK`` the pins are endpoints. The router's timer on this database shows that a
data check's setup is made on the RAM edge that matches the launch and its hold one edge earlier, which is why the
margins hold the period (*SCAR specification*, Memory self-test). With those margins, on this database routed again
from its global routes with the trim (run 47r), the command's parasitics and slack checks passed with 24 data-check
rows a corner and no warning: worst setup +2.224 ns slow, worst hold +0.354 ns fast.
