Integration notes
=================

Grus-FME is delivered as one hardened block, ``fme_top``, which contains
eight copies of the hardened tile ``fme_tile``. This page lists what the chip
needs to know to place, connect and time it. The ports and their behaviour
are in the interface specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS of ``fme_top``, tiles merged
     - ``make`` (final stage of the top)
     - ASAP7, signal routing M1 to M7, supply on M8 and M9
   * - LEF abstract of ``fme_top``
     - the top's abstract stage
     - pins on the north and south edges
   * - Liberty timing models
     - the abstract stage, one corner a session
     - slow (SS), typical (TT) and fast (FF); SRAM arcs rest on the kit's
       typical-only fakeram views and are estimates
   * - gate netlist and SPEF
     - the final stage and extraction
     - one per level; a tile's SPEF is read with ``-path`` for each copy
   * - SDC
     - ``constraints/fme_top/func.sdc`` and ``shift.sdc``
     - the port budgets of the specification

Clocks
------

``clk`` (1.25 ns) and ``pclk`` (10 ns) are asynchronous to each other and
enter at the north edge. Every crossing between them goes through a
two-flop synchronizer or is held data qualified by one, and is bounded in the
SDC by ``set_max_delay`` with the hold check removed. In scan shift both
clocks run at 10 ns. The through-bus is timed on ``clk`` only, with 560 ps of
input delay and 690 ps of output delay.

Port budgets count from the mean clock arrival at the registers of each
level, not from the clock pin, as the SDC states with ``at_mean_arrival``.
The top's registers are clocked well after its ``clk`` pin: the trunk that
feeds the tiles runs about 600 um down the spine, and each tile's pin is fed
ahead of the spine registers that face it by the tile's boundary insertion
delay (260.7 ps at the slow corner and 168.7 ps at the fast one, in
``fme_tile_CORNER.latency`` beside the timing views). The insertion delay of
the top's registers at each corner is in the sign-off record
(``runs/signoff.csv``, figure ``clock_latency_ns``) once the top's sign-off
has run; the chip's clock tree balances against that figure.

Resets
------

``rst_n`` and ``preset_n`` are asynchronous at the pins and synchronized
inside, and their minimum low times are 16 ``clk`` and 4 ``pclk`` cycles.
Both clocks must run while a reset is low. The through-bus has no reset.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``clk``, ``rst_n``, ``pclk``, ``preset_n``, the query, load and result
       streams, APB, ``thru_in_*`` (over the spine)
   * - south
     - ``thru_out_*`` (over the spine), ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

Test
----

``test_mode`` and ``scan_en`` must be low in functional use. In test mode
every clock gate is forced on and the reset synchronizers are bypassed by the
pins. The scan chains hold flops of one clock each, at most 1,000 a chain.

Power
-----

The static IR-drop limit of 3% is shared: 1% within a tile and 2% at the
top. The top's grid is fed from M9. The SRAM power figures used for the drop
(4 mW for a 256x128, 1.2 mW for a 256x32, 1.5 mW for a 64x64) are estimates.
