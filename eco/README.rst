Engineering changes
===================

This folder holds the inputs of a metal-only change on a released routed database. It holds none now:
release 1.4 folded release 1.3's change into ``rtl/``, ``tb/`` and ``model/``, releases 1.5 to 1.9 are new layouts,
and the next change's base is release 1.9's routed database.

A change brings, in one commit:

- ``*.patch``: its edit of the RTL, the model and the benches, applied by make to a copy in the build folder, so
  that ``rtl/`` and ``tb/`` keep rebuilding the base;
- ``NAME_changes.txt``: the change file that the ECO stage applies, spare by kind, input, output, register and
  nets lines (*SCAR specification*, Engineering changes);
- ``base.sha256``: the sha256 of the base release's routed DEF, which the stage checks before it starts;
- ``signoff/scar_eco.toml``: the change's sign-off configuration, with the base DEF as its frozen start, the held
  layers, goals of no cell added, removed, moved or resized and at most the listed nets rerouted, and faults
  planted in its patch.

Release 1.3 (commit e939fdb) holds all four for its change on release 1.2.
