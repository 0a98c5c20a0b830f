Run 57: the kit's extra DRC rules on release 1.8's GDS
======================================================

``signoff run signoff/scar.toml --only drc -j 4`` in a clean clone of commit ``0b373fe`` whose build folder held run
54's layout (GDS ``65a899bd745f11ea…``), with the ``[decks]`` section set to ``extra_rules = true`` for this run alone
(not committed). The release run rebuilt that GDS byte for byte from ``d1be5ac``, whose commit after ``0b373fe``
changes no layout input.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3368 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in /var/cache/scar/drc18/out/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

All 862 rules found no marker, as on releases 1.4, 1.5 and 1.7 (runs 33, 40 and 51). The check took 56 minutes.
Density and the inside of the RAMs were not checked, as in the whole runs.
