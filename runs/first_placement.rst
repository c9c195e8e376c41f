First placement of both levels
==============================

Both levels ran through synthesis, floorplan, power grid, global placement,
repair and detailed placement at 1.25 ns (``make tile-place top-place``, 8
threads). The top was placed with the tile's abstract, written from the
placed tile one corner per session.

The tile comes out at 120.15 x 154.44 um, sized to 54% utilization from its
synthesized area (3,383 um2 of cells, 6,203 um2 of macros, about 110 um2 of
taps), and the die at 324.49 x 677.97 um, twice as tall as wide, with the
tiles in two columns around a spine of 70 um. The four bank SRAMs stand in a
row across the tile with a channel for each pin edge, the query SRAM sits by
the lane and the candidate queue by the scheduler. The tile's 516 signal pins
are on its east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - fme_tile
     - fme_top
   * - cells after placement
     - 30,246 (3,809 taps, 856 repair buffers)
     - 50,767 with 8 tile instances (17,732 taps, 6,881 repair buffers)
   * - flip-flops
     - 4,851
     - 7,827 of its own
   * - worst setup slack
     - +246 ps
     - +88 ps on ``clk``
   * - utilization
     - 54%
     - 71% (tiles included)

The first top placement failed its own slack report by far. The APB
registers were timed in 1.25 ns, and ``apb_pready``, which passes through
the reset bypass multiplexer, fell under a 1.25 ns ``set_max_delay`` meant for
the reset pins. Lines from that report::

    apb_pready (output)                  -3250.00 1336.24 -4586.24 (VIOLATED)
    u_apb/ctrl_abort_en$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 1233.64 1588.88 -355.24 (VIOLATED)

With the APB interface constrained on ``pclk`` and only the crossings
between the clocks and the reset pins bounded by ``set_max_delay``, the run
that followed met setup, and its worst ``clk`` endpoint is the north
station's in-flight count::

    u_north/in_flight[4]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 1193.57 1105.11   88.46 (MET)

Not run in this pass: scan stitching, clock tree synthesis, routing, hold,
extraction and every sign-off check after placement. The slack here is from
ideal clocks and estimated wires, and the SRAM views are typical-only, so the
figures are estimates.
