Run 39: release 1.5's layout at 128 MHz
=======================================

``make slack-128mhz THREADS=4`` on run 37's routed database (the layout of release 1.5). It runs the command's
parasitics and slack checks alone, with the sign-off configuration's functional SDC swapped for
``constraints/func_128mhz.sdc``, which differs from ``constraints/func.sdc`` in the clk period alone (7.8125 ns). The
uncertainty, OCV, corners and port budgets in ns are those of the sign-off. It took 364 s.

.. code-block:: text

   signoff run signoff/scar.toml -D func_sdc=constraints/func_128mhz.sdc --only parasitics,slack -j 4 \
     --out build/signoff/slack_128mhz
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  slack        39 of 39 items passed, 364 s
   figures: period_ns=7.8125 setup_slack_ns=1.4222 hold_slack_ns=0.023188
   SIGNOFF PARTIAL scar (not signed off): 2 passed; not run: lock, design, bench, ...

The worst paths are the same as at 6.6667 ns. Setup gains the 1.146 ns of the period: +1.422 ns from
``u_subtract.pair_select[3]`` to ``u_subtract.pair_sum_q[31]`` at the slow corner. Hold does not depend on the
period, +0.023 ns at the fast corner from ``apb_pwdata[26]`` to ``u_apb_bridge.wdata_q[26]``. Shift mode is
unchanged, +26.110 ns.

A system that runs clk at 128 MHz can therefore use release 1.5's layout. This run covers timing alone. The bench,
power and the other checks ran at 6.6667 ns (runs 37 and 38); the latencies in cycles do not depend on the period.
