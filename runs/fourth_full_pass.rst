Fourth full pass
================

Both levels were rebuilt from the current RTL and scripts. The tile went
through the whole flow again with a flow-only hold margin on its inputs, and
the top was built on the tile's new views with four changes: port buffers on
the inputs that the modes hold by case analysis, the test_mode net repaired
with its case analysis off, a half-pitch M8 and M9 grid, and hold repaired at
global route in batches. Figures come from the stage logs of this pass and
the ``signoff run`` of each level (``runs/signoff.csv``). Stages at 8
threads.

Tile
----

The third pass missed hold on 13 input-port paths at sign-off (-9.8 ps at
FF) while the flow read +1.9 ps. With both corners loaded, the flow's port
budgets count from another reference register than sign-off's, which judges
one corner at a time (26 ps apart on the worst path). The flow's SDC now
gives the inputs 20 ps more hold margin (``constraints/fme_tile/flow.sdc``).

- clock tree repair: 2,121 hold buffers (1,626 in the third pass); global
  route 219 s, 0 overflow, 429 more hold buffers, hold +10.0 ps.
- detailed route: 2,813 s, 15.4 GB; 12,783, 2,485, 2,041, 294, 92, 56, 22,
  7 and 6 violations, then 4 for the last 10 of its 20 passes.
- ECO: setup +176.7 ps at SS, hold +25.0 ps at SS and +6.6 ps at FF, with
  54 cells swapped slower.
- ``signoff run signoff/fme_tile.toml --record``: 23 checks pass, slack
  among them (setup +176.7 ps, hold +10.0 ps). Three fail:

  =========  ==========================================================
  check      finding
  =========  ==========================================================
  routing    4 router violations at bank 3's pin edge, two of them shorts
  lvs        the same short (bank_mouth_net_8584825, net5548, rd_data[29])
  clocks     112.7 ps of clock slew at TT on 5 of 4,852 pins, one leaf
  =========  ==========================================================

The four violations sit where the bank-mouth buffers meet bank 3's read
data pins. A stage that took up the wires of the 25 nets within 2 um of them
and routed them again was tried twice (with and without fill). Both times
the router first rerouted far more than those nets (154 violations after
its first pass), then stopped 40 minutes in on DRT-1231 at a register 50 um
away, so the stage was taken out of the flow. The clock slew comes from one
leaf (``clknet_leaf_3_clk_regs``, 20 registers within 20 x 11 um) whose
routed branch to its three farthest sinks runs through about 3.5 kOhm, where
the other sinks see under 0.3 kOhm. The tile's clock nets may use M2, and
the top holds its own to M4 and above; the tile needs the same, and a new
route, to close it.

A scan shift of the tile's final netlist (``make scan-shift-tile``) passes
all 8 chains.

Top
---

The top was built from synthesis on the tile's fourth-pass views.

- Placement: the held inputs now get port buffers (``flow/link.tcl`` takes
  the case analysis off before ``buffer_ports``), and the test_mode net is
  repaired with its case analysis off (``flow/place.tcl``). In the third
  pass it reached the clock gates' SE pins with a 21 ns slew.
- Grid: M8 and M9 straps at 10.8 um instead of 21.6 um. The IR-drop feed
  points now model each bump's 16 um pad, four points along every M9 strap
  of its net under it (``scripts/bump_sources.py``, 672 VDD and 560 VSS
  points), where there was one point a bump before.
- Clock tree: 7,437 hold buffers at a 10 ps margin. The trunk's rebalance
  at global route crashed in its parasitics estimate of the nets that its
  own delay buffers had made (signal 11 in ``layerRC``). Its edits now join
  an incremental global route (``flow/grt_trunk.tcl``), and it put the eight
  tiles' clock pins within -17.0 and +16.6 ps of their facing registers.
- Global route: 654 s, 0 overflow, 1,184,823 um. Setup went from -90.9 ps
  after the clock tree to 0 with the flow's 20 ps margin. Hold was then
  repaired in batches (``flow/grt_hold.tcl``): 9,222 endpoints under the
  25 ps margin at first (worst -12.3 ps), 9,651 delay cells in three
  rounds, and hold +11.7 ps with setup +16.6 ps at the end. Nine endpoints
  had no setup room and kept their margin short. ``repair_timing -hold``
  had not ended after 36 minutes on the same job in the second pass.
