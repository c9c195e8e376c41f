Third full pass
===============

The top was detail-routed to its end on the second pass's global route and
tile views, then went through the ECO stage, GDS and its first whole
``signoff run``. The tile was rerun from its grid with two fixes and judged
again. Figures come from the stage logs of this pass and from the sign-off
runs in ``build/signoff``; the sign-off figures of both levels are in
``runs/signoff.csv``. Layout pictures: ``doc/images/fme_top_final.png`` and
``doc/images/fme_tile_final.png``. Stages at 8 threads.

Top (on the second-pass tile views)
-----------------------------------

- detailed route: 13,696, 2,045, 1,507, 22, 1, 1 and 0 violations after
  seven passes, 3,899 s, 29.3 GB peak; 1,116,129 um of wire, 471,204 vias;
  0 antenna violations in the flow's check.
- ECO (extracted): setup at SS from -39.3 to +0.2 ps, hold from -71.3 to
  -46.5 ps at SS and from -62.8 to -55.1 ps at FF, with 132 drivers swapped
  faster, 1,802 cells slower and 26 faster; 146 pins over a slew or
  capacitance limit remain.
- ``signoff run signoff/fme_top.toml --record``: DRC, LVS, routing,
  placement, macros, grid, equivalence, RTL, power (361.7 mW), corners and
  parasitics pass. Slack, IR drop, clocks, electrical, crossings, structure,
  gate-level simulation, constrained, mutants and goals stay open; their
  figures and causes are in ``signoff/pending``.

Tile (rerun from its grid)
--------------------------

- Each macro's clock pins get a BUFx12f of their own, fed from the net
  above the nearest register leaf (``flow/cts.tcl``). A macro clock pin
  loads 25 fF, and the second pass hung a register file's two pins on a
  BUFx8 leaf with 20 registers. At the clock tree (placement estimate, TT)
  no register clock pin is over 55 ps (worst 31.6 ps, from 78.3 ps);
  hold buffers at the clock tree fell from 2,523 to 1,626. The bank SRAMs'
  clock pins sit at their north end, 84 um from the nearest row, so their
  buffers stand at the bank row's south edge and the pins' slew stays near
  164 ps (not a sign-off item; listed as a weakness).
- The SRAM grid's halo keeps the core grid's vias 4 um off the pin edge
  only and 1 um off the others (``flow/pdn/fme_tile.tcl``). With 4 um all
  round, the rows along the bank row's south edge had no via to a strap; a
  drop estimate on the placed tile fell from 3.47% to 1.37%.
- Stages: clock tree 58 s and 92 s, global route 253 s (0 overflow, hold
  +10.0 ps), detailed route 2,539 s (13.2 GB, 0 violations after 9 passes),
  ECO fast hold -1.5 -> +1.9 ps with 45 cells swapped.
- ``signoff run signoff/fme_tile.toml --record``: ir and clocks now pass,
  with 23 checks in all; slack fails on hold at 13 input-port paths (-9.8 ps
  at FF).

Found by this pass and changed in the sources, not yet rebuilt
-------------------------------------------------------------

- The last row station's result buffer below it was never written; its
  registers left 11 scan inputs timed in no mode. The RTL leaves it out.
- The top's gate-level runs failed at the first edge on a tile assertion
  judging power-up state; the testbench turns the tiles' assertions on at
  the end of the first core reset.
