Grus-FME design plan
====================

Grus-FME is an L2 feature-matching engine in ASAP7 at 800 MHz. Eight
identical hardened match tiles sit in two columns of four on either side of a
north-south spine. Each tile holds one distance lane, its own bank of the
candidate store and the SRAMs that feed its lane. The spine holds the
crossbar through which any lane reads any bank, the interface logic in a band
along the north edge, and the image signal processor's through-bus. What is
seen at the ports is in the interface specification; this page gives the
structure behind it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top level
     - ``fme_top``
   * - hardened tile
     - ``fme_tile``, instances ``u_tile_0`` to ``u_tile_7``
   * - core clock and reset
     - ``clk`` (1.25 ns), ``rst_n``
   * - APB clock and reset
     - ``pclk`` (10 ns), ``preset_n``
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - lanes per tile
     - ``LANES`` in ``fme_pkg``, set to 1 after trial synthesis

Tiles 0 to 3 form the west column from north to south and tiles 4 to 7 the
east column, so tile ``t`` sits in row ``t % 4``. Tile ``t`` holds bank ``t``,
the candidates with index bits ``[8:6]`` equal to ``t``.

Tile ports
----------

Every tile port is registered inside the tile at its boundary, so that one
set of port budgets holds in all eight placements. All signal pins sit on the
edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``xi_req_valid``
     - out
     - 1
     - crossbar read request
   * - ``xi_req_lane``
     - out
     - 1
     - requesting lane
   * - ``xi_req_bank``
     - out
     - 3
     - bank read
   * - ``xi_req_addr``
     - out
     - 10
     - ``{slot[5:0], word[3:0]}``
   * - ``xi_credit``
     - in
     - ``LANES``
     - one pulse per request that leaves the lane's centre queue
   * - ``xi_rsp_valid``, ``xi_rsp_lane``, ``xi_rsp_data``
     - in
     - 1, 1, 128
     - read data returned to a lane
   * - ``xt_req_valid``, ``xt_req_addr``
     - in
     - 1, 10
     - read of this tile's bank
   * - ``xt_rsp_data``
     - out
     - 128
     - bank read data, two cycles after the request at the tile's input
       flop (edges 3 to 5 of the crossbar table)
   * - ``wr_valid``, ``wr_kind``, ``wr_addr``, ``wr_data``
     - in
     - 1, 2, 10, 128
     - write bus from the spine
   * - ``wr_credit``
     - out
     - 2
     - bit 0 returns one query-pool credit, bit 1 one store-pool credit
   * - ``rs_valid``, ``rs_last``, ``rs_data``
     - out
     - 1, 1, 64
     - result beats to the row station
   * - ``rs_credit``
     - in
     - 1
     - one pulse per result beat that leaves the row station's buffer
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset from the top's synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the tile's scan chains

The tile needs no identity input: the spine addresses it by position.

Write bus
~~~~~~~~~

The spine writes a tile over ``wr_*``, one beat a cycle at most. A tile keeps
two buffers, four entries each: the query pool (kinds 1 to 3) and the store
pool (kind 0). The north station holds a credit counter for each pool of each
tile, starting at 4, and sends a beat only against a credit. The tile returns
a credit on ``wr_credit[0]`` or ``wr_credit[1]`` as an entry of that pool is
freed.

.. list-table::
   :header-rows: 1

   * - ``wr_kind``
     - Name
     - ``wr_addr``
     - ``wr_data``
   * - 0
     - store word
     - ``{slot[5:0], word[3:0]}``
     - descriptor word
   * - 1
     - query word
     - ``[3:0]`` word
     - query descriptor word
   * - 2
     - candidates
     - ``[4:0]`` candidate beat number ``j`` (0 to 31)
     - eight 16-bit entries; bits ``[8:0]`` of each are the index
   * - 3
     - control
     - ``[0]`` 0 commit, 1 discard
     - commit: ``[15:0]`` tag, ``[24:16]`` count (1 to 256), ``[32]``
       ``ABORT_EN``

A query reaches a tile as query words 0 to 15, its candidate beats, and a
commit. The tile writes them into its free query buffer; the commit makes the
query runnable. A discard frees the buffer again (the packet turned out
malformed). Store word ``w`` of slot ``s`` goes to bank SRAM ``w[1:0]`` at row
``{s, w[3:2]}``.

Results
~~~~~~~

