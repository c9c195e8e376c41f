Clock rules of the cell ECO
===========================

The top built on the tile views with margins (``runs/top_views_pass.rst``)
failed sign-off on two clock items that its cell ECO had either made or
left alone. We changed two rules of that stage (``flow/eco_cells.tcl``,
commit ``826e32c``) and ran it again on the same routed database, so the
main route, the tile and every earlier stage are those of that run.

Causes and fixes
----------------

Port skew. The ECO found ``u_thru_3/out_valid`` 60.8 ps from the mean
clock arrival, made its leaf buffer a BUFx12f and then also gave the
register a BUFx4 of its own, because its slew had been read before the
leaf was changed. Sign-off then read it 76.2 ps from the mean against the
62.5 ps window. The stronger leaves now go in while the ECO plans, the
registers below them are judged again on the new slew, and those under the
66 ps bar keep no buffer. In this run that took 6 of the 13 planned clock
buffers out, the thru register's among them (53.9 ps at SS below the
BUFx12f leaf). Since the timing now holds the earlier leaf, the fixed
25 ps leaf shift of the hold model is gone.

Clock slew. ``u_xbar/clkdelay_3832367`` is a delay buffer that the tree
stage puts ahead of the crossbar gate ``g_bank_data[1].u_clkgate``. Its
input hangs on ``clknet_leaf_6_clk`` at the end of 217 um of unrepeated
wire, which the tree builder left there (a scratch run of the tree stage
listed the net straight after ``clock_tree_synthesis``, before any delay
buffer was taken out). In the routed database that wire took 121.2 ps,
and the slow input added 41 ps to the buffer's own delay::

    clkbuf_leaf_6_clk/Y           late 308.7 ps, slew  40.3 ps
    u_xbar/clkdelay_3832367/A     late 429.8 ps, slew 369.7 ps
    u_xbar/clkdelay_3832367/Y     late 501.1 ps
    u_xbar/clkdelay_11132440/Y    late 531.8 ps

The gate's 128 registers stood 40 ps after the mean of all registers at
SS, so a repeater alone would have left the branch about 60 ps early. The
new rule moves such a buffer along its wire until the part ahead of it
should give 220 ps (slew and Elmore delay taken to grow with the square of
the length), and puts delay buffers at its old place for the latency that
the wire and the slow input no longer add. Here the buffer moved 56 um
north, to (135.5, 454.4), with two BUFx4 behind it for an estimated
65.7 ps. Its registers count as moving 35 ps either way in the hold plan,
which raised the delay cells from 107 to 310.

The cause itself is fixed at the tree stage on a side branch, where the
nets above the clock gates get repeaters before the gates are balanced;
that needs a new route of the top and is not part of this run.

First run
---------

``make THREADS=8 top-final`` at ``826e32c`` reran the cell ECO and the
stages after it. The ECO placed 329 cells: 2 clock buffers moved to their
registers, 1 moved along its wire, 3 leaf buffers made stronger, 7 clock
buffers, 2 slew buffers and 2 delay buffers inserted, 31 setup swaps and
310 hold delay cells. Its route went 14,347, 2,045, 1,469 and on to 0
violations, and the last swaps left the flow at setup +11.0 ps (SS), hold
+16.0 ps (SS) and +6.1 ps (FF).

The flow's timing of the final database showed both repairs working. The
moved buffer's input reads 196.7 ps at SS (220 ps planned), and the
crossbar gate's clock pin 561.4 ps, 1.0 ps from where it stood before, so
the latency model held at SS. At FF the gate came 19 ps earlier, inside
the 35 ps that the hold plan allowed.

``signoff run signoff/fme_top.toml --record -j 8`` passed electrical,
slack, corners, placement, power, grid, sdc, macros and every function
check, and port skew within clocks, but failed clock slew::

    FAIL  clocks       14 of 16 items passed, 2620 s
        fail slew/func/TT: 62.696 ps (at most 60), u_row_3/bus_out_data[127]$_DFF_P_/CLK; 1 of 7540 pins over

