Cell ECO on the fifth pass's top
================================

The fifth full pass left the top ``SIGNOFF OPEN`` on small residues after
its threshold-flavour swaps (``flow/eco.tcl``). This pass adds a cell ECO
stage on the top's routed database (``flow/eco_cells.tcl``, with the shared
steps in ``flow/eco_route.tcl``), between the swaps and the final stage.
Everything before it (synthesis to ``8_eco.odb``) and the tile are the
fifth pass's. Stages ran at 8 threads.

Diagnosis
---------

Read from the fifth pass's sign-off reports and from a session on
``8_eco.odb`` with the flow's extraction (``8_route.spef``), whose hold at
FF (-6.4 ps) equalled sign-off's:

- Clock slew, 20 register pins over 60 ps at TT. Twelve are under the two
  twin clock gates of row 2's result buffer: the tree builder put each
  twin's last leaf buffer (``clkbuf_2_3__f_...entry_clk_twin``) at
  y = 462 um and hung six registers at y = 339 um on it, so 123 um of wire
  gave 223 to 232 ps of slew at the slow corner. The other eight are the
  far ends of long leaf branches of the free tree (``clknet_leaf_94``,
  ``_31``, ``_32``, ``_59``, ``_6``), 60 to 105 ps at TT.
- Slew, two pins over 320 ps: the twin gates' SE pins (test enable) at the
  end of a 133 um net (``net32420``, driven from y = 287 um, loads up to
  y = 421 um) that the twins joined without repair.
- Hold, -6.4 ps at FF on 58 endpoints, mostly the write bus from
  ``u_north/u_wr_driver`` into ``u_row_0``: the gated launch branch
  reaches its registers at 330 ps at FF, the free capture branch at 382 ps,
  and the data path is 55 ps.
- Setup, one scan output (``u_tile_4/scan_out[7]`` to ``scan_out[39]``)
  7.2 ps short in func at SS, which the flow's session read at +0.1 ps.

The stage
---------

A detailed route in a new session routes every net again (the track
assignment counted the same 228,000 vertical wires as the main route), so
all edits are planned from the extracted parasitics first and one route
follows them:

- a clock buffer whose registers read over 90 ps at the slow corner and
  that stands over 30 um from their centre moves there, with its dummy
  load (2 moved);
- other registers over 66 ps at the slow corner (about 55 ps at TT) get a
  ``BUFx4`` clock buffer at their centre, one per group within 30 um
  (8 buffers);
