Hand-off of the fifth pass
==========================

The hand-off views were built from the fifth full pass's layouts, the best
routed databases of both levels, by ``make handoff HANDOFF_RUN="fifth full
pass"``, which ended ``HANDOFF MANIFEST PASS``. The top is not signed off,
so ``signoff run --release`` was not run at either level, and release 1.0
has not been made: it waits for closure, or for three well-founded attempts
on each open class. The figures below are those of the fifth pass's
``signoff run --record`` of each level (``runs/signoff.csv``, commit
``737cc2e``), read from each run's ``report.json``.

Verdicts: ``fme_tile`` ``SIGNOFF PASS`` (28 checks pass, 7 not
applicable); ``fme_top`` ``SIGNOFF OPEN`` (26 pass; slack, clocks and
electrical open on their ``signoff/pending`` rows; 5 not applicable).

Checks
------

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
     - pass, 100% lines, 100% branches
   * - mutants
     - pass, 93.3% (control 95.0%)
     - pass, 90.0% (control 95.0%)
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
     - pass, die 329.130 x 689.850 um (227,050 um2), 52,529 cells, 71.9%
   * - macros, grid
     - pass
     - pass
   * - routing
     - pass, 0 router violations, 282,090 um of wire
     - pass, 0 router violations, 1,119,030 um of wire
   * - power
     - pass, 43.0 mW at TT on the workload
     - pass, 361.9 mW (the tiles by their views)
   * - ir
     - pass, 0.899% (VDD)
     - pass, VDD 1.818%, VSS 1.578%
   * - drc, lvs
     - pass, 0 violations
     - pass, 0 violations
   * - corners, parasitics
     - pass
     - pass
   * - slack
     - pass, setup +285.2 ps (func SS), hold +10.0 ps (FF)
     - open, setup -7.2 ps (func SS, ``scan_out[39]``), hold +10.0 ps
       (SS), -0.8 ps (TT), -6.4 ps (FF)
   * - clocks
     - pass, port skew 22.4 ps, clock slew 49.5 ps at TT
     - open, port skew 62.3 ps (passes), clock slew 228.2 ps at TT on 20
       pins
   * - electrical
     - pass
     - open, 2 pins at 323.7 ps against 320 ps (SS)
   * - sdc, constrained, exceptions
     - pass, 4 exceptions
     - pass, 11 exceptions, 438 endpoints excepted
   * - levels
     - not applicable
     - pass, the tile's run says PASS
   * - goals
     - pass
     - pass, die area, throughput and through-bus latency
   * - frozen, antenna, rebuilt, faults, record
     - not applicable
     - not applicable

Own scripts on the same layouts
-------------------------------

Pass: bank latency, four-state check, floorplan and scan check, scan shift
(8 tile chains, 74 top chains), through-bus, SLVT share (tile 9.1%, die
7.5%), IR-drop split (VDD 2.717%, VSS 2.425%) and the hand-off manifest.
Fail: flat timing, the views against flat timing and the clock-wire
resistance check, with the figures in ``signoff/pending``.

What is open
------------

Every row of ``signoff/pending``. The latest attempt on the top's three
open classes, a cell ECO on its routed database, ended with 589 router
violations (``runs/cell_eco_pass.rst``), so its database is not handed off.
A full rebuild of both levels from the current commit has not been run.
The flow has changed since the fifth pass (the cell ECO stage, off, and
stage inputs passed by name); these changes are meant to leave the
databases as they are, which only a rebuild would confirm.
