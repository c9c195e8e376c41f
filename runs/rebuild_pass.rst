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

Top
---

The top followed on the tile's rebuilt views. Stage times at 8 threads
(``build/fme_top/logs/*.time``):

=========================  ========  ===========
stage                      seconds   peak memory
=========================  ========  ===========
synthesis                  46        0.2 GB
floorplan, grid            179       3.0 GB
placement                  343       3.6 GB
clock tree and repair      708       4.1 GB
trunk, global route        1,077     5.7 GB
detailed route             5,613     31.4 GB
extraction, ECO            149       2.7 GB
cell ECO                   7,008     37.8 GB
extraction, swaps          168       2.7 GB
final, GDS, picture        706       8.5 GB
=========================  ========  ===========

Up to the main detailed route the top repeated the fifth full pass: 4,809
hold buffers at the clock-tree repair, 9,448 delay cells at global route,
and router passes of 14,634, 2,043, 1,601, 65, 4, 4 and 0 violations.

The ECO stage read the SDC after the parasitics, so its port budgets count
from sign-off's reference register: setup read -57.3 ps before it (fifth
pass -77.2 ps) and +5.4 ps after it, with hold +10.0 ps at SS and -6.4 ps
at FF as in the fifth pass (290 cells slower for hold, 46 faster for
setup).

The cell ECO planned what its fourth run had planned on the older ``8_eco``
database: 1,941 port registers, the leaf buffers ``clkbuf_leaf_31``, ``_32``
and ``_94`` made BUFx12f, 74 register clocks moved, 180 hold delay cells,
and 20 cells swapped faster for setup (fourth run: 2). Its detailed route
went 14,535, 2,197, 1,628, 49, 6, 6 and 0 violations. The threshold swaps
after it took 15 cells slower for hold and 2 faster for setup, and left
the flow's own figures where the fourth run had left them: setup +6.3 ps
at SS, hold +23.8 ps at SS and +0.2 ps at FF. The final stage's report:
setup WNS 0, TNS 0, worst hold +23.83 ps.

Own checks on the rebuilt layouts: the floorplan check passes at both
levels (``make floorplan-final``); the clock-wire check fails on 17 tile
nets (worst 2,894 ohm, the bank 2 SRAM's clock net) and 106 top nets, as
on the fourth run.
The scan shift simulation (``make scan-shift``) passes: 8 tile chains and
74 top chains shift on the rebuilt final netlists.

``signoff run signoff/fme_top.toml --only slack,clocks,electrical -j 14``
(``build/signoff/fme_top.key``, 1,646 s) on the rebuilt top ended
``SIGNOFF PARTIAL`` with all three passing: slack 30 of 30 items (setup
+7.5 ps, hold +0.165 ps at FF, +11.8 ps at TT and +23.8 ps at SS), clocks
16 of 16 (the port skew of 73.3 ps and the clock slew that the earlier runs
missed now pass), electrical 13 of 13. 
``signoff run signoff/fme_top.toml --record -j 10`` (``build/signoff/fme_top``,
4,388 s) then ended ``SIGNOFF PASS``: 29 checks pass, among them levels
(the tile's release run says PASS) and the three goals. Against the third
cell ECO run, ``runs/signoff.csv`` moved on four figures of the top:

==================  ================  ===========
figure              third ECO run     rebuild
==================  ================  ===========
setup slack         -0.055 ps         +7.531 ps
hold slack          +1.879 ps         +0.165 ps
cell area           6,953.62 um2      6,956.54 um2
power               361.894 mW        361.897 mW
==================  ================  ===========

The port skew is 62.44 ps at SS against 62.5 ps, and the clock slew
54.1 ps at TT against 60 ps.

The own scripts on the netlists and parasitics of the record runs:

- Flat timing (``make flat-timing``, run on the key run's files and again
  on the record run's, with the same figures) fails. Hold is met at every
  corner (+0.2 ps at FF, fifth pass -6.4 ps). One endpoint misses setup by
  33.1 ps at SS in func, from ``scan_in[6]`` to a scan input of
  ``u_tile_0``, which the top's sign-off reads at +23.3 ps through the
  tile's view. 89 of 1,344 budget records miss, and boundary skew is 49.9
  to 81.5 ps at SS and 36.5 to 46.8 ps at FF.
- The view comparison (``make compare-views``) fails as on the fifth pass:
  hold arcs up to 32.8 ps and early clock-to-output up to 29.7 ps
  optimistic, against the 10 ps hold margin.
- Pass: bank latency, four-state check, through-bus (3 flops on all 289
  bits), SLVT share and IR-drop split (``make check-targets``: tile 9.1%,
  whole 7.5%; VDD 2.717%, VSS 2.425%), and ``make handoff
  HANDOFF_RUN="rebuild"`` (``HANDOFF MANIFEST PASS``, both levels' sign-off
  recorded as PASS).

Release 1.0 follows from these layouts (``runs/release_1_0.rst``).
