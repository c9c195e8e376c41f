Integration notes
=================

Grus-FME is delivered as one hardened block, ``fme_top`` (329.562 x
690.930 um), which holds eight copies of the hardened tile ``fme_tile``
(122.688 x 157.680 um) in two columns around a north-south spine. The chip
places and times ``fme_top`` as a macro. The ports and their behaviour are in
the interface specification, and the tile's port budgets in the tile port
budget note.

The design is not signed off. Figures below come from the fourth full pass
unless a row says otherwise: its layouts, its sign-off runs and its flat
timing run. Places for figures of the final run are marked *final run* and
are filled in when that run has been signed off.

Views
-----

``make handoff`` collects the views into ``build/handoff/``, one folder a
level, and writes ``build/handoff/manifest.json``. The manifest gives each
file's sha256, the command and run that made it, and whether a figure in it
rests on the typical-only SRAM views. It fails when a file differs from its
source, when a sign-off run judged another layout than the one handed off,
or when a file is missing or unaccounted for.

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
       M9 at the top.
   * - ``LEVEL_CORNER.lib`` (slow, typical, fast)
     - ``write_timing_model``, one corner a session, from an SDC without a
       driving cell or derate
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
between (``scripts/sram_reach.tcl``, 6 macros in the tile and 48 in the
whole design). So no arc of the timing views passes through the SRAMs'
typical-only views, and the manifest marks no file as an estimate on that
count. The SRAMs do set internal paths, which the tile's and the top's
sign-off time with 10% derates.

Read into a fresh OpenSTA session with the handed-off netlist and slow SPEF,
the func SDCs give the sign-off figures at SS: tile setup +176.7 ps and hold
+26.8 ps, top setup +13.3 ps and hold -28.2 ps.

Pins
----

Signal pins of the top are on M5 at the north and south edges, spread evenly
over the tracks of each span, bit 0 of each bus at its west end. The supply
pins are the M9 straps of ``VDD`` and ``VSS`` over the whole die.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Span (um from west)
     - Ports, west to east
   * - north
     - 2.3 to 128.5
     - query stream (``qry_tvalid``, ``qry_tready``, ``qry_tlast``,
       ``qry_tdata``), load stream (``ld_*`` in the same order)
   * - north
     - 129.9 to 199.6
     - ``thru_in_valid``, ``thru_in_data[142:0]``, ``clk``, ``rst_n``,
       ``thru_in_data[287:143]``, over the spine
   * - north
     - 201.2 to 327.1
     - result stream (``res_tvalid``, ``res_tready``, ``res_tlast``,
       ``res_tdata``), ``pclk``, ``preset_n``, APB (``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``)
   * - south
     - 2.8 to 127.9
     - ``test_mode``, ``scan_en``, ``scan_in[73:0]``
   * - south
     - 129.9 to 199.6
     - ``thru_out_valid``, ``thru_out_data``, over the spine
   * - south
     - 201.6 to 326.7
     - ``scan_out[73:0]``

Inside the top, each tile has its signal pins on M4 along the edge that faces
the spine (east for ``u_tile_0`` to ``u_tile_3``, west for the mirrored
``u_tile_4`` to ``u_tile_7``) and its supply pins on M6. From north to
south, bit 0 of each bus first: results (``rs_credit``, ``rs_valid``,
``rs_last``, ``rs_data``), crossbar responses (``xi_rsp_valid``,
``xi_rsp_lane``, ``xi_rsp_data``), ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``, crossbar target (``xt_req_valid``,
``xt_req_addr``, ``xt_rsp_data``), write bus (``wr_valid``, ``wr_kind``,
``wr_addr``, ``wr_data``, ``wr_credit``) and crossbar requests
(``xi_req_valid``, ``xi_req_lane``, ``xi_req_bank``, ``xi_req_addr``,
``xi_credit``). The fourth pass's tile still had ``xt_hold`` between
``xt_rsp_data`` and ``xt_req_addr``; the current RTL has no such port.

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
sink with the top's insertion delay: the top's port budgets count from the
mean clock arrival at its registers, so the chip's registers that talk to
the top should be clocked at that mean.

