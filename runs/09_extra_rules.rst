Run 09: the kit's extra DRC rules on the release GDS
====================================================

``signoff run signoff/scar.toml --only drc -j 8 --out build/signoff/drc_extra_f7c020d`` in a worktree of commit
``f7c020d`` whose ``[decks]`` section sets ``extra_rules = true``, beside runs 08 and 10. The GDS is the one that run
08 signed off, streamed without time stamps (sha256 ``e49882f165241d3b…``). The release run 10 rebuilt the block
from a clean clone and streamed a GDS with the same checksum, so this run checked the release GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8255 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../drc_extra_f7c020d/drc
   SIGNOFF PARTIAL scar (not signed off): 1 passed; not run: lock, design, bench, ...

All 862 rules, the 590 of the whole runs and the extra ones, found no marker. The check took 2 h 18 min, most of it
in the longest extra part on one core, the same as the earlier run on the run 06 GDS. Density and the inside of the
RAMs were not checked, as in the whole runs.