A tile sends a query's result as two beats on ``rs_*`` against credits. The
row station holds a two-beat buffer for each of its tiles and returns a credit
on ``rs_credit`` as each beat leaves it, so every beat transfers exactly once
whatever the back-pressure. The tile's credit counter starts at 2.

Result beat 0 and 1 carry the fields of the result packet of the interface
specification, except that the tag is the one from the commit and the error
bits are zero. Error and empty results are made by the north station.

Data formats and arithmetic
---------------------------

The arithmetic is given in the interface specification. Within a bank, word
``w`` of slot ``s`` lives in SRAM ``w[1:0]`` at row ``{s, w[3:2]}``, so the
words of one descriptor rotate over the four SRAMs.

Tile
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - lane (x ``LANES``)
     - query SRAM ``fakeregfile_64x64`` (1R1W, two 32-word buffers), response
       buffer of 10 words, BF16 subtract, square, adder tree, two interleaved
       FP32 accumulators on a two-stage adder, segment combine, checkpoint
       compare
   * - scheduler
     - reads the candidate queue, prefetches the next candidate for each lane,
       issues one crossbar request per cycle, counts queue credits and
       response-buffer space, cancels the unissued words of an aborted
       candidate
   * - candidate queue
     - ``fakeram7_256x32``, 256 entries of two indices; entries 0 to 127 serve
       query buffer 0 and 128 to 255 query buffer 1
   * - tracker
     - two sets (one per query buffer) of best and second-best (distance,
       index), two updates per cycle
   * - bank
     - four ``fakeram_256x128``, read by the crossbar target port, written
       from the write bus
   * - write-bus unit
     - query words into every lane's query SRAM, candidates into the queue,
       store words into the bank
   * - result unit
     - two 64-bit result beats per query

Sizing
~~~~~~

The requirements plan a tile at about 23,000 cells and allow one or two
lanes after trial synthesis. We synthesized the tile with both settings in
the project's own synthesis stage (ASAP7, LVT first, SS corner), and one lane
comes much nearer the plan, so ``LANES`` is 1.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Tile cells
     - Flip-flops
     - Macros a tile
     - Sustained rate (dimensions per cycle)
   * - 2
     - 47,607
     - 7,550
     - 7
     - 35.92
   * - 1
     - 27,650
     - 4,851
     - 6
     - 27.45

A lane is about 15,500 to 18,000 cells. Its 10-word response buffer alone is
about 6,000 (1,280 flops and their enables), and the six FP32 adders, four
subtractions and four squares about 7,600. With one lane a tile holds six
macros, 48 in the die instead of the 56 planned for two lanes, and the peak
rate is 32 dimensions per cycle. The rates come from the bench's workload run
at each setting (the sizing run in the run records).

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - query word (64 bits) from the query SRAM, candidate half-word from the
       response buffer
   * - L1, L2
     - four BF16 subtractions with rounding (near and far paths)
   * - L3
     - four exact squares
   * - L4, L5
     - ``s0 + s1`` and ``s2 + s3``
   * - L6, L7
     - beat sum
   * - L8, L9
     - accumulate into the accumulator of the beat's parity (two-stage adder,
       loop of two cycles)
   * - C0 to C3
     - segment sum, then running total, on one shared two-stage adder
   * - C4
     - compare with the second-best, registered abort

Every FP32 addition and the BF16 subtraction take two stages. A one-stage
FP32 adder of non-negative operands missed 1.25 ns by about 195 ps at the
slow corner in RVT cells, and the one-stage subtraction by about 650 ps, so
we split both. The deeper pipeline only moves an abort later, which costs
crossbar bandwidth but no lane time, because the next candidate's words
follow in the same request stream.

A valid bit and the candidate's tag travel with each beat from L0 to C4. The
tag is the lane, a 2-bit sequence number and the query buffer. An abort names
its candidate, so the scheduler cancels only that candidate's unissued words
and the lane drops only that candidate's beats. A lane compares against the
tracker set of its candidate's query buffer.

Every candidate retires exactly once: at its final compare, or, if it was
abandoned, once all its issued words have returned and been dropped. A query's
result is read out, and its tracker set cleared, when the number of retired
candidates equals the query's count.

Crossbar
--------

