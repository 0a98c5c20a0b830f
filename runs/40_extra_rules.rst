Run 40: the kit's extra DRC rules on release 1.5's GDS
======================================================

``signoff run signoff/scar.toml --only drc -j 4`` in a clean clone of commit ``5e88fc1`` whose build folder was run
38's, with the ``[decks]`` section set to ``extra_rules = true`` for this run alone (not committed). The GDS is the
one that runs 37 and 38 signed off (sha256 ``af2c73c388c843e0…``), so this run checked the release GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3883 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../drc_extra_r15/drc
   SIGNOFF PARTIAL scar (not signed off): 1 passed; not run: lock, design, bench, ...

All 862 rules found no marker, as on release 1.4's GDS in run 33. The GDS and the routed database agree (no shape
missing, no cell differing). The check took 65 minutes. Density and the inside of the RAMs were not checked, as in
the whole runs.
