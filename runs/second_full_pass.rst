Second full pass
================

The tile was rebuilt from its floorplan with the fixes below, routed,
repaired by the ECO stage, streamed to GDS and judged by ``signoff run``.
The top was rebuilt from synthesis on the tile's final views, with its own
clock trunk. Unless a line says otherwise, every figure comes from the
stage logs in ``build/fme_tile/logs`` and ``build/fme_top/logs`` of this pass
and from the sign-off runs in ``build/signoff``. Layout pictures:
``doc/images/fme_tile_final.png`` and ``doc/images/fme_top_final.png``.

Machine: 15 cores; stages at 8 threads unless noted.

The top's clock trunk
---------------------

In the first full pass the stock tree builder, given the tiles' clock pins as
sinks, balanced them against the timing model's latest clock-tree path and
put the spine registers about 320 ps after the tiles' own registers; the top
missed setup by 1,555 ps and needed 29,701 hold buffers. ``flow/trunk.tcl``
now takes the tiles' pins off before the tree is built and feeds them from a
repeater chain down the spine, one tap per tile, each tap delayed until the
tile's boundary registers meet the spine registers that face them.

Trials on the first pass's placed top (scratch runs, tile views from the
first pass's global-routed tile):

- after the clock tree: setup -14.6 ps (from -1,555), 6,380 hold buffers
  (from 29,701), hold +9.9 ps;
- the first version placed the root's delay buffers beside the register
  tree's root as BUFx4, one of which drove 47 fF and added 148 ps; they are
  now BUFx12f beside the clock port;
- remaining setup misses were scan paths: the stitch had left each scan
  port's buffer beside the chain's last flop, up to 700 um from its port
  (``scan_out[72]``: a 5.7 pF net with a 1.9 ns slew). The buffers now sit
  beside their ports and ``repair_design`` runs after the stitch;
- at global route the trunk read differently: the tiles' pins came 35 to
  87 ps early. ``flow/grt_trunk.tcl`` measures the gaps on a first global
  route and adds or removes delay buffers ahead of the taps (19 added in the
  trial, gaps then -15 to +9 ps);
- hold repair at global route reroutes each changed net globally, buffer by
  buffer. On the top it had not finished 3,042 endpoints (worst -56 ps)
  after 36 minutes outside an incremental route, nor after 12 minutes
  inside one. A 50 ps hold margin at the clock tree instead took 19,960
  buffers, left -97 ps and cost 169 ps of setup. The top therefore repairs
  hold after the clock tree only (10 ps margin), keeps its clock wires on M4
  and above in global routing, and leaves the rest to the ECO stage.

This pass, on the tile's final views (boundary latency 260.7 ps slow,
168.7 ps fast): 10 repeaters, 8 taps, 2 delay buffers ahead of the register
tree and 52 ahead of the taps; per-tile gaps -12.4 to +8.9 ps at the slow
corner after the clock tree.

Tile
----

Fixes before the rerun:

- scan ports: ``scan_in`` had lost its port buffer, because the stitch
  compared two odb wrappers with ``is`` (sign-off's ``port_buffers`` check
  found ``scan_in[6]`` driving a flop directly);
- global-route repair keeps 20 ps of slew and capacitance margin: on the
  first route, extraction read 22 pins up to 48 ps over the 320 ps limit;
- the ECO stage (``flow/eco.tcl``) swaps threshold flavours only, against
  parasitics extracted in a session of its own. An ECO that added hold
  buffers and routed the changed nets incrementally left over 500,000
  router violations at 40% of its first pass and was dropped. The first
  version of the swap ECO extracted in its own session and wrote that
  database, which had lost the router's patches: sign-off's router check
  then found 7,991 minimum-area misses on M2.