The crossbar sits in the spine at the die's centre, between tile rows 1 and
2. Each lane has a four-entry request queue at the centre, returned by
``xi_credit``. One arbiter per bank grants one request per cycle, round robin,
and each tile receives at most one grant per cycle. After a grant the path has
a fixed length, so each lane's responses return in its request order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - tile initiator output flop (``xi_req_*``)
   * - 1
     - centre request queue
   * - 2
     - granted request, steered to the target
   * - 3
     - target tile input flop (``xt_req_*``)
   * - 4
     - SRAM samples the address
   * - 5
     - target tile output flop (``xt_rsp_data``, after the 4:1 bank mux)
   * - 6
     - centre data register
   * - 7
     - centre switch output (8:1 by the delayed grant)
   * - 8
     - initiator tile input flop (``xi_rsp_*``)
   * - 9
     - lane data register

Every bank, the own tile's included, takes the same path, so an uncontended
read returns in 9 cycles for all eight banks. A store write never meets a
crossbar read, because a load is accepted only when no query is in flight,
so the bank writes each store word in the cycle it arrives. The bank's own
assertion checks this in every bench run.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Station
     - Content
   * - north band
     - query dispatch, store loader, write-bus driver, result collector, APB
       and configuration registers, reset synchronizers, through-bus stage 1
   * - row stations 0 to 3
     - write-bus register slice and tile select, result buffers and merge for
       the row's two tiles and the rows below
   * - centre
     - crossbar, through-bus stage 2
   * - south
     - through-bus stage 3, scan ports

Dispatch reserves, at a query's header, a tile with a free query buffer
(round robin over the tiles), then streams the packet's beats to it through a
short buffer as the tile's credits allow. The last beat commits the query, or
discards it if the packet is malformed. A count of 0, or over 256, reserves no
tile, and the north station makes the result itself. The north station counts
each tile's free query buffers, two at reset, down at dispatch and up when the
query's last result beat reaches the collector.

The write bus runs down the spine through the four row stations, one register
slice each, and each station presents it to its two tiles with a per-tile
valid. Results run north through the row stations, each merging its two
tiles with the rows below, in turn, whole packets at a time.

The through-bus has exactly three flops per bit: stage 1 near the north edge,
stage 2 at the centre and stage 3 near the south edge. It has no reset. The
data registers load only when ``valid`` is set, behind a clock gate.

Floorplan
---------

The outline is fixed at RTL freeze from the tile's synthesized area with
its scan flops. A tile holds 3,762 um2 of cells, 6,203 um2 of macros and
about 114 um2 of taps, so at 54% utilization its core is about 18,670 um2.
The four bank SRAMs (16.72 x 84 um each, all pins on one side edge) stand in
a row along the north edge with a 10 um channel in front of each pin edge,
which takes about 107 um of the width, so the tile core is 120.312 um wide
and 155.250 um tall, inside a 1.08 um margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - tile
     - 122.472 x 157.410 um, signal pins on the edge facing the spine (M4),
       supply pins on M6
   * - spine
     - 70 um
   * - channels between tiles
     - 6 um (at most 10)
   * - north band
     - about 20 um across the die, for the interface logic and its pins
   * - die
     - 329.130 x 689.850 um (227,050 um2), about twice as tall as wide
   * - west tiles 0 to 3
     - R0, north to south
   * - east tiles 4 to 7
     - MY, so their pins face west and keep the north-south order

Inside the tile, the bank channels and the strip between the last bank and
the tile's east edge carry no cells: every wire of a bank runs down its
channel to the logic south of the row. Each bank pin is buffered at the
mouth of its channel, so that nets shared by several banks (write data,
address) branch south of the row instead of crossing an SRAM on M2 or M4,
which the SRAMs block. The tile's pins follow from this. The write bus and
the crossbar target port sit on the east edge just south of the bank row,
the results and the crossbar responses at the north end, and the crossbar
requests at the south end. Lane 0's query SRAM and the candidate queue sit in
the south-west corner, 12 um apart. Every SRAM is moved by less than one
track so that its pins are centred on the M4 tracks, since the router reaches
pins half a track off the grid only through vias.

