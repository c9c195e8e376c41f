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
unchanged at global route. This is the basis for the next attempt on the
view comparison: the same change in the tile's SDC and in the windows of
its sign-off configuration, a rebuild of the tile and then of the top on
its new views, and ``scripts/compare_views.py`` judging each pin against
the hold margin that its budget keeps (10 ps plus the 35 ps) rather than
the flow's 10 ps alone. It takes a full rebuild of both levels (about five
hours and a quarter) and their sign-off, and was not started in the time
left before this record.
