Integration notes
=================

Grus-FME is delivered as one hardened block, ``fme_top`` (329.130 x
689.850 um), which holds eight copies of the hardened tile ``fme_tile``
(122.472 x 157.410 um) in two columns around a north-south spine. The chip
places and times ``fme_top`` as a macro. The ports and their behaviour are in
the *Grus-FME interface specification*, and the tile's port budgets in
*Tile port budgets*.

Figures below come from the rebuild run, in which both levels were built
from an empty build folder at commit ``27df97f``: its layouts, the ``signoff
run --record`` of each level, its flat timing run, ``make compare-views``
and ``make handoff`` on its layouts. Sizes are those of the handed-off LEF.

Status
------

Both levels pass sign-off: the tile with 28 checks (``SIGNOFF PASS``) and
the top with 29, each also with ``--release``. Three of the project's own
checks fail, so the design is not signed off as a whole. Each of them
stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rebuild run
   * - flat timing
     - Hold met (+0.2 ps at FF). Setup -33.1 ps at SS in func on one
       endpoint, from the top's ``scan_in[6]`` to a scan input inside
       ``u_tile_0``, which the top's sign-off reads as +23.3 ps through the
       tile's view. 89 of 1,344 tile port budget records miss, and the
       boundary skew is 36.5 to 81.5 ps against 30 ps.
   * - views against flat timing
     - The tile's early arcs are optimistic by more than its 10 ps hold
       margin (see below).
   * - clock wire resistance
     - 17 tile and 106 top clock nets over 1 kOhm from driver to farthest
       load. Sign-off's clock slew passes at both levels.

Views
-----

