Release 1.0
===========

Release 1.0 is cut from the layouts of the rebuild run (``runs/rebuild_pass.rst``),
in which both levels were built from an empty build folder at commit
``27df97f``. Later commits changed documents, run records and
``runs/signoff.csv`` only, so the flow files of the release commit build the
same layouts.

Both levels pass sign-off. The design is not signed off as a whole, because
three of the project's own scripts fail (flat timing, the tile's views
against flat timing, and the clock-wire check), and each stands in
``signoff/pending`` with its figure.

The tag ``release-1.0`` is on commit ``8be7288``. ``make handoff
HANDOFF_RUN="rebuild"`` was run again on that commit with a clean working
tree, and its manifest names the commit and ends ``HANDOFF MANIFEST PASS``.
CI (``.ci/run``) on a clean clone of the commit passed in 6 min 5 s.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - fme_tile
     - fme_top
   * - ``signoff run --record`` (``build/signoff/NAME``)
     - ``SIGNOFF PASS``, 28 checks, 863 s at ``-j 6``
     - ``SIGNOFF PASS``, 29 checks, 4,388 s at ``-j 10``
   * - ``signoff run --release`` (``build/signoff/NAME.release``)
     - ``SIGNOFF PASS``, 29 checks, at commit ``430da09`` on the same
       layout and configuration
     - ``SIGNOFF PASS``, 30 checks (record among them, 21 figures within
       bounds), 4,004 s at ``-j 10``
   * - ``make handoff HANDOFF_RUN="rebuild"``
     - ``HANDOFF MANIFEST PASS``
     - the same run

The not applicable checks are frozen, antenna (the kit has no antenna
rules), rebuilt and faults at both levels, ``levels`` at the tile, and
``record`` in the record runs, which write ``runs/signoff.csv`` instead of
comparing with it. The top's ``levels`` check reads the tile's release run.

Sign-off checks
---------------

Figures from each level's record run, read from its ``report.json``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - fme_tile
     - fme_top
   * - lock, design
     - pass
     - pass
   * - bench
     - pass, 27.46 dimensions per cycle, through-bus 3 cycles
     - pass, the same bench
   * - coverage
     - pass, 100% lines, 100% branches
     - pass, 100% lines (1,239), 100% branches (513)
   * - mutants
     - pass, 28 of 30 (93.3%), control 19 of 20
     - pass, 27 of 30 (90.0%), control 19 of 20
   * - gatesim, equiv, rtl, structure
     - pass
     - pass
   * - size
     - pass, 27,549 cells at synthesis, 25,390 without buffers
     - pass, 28,145 and 25,166
   * - crossings
     - pass, 0 crossings
     - pass, 107 crossings, each listed
   * - placement
     - pass, die 122.472 x 157.410 um (19,278 um2), 31,016 cells, 56.4%
     - pass, die 329.130 x 689.850 um (227,050 um2), 52,720 cells, 71.9%
   * - macros, grid
     - pass
     - pass
   * - routing
     - pass, 0 router violations, 282,090 um of wire
     - pass, 0 router violations, 1,119,031 um of wire
   * - power
     - pass, 43.0 mW at TT on the workload
     - pass, 361.9 mW (the tiles by their views)
   * - ir
     - pass, VDD 0.899%, VSS 0.847%
     - pass, VDD 1.818%, VSS 1.578%
   * - drc, lvs
     - pass, 0 violations
     - pass, 0 violations
   * - corners, parasitics
     - pass
     - pass
   * - slack
     - pass, setup +285.2 ps (func, SS), hold +25.6 ps (SS), +16.1 ps
       (TT), +10.0 ps (FF)
     - pass, setup +7.5 ps (func, SS, ``thru_in_data[48]``), hold +23.8 ps
       (SS), +11.8 ps (TT), +0.2 ps (FF)
   * - clocks
     - pass, port skew 22.4 ps, clock slew 49.5 ps at TT
     - pass, port skew 62.4 ps (SS), clock slew 54.1 ps at TT
   * - electrical
     - pass, 0 pins over the slew and capacitance limits
     - pass, 0 pins over (worst slew 280.9 ps at SS)
   * - sdc, constrained, exceptions
     - pass, 4 exceptions
     - pass, 11 exceptions, 438 endpoints excepted
   * - levels
     - not applicable
     - pass, the tile's release run says PASS
   * - goals
     - pass, die area
     - pass, die area, throughput and through-bus latency

Own scripts on the same layouts
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Script
     - Result
     - Figures
   * - ``make bank-latency``
     - pass
     - 64 of 64 tile-bank pairs read in 9 cycles
   * - ``make xcheck`` (four-state check)
     - pass
     - no control output unknown after reset
   * - ``make floorplan-final``
     - pass
     - both levels
   * - ``make scan-shift``
     - pass
     - 8 tile chains, 74 top chains
   * - ``make check-thru``
     - pass
     - 288 data bits and the valid through 3 flops
   * - ``make check-targets``
     - pass
     - SLVT tile 9.1%, top 0%, whole 7.5%; IR sum VDD 2.717%, VSS 2.425%
   * - ``make flat-timing``
     - fail
     - hold +0.2 ps at FF; setup -33.1 ps (func, SS, ``scan_in[6]`` into
       ``u_tile_0``); 89 of 1,344 budget records miss; boundary skew 36.5
       to 81.5 ps against 30 ps
   * - ``make compare-views``
     - fail
     - hold arcs up to 32.8 ps and early clock-to-output up to 29.7 ps
       optimistic, against the tile's 10 ps hold margin
   * - ``make clock-wires``
     - fail
     - 17 tile and 106 top clock nets over 1 kOhm

Flat timing and the view comparison were first run on the netlists and
parasitics of ``signoff run --only slack,clocks,electrical``
(``build/signoff/fme_top.key``), and flat timing again on those of the
record run. Both gave the same figures.

What is open
------------

The three failing scripts above, with their causes in ``signoff/pending``.
The flat timing misses on the scan ports come from the tile's one budget
window of 0.6 ns for every port, which it applies in shift mode too, while
the top's links to the south edge take longer. A shift-mode budget for the
scan ports in the tile's configuration would judge them against the 10 ns
shift clock. It was not made for this release, because it changes the
tile's sign-off configuration after its release run. The hold-side view
optimism needs either an early view that sign-off can read or a larger hold
margin in the tile, which means a new tile layout and a new top.
