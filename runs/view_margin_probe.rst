Tile hold margin probes for the view comparison
===============================================

The tile's Liberty views read early clock-to-output up to 29.7 ps later and
input hold up to 32.8 ps better than flat timing (``make compare-views`` on
the rebuild run). The tile keeps 10 ps of hold margin, so the hand-off fails
that comparison. We tried two ways of giving the tile more hold margin,
each run from the floorplan to global route at commit ``bff550b`` in a
separate checkout and build folder, 8 threads, and judged there. Neither is
in the flow yet.

Global hold margin of 40 ps
---------------------------

``make tile-grt HOLD_MARGIN=40`` stopped in the clock tree's repair:

::

    [INFO RSZ-0046] Found 8511 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5982 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A margin that large on every path of the tile asks for a hold buffer on
most short register-to-register paths, which the view comparison does not
need. It is not a way forward.

Port budgets with 35 ps more hold
---------------------------------

The optimism is at the tile's pins, so the second probe gave the margin
there only. In ``constraints/fme_tile/budgets.sdc`` every input's minimum
delay went from 0 to -35 ps (the tile must hold data that arrives 35 ps
early) and every output's from -35 to -70 ps (the tile's clock-to-output
must be at least 70 ps).

===========================  ==========  ==================
at 8 threads                 rebuild     port hold +35 ps
===========================  ==========  ==================
hold buffers, clock tree     2,288       2,726
hold buffers, global route   108         45
cells after global route     31,016      31,387
design area                  10,525 um2  10,552 um2
global route overflow        0           0
setup at global route        met         met (+258 ps worst)
===========================  ==========  ==================

The cost is 438 more hold buffers and 0.3% of area, with routing and setup
unchanged at global route.

This margin alone does not close the comparison. The top times its side of
each tile pin through the view, so its hold repair aims at the view's arcs,
and a view written from this tile would be as optimistic as before by the
same 30 ps or so. The extra 35 ps at the pins covers that optimism only if
the view states it, for example by writing the views from an SDC that
carries the port hold margin as extra hold uncertainty, so that the arcs
are pessimistic by at least the measured optimism. What the probe settles
is that the tile can carry such a margin at its pins for a small cost.

Whether ``write_timing_model`` can state such a margin was tried on the
routed tile of the rebuild run, in scratch sessions at the fast corner that
wrote to a scratch folder. A view written from the tile's view SDC with the
hold uncertainty raised from 8 to 43 ps, and one written with
``set_timing_derate -late 0.90`` added, were both byte for byte the same as
the view from the unchanged SDC, so the command takes neither into its
arcs. The remaining way is a step after it that adds the measured optimism
to the fast view's hold arcs and takes it off its clock-to-output arcs, as
a generated file with its generator. The top would then read about 16 ps
of hold missing at the tile pins at FF, since flat timing finds +16.9 ps
there and the views would be pessimistic by some 33 ps, and would need a
hold ECO at those pins. The
next attempt needs that view change, the budget change in the tile's SDC
and sign-off windows, and a rebuild of both levels (about five hours and a
quarter) with their sign-off. It was not started in the time left before
this record.

Fourth attempt: margins written into the views
----------------------------------------------

Cause, read from the paths of ``u_tile_0/xi_req_valid`` and
``u_tile_6/xi_rsp_valid`` at SS, flat and through the view, and from the
views themselves:

- The views' hold and setup arcs hold the tile's clock and data paths
  undereated. The top derates the view's delay arcs like its own cells,
  but not its check arcs, while flat timing derates every tile cell. At
  ``xi_rsp_valid`` the tile's own 5% derates add 16 to 21 ps of hold.
- Each clock-to-output table holds one figure for early and late timing.
  At ``xi_req_valid`` the view's fall arc is 10 ps above the earliest fall
  arrival of the tile alone, and the top's early derate then starts from
  the late figure.
- The pins at the tile's north end (``rs_*``, ``xi_rsp_*``) face the strip
  east of the bank row, which holds no cells, so their port buffers stand
  below the row and up to 35.8 fF of the tile's wire lies behind the pin.
  The view lumps it into the pin capacitance. The optimism grows with it:
  input hold up to 14.8 ps (SS) for pins under 3 fF against 32.8 ps for
  pins over 10 fF.