.. list-table::
   :header-rows: 1

   * - Insertion delay, ps
     - SS
     - TT
     - FF
     - Final run
   * - tile, mean late arrival at its 489 boundary registers
     - 252.6
     - 199.5
     - 169.5
     - *final run*
   * - top, mean late arrival at its own 7,404 registers on ``clk``
     - 599.0
     - 461.4
     - 383.1
     - *final run*
   * - whole design, mean arrival at all 46,220 registers in flat timing
     - 668.7
     -
     - 421.1
     - *final run*

The top's sign-off gives 617.9 ps for its own registers at SS
(``clock_latency_ns``, midway between early and late arrival). Its clock
tree is not closed: the port skew at SS is 88.6 ps against 62.5 ps, and the
clock slew at TT is 237.9 ps on 111 pins against 60 ps.

Resets
------

``rst_n`` and ``preset_n`` are asynchronous at the pins and enter two-flop
synchronizers. The interface specification gives their minimum low times,
16 ``clk`` cycles and 4 ``pclk`` cycles, and both clocks must run while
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
chain. The scan shift simulation of the fourth pass passes all 74 chains.

Power
-----

``VDD`` and ``VSS`` are the top's M9 straps. The IR-drop figures assume one
bump a rail every 50 um in both axes, centred in the die, with the ``VSS``
bumps half a pitch north of the ``VDD`` bumps and 3.2 um west, the step
between the two nets' straps. Each bump's 16 um pad feeds the M9 straps of
its net that lie wholly under it, at four points each, which gives both rails
91 bumps and 468 feed points (``scripts/bump_sources.py``). A chip whose bumps
sit otherwise must rerun the drop.

The 3% static drop of each rail is shared, 1% within a tile and 2% at the
top, because the two drops add at a tile's cells. The top's analysis holds
each tile as its abstract, so its figure is the drop on the top's own grid at
the tiles' supply pins, and the tile's own drop is added to it. The SRAM
power figures behind the drop (4 mW for a 256x128, 1.2 mW for a 256x32,
1.5 mW for a 64x64) are estimates.

The fourth pass was signed off with an earlier plan that gave ``VSS`` 84
bumps against 98 for ``VDD``. The plan above, checked on the same database,
gives the figures of the fourth column, which the next full run is to
confirm.

.. list-table::
   :header-rows: 1

   * - Static drop
     - Share
     - Fourth pass, earlier plan
     - Fourth pass, present plan
     - Final run
   * - tile
     - 1%
     - 0.899%
     - 0.899%
     - *final run*
   * - top, ``VDD``
     - 2%
     - 1.43%
     - 1.64%
     - *final run*
   * - top, ``VSS``
     - 2%
     - 2.12% (misses)
     - 1.61%
     - *final run*
   * - tile and top, ``VDD``
     - 3%
     - 2.33%
     - 2.54%
     - *final run*
   * - tile and top, ``VSS``
     - 3%
     - 2.97%
     - 2.46%
     - *final run*

Through-bus
-----------

The image signal processor's 288-bit stream passes from ``thru_in_*`` at the
north edge to ``thru_out_*`` at the south through exactly three ``clk`` flop
stages. Its ports are budgeted 560 ps of input delay and 690 ps of output
delay (0 ps at least), against the mean clock arrival at the top's
registers. The table gives the worst slack over the 289 bits of each side in
func mode, in ps, timed two ways on the fourth pass: with the budgets counted
from the top's own registers, as the top's sign-off and the handed-off SDC
count them (the tiles by their views), and in flat timing, which counts them
from every register, the tiles' included.

