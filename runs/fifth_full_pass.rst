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

Top
---

The top was built from synthesis on the tile's fifth-pass views.

Clock tree
~~~~~~~~~~

The tree builder hangs the 84 clock gates on a tree of their own and delays
that tree as a whole with a chain of delay buffers, which counts too little
for each gate's own delay and the branch below it. A new step in
``flow/cts.tcl`` takes the nearest delay buffer out of the path above the
latest gate, round by round, and the existing step then delays the gates
that this leaves early. Gates whose registers spread over more than 80 um
get a twin for the far half (9 in this pass; placement had spread the
registers of row 2's result buffer over 200 um of the spine). The root wire
from the clock port to the register tree, 275 um, is repeated every 60 um,
and the tree's own branches every 70 um. Branch latency at the slow corner
with placement parasitics, from the clock-tree log:

======================================  ======================  ======================
branches                                fourth pass             fifth pass
======================================  ======================  ======================
free registers, mean                    758.9 ps                733.3 ps
free registers, spread                  721.6 to 832.4 ps       696.5 to 793.4 ps
gated branches against the free mean    -8.8 to +159.6 ps       -8.6 to +17.9 ps
gated branches, median                  +83.5 ps                +4.9 ps
tiles' boundary against facing regs     -14.9 to +8.8 ps        -14.0 to +7.2 ps
======================================  ======================  ======================

Before the new step the fifth pass's gated branches stood at -75.2 to
+196.5 ps (median +110.7 ps). It took out 59 of the tree builder's delay
buffers, and 244 delay buffers then went ahead of early gates. A placement
trial on the fourth pass's database gave the same picture (median +83.7 ps
before, +3.5 ps after).

Hold
~~~~

The move of hold between the global-route estimate and extraction in the
fourth pass (about 65 ps) was traced on its 20 worst endpoints at FF. The
launch clock was 93 ps earlier after extraction and the capture clock 27 ps
earlier, while the data paths moved 3.5 ps. Most of it came from two long
clock wires on the launch side (the 280 um root wire and a 208 um branch),
estimated at twice their extracted capacitance because they have few
neighbours. Layers and lengths of the clock nets matched between the guides
and the routed wires within 3%. The fix is at the cause: both kinds of wire
are now repeated.

The clock-tree repair put in 4,809 hold buffers (7,437 in the fourth pass)
and global route 9,448 delay cells (9,651). On the global-route database,
the cells were charged to the endpoint whose worst path runs through them:

========================================  =======
cause                                     cells
========================================  =======
scan links within one branch              6,161
input ports to the load and query FIFOs   1,956
scan links across branches                1,519
functional, free registers to gates       1,047
functional, gates to free registers       997
through-bus stage to stage                818
free registers to row result buffers      799
tile outputs to the crossbar's bank data  631
========================================  =======

About 7,000 of them stand on paths that had 10 to 25 ps of hold slack
without them, mostly one HB1 cell a scan link, and were added only to reach
the global-route margin of 25 ps. No cell serves a tile input or an output
port. Of the real repairs, most follow from clock paths that nothing
shares: the gated branches leave the free tree at the root, so the 5%
derate on about 400 ps of unshared clock adds 40 ps that common path
pessimism removal cannot give back, and the stream inputs are timed from a
0 ps minimum input delay into FIFO registers on late gated branches.

Stages
~~~~~~

- Placement 232 s at 71.9% with the tiles; the flow's slew limit at the top
  is now 250 ps (``constraints/fme_top/flow.sdc``), since the crossbar's
  request wires to the far tiles read up to 357 ps after extraction where
  the global-route estimate had met 300 ps.
- Clock tree 352 s, its repair 344 s: 4,809 hold buffers for 2,560
  endpoints.
- Trunk after a first global route 342 s; global route 647 s, 0 overflow,
  setup met, worst hold +16.5 ps at FF after 9,448 delay cells.
- Detailed route 5,086 s, 31.7 GB; 14,634, 2,043, 1,601, 65, 4, 4 and 0
  violations.
