Second placement: tile reset register and a spine without SLVT
==============================================================

The first placement left two faults. The spine's cells were 36.8% SLVT
against the specification's limit of 35%, and the tile's ``rst_n`` input was
not registered at the tile boundary, so it fanned straight into the lanes
through about 340 ps of buffers after its 600 ps budget. That path was the
tile's worst::

    g_lane[0].u_lane.c3_valid   from rst_n   +246 ps

We gave ``rst_n`` a port register in the tile, like every other tile input,
and left SLVT out of the spine's synthesis, whose paths had over 100 ps of
slack. Both levels were then run again through placement (``make tile-place
tile-abstract top-place``, 8 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - tile worst setup slack
     - +246 ps (``rst_n`` to the lane)
     - +249 ps (the accumulator's alignment stage)
   * - top worst setup slack on ``clk``
     - +88 ps
     - +44 ps (``u_north/in_flight[5]``)
   * - tile SLVT share
     -
     - 10.6%
   * - top SLVT share
     - 36.8%
     - 0%

The top lost 44 ps without SLVT and still meets setup at placement. The
worst top path is the north station's in-flight count, reached from the
query FIFO's read pointer through dispatch and the write-bus driver in about
20 levels. The tile's abstract was written from the placed tile without a
clock tree, so paths across the tile boundary at the top are not yet
meaningful, and every figure here comes from ideal clocks and estimated
wires. Scan, the clock tree, routing, hold and extraction were not run.
