Run 23: release 1.3 from a clean clone
======================================

A clean clone of commit ``e939fdb`` into an empty build folder, placed where the locked limits were found, then
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` without ``--record``. At the time the lock held the limits alone.

What was read from the run's log before its outputs were lost:

- SIGNOFF PASS, 32 checks, with ``lock``, ``frozen`` (against release 1.2's routed DEF) and ``record`` compared;
- scan shift through 16 chains and four-state reset passing on both netlists;
- ``make signoff`` took 69 minutes (4,120 s);
- the rebuilt release 1.2 DEF (``c6f4d140…``) and the change's DEF (``1987545a…``) byte for byte as in run 22.

The run's build folder and log were lost with the machine's cache before they were recorded here, and before the
views and their read-back (``make views views-check``) were read back, so this record holds no report excerpts and no
views result. Run 22's ``make views views-check`` on the same layout passed.

Run 24, the baseline of release 1.4, signs off release 1.3 again from a clean clone of ``e939fdb`` and reads its
views back, and stands in for what this run did not keep (its record gives the figures).
