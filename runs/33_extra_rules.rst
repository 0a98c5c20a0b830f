Run 33: the kit's extra DRC rules on release 1.4's GDS
======================================================

``signoff run signoff/scar.toml --only drc -j 4`` in the working tree of run 31, with the ``[decks]`` section set to
``extra_rules = true`` for this run alone (not committed). The GDS is the one that runs 31 and 32 signed off
(sha256 ``4320d14923a14303…``), so this run checked the release GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3843 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../drc_extra_r14/drc
   SIGNOFF PARTIAL scar (not signed off): 1 passed; not run: lock, design, bench, ...

All 862 rules found no marker, as on release 1.2's GDS in run 18. The check took 64 minutes. Density and the inside
of the RAMs were not checked, as in the whole runs.
