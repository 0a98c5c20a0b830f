Run 18: the kit's extra DRC rules on release 1.2's GDS
======================================================

``signoff run signoff/scar.toml --only drc -j 4`` in a worktree of commit ``f104ae8`` whose ``[decks]`` section sets
``extra_rules = true``, beside runs 17 and 19. The GDS is the one that run 17 signed off (sha256
``f4ea40134f18d51a…``), and the release run 19 streamed a GDS with the same checksum from a clean clone, so this run
checked the release GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7900 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../drc_extra_r12/drc
   SIGNOFF PARTIAL scar (not signed off): 1 passed; not run: lock, design, bench, ...

All 862 rules, the 590 of the whole runs and the extra ones, found no marker, as on release 1.0's GDS in run 09. The
check took 2 h 12 min. Two earlier starts of this run, on the layouts of runs 15a and 15b, were stopped when those
layouts were replaced. Density and the inside of the RAMs were not checked, as in the whole runs.