- Extraction and ECO: before it, setup -77.2 ps at SS and hold -12.4 ps at
  SS and -13.1 ps at FF (fourth pass: -53.2 and -47.7 ps); 78 cells swapped
  faster and 290 slower; after it, setup +0.1 ps and hold +10.0 ps at SS,
  hold -6.4 ps at FF by the flow's own two-corner figure. 69 pins stay over
  the flow's 250 ps slew limit.
- The move of hold between the global-route estimate (+16.5 ps) and
  extraction (-13.1 ps) is now about 30 ps at FF, against about 65 ps in
  the fourth pass.

Sign-off
~~~~~~~~

``signoff run signoff/fme_top.toml --record`` ended ``SIGNOFF OPEN``: 26
checks pass, slack, clocks and electrical fail on their pending rows. The
tile's own run passes, so ``levels`` passes now. From the report:

=====================  ==============================  ==============================
figure                 fourth pass                     fifth pass
=====================  ==============================  ==============================
hold at SS / TT / FF   -28.2 / -31.1 / -37.2 ps        +10.0 / -0.8 / -6.4 ps
hold endpoints missed  23 / 68 / 141                   0 / 3 / 58
setup                  +13.3 ps                        -7.2 ps on one scan output
port skew at SS        88.6 ps (limit 62.5)            62.3 ps
clock slew at TT       237.9 ps on 111 pins            228.2 ps on 20 pins
slew pins over 320 ps  17 at SS (357.5 ps)             2 at every corner (323.7 ps)
IR drop                VDD 1.43%, VSS 2.12%            VDD 1.818%, VSS 1.578%
power at TT            361.4 mW                        361.9 mW
die area               227,706 um2                     227,050 um2
mutants caught         26 of 30                        27 of 30
=====================  ==============================  ==============================

The 58 hold misses at FF are on the write bus from ``u_north/u_wr_driver``
into row 0 (worst ``bus_data[101]``). The one setup miss is
``u_tile_4/scan_out[7]`` to the die's ``scan_out[39]`` in func, whose
0.1 ns output budget is meant for shift. The 20 clock-slew pins and the two
slew pins are all under the twin gates of row 2's result buffer: the twin
halved the spread of that buffer's registers, but each half still spans
about 100 um, and the twins' SE pins hang on the gates' test-enable net
without repair.

Own scripts
~~~~~~~~~~~

- pass: bank latency, four-state check, floorplan check of both levels,
  scan shift (8 tile and 74 top chains), through-bus (3 flops on every bit),
  SLVT share (tile 9.1%, whole die 7.5%), IR split (VDD 2.717%, VSS 2.425%
  against 3%).
- fail: flat timing (hold -6.4 ps at FF; setup -45.2 ps on scan links in
  func; 89 of 1,344 budget records; boundary skew 34 to 82 ps, from 58 to
  164 ps), clock-wire resistance (17 tile and 107 top nets over 1 kOhm).

The views against flat timing (``make compare-views``, u_tile_0 and
u_tile_6) fail: the early clock-to-output reads up to 29.7 ps late at SS and
16.8 ps at FF, and input hold up to 32.7 ps and 30.6 ps optimistic, against
the tile's 10 ps hold margin. Not run on this pass's layouts: ``make
handoff``. A first attempt at these also reran the tile's clock-tree stage,
since its stamp had followed the new ``flow/cts.tcl``; it gave the same
repair as before (1,231 hold endpoints, 2,288 hold buffers) and was stopped
before global route.

Not done in this pass: a delay-cell hold ECO with an incremental route, a
fix for the spine regions, which global placement ignores, and the early
timing views of the tile.

After the pass, on the same layouts: ``make handoff HANDOFF_RUN="fifth full
pass"`` ended ``HANDOFF MANIFEST PASS``. Flat timing was run again once it
counted the top's port budgets from the top's own registers (589.2 ps at SS
against 610.2 ps over all registers). The scan-link setup misses in func
are gone; what remains is setup -23.8 ps at SS on the link from
``u_tile_4`` to ``scan_out[39]`` (3 endpoints), the same hold, the same 89
budget records and the same boundary skew. The cell ECO that followed is
recorded in ``runs/cell_eco_pass.rst``.