We stopped the run there, before drc, lvs, ir and routing had ended, so it
wrote no record. The register stands 75 um south of its leaf buffer
(``clkbuf_leaf_94_clk_regs``, whose own input reads 184.6 ps at SS in the
final database). After the swap the ECO read the register at 62.0 ps,
under its 66 ps bar, and dropped its buffer, like five other groups below
the three stronger leaves. Routed again, it read 70.9 ps at SS. So the
leaf swap may now only spare the buffer of a late port register, which is
what the rule was meant for (commit ``2b37d33``).

Second run
----------

``make THREADS=8 top-final`` at ``2b37d33``. The ECO dropped only the
clock buffer of ``u_thru_3/out_valid`` (1 of 13) and placed 366 cells:
2 clock buffers moved to their registers, 1 along its wire, 3 leaf buffers
made stronger, 12 clock buffers, 2 slew buffers and 2 delay buffers
inserted, 31 setup swaps and 342 hold delay cells. Its route went 14,496,
2,002, 1,440, 44, 1, 1 and 0 violations with no DRT-1231.

=======================  ========  ===========
stage                    s         peak memory
=======================  ========  ===========
cell ECO                 4,949     36.6 GB
extraction, swaps        167       2.8 GB
final, GDS, picture      676       8.5 GB
=======================  ========  ===========

The last swaps (31 slower for hold, 4 faster for setup) left the flow at
setup +6.3 ps (SS), hold +14.6 ps (SS) and +4.7 ps (FF).

Sign-off
--------

``signoff run signoff/fme_top.toml --record -j 8`` (``build/signoff/fme_top``,
about 5,000 s)::

    SIGNOFF PASS fme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It reads the tile's release run for ``levels``, since the tile's layout is
the rebuild run's.

=====================  ===================  =================  ==================
figure                 views with margins   first ECO run      second ECO run
=====================  ===================  =================  ==================
verdict                FAIL                 stopped, FAIL      PASS
setup slack            +6.1 ps              not recorded       +6.9 ps
hold slack, FF         +6.0 ps              not recorded       +4.7 ps
hold slack, SS         +17.4 ps             not recorded       +14.6 ps
port skew, SS          76.2 ps              passed             39.4 ps
clock slew, TT         52.9 ps              62.7 ps (fail)     54.9 ps
worst slew, SS         369.7 ps (fail)      passed             282.3 ps
cell area              7,039.7 um2          not recorded       7,057.2 um2
wire length            1.1215 m             not recorded       1.1217 m
IR drop, VDD / VSS     1.818% / 1.578%      not recorded       1.818% / 1.578%
=====================  ===================  =================  ==================

Own checks
----------

On the same layouts: bank latency, four-state check and the floorplan and
scan check pass. The clock-wire check fails on the same 17 tile nets and on
95 top nets (96 before), the worst still ``clknet_leaf_22_clk`` at
4,891 ohm, a long net into the delay buffer of ``u_thru_3``'s gate that
reads under the slew limit. The view comparison reads as before: input hold
12.0 ps (SS) and 18.5 ps (FF) optimistic at ``u_tile_6 xi_rsp_valid`` and
11.9 ps (FF) at ``u_tile_0 xi_rsp_data[13]``.

Flat timing fails. Hold meets (+4.7 ps at FF), but one path misses setup
by 13.9 ps in func at SS, ``u_tile_4`` to ``scan_out[39]``, which sign-off
reads at +16.6 ps through the tile's view (+1.8 ps in flat timing before
this run). 58 of the 1,344 budget records miss:

===========================  =================  =================
figure                       views with margins this run
===========================  =================  =================
budget records missing       54                 58
scan, func mode              10, -339.4 ps      11, -346.6 ps
``xi_req_valid`` setup       2, -144.6 ps       3, -142.8 ps
output and input hold        42, -21.3 ps       44, -21.4 ps
boundary skew, SS            43.8-74.2 ps       35.5-74.6 ps
boundary skew, FF            29.4-60.3 ps       28.9-59.7 ps
===========================  =================  =================

Scan shift (8 tile chains, 74 top chains), the through-bus check (3 flops
on every bit) and the SLVT share and IR split (tile 9.1%, whole 7.5%; VDD
2.717%, VSS 2.425%) pass.

The tree-stage cause of the long clock wire, repeaters above the clock
gates before they are balanced, and a boundary-skew balance of the tile
taps are on a side branch, measured at global route only. They need a new
route of the top.