Stages (``build/fme_tile/logs``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree and repair
     - 46 s and 85 s
     - WNS 0, hold +9.45 ps, 2,523 hold buffers, 56% utilization
   * - global route and repair
     - 692 s
     - 0 overflow, WNS 0, hold +10.01 ps, 53 more hold buffers, 57%
   * - detailed route
     - 3,949 s, 18.0 GB peak
     - 0 violations; 296,295 um of wire, 368,185 vias
   * - ECO (extracted, both corners)
     - 19 s and 44 s
     - fast hold +4.2 -> +6.6 ps with 17 cells swapped slower; slow setup
       +208.4 ps, fast setup +417.4 ps; no slew or capacitance misses
   * - final, GDS
     - 68 s, 8 s
     - 3 M2 end segments of a few nm reshaped by KLayout's DEF reader

Sign-off of the tile (``signoff run signoff/fme_tile.toml``, recorded in
``runs/signoff.csv``): 25 checks pass, among them slack (setup +208.4 ps,
hold +10.1 ps, both modes, SS, TT and FF with extracted parasitics), DRC,
LVS, routing, electrical, gate-level simulation, equivalence and mutants;
antenna is not applicable to the kit. Two fail and stand in
``signoff/pending``:

- ``ir``: VSS drop 1.202% against the tile's 1% (8.41 mV at
  ``clkbuf_leaf_72_clk_regs``, 65.988 68.58 um, just south of the bank row);
  VDD 0.899%.
- ``clocks``: 33 of 4,852 clock pins over 60 ps of slew at TT (worst
  93.6 ps). The leaf buffer ``clkbuf_leaf_4_clk_regs`` (BUFx8) drives 20
  registers and a register file's ``rclk`` and ``wclk``, which the
  clock-tree stage hangs on the nearest register leaf.

The first sign-off run of this pass, on the database that the first swap
ECO had written without the router's patches, failed routing (7,991
minimum-area misses on M2 and thousands of corner-spacing misses), DRC
(11,228 V1 enclosure misses among others in 42 sampled windows), LVS (3
wires missing from the GDS) and structure (8 constant result bits, now
listed with their reason). With the patches kept, all four pass.

The tile's port registers lie within 31.8 ps of their mean clock arrival at
SS (limit 62.5 ps). Scan shift of the final netlist passes all 8 chains
(``make scan-shift-tile``). CI passed on a clean clone in 485 s.

Top
---

Built from synthesis on the tile's final views (``make top-final
TILE_VIEWS= fme_top_BLOCK_GDS=``, which reads the tile's views as they
stand instead of rebuilding the tile):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 55 s, 9 s, 179 s, 152 s, 182 s
     - WNS 0 at placement
   * - clock tree, trunk, stitch, repair
     - 232 s and 354 s
     - WNS 0, TNS 0 (20 ps margin), hold +9.74 ps with 7,795 hold buffers;
       48 delay buffers ahead of 86 clock gates; trunk gaps -12.4 to +8.9 ps
   * - trunk on a first global route
     - 211 s
     - gaps -3.3 to +21.7 ps, then -15.2 to +4.9 ps with 3 delay buffers
   * - global route and repair
     - 574 s
     - 0 overflow, 1,202,109 um, WNS 0, hold -52.3 ps (estimate; hold is not
       repaired here), 423 buffers for slew and capacitance
   * - detailed route
     - stopped at the end of the session
     - 9,990 violations after the first pass (22.6 min at 8 threads, 28 GB),
       mostly on M2 and M3 (end-of-line keep-out 2,499 on M2, shorts 1,162
       on M2, metal spacing 1,096 on M3, 567 on M1); the second pass took
       over 12 minutes for 40% of the die, so the route was stopped

To see where the router struggles, the same global route was detail-routed
again for two passes at 12 threads (a diagnosis run, not a flow stage; its
report was read and not kept): 9,990 violations after the first pass and
2,045 after the second, so the router was converging. Of the 2,045, 1,834
lie in the spine beside the tile rows, 132 in the north band, 62 in the
spine at the channels and 17 in the south band; none over a tile or in the
channels between tiles. 409 involve a supply net; whether the grid's
M2-to-M5 via stacks in the spine are their cause was not examined. The leading kinds are metal
spacing on M3 (368) and M1 (344), end-of-line keep-out on M2 (270) and cut
spacing on V3 (159). The spine's cells, hold buffers and tile pin access all
share that 70 um strip: the next pass should give the router more room there
(fewer hold buffers or a lower placement density in the spine), after a
look at the supply shapes there, and let the route run to its end, which at about
15 minutes a pass is several hours.

``signoff run --early`` on the global-routed top (with the stitched chains)
passes lock, placement (taps), sdc and exceptions and fails constrained:
11 scan inputs of registers in ``u_row_3`` are timed in no mode. Their cause
was not analysed in this pass.

Not reached for the top in this pass: ECO, GDS, the top's sign-off run,
flat timing across both levels, the IR-drop split and the scan shift of the
final top netlist. They stay in ``signoff/pending``.
