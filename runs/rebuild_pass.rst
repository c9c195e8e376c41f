Rebuild from an empty build folder
=================================

The build folder was empty when this run started (the build machine had been
replaced), so every result was made again from the committed files at commit
``27df97f``: ``make -j2 THREADS=8 all``, which runs the tile through its
final stage and timing views and then the top. No setting or script was
changed for it. CI (``.ci/run``) on a clean clone of the same commit, on the
same machine, passed in 6 min 15 s.

Tile
----

Stage times at 8 threads (``build/fme_tile/logs/*.time``):

================  ========  ===========
stage             seconds   peak memory
================  ========  ===========
synthesis         55        0.2 GB
floorplan, grid   54        0.8 GB
placement         145       0.9 GB
clock tree        115       1.4 GB
global route      159       1.8 GB
detailed route    2,165     12.8 GB
extraction, ECO   51        1.4 GB
final, GDS        61        1.5 GB
timing views      56        0.9 GB
================  ========  ===========

The detailed route gave the same violation counts pass by pass as in the
fifth full pass (11,923, 2,546, 1,910, 292, 116, 65, 29, 27, 8, 7, 7 and 0),
and the views the same mean late clock arrival at the boundary registers
(233.5 ps slow, 178.2 ps typical, 146.4 ps fast).

The ECO stage differed: ``flow/eco.tcl`` now reads the SDC after the
parasitics (a change made for the top's port budgets after the fifth pass),
and swapped 56 cells slower for hold where the fifth pass swapped 48. Its
own figures: setup +285.2 ps at SS, hold +15.3 ps at SS and +1.6 ps at FF
(fifth pass: +23.1 and +4.6 ps).

``signoff run signoff/fme_tile.toml --record`` (``build/signoff/fme_tile``,
863 s at ``-j 6``) ended ``SIGNOFF PASS``: 28 checks pass; frozen, antenna,
rebuilt, levels, faults and record have nothing to judge. Its 18 figures
are the ones already in ``runs/signoff.csv`` to the last digit (setup
+285.17 ps, hold +10.01 ps, 27,549 synthesized cells, 19,278 um2, 43.0 mW),
so the file did not change.

``signoff run signoff/fme_tile.toml --release`` on the same layout
(``build/signoff/fme_tile.release``, 20 figures within the record's bounds)
ended ``SIGNOFF PASS``: 29 checks pass, the record check among them.
