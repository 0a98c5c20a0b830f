Runs
====

One line a run that decided something. WNS and TNS are setup at the slow corner, hold is the worst of both
corners, overflow is global routing's, and area is the die's.

===  ===========  ======  =====  ===========  ======  ======  =======  ========  ===  ========
Run  Commit       Lanes   Stage  Outline      WNS ns  TNS ns  Hold ns  Overflow  DRC  Area mm²
===  ===========  ======  =====  ===========  ======  ======  =======  ========  ===  ========
01   ``b067ec9``  1 to 4  synth  none         (1)     (1)     (1)      n/a       n/a  n/a
02   ``b067ec9``  3       place  trial, 62%   −0.82   −331    −0.68    none      n/a  6.27
03   ``b067ec9``  1       route  62%          +0.812  0       +0.095   (2)       0    4.90
04   ``4ced3cb``  1       route  62%, frozen  +0.907  0       +0.075   (2)       0    4.90
05   ``4ced3cb``  1       sign.  62%, frozen  (3)     0       (3)      (2)       (4)  4.90
06   ``4f9e7bb``  1       sign.  62%, frozen  +0.496  0       +0.071   (2)       0    4.90
07   ``b6e0a17``  1       sign.  62%, frozen  +0.496  0       +0.071   (2)       0    4.90
08   ``529a511``  1       sign.  62%, frozen  +0.496  0       +0.071   (2)       0    4.90
09   ``f7c020d``  1       drc    62%, frozen  n/a     n/a     n/a      n/a       0    4.90
10   ``a8454df``  1       rel.   62%, frozen  +0.496  0       +0.071   (2)       0    4.90
11   ``a8454df``  1       rel.   62%, frozen  +0.496  0       +0.071   (2)       0    4.90
12   ``4042715``  1       eco    62%, frozen  +0.907  0       +0.075   n/a       0    4.90
13   ``55f6ef6``  1       sign.  62%, frozen  +0.496  0       +0.071   n/a       0    4.90
14   ``732933c``  1       rel.   62%, frozen  +0.496  0       +0.071   n/a       0    4.90
15a  ``da4012c``  1       route  62%, frozen  +0.702  0       +0.040   (5)       0    4.90
15b  ``622bada``  1       route  62%, frozen  +0.563  0       +0.047   (5)       0    4.90
15c  ``d46ed55``  1       route  62%, frozen  +0.574  0       +0.047   (5)       0    4.90
16   ``732933c``  1       eco    62%, frozen  n/a     n/a     n/a      n/a       n/a  4.90
17   ``f104ae8``  1       sign.  62%, frozen  +0.386  0       +0.042   (5)       0    4.90
18   ``f104ae8``  1       drc    62%, frozen  n/a     n/a     n/a      n/a       0    4.90
19   ``a3d1e20``  1       rel.   62%, frozen  +0.386  0       +0.042   (5)       0    4.90
20   ``52396f4``  1       eco    62%, frozen  +0.603  0       +0.051   n/a       0    4.90
21   ``47bdcdf``  1       sign.  62%, frozen  +0.386  0       +0.042   n/a       0    4.90
22   ``7d89efa``  1       sign.  62%, frozen  +0.386  0       +0.042   n/a       0    4.90
23   ``e939fdb``  1       rel.   62%, frozen  (6)     0       (6)      n/a       0    4.90
24   ``e939fdb``  1       rel.   62%, frozen  +0.386  0       +0.042   n/a       0    4.90
25   ``6f4cc74``  1       route  62%, frozen  +0.487  0       +0.036   (7)       (8)  4.90
26   ``9763e38``  1       route  62%, frozen  +0.630  0       +0.048   (7)       (8)  4.90
27   ``b81aae9``  1       route  62%, frozen  +0.533  0       +0.049   (7)       (8)  4.90
28   ``72b479b``  1       route  62%, frozen  +0.357  0       +0.049   (7)       (8)  4.90
29   ``91bb927``  1       route  62%, frozen  +0.791  0       +0.047   (7)       (8)  4.90
30   ``af88a71``  1       route  62%, frozen  +0.326  0       +0.036   (7)       (8)  4.90
31   ``5937ee6``  1       sign.  62%, frozen  +0.326  0       +0.036   (7)       0    4.90
32   ``4bdb876``  1       rel.   62%, frozen  +0.326  0       +0.036   (7)       0    4.90
33   ``4bdb876``  1       drc    62%, frozen  n/a     n/a     n/a      n/a       0    4.90
34   ``5269cae``  1       route  62%, frozen  −0.268  (9)     +0.046   (10)      (8)  4.90
35a  (11)         1       route  62%, frozen  +0.096  0       +0.051   (10)      (8)  4.90
35b  (11)         1       route  62%, frozen  −0.480  −168    +0.056   (10)      (8)  4.90
35c  (11)         1       route  62%, frozen  −0.160  (9)     +0.052   (10)      (8)  4.90
36a  (11)         1       route  62%, frozen  +0.266  0       +0.046   (10)      (8)  4.90
36b  (11)         1       route  62%, frozen  +0.290  0       +0.048   (10)      (8)  4.90
36c  (11)         1       route  62%, frozen  +0.281  0       +0.043   (10)      (8)  4.90
36d  (11)         1       route  62%, frozen  +0.325  0       +0.039   (10)      (8)  4.90
36e  ``54a40fb``  1       route  62%, frozen  +0.371  0       +0.041   (10)      (8)  4.90
37   ``54a40fb``  1       sign.  62%, frozen  +0.276  0       +0.023   (10)      0    4.90
38   ``2623714``  1       rel.   62%, frozen  +0.276  0       +0.023   (10)      0    4.90
39   ``2623714``  1       slack  62%, frozen  +1.422  0       +0.023   n/a       n/a  4.90
40   ``2623714``  1       drc    62%, frozen  n/a     n/a     n/a      n/a       0    4.90
41   (12)         1       rep.   62%, frozen  n/a     n/a     n/a      n/a       n/a  4.90
42a  (13)         1       route  62%, frozen  +0.242  0       +0.058   (14)      (8)  4.90
42b  (13)         1       route  62%, frozen  +0.245  0       +0.071   (14)      (8)  4.90
42c  (13)         1       route  62%, frozen  +0.154  0       +0.058   (14)      (8)  4.90
42d  (13)         1       route  62%, frozen  +0.258  0       +0.066   (14)      (8)  4.90
43   ``0f79d25``  1       sign.  62%, frozen  +0.108  0       +0.065   (14)      0    4.90
44   ``5d5cbf6``  1       rel.   62%, frozen  +0.108  0       +0.065   (14)      0    4.90
45   ``5d5cbf6``  1       power  62%, frozen  n/a     n/a     n/a      n/a       n/a  4.90
46   ``5d5cbf6``  1       meas.  62%, frozen  n/a     n/a     n/a      n/a       n/a  4.90
47r  (15)         1       route  62%, frozen  +0.108  0       +0.068   n/a       (8)  4.90
47a  (15)         1       route  62%, frozen  +0.098  0       +0.055   n/a       (8)  4.90
47e  (15)         1       route  62%, frozen  +0.109  0       +0.037   n/a       (8)  4.90
47f  (15)         1       route  62%, frozen  +0.192  0       +0.055   n/a       0    4.90
48   ``9ad7f56``  1       sign.  62%, frozen  +0.163  0       +0.035   n/a       0    4.90
49   ``b0b2260``  1       rel.   62%, frozen  +0.163  0       +0.035   n/a       0    4.90
50   ``b0b2260``  1       rep.   62%, frozen  n/a     n/a     n/a      n/a       n/a  4.90
51   ``9ad7f56``  1       drc    62%, frozen  n/a     n/a     n/a      n/a       0    4.90
52   ``c1b591f``  1       meas.  62%, frozen  +0.163  0       +0.035   (16)      n/a  4.90
53a  (17)         1       route  62%, frozen  +0.035  0       +0.030   (16)      (8)  4.90
53b  (17)         1       route  62%, frozen  +0.184  0       +0.042   (16)      (8)  4.90
53c  (17)         1       route  62%, frozen  −0.060  −0.27   +0.050   (16)      (8)  4.90
53g  (17)         1       route  62%, frozen  +0.349  0       +0.044   (16)      (8)  4.90
53h  (17)         1       route  62%, frozen  +0.231  0       +0.044   (16)      (8)  4.90
53k  (17)         1       route  62%, frozen  +0.275  0       +0.055   (16)      (8)  4.90
53n  (17)         1       route  62%, frozen  +0.277  0       +0.034   (16)      (8)  4.90
53q  (17)         1       route  62%, frozen  +0.422  0       +0.064   (16)      0    4.90
54   ``0b373fe``  1       sign.  62%, frozen  +0.422  0       +0.064   (16)      0    4.90
55   ``d1be5ac``  1       rel.   62%, frozen  +0.422  0       +0.064   (16)      0    4.90
56   ``d1be5ac``  1       rep.   62%, frozen  n/a     n/a     n/a      n/a       n/a  4.90
57   ``0b373fe``  1       drc    62%, frozen  n/a     n/a     n/a      n/a       0    4.90
58a  ``59a8b72``  1       route  62%, frozen  (18)    (18)    (18)     (16)      n/a  4.90
58b  ``ea93225``  1       route  62%, frozen  +0.354  0       +0.063   (16)      0    4.90
59   ``b1cf7e9``  1       sign.  62%, frozen  +0.354  0       +0.063   (16)      0    4.90
60   ``1bb5886``  1       rel.   62%, frozen  +0.354  0       +0.063   (16)      0    4.90
61   ``1bb5886``  1       rep.   62%, frozen  n/a     n/a     n/a      n/a       0    4.90
===  ===========  ======  =====  ===========  ======  ======  =======  ========  ===  ========