- Detailed route: 4,418 s, 30.4 GB; 12,897, 2,083, 1,428, 27, 1, 1 and 0
  violations; 1,106,549 um of wire and 508,151 vias.
- ECO on the extracted database: hold went from -53.2 ps (SS) and -47.7 ps
  (FF) to -28.2 and -37.2 ps with 628 cells swapped slower, setup from
  -32.0 to +4.8 ps with 131 drivers swapped faster for slew and 11 cells
  for setup; 17 pins over a slew limit remain.

Hold moved by about 65 ps between the global-route estimate (+11.7 ps) and
extraction (-53.2 ps), where 20 ps had been allowed. The worst endpoints sit
in ``u_north/u_dispatch`` and on the write bus into row 0. This pass did not
find out how much of it is clock and how much is data wiring. A hold ECO
that inserts delay cells on the routed database would close what is left;
the reroute stage tried on the tile stopped on DRT-1231, so it
was not tried at the top.

The top's scan shift (``make scan-shift-top``) passes all 74 chains. The
floorplan check on the final top first counted only 9 of 7,548 scan flops
in chains, because it followed scan links through buffers and inverters
only, and global route now puts delay cells (HB*) on them. It now follows
those too and counts 74 chains and 7,548 flops.

Sign-off and own checks
-----------------------

``signoff run signoff/fme_top.toml --record`` passed 22 checks, among them
DRC, LVS, routing, equivalence, RTL, crossings, structure, gate-level
simulation, mutants (26 of 30) and power (361.4 mW). Its one failure was
the constrained check's pending row, which the RTL change of the third pass
had closed, and the row has been removed. Against the third pass:

==================  ==========================  ==========================
item                third pass                  fourth pass
==================  ==========================  ==========================
setup (SS)          -0.7 ps                     met (+13.3 ps)
hold SS / TT / FF   -46.5 / -51.2 / -55.1 ps    -28.2 / -31.1 / -37.2 ps
hold endpoints FF   443                         141
IR drop VDD / VSS   4.61% / 5.11%               1.43% / 2.12%
slew pins (SS)      146 (test_mode, 21 ns)      17 (357.5 ps worst)
port skew (SS)      104.2 ps                    88.6 ps
clock slew (TT)     105.3 ps, 38 pins           237.9 ps, 111 pins
==================  ==========================  ==========================

The clock slew got worse: the row stations' below-buffer registers now sit
on leaves that reach 237.9 ps at TT. This pass did not look into it.

Own checks on the final layouts: bank latency passes (9 cycles for all 64
tile-bank pairs), the four-state check passes, the floorplan checks pass at
both levels, the through-bus check passes (3 flops on every bit, 3 cycles in
the bench), and the scan shift passes at both levels. ``make
check-targets`` gives an SLVT share of 10.3% in the tile and 8.6% over the
whole design, and fails the IR-drop split: the top's share is 2.119% against
2.0%, and the two levels add up to 3.018% against 3.0%.

Flat timing (``make flat-timing``) ran to its end in both modes at both
corners for the first time. It needed two fixes. Sign-off names its
parasitics by process corner (``SS.spef``, ``FF.spef``), and the top's SPEF
uses ``|`` as its divider where the flat tile's uses ``/``. The stitcher now
accepts another divider only when the block's names hold none, and it was
seen to fail on a block SPEF with a hierarchical name. In shift mode,
OpenSTA passes no clock through an ICG whose SE is held at 1, so the flat
run leaves test_mode free with its paths false, and skips the data and SE
pins that shift holds. It reads hold -28.2 ps (SS) and -37.2 ps (FF), as
sign-off does, and setup -13.5 ps on one max-delay path from rst_n at SS.
It also finds 80 port-budget misses, mostly input hold on the write and
crossbar-target buses (up to 50.3 ps) and the scan ports against their
0.1 ns func budgets, which func never uses. The boundary skew is 58 to
164 ps against 30 ps at every tile.

Weaknesses
----------

- The contention test catches the stuck priority bit of bank 5's arbiter.
  It covers 16 of the 56 tile-and-bank pairs where such a bit could starve
  a tile.
- One surviving mutant (a clock gate's test enable inverted at bank 5's
  data register) makes that register load every cycle, which only costs
  power, and no port-level test can see it.
- With two lanes a tile, the crossbar offers the two lanes in turn while
  both wait. A tile granted every eighth cycle under full contention could
  then always be granted for the same lane. This was found by reasoning and
  has not been built or tested, since ``LANES`` is 1.