The die width is two tiles, two channels and the spine, and its height four
tiles, three channels, the north band and a south band for the through-bus
stage 3 and the scan ports. A crossbar hop from tile 0's northernmost pin to
the far side of the spine is about 360 um, which a repeated wire on M5 or M7
covers in one cycle (the tile's port budget note).

Clocking
--------

``clk`` enters at the north edge above the spine. The top builds its own
trunk for the tiles (``flow/trunk.tcl``) and leaves its own registers to the
stock tree builder:

- Before the tree is built, the eight tiles' ``clk`` pins are taken off the
  clock net, so that the builder sees only the top's registers and clock
  gates.
- After it, a chain of BUFx12f repeaters runs down the middle of the spine
  from the clock port, one every 60 um (``TRUNK_STEP``), and a BUFx8 tap sits
  beside each tile's ``clk`` pin; each repeater drives the taps within half a
  step of it and the next repeater.
- Each tile's pin must be fed earlier than the spine registers that face it
  (those that its pins reach through logic only) by the tile's boundary
  insertion delay: the mean late clock arrival at the tile's own boundary
  registers, which the tile's abstract stage writes beside each timing view
  (``fme_tile_CORNER.latency``). The timing model's own clock-tree path is
  not used for this, because it is the latest sink inside the tile (an SRAM
  clock or a gated branch), about 120 ps later than the boundary registers.
- Delay buffers go ahead of the register tree's root until no tile needs its
  clock earlier than the trunk can bring it, then ahead of each tap until
  each tile's gap is within half a delay step (about 9 ps) at the slow corner.

The stock builder cannot do this: it ignores ``set_clock_latency``, and
with the tiles as sinks it balanced them against their model's latest clock
path, which put the spine registers about 320 ps after the tiles' own
registers (first full pass). The 30 ps limit between a tile's boundary
registers and the spine registers that face them is checked in flat timing
at both corners. The SRAM clock pins hang on the register tree. ``pclk`` has
its own small tree in the north band. In scan shift both clocks run at 10 ns
through the same trees, and every clock gate is forced on by ``test_mode``.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` in the SDC), so the long trunk does not eat into them.

Verification
------------

The top-level testbench (``tb/fme_tb.sv``) drives ``fme_top`` from command,
stimulus and expected-result files that ``tests/gen_cases.py`` writes into
``tests/cases``, with every result computed by the reference model. It checks
each result beat against the model, the stream and APB protocols, the
ordering rules and the reset behaviour of the interface specification, and
the through-bus latency. Its runs are listed in ``design.json``, and the
tile's sign-off runs the same bench with the tile under test as
``u_tile_0``.

The reset rules of the requirements are covered by these runs. Every
``rst_n`` pulse lasts the minimum of 24 ``clk`` cycles and every
``preset_n`` pulse the minimum of 4 ``pclk`` cycles, except for one long core
reset in ``reset_core`` during which APB accesses run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run and what it does
   * - ``rst_n`` alone in mid-traffic
     - ``reset_core``: three rounds of queries and loads under back-pressure,
       a load and a query cut at several beats, a result cut between its
       beats. ``thru``: during through-bus traffic.
   * - ``preset_n`` alone in mid-traffic
     - ``reset_apb``: four rounds of queries and loads under back-pressure
       after one to three ``CTRL`` writes, a result held between its beats
       across the reset. ``thru``: during through-bus traffic.
   * - an access in the first cycle after ``rst_n`` ends
     - ``reset_core``: a load, a query header, both, and an APB read, offered
       0 to 5 cycles after ``rst_n`` rises.
   * - an access in the first cycle after ``preset_n`` ends
     - ``reset_apb``: the ``CTRL`` access queued behind every pulse starts
       in the first ``pclk`` cycle after ``preset_n`` rises, a read and a
       write of ``CTRL`` are held through the reset, and a query header and
       a load are offered 0 to 3 cycles after it.
   * - both resets together at their minimum length
     - ``reset_both``: both pulses started together in two rounds of traffic
       and in the sweep below.
   * - from a random start state
     - ``reset_core``, ``reset_apb`` and ``reset_both`` drive random values
       on the stream and APB inputs for 300 to 400 cycles before the first
       reset. The
       gate-level runs of sign-off repeat every run from random register
       states and from all ones.
   * - in each cycle of a configuration transfer after a ``CTRL`` write
     - ``rst_n`` in ``reset_core`` and ``preset_n`` in ``reset_apb``, at
       every ``clk`` offset from 0 to 43 and 0 to 47 after the write.
   * - in each cycle of the configuration transfer and the snapshots that
       start when a core reset ends
     - ``rst_n`` in ``reset_core``, ``preset_n`` in ``reset_apb`` and both in
       ``reset_both``, at every ``clk`` offset from 0 to 47 after the end of
       a core reset, each followed by a query and, every sixth offset, a
       check of the counters.