(1) synthesis estimates only; see the record. (2) tracks over the adjusted capacity with none short of tracks
(3,237 and 2,939 tracks). (3) slack check passed; figures not kept. (4) unfinished. Sign-off rows (sign.) take the
command's slack, with its extraction (runs 05 to 08 on the run 04 layout). Run 09 is the kit's extra DRC rules alone. Runs 10 and 11
(rel.) are the release's whole sign-off with ``--release`` from two clean clones, which rebuilt the run 04 layout byte
for byte; run 11 also compared the locked limits (both in ``10_release.rst``). Run 12 is the ECO stage of release 1.1
on release 1.0's routed database, with the stage's own timing of the layout constraints. Run 13 is the sign-off of the
ECO layout with ``--record``, and run 14 release 1.1's whole sign-off with ``--release`` from a clean clone; their
global routing is release 1.0's, so overflow does not apply. Runs 15a to 15c are release 1.2's layouts with the
flow's own timing; 15c is the release's (with its tie nets renamed in ``f104ae8``, which left the layout otherwise the
same). Run 16 rebuilt releases 1.0 and 1.1 from ``732933c``. Run 17 is release 1.2's sign-off with ``--record``, run 18
the kit's extra DRC rules on its GDS, and run 19 its whole sign-off with ``--release`` from a clean clone. Run 20
is release 1.3's metal-only ECO stage on release 1.2's database, with the stage's own timing of the layout
constraints (three tries, the third the release's); run 21 its first sign-off, which failed on the command's
equivalence check (27 registers undecided, so its DRC column is the run's clean DRC check); run 22 its sign-off
with ``--record``, and run 23 its whole sign-off with ``--release`` from a clean clone. Their global routing is
release 1.2's, so overflow does not apply. (5) tracks over the
adjusted capacity, with some edges short of real tracks at the band mouths (3,761 tracks and 7 short edges in 15a,
4,288 and 30 in 15c), which detailed routing finished clean. (6) slack check passed; the run's outputs were not
kept, and its layout was byte for byte run 22's.

Run 24 is release 1.3 signed off again from a clean clone of its commit, placed where no lock is found, the baseline
of release 1.4's power work. Runs 25 to 30 are release 1.4's layouts built whole from the folded RTL, each measured
by the command's power, slack and electrical checks alone (run 30's slack is run 31's, on the same layout); run 31
is release 1.4's sign-off with ``--record``, and run 32 its whole sign-off with ``--release`` from a clean clone,
which rebuilt run 31's layout byte for byte; run 33 is the kit's extra DRC rules on its GDS. (7) tracks over the adjusted capacity after global routing's repair:
4,513 in 25, 3,056 in 26, 3,265 in 27 (9 edges short of real tracks), 4,460 in 28, 4,876 in 29, 5,166 in 30 and 31
(86 edges short), all finished by detailed routing with no violation. (8) the router's own check, 0 violations; the
deck's DRC ran in run 31 only.

Runs 34 to 36 are release 1.5's layouts at 6.6667 ns. Their WNS and hold are the command's slack check on the
routed DEF where it was run (34, 35a, 35c, 36b, 36c), and the flow's own extraction otherwise (35b, 36a, 36d, 36e).
(9) the command's TNS was not kept; the flow gave −29.1 ns (34) and −0.11 ns (35c). (10) tracks over the adjusted
capacity after global routing's repair: 3,826 in 34, 4,502 in 35a, 3,152 in 35c, 1,797 in 36a, 2,040 in 36b, 2,856
in 36c, 1,859 in 36d and 1,361 in 36e, all finished by detailed routing with no violation. (11) scripts between
``5269cae`` and ``54a40fb`` that were not committed as they stood; each record gives the change.

Run 37 is release 1.5's sign-off with ``--record`` on run 36e's layout, rebuilt, and run 38 its whole sign-off with
``--release`` from a clean clone of ``2623714``, which rebuilt the same layout byte for byte. Run 39 is the command's
slack check on that layout with clk at 7.8125 ns (``make slack-128mhz``), so its WNS is at 128 MHz. Run 40 is the
kit's extra DRC rules on release 1.5's GDS. Run 41 is the reports on release 1.5's routed
database: the clock tree by gating domain, the slack classes with the command's extraction, the spare cells and
power by unit. (12) the report scripts of the commit that records it, on the layout of ``2623714``.

Runs 42a to 42d are release 1.6's trial layouts with the self-test; the WNS and hold of 42a and 42b are the
command's slack check, of 42c and 42d the flow's own. Run 43 is release 1.6's sign-off with ``--record`` on the
layout rebuilt from the RTL of ``0f79d25`` (the release commit ``5d5cbf6`` adds the renewed ``signoff.csv``), run 44
its whole sign-off with ``--release`` from a clean clone of ``5d5cbf6``, and run 45 the self-test's own power on
that layout (``signoff/scar_bist_power.toml``). (13) scripts between ``479aa2e`` and ``9871e71``, each change given
in the record. (14) tracks over the adjusted capacity after global routing's repair: 2,484 in 42a, 1,342 in 42b,
1,481 in 42c; all finished by detailed routing with no violation. Run 44 rebuilt run 43's layout (its record).

Run 46 measured release 1.6's clock tree and ``A_BIST_EN`` constraint on its routed database. Runs 47r to 47f are
release 1.7's trial layouts (the rest in the record); the WNS and hold of 47r and 47e are the command's slack check,
of 47a and 47f the flow's own. (15) scripts between ``ae88aeb`` and ``b979549``. Run 48 is release 1.7's sign-off with
``--record`` at ``9ad7f56``, run 49 its release run from a clean clone of ``b0b2260`` (which adds reporting scripts,
CI and the renewed ``signoff.csv``), run 50 the reports on that database and run 51 the kit's extra DRC rules on its
GDS.

Run 54 is release 1.8's sign-off with ``--record`` at ``0b373fe``, run 55 its release run from a clean clone of
``d1be5ac`` (which adds the renewed ``signoff.csv`` and run records), run 56 the reports on that database and run 57
the kit's extra DRC rules on its GDS. Run 52 rebuilt release 1.7 with a database after every step and measured it step by step (the command's figures).
Runs 53a to 53v are release 1.8's trials, nine of them in the table, the rest in the record; their WNS and hold are
the router's extraction after the skew trim, but 53q's, which are the command's. (16) tracks over the adjusted
capacity after global routing's repair: 3,513 in 52, 2,513 in 53q; all finished by detailed routing with no
violation. (17) worktrees of ``c1b591f`` (53a to 53g) and ``8d7c105`` (53h on) with the change that the record names.
Runs 58a and 58b are release 1.9's first layouts, 58b's slack and hold the command's; global routing's repair left
2,205 tracks over the adjusted capacity. (18) the routing stage stopped on the skew trim's bound, before its
checks.

Runs 01 to 03 used the RTL of ``b067ec9`` and the layout scripts as they stood before commit ``4ced3cb``, which
took in their fixes.

Records: ``01_trial_synthesis.rst``, ``02_placement_three_lanes.rst``, ``03_first_route.rst``,
``04_frozen_outline.rst``, ``05_signoff.rst``, ``06_signoff.rst``, ``07_signoff.rst``, ``08_signoff.rst``,
``09_extra_rules.rst``, ``10_release.rst``, ``12_eco.rst``, ``13_signoff.rst``, ``14_release.rst``,
``15_spares_layout.rst``, ``16_earlier_releases.rst``, ``17_signoff.rst``, ``18_extra_rules.rst``,
``19_release.rst``, ``20_eco_stage.rst``, ``21_signoff.rst``, ``22_signoff.rst``, ``23_release.rst``,
``24_baseline.rst``, ``25_power_changes.rst`` (runs 25 to 30), ``31_signoff.rst``, ``32_release.rst``,
``33_extra_rules.rst``, ``34_trial.rst``, ``35_ram_clock.rst``, ``36_subtraction_and_skew.rst`` (runs 36a to 36e),
``37_signoff.rst``, ``38_release.rst``, ``39_slack_128mhz.rst``, ``40_extra_rules.rst``, ``41_reports.rst``,
``42_trial.rst`` (runs 42a to 42d), ``43_signoff.rst``, ``44_release.rst``, ``45_bist_power.rst``,
``46_release16_measurements.rst``, ``47_trial.rst`` (runs 47r to 47f), ``48_signoff.rst``, ``49_release.rst``,
``50_reports.rst``, ``51_extra_rules.rst``, ``52_release17_stages.rst``, ``53_trial.rst`` (runs 53a to 53v), ``54_signoff.rst``, ``55_release.rst``, ``56_reports.rst``, ``57_extra_rules.rst``, ``58_trial.rst`` (runs 58a and
58b), ``59_signoff.rst``, ``60_release.rst``, ``61_reports.rst``.
``signoff.csv`` holds the main figures written by the sign-off command's ``--record``. The rows named ``scar`` are
release 1.9's, written by run 59 and compared by run 60; release 1.0's, 1.2's, 1.4's, 1.5's, 1.6's, 1.7's and 1.8's are in their commits. The rows named ``scar-eco`` are
release 1.3's, written by run 22 and no longer compared, since release 1.4 has no change configuration; release
1.1's are in its commit.
