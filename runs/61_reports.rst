Run 61: release 1.9's clock domains and the kit's extra DRC rules
=================================================================

``make clock-domains`` on release 1.9's routed database in the checkout's build folder (the layout of runs 58b to 60),
and ``signoff run signoff/scar.toml --only drc -j 4`` in run 60's clean clone of ``1bb5886``, on its GDS
(``c99e536216c93a6f…``), with the ``[decks]`` section set to ``extra_rules = true`` for this run alone (not
committed).

Clock tree
----------

.. code-block:: text

   clock  buffers   wire_um  gates  flops spares ram_pins rams   sinks  least/mean/most/skew by corner
   clk       5114  629214.0    608  18084   262       24   12   18108  flops slow 2.467/2.585/2.708/0.242
                                                                       buffers sg13g2_buf_1 371, sg13g2_buf_16 680,
                                                                       sg13g2_buf_2 2924, sg13g2_buf_4 544, sg13g2_buf_8 595
   clk ungated    1826 flops, 262 spare flops, levels 12-21, 814 buffers, 110753.3 um

Release 1.8's tree (run 56) had 4,264 buffers on clk and 587 mm of wire, and its ungated domain 657 buffers, 11 to
18 levels deep. Two things add to release 1.9's. The tree builder made about 4,740 buffers before the trim, some 500
more than release 1.8's with the same settings; the ungated domain alone holds 814 buffers, 12 to 21 levels deep
with the trim's. The trim then had a
tree 0.361 ns wide to bring under the bound (release 1.8: 0.267 ns), so it trimmed 366 leaves against 29: 356 took
one ``sg13g2_buf_1``, five took two, four took a smaller driver and one took a buffer with hold fixes. At about
2 µW a buffer (*SCAR specification*, Skew trim) that is about 0.7 mW of the 1.6 mW by which the clock share rose
(run 59), and the rest goes with the builder's additional buffers. Why the builder made a larger tree on this
placement was not traced.

Extra rules
-----------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4017 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in /var/cache/scar/drc19/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

All 862 rules found no marker, as on releases 1.4, 1.5, 1.7 and 1.8. The check took 67 minutes. Density and the
inside of the RAMs were not checked, as in the whole runs.
