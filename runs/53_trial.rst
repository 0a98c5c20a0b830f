Run 53: release 1.8's trial layouts
===================================

Trial layouts for the plan's steps (*SCAR specification*, Area recovery), each in a worktree of its own with its own
build folder, from synthesis or the first stage that a change touches to the routed database, at eight threads
(three to five minutes each). Each was read by ``make stage-cells``; the slack and hold columns are the router's
extraction after the skew trim (the flow's own figure, about 0.02 ns kinder to hold than the command, see run 52).
Where the command's checks ran, the record says so. Area is the cell area that the command reports.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change (cumulative where named)
     - Cause it acts on
     - Cell area µm²
     - Setup / hold ns
     - Outcome
   * - 52
     - release 1.7
     -
     - 2,201,983
     - +0.186 / +0.057
     - reference
   * - 53a
     - timing-driven placement keeps no repair
     - 113,723 µm² of its buffers (run 52)
     - 2,219,127
     - +0.035 / +0.030
     - rejected: placement's repair then adds 91,823 µm² and the tree stage another 120,340
   * - 53b
     - clock leaf clusters up to 120 µm (from 60)
     - 56% of the leaves held three registers or fewer
     - 2,183,569
     - +0.184 / +0.042
     - kept: 4,650 tree buffers (7,877), leaves of three or fewer 21%, skew before the trim 262 ps (321)
   * - 53c
     - ``sg13g2_buf_1`` at the scan-enable leaves, alone
     - 38,930 µm² of ``buf_4`` on a constant net
     - 2,215,860
     - −0.060 / +0.050
     - kept for its own step (−17,026 µm²); this placement's repairs spent more, and its subtraction path missed
   * - 53d
     - 53b, tree without ``sg13g2_buf_16``
     - 629 ``buf_16`` in the tree
     - 2,203,378
     - −0.360 / +0.058
     - rejected: 5,638 tree buffers, insertion 3.5 ns against 2.5 ns
   * - 53e
     - capacitance guard 0 (from 32%), global route from release 1.7's tree stage
     - the guard's own buffers
     - 2,202,092
     - +0.080 / +0.055
     - guard kept: it adds 2,520 µm² at its repair and nothing at the end; no net of the unguarded layout
       extracts above 70% of its limit (highest 67.2%, ``make rc-correlation`` on the command's extraction)
   * - 53f
     - 53b, power recovery after setup repair at the repair margin
     - sizing beyond what paths need
     - 2,183,583
     - +0.225 / +0.055
     - no effect: the router took the recovery back (it cost slack at the ``scan_en`` ends)
   * - 53g
     - 53b, synthesis at high effort
     - logic built for less repair
     - 2,167,863
     - +0.349 / +0.044
     - kept: synthesized area 1,618,641 µm² (1,630,371)
   * - 53h
     - 53b, tie net split into tie cells of eight loads
     - 1,911 buffers on one constant net
     - 2,183,356
     - +0.231 / +0.044
     - kept: −6,285 µm² at the timing-driven placement
   * - 53i
     - 53b, no setup from ``scan_en`` in the flow
     - the flow's worst ends are paths no sign-off mode has
     - 2,193,633
     - −0.003 / +0.048
     - superseded: the next worst ends came from ``test_mode`` (−0.55 ns at global routing)
   * - 53j
     - 53i with 53h and recovery
     -
     - 2,182,019
     - +0.139 / +0.032
     - recovery taken back again (``test_mode`` ends)
   * - 53k
     - 53b, no setup from ``scan_en`` or ``test_mode``
     - as 53i
     - 2,169,772
     - +0.275 / +0.055
     - kept: the global-routing repair met its aim (+0.069 ns), the tree stage's TNS fell from −2,181 to −70 ns
   * - 53l
     - 53k with 53h and recovery at the repair margin
     -
     - 2,172,125
     - −0.245 / +0.054
     - rejected: setup repair left the subtraction's pair sum at −0.617 ns on the estimate, and the recovery
       after it changed nothing
   * - 53m
     - 53g with 53h and 53c
     -
     - stopped
     -
     - the routing stage stopped: a gated domain of lane 8 (``read_high_q``, ``u_bist.record_q``) routed 0.3 ns
       late, the trim moved 3,279 leaves and the RAM offsets left their window (1.597 to 1.630 ns)
   * - 53n
     - 53m with every path from ``scan_en`` and ``test_mode`` false in the flow, recovery kept back to 0.30 ns
     -
     - 2,153,823
     - +0.277 / +0.034
     - recovery taken back again; the command's slack check passed 39 of 39, its power and parasitics checks
       stopped on tie nets named as their cells (renamed since)
   * - 53o
     - 53n, tree buffers at most 400 µm apart
     - the tree's depth of 14 to 16 levels
     - stopped
     -
     - rejected at the tree stage: 4,591 buffers, insertion 3.0 ns
   * - 53p
     - 53n, guard 0 at global routing
     - the global-routing repair's 3,642 buffers
     - n/a
     -
     - 3,279 buffers without the guard: the rest are the router's own repairs of nets near their limits
   * - 53q
     - 53n without recovery, clock slew aim 0.20 ns (from 0.16)
     - deep trees of large buffers for the slew aim
     - 2,122,218
     - +0.390 / +0.066
     - kept: 4,230 tree buffers, 12 to 13 levels, insertion 2.36 to 2.57 ns; the command's checks below
   * - 53r
     - 53q, timing-driven placement keeps its second repair pass only
     - the first pass's buffers
     - stopped
     -
     - the routing stage stopped as in 53m (same late domain, skew 533 ps before the trim)
   * - 53s
     - 53q, synthesis at maximum effort
     -
     - 2,125,726
     - +0.386 / +0.087
     - not kept: 2,296 µm² less synthesized area, lost again in the repairs
   * - 53v
     - 53q, clock slew aim 0.25 ns
     - the command's clock slew of 101 ps at the typical corner against its bound of 150 ps
     - 2,130,946
     - +0.276 / +0.054
     - not kept: 4,213 tree buffers, 1,454 µm² less in the tree and more hold buffers after it

Layout 53q was measured by the command's placement, parasitics, slack, power, clocks and electrical checks
(``--out build/signoff/meas`` in its worktree, 17 minutes): all passed, cell area 2,122,218 µm², power 39.201 mW,
setup +0.422 ns, hold +0.064 ns, clock slew 101 ps at the typical corner, skew 229 ps, port registers within
0.090 ns of the mean. It is the release's layout (runs 54 and 55).

The skew trim
-------------

53t is the routing stage of the new trim on release 1.7's global route (run 52's database): the DEF came out byte
for byte release 1.7's (``1d0732e9…``), so the hold fix and the new stops change nothing where no leaf misses a guard.
Its report gives the port paths around the root buffer, against the mean register arrival that the port budgets
count from:

.. code-block:: text

   port hold: mean register arrival 2.707 ns, worst hold from a port +0.072 ns (smp_in_data[18] to u_stream_in.beat_data[18]$_DFF_P_/D)
   port hold: with the root buffer on the same reference +0.067 ns (smp_in_data[18] to u_stream_in.beat_data[18]$_DFF_P_/D)
   port hold: with the root buffer, mean 2.811 ns (moved +0.104 ns) and the budgets counted from it, +0.060 ns (smp_in_data[18] to u_stream_in.beat_data[18]$_DFF_P_/D)

The root buffer moves every register by 0.104 ns and the port path's hold by 0.005 ns on the old reference and by
0.012 ns once the budgets count from the new mean, so the ports move with the registers and the root buffer costs
them almost nothing. (These are the flow's extraction; the command reads this path at +0.035 ns in release 1.7.)

53u is ``tests/ram_offset_stop.sh`` on release 1.7's global route, with a window of 2.5 to 2.6 ns that no trim can
reach. The routing stage stopped in 41 s, before writing ``5_route.odb``:

.. code-block:: text

   ram_offset_stop: the routing stage stops as it should: Error: route.tcl, 15 skew_trim: RAM offsets 1.563 to 1.617 ns leave the window 2.500 to 2.600 ns
   RAM offsets before: 1.401 to 1.455 ns, window 2.500 to 2.600 ns
   RAM offsets: clock_root_delay_132811 (sg13g2_buf_2) behind the register root, 1.567 to 1.621 ns
   RAM offsets after: 1.563 to 1.617 ns OUTSIDE the window

In 53m and 53r the same stop ended trials whose routed tree put one gated domain 0.3 ns late (*SCAR verification*,
Known weaknesses). In 53m one leaf and in 53r thirteen took the hold-fix branch before the stage stopped; in
the release's layout every trimmed leaf met both guards with its buffer.

Attempts on the area goal
-------------------------

The goal of 2,091,881 µm² is missed by 30,337 µm². Three attempts, each on a measured cause of run 52, were made
and kept where they gained:

1. The clock tree (53b, 53d, 53o, 53q, 53v): fuller leaves and a slew aim nearer the sign-off's bound took it from
   7,877 to 4,230 buffers and 106,861 to 73,639 µm²; more slew or fewer buffer sizes gained nothing.
2. The repairs' aims and the constant nets (53c, 53h, 53i, 53k, 53n): no flow path from the two test ports, one tie
   cell for eight loads, the smallest scan-enable leaves. Timing-driven placement kept 55,604 µm² net against
   63,907.
3. Synthesis and sizing (53a, 53f, 53g, 53j, 53l, 53s, 53r): high effort kept, maximum effort, power recovery,
   placement without its repair and with one repair pass all rejected.

What is left is mostly repair the flow cannot do without: the global-routing stage's repair of nets near their
limits (29,796 µm², of which the capacitance guard is some 3,000, run 53p) and the timing-driven placement's buffers.
