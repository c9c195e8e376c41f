Runs
====

Each row is one run of the flow that decided something. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 40 ps of setup
uncertainty, from the stage's own report. Hold, overflow and DRC are given
once the run reaches clock tree synthesis and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing
     - fme_tile
     - synthesis
     -
     -
     -
     -
     -
     - 9,620 (``LANES`` = 1), 12,299 (``LANES`` = 2)
   * - first placement
     - fme_tile
     - detailed placement
     - +246
     - 0
     - not run
     - not run
     - not run
     - 9,776 cells and macros in a 17,968 core (54%)
   * - first placement
     - fme_top
     - detailed placement
     - +88 (``clk``), +5,058 (``pclk``)
     - 0
     - not run
     - not run
     - not run
     - 153,782 with tiles, in a 217,831 core

   * - second placement
     - fme_tile
     - detailed placement
     - +249
     - 0
     - not run
     - not run
     - not run
     - 9,800 cells and macros (54.4%), SLVT 10.6% of cells
   * - second placement
     - fme_top
     - detailed placement
     - +44 (``clk``)
     - 0
     - not run
     - not run
     - not run
     - 154,202 with tiles, SLVT 0%

   * - first full pass
     - fme_tile
     - detailed route (0 violations; the database was lost to a fill fault and the route rerun)
     - 0
     - 0
     - +10.01
     - 8,807, then 0 after the bank-row fixes
     - 0 router violations
     - 10,660 cells and macros (57%), 2,574 hold buffers
   * - first full pass
     - fme_top
     - global route, on early tile views
     - -1,555
     - -209,770
     - -151
     - 0
     - not run
     - 163,281 with tiles (72%), 29,701 hold buffers
   * - second full pass
     - fme_tile
     - GDS and a whole ``signoff run`` (25 pass; ir and clocks open)
     - +208 (sign-off, SS)
     - 0
     - +10.1 (sign-off, all corners)
     - 0
     - 0 router violations; sign-off DRC passes
     - 10,664 cells and macros (57%), 2,576 hold buffers
   * - second full pass
     - fme_top
     - global route on the tile's final views; detailed route stopped at
       the end of the session
     - 0 (global route)
     - 0
     - -52 (global route, not repaired there)
     - 0
     - 9,990 router violations after its first pass
     - 161,626 with tiles (72%), 7,795 hold buffers
   * - third full pass (``runs/third_full_pass.rst``)
     - fme_tile
     - sign-off run (ir and clocks pass; hold open)
     - +218.6 (sign-off)
     - 0
     - -9.8 at FF (sign-off, 13 input-port endpoints)
     - 0
     - 0 (sign-off drc passes)
     - 10,543 cells and macros (56%)
   * - third full pass (``runs/third_full_pass.rst``)
     - fme_top
     - sign-off run (DRC, LVS, routing pass)
     - -0.7 (sign-off)
     - -0.7
     - -55.1 at FF (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 161,626 with tiles (72%)

   * - fourth full pass (``runs/fourth_full_pass.rst``)
     - fme_tile
     - sign-off run (slack passes; routing, lvs and clocks open)
     - +176.7 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 4 router violations left (two shorts)
     - 19,345 die (``runs/signoff.csv``)
   * - fourth full pass (``runs/fourth_full_pass.rst``)
     - fme_top
     - sign-off run (setup, DRC, LVS, crossings pass)
     - met (sign-off)
     - 0
     - -37.2 at FF (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 162,068 with tiles (72%), 9,651 delay cells at global route
   * - fifth full pass (``runs/fifth_full_pass.rst``)
     - fme_tile
     - sign-off run, SIGNOFF PASS
     - +285.2 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0 router violations, sign-off drc passes
     - 19,278 die, 56.4% placed
   * - fifth full pass (``runs/fifth_full_pass.rst``)
     - fme_top
     - sign-off run
     - +0.1 after the ECO (flow), -77.2 before it
     - 0
     - +16.5 at global route, -13.1 after extraction, -6.4 after the ECO (flow, FF)
     - 0
     - 0 router violations
     - 161,699 with tiles (72%), 9,448 delay cells at global route
   * - cell ECO on the fifth pass's top (``runs/cell_eco_pass.rst``)
     - fme_top
     - cell ECO stage, detailed route ended with violations; not signed off
     - +4.9 (flow, own extraction)
     - 0
     - +23.9 at SS, -9.6 at FF on one endpoint (flow, own extraction)
     - 0
     - 589 router violations (370 against the supply rails on M1 and M2)
     - 149 cells added or moved, 134 of them hold delay cells
   * - cell ECO, third run (``runs/cell_eco_pass.rst``)
     - fme_top
     - cell ECO stage with every signal wire cleared, final stage, ``signoff run --record``
     - -0.055 (sign-off, one scan output), -0.36 in the flow's final report
     - 0 in sign-off
     - +1.9 at FF (sign-off)
     - 0
     - 0 router violations
     - 150 cells added or moved, 135 of them hold delay cells
   * - cell ECO, fourth run (``runs/cell_eco_pass.rst``)
     - fme_top
     - cell ECO stage with port-aware leaf buffers, threshold swaps, final stage
     - +6.3 (flow, own extraction)
     - 0
     - +0.2 at FF, +23.8 at SS (flow, own extraction)
     - 0
     - 0 router violations
     - 198 cells added, moved or resized, 180 of them hold delay cells
   * - rebuild from an empty build folder (``runs/rebuild_pass.rst``)
     - fme_tile
     - whole flow at commit ``27df97f``, ``signoff run --record`` and ``--release``
     - +285.2 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0 router violations
     - 19,278 die; the 18 sign-off figures equal the fifth full pass's
   * - rebuild from an empty build folder (``runs/rebuild_pass.rst``)
     - fme_top
     - whole flow at commit ``27df97f`` with the cell ECO, ``signoff run --record`` and ``--release``
     - +7.5 (sign-off)
     - 0
     - +0.2 (sign-off, FF)
     - 0
     - 0 router violations
     - 227,050 die; release 1.0 (``runs/release_1_0.rst``)
   * - tile hold margin probes (``runs/view_margin_probe.rst``)
     - fme_tile
     - global route, at a global hold margin of 40 ps (stopped, RSZ-0060) and with 35 ps more hold in the port budgets
     - +258 (port probe)
     - 0
     - +10 (flow)
     - 0
     -
     - 10,552 design area (port probe), against 10,525
   * - tile rerun for budgets by mode (``runs/budget_modes.rst``)
     - fme_tile
     - whole flow at commit ``1064602``, ``signoff run --record`` and ``--release``
     - +285.2 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0 router violations
     - layout byte for byte the rebuild run's (GDS and SPEF dates aside)
   * - top on the tile views with margins (``runs/view_margin_probe.rst``)
     - fme_top
     - global route at commit ``1b960bf``; detailed route stopped in its second pass (2,137 violations) at the session's end
     - -0.6 (flow, global route)
     - -0.74
     - +12.4 (flow, global route)
     - 0
     - not reached
     - 5,527 hold buffers at the clock tree and 9,902 delay cells at global route (rebuild: 4,809 and 9,448)
   * - top on the tile views with margins, to sign-off (``runs/top_views_pass.rst``)
     - fme_top
     - whole flow from global route at commit ``01a1783`` (flow as ``1b960bf``), ``signoff run --record``: ``SIGNOFF FAIL`` (clocks, electrical)
     - +6.1 (sign-off)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 0 router violations
     - port skew 76.2 ps at ``u_thru_3/out_valid``; 1 clock pin at 369.7 ps of slew; cell area 7,039.7 um2
   * - cell ECO with the new clock rules, first run (``runs/top_clock_eco.rst``)
     - fme_top
     - cell ECO and after, at commit ``826e32c``, on the routed database of the run above; ``signoff run --record`` stopped after clocks failed
     - +11.0 (flow, SS)
     - 0
     - +6.1 (flow, FF)
     - 0
     - 0 router violations
     - clock slew 62.7 ps at TT on ``u_row_3/bus_out_data[127]``; electrical, slack and port skew pass
   * - cell ECO with the new clock rules, second run (``runs/top_clock_eco.rst``)
     - fme_top
     - cell ECO and after, at commit ``2b37d33``, ``signoff run --record``: ``SIGNOFF PASS``
     - +6.9 (sign-off)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0 router violations
     - port skew 39.4 ps, clock slew 54.9 ps at TT; cell area 7,057.2 um2
   * - tile of the side branch ``next`` (``runs/clock_wires_probe.rst``)
     - fme_tile
     - whole flow with the fenced port-buffer column and 20 um clock leaves, ``signoff run`` not recorded: ``SIGNOFF FAIL`` (clocks, electrical, record)
     - +21.0 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 router violations
     - clock slew 86.4 ps at TT on 4 pins; 28 pins over 320 ps (to 337.9 ps)
   * - tile clock leaves and R180 banks (``runs/clock_wires_probe.rst``)
     - fme_tile
     - global route at commit ``01a1783``, then at ``5ecbf34`` (2 threads)
     - +256.9, then +76.4 (flow, global route)
     - 0, then 0
     - +10.1, then +10.0 (flow, global route)
     - 0, then 0
     - not run
     - 10,525, then 10,505 design area

The records: ``sizing.rst``, ``first_placement.rst``, ``third_full_pass.rst``,
``fourth_full_pass.rst``, ``fifth_full_pass.rst``, ``cell_eco_pass.rst``, ``handoff_fifth_pass.rst``,
``rebuild_pass.rst``, ``release_1_0.rst``, ``view_margin_probe.rst``,
``second_placement.rst``, ``first_full_pass.rst``,
``second_full_pass.rst``, ``budget_modes.rst``, ``clock_wires_probe.rst``,
``top_views_pass.rst`` and ``top_clock_eco.rst``.
