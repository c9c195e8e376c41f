Fifth full pass
===============

Both levels were rebuilt after one RTL change: the store bank's wait counter
and the ``xt_hold`` path are gone, since no store ever waits for a crossbar
read. The tile got its clock nets held to M4 and M5 and room at each bank's
pin corner. The top got a new clock tree stage (late clock gates, twins for
spread gates, repeated root and branch wires), a lower flow slew limit and a
bump plan with equal access for both rails. Stages ran at 8 threads; figures
come from the stage logs and the ``signoff run`` of each level
(``runs/signoff.csv``).

Tile
----

The fourth pass left four router violations at bank 3's lowest pins, where
the bank-mouth buffers stood against the SRAM's corner, and one leaf with
113 ps of clock slew from about 3.5 kOhm of M2 and M3 wire. Two changes:

- a 4 um keep-out under each bank's pin corner, from 6 um below the SRAM to
  the end of its channel, with the mouth buffers set 6 um below the row
  (``flow/macros.py``, ``flow/place.tcl``);
- clock nets held to M4 and M5 at global and detailed route
  (``CLOCK_BOTTOM_LAYER``).

Results:

- clock tree repair: 2,288 hold buffers; global route 171 s, 0 overflow,
  108 more hold buffers.
- detailed route: 2,491 s, 12.7 GB; 11,923, 2,546, 1,910, 292, 116, 65, 29,
  27, 8, 7, 7 and 0 violations (fourth pass: 4 left after 20 passes).
- ECO: setup +285.2 ps at SS, hold +23.1 ps at SS and +4.6 ps at FF, with
  48 cells swapped slower.
- ``signoff run signoff/fme_tile.toml --record``: 25 checks pass. Routing,
  LVS and clocks now pass, and failed only on their pending rows, which
  were then removed.

  ===================  =================  =================
  figure               fourth pass        fifth pass
  ===================  =================  =================
  router violations    4                  0
  clock slew at TT     112.7 ps           49.5 ps
  port skew at SS      n/a                22.4 ps
  setup at SS          +176.7 ps          +285.2 ps
  hold (worst corner)  +10.0 ps           +10.0 ps at FF
  IR drop              0.899%             0.899% (VDD)
  die area             19,346 um2         19,278 um2
  mutants caught       26 of 30           28 of 30
  ===================  =================  =================

The tile's timing views were written one corner a session, from an SDC
without a driving cell: mean late clock arrival at the boundary registers
233.5 ps (slow), 178.2 ps (typical) and 146.4 ps (fast).