``make handoff`` collects the views into ``build/handoff/``, one folder a
level, and writes ``build/handoff/manifest.json``. The manifest gives each
file's sha256, the command and run that made it, and whether a figure in it
rests on the typical-only SRAM views. It fails when a file differs from its
source, when a sign-off run judged another layout than the one handed off,
or when a file is missing or unaccounted for. On the rebuild run it ended
``HANDOFF MANIFEST PASS`` with no problem listed, for the run it names
``rebuild``, and it records both levels' sign-off as ``PASS``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Made by
     - Notes
   * - ``LEVEL.gds``
     - the final stage of the level (``flow/gds.sh``)
     - The top's copy is handed off only after ``scripts/gds_merged.py``
       has found each of its eight ``fme_tile`` cells equal to the tile's
       own GDS (shapes by layer, child cells, extent). The kit has no layout
       for its SRAM models, so their cells are empty at both levels.
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` (tile:
       ``flow/abstract.tcl``, top: ``flow/top_abstract.tcl``)
     - Every occupied layer is one obstruction over the whole block, M1 to
       M6 in the tile and M1 to M9 at the top.
   * - ``LEVEL_CORNER.lib`` (slow, typical, fast)
     - ``write_timing_model``, one corner a session, from an SDC without a
       driving cell or derate; for the tile, ``flow/view_margins.py`` then
       adds the tile's own derates to the check arcs and lowers each
       clock-to-output table to the earliest arrival (not yet in the
       layouts of record)
     - The top's view is written with each tile by its own view at the same
       corner, and with ``test_mode`` held low. Setup and hold arcs are
       scalar, and no input has a slew limit.
   * - ``LEVEL_CORNER.latency``
     - the same sessions
     - Mean late clock arrival in ps: at the tile's boundary registers (the
       figure the top's trunk uses), and at the top's own registers.
   * - ``LEVEL.v``
     - sign-off's export of the final layout
     - Physical-only cells (taps, fillers) left out. Its names match the
       SPEF.
   * - ``LEVEL_CORNER.spef``
     - sign-off's extraction
     - ASAP7 has one rule set, so the three corners hold the same
       extraction. A tile's SPEF is read with ``-path`` for each copy.
   * - ``LEVEL_MODE.sdc`` (func, shift)
     - ``scripts/handoff_sdc.tcl``
     - The level's constraints read against its routed layout at both
       corners and written out whole, so they stand without the procedures
       they source. Port budgets count from the register that lies nearest
       the mean clock arrival at both corners.

No port of either level reaches an SRAM or register file without a register
between (``scripts/sram_reach.tcl`` on the rebuild run: 6 macros in the tile
and 48 in the whole design, 0 ports reach one). So no arc of the timing
views passes through the SRAMs' typical-only views, and the manifest marks
no file as an estimate on that count. The SRAMs do set internal paths, which
the tile's and the top's sign-off time with 10% derates.

Pins
----

Signal pins of the top are on M5 at the north and south edges, spread evenly
over the tracks of each span, bit 0 of each bus at its west end. The spans
below give the first and last pin centre. The supply pins are the M9 straps
of ``VDD`` and ``VSS`` over the whole die.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Span (um from west)
     - Ports, west to east
   * - north
     - 2.3 to 128.3
     - query stream (``qry_tvalid``, ``qry_tready``, ``qry_tlast``,
       ``qry_tdata``), load stream (``ld_*`` in the same order)
   * - north
     - 129.7 to 199.5
     - ``thru_in_valid``, ``thru_in_data[142:0]``, ``clk``, ``rst_n``,
       ``thru_in_data[287:143]``, over the spine
   * - north
     - 201.0 to 326.7
     - result stream (``res_tvalid``, ``res_tready``, ``res_tlast``,
       ``res_tdata``), ``pclk``, ``preset_n``, APB (``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``)
   * - south
     - 2.8 to 127.7
     - ``test_mode``, ``scan_en``, ``scan_in[73:0]``
   * - south
     - 129.7 to 199.5
     - ``thru_out_valid``, ``thru_out_data``, over the spine
   * - south
     - 201.4 to 326.3
     - ``scan_out[73:0]``

Inside the top, each tile has its 515 signal pins on M4 along the edge that
faces the spine (east for ``u_tile_0`` to ``u_tile_3``, west for the mirrored
``u_tile_4`` to ``u_tile_7``), from 2.2 to 155.2 um above the tile's south
edge, and its supply pins on M6. From north to south, bit 0 of each bus
first: results (``rs_credit``, ``rs_valid``, ``rs_last``, ``rs_data``),
crossbar responses (``xi_rsp_valid``, ``xi_rsp_lane``, ``xi_rsp_data``),
``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
crossbar target (``xt_req_valid``, ``xt_req_addr``, ``xt_rsp_data``), write
bus (``wr_valid``, ``wr_kind``, ``wr_addr``, ``wr_data``, ``wr_credit``)
and crossbar requests (``xi_req_valid``, ``xi_req_lane``, ``xi_req_bank``,
``xi_req_addr``, ``xi_credit``).

Clocks
------

``clk`` (1.25 ns) and ``pclk`` (10 ns) are asynchronous to each other and
enter at the north edge. Every crossing between them goes through a two-flop
synchronizer or is held data qualified by one, and is bounded in the SDC by
``set_max_delay -ignore_clock_latency`` of one core period with the hold
check removed. In scan shift both clocks run at 10 ns. The timing of both
levels assumes 40 ps of setup and 8 ps of hold uncertainty, and 5% early and
late derates on cells and nets (10% on the SRAMs).

The top runs its own trunk down the spine from ``clk``. Each tile's ``clk``
pin is fed earlier than the spine registers that face it by the tile's
insertion delay, so the tile's boundary registers and those spine registers
are clocked together. The chip in turn must treat ``fme_top`` as a clock
sink with the top's insertion delay. The top's port budgets count from the
mean clock arrival at its own registers, so the chip's registers that talk
to the top should be clocked at that mean, which is the latency the top
expects at its ``clk`` port.

.. list-table::
   :header-rows: 1

   * - Insertion delay, ps
     - SS
     - TT
     - FF
   * - tile, mean late arrival at its 488 boundary registers (its
       ``.latency`` views)
     - 233.5
     - 178.2
     - 146.4
   * - tile, sign-off's mean arrival at its registers, midway between early
       and late
     - 275.1
     - 200.9
     - 159.4
   * - top, mean late arrival at its own 7,396 registers on ``clk`` (its
       ``.latency`` views)
     - 569.5
     - 433.6
     - 357.1
   * - top, sign-off's mean arrival at the same registers, midway between
       early and late
     - 588.9
     - 445.8
     - 365.0

The ``.latency`` files go with the ``.lib`` views, since both come from the
same session without derates. Sign-off counts the top's port budgets from
the register nearest that mean. The 19.4 ps between the two top figures at
SS was not traced.

The top's clock tree passes sign-off. Its port skew is 62.4 ps at SS
against 62.5 ps, and the clock slew at TT is 54.1 ps against 60 ps on all
7,540 register clock pins. The alignment of the tiles' boundary registers
with the spine registers facing them does not hold after routing, though.
Flat timing measures 36.5 to 81.5 ps of boundary skew against the 30 ps
that the tile budgets rest on (49.9 to 81.5 ps at SS, 36.5 to 46.8 ps at
FF). The worst pairs are crossbar response registers in the spine and the
lane registers of ``u_tile_0`` and ``u_tile_1`` that capture them.

Resets
------

``rst_n`` and ``preset_n`` are asynchronous at the pins and enter two-flop
synchronizers. The interface specification gives their minimum low times,
24 ``clk`` cycles and 4 ``pclk`` cycles, and both clocks must run while
either is low. The SDC bounds both pins to one core period without a hold
check, and holds them inactive in scan shift, where ``test_mode`` bypasses
the synchronizers. The through-bus has no reset.

Test
----

``test_mode`` and ``scan_en`` must be low in functional use. In test mode
every clock gate is forced on and the reset synchronizers are bypassed by the
pins. ``scan_in`` and ``scan_out`` carry 74 chains of at most 1,000 flops,
each of one clock: bits 0 to 63 the tiles' chains (tile ``t`` chain ``m`` at
bit ``8t+m``), 64 to 72 the top's core-clock chains and 73 its APB-clock
chain. The scan shift simulation of the rebuild run passes all 74 chains of
the top and the 8 chains of the tile.

Power
-----

``VDD`` and ``VSS`` are the top's M9 straps. The IR-drop figures assume one
bump a rail every 50 um in both axes, centred in the die, with the ``VSS``
bumps half a pitch north of the ``VDD`` bumps and 3.2 um west, the step
between the two nets' straps. Each bump's 16 um pad feeds the M9 straps of
its net that lie wholly under it, at four points each, which gives both rails
91 bumps and 468 feed points (``scripts/bump_sources.py``). The fifth full pass
was the first run with this plan, and the rebuild run gives the same drops. A chip whose bumps sit otherwise must
rerun the drop.

The 3% static drop of each rail is split, 1% within a tile and 2% at the
top, because the two drops add at a tile's cells. The top's analysis holds
each tile as its abstract, so its figure is the drop on the top's own grid at
the tiles' supply pins, and the tile's own drop is added to it. The SRAM
power figures behind the drop (4 mW for a 256x128, 1.2 mW for a 256x32,
1.5 mW for a 64x64) are estimates, so the drops are estimates too.

.. list-table::
   :header-rows: 1

   * - Static drop, rebuild run
     - Share
     - ``VDD``
     - ``VSS``
   * - tile (worst at lane 0's query register file)
     - 1%
     - 0.899%
     - 0.847%
   * - top (worst at ``u_tile_4`` for ``VDD``, ``u_tile_3`` for ``VSS``)
     - 2%
     - 1.818%
     - 1.578%
   * - tile and top
     - 3%
     - 2.717%
     - 2.425%

Sign-off puts the design's power at 361.9 mW at TT on the bench's sustained
workload, with each tile counted at the 43.0 mW of its own run.

Through-bus
-----------

The image signal processor's 288-bit stream passes from ``thru_in_*`` at the
north edge to ``thru_out_*`` at the south through exactly three ``clk`` flop
stages. Its ports are budgeted 560 ps of input delay and 690 ps of output
delay (0 ps at least), against the mean clock arrival at the top's
registers. The table gives the worst slack over each side in func mode, in
ps, from the top's sign-off of the rebuild run, which counts the budgets
from the top's own registers as the handed-off SDC does.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - ``thru_in_*`` setup
     - 7.5
     - 219.8
   * - ``thru_in_*`` hold
     - 115.8
     - 62.5
   * - ``thru_out_*`` setup
     - 224.0
     - 291.9
   * - ``thru_out_*`` hold
     - 45.1
     - 29.3

The worst setup path runs from ``thru_in_data[48]`` into the first stage
(``u_thru_1``) at SS, and the worst output hold path ends at
``thru_out_data[176]``. Flat timing, which also counts from the top's own
registers, gives the same worst top-level setup path at 7.5 ps (SS) and
219.8 ps (FF). It reports only the worst path of each kind, so it has no
separate figure for the other three rows. The chip should time these ports
against the top's own registers, as the handed-off SDC does.

Port budgets
------------

The top's ports carry the specification's budgets, against the mean clock
arrival at its registers: query and load inputs 500 ps, result outputs
600 ps, APB inputs and outputs 4.5 ns on ``pclk``, and the through-bus as
above. The minimum delays are 0 ps. The scan ports take the stream budgets in
scan shift and 100 ps in func mode, where they carry no traffic. The worst
slack of each interface in the top's sign-off of the rebuild run, func
mode, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input setup, SS / FF
     - Input hold, SS / FF
     - Output setup, SS / FF
     - Output hold, SS / FF
   * - query stream
     - 131.5 / 418.4
     - 85.6 / 23.0
     - 400.4 / 482.1
     - 164.4 / 99.4
   * - load stream
     - 181.5 / 447.5
     - 86.9 / 19.5
     - 413.5 / 498.3
     - 151.5 / 84.3
   * - result stream
     - 68.2 / 404.2
     - 117.3 / 27.3
     - 362.6 / 480.5
     - 118.2 / 62.9
   * - APB (``pclk``)
     - 4,991.5 / 5,227.4
     - 69.6 / 24.7
     - 5,234.4 / 5,346.6
     - 125.5 / 61.1
   * - scan (100 ps in func mode)
     - 23.3 / 375.6
     - 92.7 / 44.3
     - 26.5 / 454.4
     - 320.4 / 184.8

Every port meets its budget. The tightest scan figures are ``scan_in[6]``
into ``u_tile_0`` and ``u_tile_4/scan_out[0]`` to ``scan_out[32]``. In scan
shift the scan ports keep 4,823.1 ps (inputs) and 4,609.1 ps (outputs) of
setup at SS. ``rst_n`` and ``preset_n`` are bounded by their maximum delay
alone and keep 883.8 ps and 1,186.8 ps at SS.

The tile's budgets, and how they fare in each of the eight placements, are
in *Tile port budgets*, section Measured in the eight placements. In the
rebuild run 89 of the 1,344 records judged there miss. 43 are scan links,
which cross the die (up to 830.1 ps in shift at SS), 4 are the setup of
``xi_req_valid`` (up to 172.8 ps) and 42 are hold windows of the write bus,
result and crossbar ports (up to 27.4 ps).

The tile's view against flat timing
-----------------------------------

The top is signed off with each tile by its timing view, so ``make
compare-views`` times the top both ways and compares them at every tile pin
of the best and the worst placement by the flat run's budget margins
(``u_tile_6`` at -23.4 ps and ``u_tile_0`` at -416.2 ps). It fails where the
view is more optimistic about hold than the tile's 10 ps hold margin covers.
In the rebuild run it fails on all eight hold-side rows, so this is an open
failure of the hand-off, not a caveat. The figures are the worst optimism of
the view over the tile's pins, in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 38

   * - Arc of the view
     - ``u_tile_0``, SS / FF
     - ``u_tile_6``, SS / FF
     - Judged
   * - hold
     - 24.3 / 25.2 (``xi_rsp_data[13]``)
     - 32.8 / 30.6 (``xi_rsp_valid``)
     - fails at every corner and placement, against 10 ps
   * - clock to output, early
     - 29.7 / 16.8 (``xi_req_valid``)
     - 26.5 (``xi_req_valid``) / 12.1 (``xi_req_addr[2]``)
     - fails at every corner and placement, against 10 ps
   * - setup
     - 65.0 (``xi_rsp_data[119]``) / 41.4 (``xi_rsp_data[127]``)
     - 68.1 / 40.9 (``wr_data[69]``)
     - not judged
   * - clock to output, late
     - 16.2 / 22.0 (``rs_data[27]``)
     - 8.6 / 13.9 (``scan_out[4]``)
     - not judged

Two causes are known. ``write_timing_model`` fills each arc with the late
arrival, so the early clock-to-output reads late (the cells' pin-capacitance
ranges alone give up to 18 ps of early-late spread at FF). The top also
derates its own delay arcs but not the views' check arcs. The setup and late
clock-to-output optimism was not traced. On the fourth pass an
early view per corner, read with ``read_liberty -min`` on a scratch copy,
brought 7 of the 8 failing rows within the margin. Sign-off's settings have
no key for a block's early library, so it is not in the flow.

The flow now writes the tile's views with both causes stated: the tile's
own derates on every check arc, and each clock-to-output table entry
lowered to the earliest arrival at its load (``flow/view_margins.py``). On
the release tile that leaves input hold 12.1 ps (SS) and 18.6 ps (FF)
optimistic at ``xi_rsp_valid`` and early clock-to-output 1.6 ps, while the
late clock-to-output then reads up to 52.2 ps early
(``runs/view_margin_probe.rst``). The pins left over the margin are at the
tile's north end, where up to 35.8 fF of the tile's own wire lies between
pin and port buffer. The top has not yet been built on these views.

Flat timing, which does not use the views, finds every hold path across a
tile boundary positive (worst 16.9 ps at FF, ``u_tile_2/xt_rsp_data[71]``
into the crossbar). The chip need not time inside ``fme_top``, but any flow
that times the top against the tile views should add the figures above to
its hold margin at the tile pins, or time the top flat as ``make
flat-timing`` does.

Size
----

The tiles were built with one lane each (``LANES`` = 1), which the
architecture allows, against the two of the first estimate. Cell counts are
sign-off's, and "without buffers" leaves out buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Rebuild run
   * - SRAMs and register files
     - 7 a tile, 56 in all
     - 6 a tile (four 256x128 bank SRAMs, one 256x32 queue, one 64x64
       query register file), none in the spine, 48 in all
   * - tile cells
     - about 23,000
     - 27,549 at synthesis, 25,390 without buffers, 31,016 placed
   * - top cells of its own
     - about 16,000
     - 28,145 at synthesis, 25,166 without buffers, 52,720 placed
   * - cells in all
     - about 200,000
     - 228,286 without buffers (25,166 + 8 x 25,390)

What was not checked
--------------------

- The views were not read by a chip-level flow. The LEF abstracts were not
  routed against, and the GDS was checked only by sign-off at each level and
  by the merge check above.
- The handed-off SDCs were not read back into a fresh session with the
  handed-off netlists and SPEF in the rebuild run, so there is no figure showing
  that they reproduce sign-off's slack.
- The top's timing view was not compared with flat timing, only the tile's.
  Nor were the typical views, since flat timing runs at SS and FF only.
- The timing views are written in func mode. Scan shift at 10 ns was timed
  by sign-off and flat timing, not through the views.
- Flat timing gives no through-bus figure apart from the worst top-level
  setup path, which is a ``thru_in`` input.
- No IR drop was run with the chip's own bumps, and none dynamically.
- The SRAM cells are empty in the GDS, and their timing and power come from
  the kit's typical-only views and the estimates above.
- The whole-design mean clock arrival over every register was not measured
  in the rebuild run.
