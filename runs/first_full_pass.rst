First full pass
===============

This pass took both levels from synthesis through scan insertion, clock tree,
global and detailed routing, fill and GDS for the first time, then ran
sign-off and the project's own scripts on the result. The figures below come
from the stage logs under ``build/fme_tile/logs`` and ``build/fme_top/logs``
and from ``build/signoff``.

Scan and clock tree
-------------------

The flow now swaps every ``DFFHQNx1`` for an ``SDFHx1`` right after linking,
so the floorplan is sized with the scan flops in it (tile core 120.5 x 155.5
um against 120.2 x 154.4 before). Chains were first stitched by location
after global placement. After the clock tree, hold repair then had 2,095
failing endpoints and inserted 4,533 buffers, 1,059 of them straight on SI
pins: consecutive flops of a chain sat on different leaves of the tree. The
stitch now runs after the tree, and orders the flops leaf by leaf. SI
endpoints with a hold buffer fell from 1,059 to 149 and the buffers to 2,495.

The tree builder left the SRAM clock pins on the port net (the match on
buffer names missed its delay buffers), which clocked ``g_sram[0]`` at 586
ps against 296 ps for the registers and failed hold by 237 ps on its address
pins. The SRAM pins are now taken off before the tree and hung on the
nearest leaf of the register tree. The clock gates' branches came out within
15 ps of the free registers at the slow corner, and the balancing step added
3 to 7 delay buffers.

Bank row congestion
-------------------

The first global route of the tile failed with 8,807 overflows, almost all
on M2 and M4 over the SRAMs::

    M2   335148  118738  35.43%   4 / 0 / 7128
    M4   345088   73822  21.39%   3 / 0 / 1673
    Total                         7 / 3 / 8807

The congestion report named the shared bank nets (``wd_in`` of two banks on
one hold buffer, the banks' ``rd_data`` bound for the mux east of the row).
A net with pins in two bank channels was routed straight across the SRAM
between them, where M2 and M4 are blocked, because the router keeps a net
inside its pins' bounding box. The fixes, each checked with a short global
route of the placed tile:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - none (after the clock tree)
     - 8,807
   * - each bank pin buffered at the mouth of its channel, south of the row
     - 8,375
   * - bank channels without rows or cells (hard blockage, rows cut)
     - 5,012
   * - write bus and crossbar target pins moved south of the bank row
     - 8,573
   * - the strip east of the row kept free of cells too
     - 2,504
   * - queue SRAM moved from the scheduler to the south-west corner
     - 565 (3 iterations), 14 in the full stage

Moving the pins alone made things worse, because the placer then filled the
east strip beside the row with the bank mux and the write-data buffers, and
their wires ran west across the last bank. With the strip empty as well,
every bank wire runs down its channel and meets the others south of the row.
The first detailed route then stopped with ``DRT-0255`` (no path to a pin of
lane 0's query SRAM): its pin edge faced the queue 6 um away. The gap is now
12 um.

Pin access of the SRAMs
-----------------------

With the congestion gone, the detailed route still stopped in its first
iteration, on nets of lane 0's query SRAM and of the east bank::

    [ERROR DRT-0255] Maze Route cannot find path of net bank_mouth_net_9104829
      in worker of routeBox ( 95760 143640 ) ( 99750 147630 ).

The pin access step had found no planar access point on any macro pin
(``#macroValidPlanarAp = 0``, 1,351 via access points). The kit's SRAM pins
are centred half an M4 track off the grid when the macro stands on a row
boundary, so the router reached them only through a via to M5, and along
two pin edges those M5 stubs had no way out. Two changes that did not help
were undone: routing up to M6, and moving the SRAMs so that M3 and M5 tracks
cross their pins (bank 0 then failed as well). A third, a core grid 4 um
from the SRAMs instead of 2, stays, since it keeps the stacked vias of the
first M5 strap away from the pin edges, though it was not the cause. Moving
each SRAM by 24 nm so that its pins sit on the M4 tracks gave 1,351 planar
access points and no via-only pin. The detailed route then finished in 13
iterations, with violations falling 15,491, 3,670, 2,868, 587, 400, 317,
178, 172, 100, 93, 56, 30, 30 and then 0, and 368,806 vias. It took 56 min
at 8 threads (4 h 42 min of CPU) and 13.8 GB.

The stage still failed after the router: the filler list was handed to
``filler_placement`` as a list of lists (``DPL-0039 ... did not match any
masters``), and the routed database was not written. The list is fixed (a
test on the global-routed tile placed 112,321 fillers), and the stage now
writes ``8_route_nofill.odb`` before fill. The route was started again at
the end of the pass.

Top clock tree
--------------

The top was started on tile views written from the tile's global-routed
database, since the routed tile was not ready; its figures are estimates
for that reason too. The tree builder balanced the top's registers against
the tile's insertion delay (431 ps in its slow view) with 379 delay buffers
on one branch. The result is far from the plan's clocking::

    Clock clk
    1342.16 source latency u_xbar/xi_rsp_data[320]$_DFF_P_/CLK ^
    -593.31 target latency u_tile_2/clk ^

The spine registers are clocked about 750 ps after the tile pins, which is
about 320 ps after the tiles' own registers, and the clock-gated branches of
the spine came out up to 240 ps later than its free registers (the balancing
step only delays early gates). Hold repair found 5,258 failing endpoints and
stopped at its buffer cap (``RSZ-0060``); with the cap at 60% it inserted
29,701 buffers and still left -151 ps of hold, and setup is -1,555 ps (TNS
-209,770 ps). The plan's own trunk down the spine, with taps fed early by
the tile's insertion delay, is the next step at the top; the stock builder
cannot be given that latency.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Overflow
     - Area (um2)
   * - fme_tile, clock tree
     - 0
     - +9.45
     - 2,527
     -
     - 10,577 (56%)
   * - fme_tile, global route
     - 0
     - +10.01
     - 47 more
     - 0
     - 10,660 (57%)
   * - fme_top, clock tree
     - -1,555
     - -151
     - 29,701
     -
     - 163,281 with tiles (72%)
   * - fme_tile, detailed route
     -
     -
     -
     - 0 violations after 13 iterations
     -
   * - fme_top, global route
     - see the stage log
     -
     -
     - 0
     -

Not run in this pass: detailed routing of the top, a kept routed tile
(see above), fill and GDS of either level, the tile's final timing views, ``signoff run`` on a routed level, the
own scripts that read final layouts (scan shift on ``9_final.v``, flat
timing, IR split), and the hand-off. The scan shift simulation was run on the
netlists written from both levels' clock-tree databases (the flow's own
stitching, hold buffers included): all 8 tile chains (607 flops, the last
603) and all 74 top chains (8 of 840 and one of 835 on ``clk``, 144 on
``pclk``, 64 through the tiles) returned the pattern after exactly their
length. The through-bus check passed 289 bits with 3 flops each on the
synthesized and placed top. CI (``.ci/run`` on a clean clone with an empty
HOME) passed in 8 min 21 s, coverage included.