- signal pins over 290 ps at the slow corner get a ``BUFx6f`` driving them
  alone (3 buffers, one for the twin gates' SE pins);
- paths under 15 ps of setup at the slow corner: 62 cells to a faster
  flavour;
- hold: each endpoint under 6 ps at either corner gets one delay cell at
  its pin; the endpoints launched by the registers whose clock moves earlier
  with the tree edits need that much more (122 endpoints under the margin,
  12 more paths from moved registers, 134 delay cells, none without setup
  room).

The new cells are legalized with every other cell locked and a free site on
each side; the wires of the changed nets and of the nets within 1.5 um of
the new cells are cleared; one incremental global route and one detailed
route follow.

Runs
----

First run: the router stopped in its third pass, about 50 minutes in::

  [INFO DRT-0199]   Number of violations = 3287.
  [INFO DRT-0199]   Number of violations = 668.
  [ERROR DRT-1231] Pin u_xbar/bank_data\[984\]$_DFF_P_/SI does not have access point

No new or moved cell stands within 3 um of that scan flop (the nearest new
delay cell is 8 um away), and neither of its nets was changed; the delay
cell that abuts it was placed by the global-route stage and routed there
by the main route. The router's pin access ran on a database that still
held the main route's wires of every other net, which is the one input that
differs from the main route. The second run keeps a free site beside each new
cell, and on DRT-1231 clears the wires of the nets within 3 um of the named
cell and calls the router again. It stopped on the same pin in the same
pass; the retry cleared 266 nets and routed again, and then stalled::

  [INFO DRT-0199]   Number of violations = 4545.
  [INFO DRT-0199]   Number of violations = 1253.
  [INFO DRT-0199]   Number of violations = 1202.
  [INFO DRT-0199]   Number of violations = 604.
  [INFO DRT-0199]   Number of violations = 589.   (passes 4 to 64)
  Viol/Layer          M1     M2     M3     V3     V4
  CutSpcTbl            0      0      0      5      4
  EOL                  0      2      0      0      0
  Metal Spacing      166    381     10      0      0
  Short                0      6      5      0      0
  eolKeepOut           0      6      4      0      0

The stage took 6,921 s and 36.9 GB. Of the 589 markers, 370 name ``VDD``
or ``VSS``, nearly all against clock nets (the trunk's delay chain and the
gated branches' root nets) on M1 and M2, spread over the whole spine.
The main route of the fifth pass had met these nets without a marker. The
wires kept from the main route, or the second router call in one session
after an error, are the likely causes; neither was tried apart.

Timing of the ECO's database, from an extraction in a session of its own
(``8_fix.odb``, flow constraints, not sign-off), against the fifth pass:

  ===============================  ==============  ==============
  figure                           fifth pass      cell ECO
  ===============================  ==============  ==============
  setup, SS                        +0.1 ps         +4.9 ps
  hold, SS                         +10.0 ps        +23.9 ps
  hold, FF                         -6.4 ps (58)    -9.6 ps (1)
  worst register clock slew, SS    232.1 ps        181.8 ps (1 pin
                                                   over 66 ps)
  router violations                0               589
  ===============================  ==============  ==============

The write bus into row 0 now holds (+3.1 ps worst at FF). The one hold
miss is the scan input of ``u_xbar/xt_req_addr[13]``, whose own clock got
one of the new clock buffers: the plan added hold need to the paths that
such registers launch, but not to the paths that they capture, whose clock
arrives later. The clock pin still at 181.8 ps was not traced.

Result
------

The ECO's database is not used: ``ECO_CELLS`` is off in the top's settings,
and the top's final stage reads ``8_eco.odb`` as in the fifth pass. The
fifth pass's layouts stay the best routed databases, and the hand-off is
built from them.

Third run
---------

The stage now gives the data pins of a register behind a new clock buffer
the same extra hold need (135 delay cells), and clears every signal wire
before the detailed route, keeping the guides (``ECO_CLEAR_WIRES = all``),
so that pin access sees the same database as in the main route. It routed
clean without DRT-1231 in 4,211 s at 8 threads (37.2 GB)::

  [INFO DRT-0199]   Number of violations = 14714.
  [INFO DRT-0199]   Number of violations = 2033.
  [INFO DRT-0199]   Number of violations = 1636.
  [INFO DRT-0199]   Number of violations = 59.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.

Its database (``8_fix.odb``) then went through the final stage
(``make top-final ECO_CELLS=1``, 9_final, 421 s) and ``signoff run
signoff/fme_top.toml --record`` (4,197 s). The flow's final report read
setup -0.36 ps on a through-bus input (sign-off: met) and hold +21.0 ps at
SS. Sign-off, against the fifth full pass:

  ===============================  ==============  ==============
  figure                           fifth pass      third ECO run
  ===============================  ==============  ==============
  setup, worst (func, SS)          -7.2 ps         -0.055 ps
  hold, worst                      -6.4 ps (FF)    +1.9 ps
  clock slew, register pins (TT)   228.2 ps (20)   passes
  port skew (SS)                   62.3 ps         73.3 ps (2 regs)
  port skew (TT)                   passes          63.6 ps (1 reg)
  pins over the 320 ps slew limit  2               0
  IR drop, routing, lvs, drc       pass            pass
  power                            361.9 mW        361.9 mW
  checks passed                    26              26
  ===============================  ==============  ==============

The run ended ``SIGNOFF FAIL``, since nothing failed any more under the
pending row of the electrical check, and ``OPEN`` on slack and clocks:

* ``output_setup/func/SS``: -5.5e-05 ns, u_tile_4/scan_out[7] to
  scan_out[39]. The arrival (1,741.15 ps) is the same in the flow and in
  sign-off; the required time is not. The port budgets count from the
  register nearest the mean clock arrival (``at_mean_arrival``), and the
  flow's sessions read the SDC before the parasitics, so they chose
  ``u_core_reset/u_sync/meta`` (639.7 ps once extracted) where sign-off
  chose ``u_north/u_collector/res_tdata[57]`` (631.1 ps): the flow read
  +8.5 ps. That was also the cause of the fifth pass's -7.2 ps, which the
  flow had read at +0.1 ps.
* ``port_skew/func/SS``: ``u_thru_3/out_valid`` 73.3 ps from the mean
  (limit 62.5 ps). In the flow's timing of the fifth pass it stood 40.1 ps
  from the mean; its new clock buffer (``eco_clock_647392``) sits at the
  end of the 60 um branch of ``clkbuf_leaf_94_clk_regs`` and sees its slow
  slew (78 ps), so it took the clock 33 ps later, not the 10 ps that the
  plan assumed. In a scratch session on this database, a BUFx12f in place
  of the BUFx8 leaf buffer brought the register to 52.4 ps (a BUFx16f to
  55.1 ps); the SLVT flavour is not in the top's libraries.

Fourth run
----------

Changes, each from the faults above:

* ``flow/final.tcl``, ``flow/eco.tcl`` and ``flow/eco_cells.tcl`` read the
  SDC after the parasitics, so that the budgets' reference register is
  chosen on the extracted clock tree, as in sign-off. With it, the plan's
  session read setup -8.3 ps on the fifth pass's database, close to
  sign-off's -7.2 ps, and one path (not 62) fell under the 15 ps margin.
* ``ECO_CLOCK_BUFFER_SHIFT`` from 10 to 35 ps, the measured delay.
* A port register (one that a data port reaches through cells other than
  registers and blocks; test controls and scan ports left out,
  ``ECO_PORT_SKIP``) whose clock a new buffer would take over
  ``ECO_PORT_SKEW_LIMIT`` (52 ps, 10 ps under the window) gets a BUFx12f
  leaf buffer above it (``ECO_CLOCK_LEAF_BUFFER``); every register below
  that leaf is taken to move 25 ps earlier for the hold plan. The plan
  found 1,941 port registers and resized three leaf buffers
  (``clkbuf_leaf_31``, ``_32`` and ``_94``); 74 register clocks move, and
  180 endpoints get a delay cell (141 before).
* The threshold swaps of ``flow/eco.tcl`` run once more on the cell ECO's
  extraction (``ECO_FINAL_SWAPS``), with a setup margin of 5 ps
  (``ECO_SWAP_SETUP_MARGIN``), since that session picks the reference
  register over both corners at once and sign-off over one at a time. On
  the third run's database this pass swapped 19 cells slower for hold and
  one faster for setup (flow: setup +7.6 ps, hold +1.9 ps at FF).

The ``8_eco`` database that the stage starts from was made before the SDC
change and was not made again.

The plan found 1,941 port registers and swapped the leaf buffers
``clkbuf_leaf_31``, ``_32`` and ``_94`` to BUFx12f; 74 register clocks move,
180 endpoints got a hold delay cell and 2 cells were swapped for setup (198
cells in all). The detailed route ended at 0 violations in 5,502 s at 8
threads (38.5 GB peak). The threshold swaps after it (``8_4_swap``) swapped
15 cells slower for hold and one faster for setup; the flow then read setup
+6.3 ps at SS and hold +0.2 ps at FF and +23.8 ps at SS, and the final
stage's report setup 0 ps WNS and hold +23.8 ps at SS.

A ``signoff run signoff/fme_top.toml --record`` on this database did not
end: the build machine was replaced while it ran, and its output folder and
the databases went with the build folder. Before that it had printed a pass
for lock, design, bench, coverage, size, structure, equiv, gatesim, rtl,
crossings, mutants, placement, lvs, electrical (13 of 13 items), parasitics,
slack (30 of 30 items) and corners; clocks, drc, exceptions, sdc,
constrained, power, grid, ir, macros, routing, levels, goals and record had
not reported. Its figures were not recorded. The top is being built again
from the committed files (``runs/rebuild_pass.rst``); that rebuild's cell ECO
starts from an ``8_eco`` database made by the current ``flow/eco.tcl``,
so it is not the same run.
