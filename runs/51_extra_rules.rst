Run 51: the kit's extra DRC rules on release 1.7's GDS
======================================================

``signoff run signoff/scar.toml --only drc -j 4`` in a clean clone of commit ``9ad7f56`` whose build folder held run
48's layout, with the ``[decks]`` section set to ``extra_rules = true`` for this run alone (not committed). The GDS,
sha256 ``7fbac6e38b21af6c…``, is the one that runs 48 and 49 signed off: the release run rebuilt it byte for byte from
``b0b2260``, whose commits after ``9ad7f56`` change no layout input.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3751 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in /var/cache/scar/drc17/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

All 862 rules found no marker, as on releases 1.4 and 1.5 (runs 33 and 40); release 1.6's GDS was not run. The check
took 63 minutes. Density and the inside of the RAMs were not checked, as in the whole runs.
