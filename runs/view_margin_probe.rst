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