The step (``flow/view_margins.tcl`` and ``flow/view_margins.py``, run at
the end of each view's own session by ``flow/abstract.tcl``): each input's
hold and setup arcs get the hold and setup that the tile's derates add
there (its slack with the pin's data at the clock edge, in the tile's
sign-off environment, without and with the derates), and each entry of an
output's clock-to-output table of a transition is lowered to the earliest
arrival of that transition at the entry's load. The script stops, writing
no view, on a pin with figures that the model lacks, and on a model arc or
load it can't match: a figures file naming ``no_such_pin``, a model whose
``hold_rising`` arcs were renamed, and a figures file with one load moved
from 1.44 to 1.50 fF each ended ``view margins: FAIL`` with exit 1.

Judged by ``scripts/compare_views.py`` against the rebuild run's flat
figures, the views of the rebuild run's tile, in scratch sessions on its
routed database (u_tile_0 and u_tile_6 at SS and FF, ps, optimistic):

=============================  ===========  ==============
arc                            model alone  with the step
=============================  ===========  ==============
input hold, SS                 32.8         12.1
input hold, FF                 30.6         18.6
early clock to output, SS      29.7         1.6
early clock to output, FF      16.8         1.1
input setup, SS                68.1         47.2
late clock to output, SS       16.2         48.2
late clock to output, FF       22.0         52.2
=============================  ===========  ==============

What stays over the 10 ps hold margin is input hold at ``xi_rsp_valid``
(22.6 fF behind the pin) and ``xi_rsp_data[13]``, both north-end pins. The
lowered tables read the late arrival early as well, so the top's setup
through the views is optimistic at the tile's outputs by up to 52.2 ps,
most of it on ``rs_data``, whose outputs keep 285 ps or more of their setup
window in flat timing; flat timing judges those paths.

A tile run with two more changes, from the floorplan at 8 threads in a
separate checkout (commits ``55ceabe`` and ``72569ce``, on a side branch, not on the main
line): port buffers moved to within 15 um of their pins after global
placement, and the scan ports' func window widened to 0.95 ns.

- Only 256 of the 489 port buffers could move: legalization put the
  north-end ones back below the bank row. Pins over 15 fF went from 53 to
  35, over 10 fF stayed at 107 and 109, and ``xi_rsp_valid`` fell to
  9.8 fF. A first try that moved every buffer onto its pin overflowed
  global routing (26) along the pin edge and was stopped after 8 router
  passes at 696 violations.
- Global route: 0 overflow; detailed route: 0 violations after 20 passes
  (55 minutes against 45).
- Sign-off (``signoff run``, not recorded): setup +9.6 ps (the scan paths
  in the 0.3 ns left to the tile), hold +10.0 ps, but ``clocks`` failed:
  74.0 ps of clock slew at TT on the leaf of
  ``u_scheduler.fifo_entry[31]`` (5 pins over 60 ps). Not diagnosed.
- Its views with the step, against flat timing of this tile in the
  rebuild run's top: input hold 0.6 (SS) and 11.5 (FF) ps at
  ``xi_rsp_data[13]``, early clock to output 0.9 and 1.1 ps, late clock to
  output up to 55.7 ps. Flat timing with the release top: 46 budget
  records missing, 2 of them scan (``u_tile_0 scan_in[6]``, -99.4 ps).

A second probe on the same side branch (commit ``1415f5a``, 6 threads, to
global route) gave the north-end pins' buffers a place: the strip blockage
beside the last bank stops 1.5 um short of the core edge, and the port
buffers of the 266 pins facing the strip are fenced into that column
(an exclusive region). After placement they stood within about 16 um of
their pins (Manhattan: ``rs_data[10]`` 4 um, ``xi_rsp_data[13]`` 16 um,
against 97 and 77 um in the rebuild run), and after the clock tree the hold buffers that repair
put on those pins' nets stood beside the pins as well. Global routing
had no overflow, but the stage stopped in detailed placement after repair
(``DPL-0036``: 18 of the 303 wire buffers that ``repair_design`` inserted
could not be placed). Where they were put was not read.

The step is in the flow from this record on; the port buffer move, the
scan window and the fence are not. The layouts of record are still the rebuild run's,
and their views were written without the step, so the top must be built
again on the new views, so that its hold repair works from them, before
the comparison can be judged on a layout. What remains
for it is the north-end pins' wire: port buffers in the east strip beside
the bank row, or those pins moved south.

The top on the new views
------------------------

``make THREADS=8 build/fme_top/7_grt.odb`` at commit ``1b960bf`` wrote the
views of the rebuild run's tile with the step and built the top on them
from the floorplan (01:16 to 01:58). Detailed routing, started at 01:58,
was stopped in its second pass (2,137 violations) at the end of the
session; it runs again from the global-route database.

===========================  ===========  ==============
at 8 threads                 rebuild run  new views
===========================  ===========  ==============
hold buffers, clock tree     4,809        5,527
delay cells, global route    9,448        9,902
global route overflow        0            0
setup at global route        0.0 ps       -0.6 ps (TNS -0.74)
hold at global route (flow)  +16.5 ps     +12.4 ps
===========================  ===========  ==============

The views' added hold at the tile pins costs 718 more hold buffers at the
clock tree and 454 more delay cells at global route.