.. list-table::
   :header-rows: 1

   * - Check
     - Top's registers, SS / FF
     - Flat, SS / FF
     - Final run
   * - ``thru_in_*`` setup
     - 38.1 / 281.7
     - -13.5 / 249.5
     - *final run*
   * - ``thru_in_*`` hold
     - 55.2 / 27.4
     - 105.5 / 55.8
     - *final run*
   * - ``thru_out_*`` setup
     - 199.2 / 330.3
     - 250.9 / 362.5
     - *final run*
   * - ``thru_out_*`` hold
     - 49.7 / 26.3
     - -0.6 / -2.2
     - *final run*

The worst setup path runs from ``thru_in_valid`` to the enable of the first
stage's clock gate, and the worst output hold path ends at
``thru_out_data[109]``. Flat timing's reference register is clocked at
713.5 ps at SS, where the top's registers average 617.9 ps, and the clock
gate, clocked at 450.4 ps with 92.7 ps of setup, then misses by 13.5 ps. The
chip should time these ports against the top's own registers, as the
handed-off SDC does.

Port budgets
------------

The top's ports carry the specification's budgets, against the mean clock
arrival at its registers: query and load inputs 500 ps, result outputs
600 ps, APB inputs and outputs 4.5 ns on ``pclk``, and the through-bus as
above. The minimum delays are 0 ps. The scan ports take the stream budgets in
scan shift and 100 ps in func mode, where they carry no traffic. The tile's
budgets, and how they fare in each of the eight placements, are in the tile
port budget note.

The tile's view against flat timing
-----------------------------------

The top is signed off with each tile by its timing view, so ``make
compare-views`` times the top both ways and compares them at every tile pin
of the best and the worst placement (by the flat run's budget margins). It
fails where the view is more optimistic about hold than the tile's 10 ps
hold margin covers. On the fourth pass it fails:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Arc of the view
     - Worst optimism, ps (SS / FF)
     - Cause, as far as it was traced
   * - setup
     - 190.6 / 123.6
     - Traced on ``u_tile_0/xt_req_valid``: a 674 ps slew at the pin slows
       the tile's first cell to 129.5 ps. The view's scalar arc was written
       with a sharp edge at the pin.
   * - hold
     - 18.7 / 24.7
     - Not traced path by path. The view's check arcs hold the tile's clock
       latency without the 5% derate that flat timing applies to it.
   * - clock to output, late
     - 22.0 / 33.8
     - Not traced.
   * - clock to output, early
     - 33.7 / 17.5
     - ``write_timing_model`` writes the late arrival into the early arc as
       well, so the early arrival at the tile's outputs is overstated.

The chip need not time inside ``fme_top``, but any flow that times the top
against the tile views should add these figures to its hold margin at the
tile pins, or time the top flat as ``make flat-timing`` does.

Size
----

The tiles were built with one lane each (``LANES`` = 1), which the
architecture allows, against the two of the first estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Fourth pass (sign-off)
     - Final run
   * - SRAMs and register files
     - 7 a tile, 56 in all
     - 6 a tile (four 256x128 bank SRAMs, one 256x32 queue, one 64x64
       query register file), 48 in all
     - *final run*
   * - tile cells
     - about 23,000
     - 27,940 at synthesis, 32,010 placed
     - *final run*
   * - top cells of its own
     - about 16,000
     - 28,140 at synthesis, 51,726 placed
     - *final run*
   * - cells in all
     - about 200,000
     - 231,179
     - *final run*

What was not checked
--------------------

- The views were not read by a chip-level flow. The LEF abstracts were not
  routed against, and the GDS was checked only by sign-off at each level and
  by the merge check above.
- The top's timing view was not compared with flat timing, only the tile's.
  Nor were the typical views, since flat timing runs at SS and FF only.
- The timing views are written in func mode. Scan shift at 10 ns was timed
  by sign-off and flat timing, not through the views.
- The handed-off SDCs were read back in func mode only.
- No IR drop was run with the chip's own bumps, and none dynamically.
- The SRAM cells are empty in the GDS, and their timing and power come from
  the kit's typical-only views and the estimates above.
