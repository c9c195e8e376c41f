Design review
=============

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. The table keeps
each fault that was shown, with its failing case, the fix now in the design
plan and the interface specification, and the test or run that covers it.
R1 to R17 come from the first review and S1 to S6 from the second. F1 was
found after RTL freeze, from a coverage exclusion and a surviving mutant.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An abort of candidate A, registered after the first words of the next
       candidate B were in flight, discarded B's words as well, so B was
       never compared.
     - serious
     - Every candidate carries a tag (lane, sequence number, query buffer).
       An abort cancels only its own unissued words and drops only its own
       beats.
     - bench ``test=directed`` (abandons at 32, 64 and 96 dimensions with the
       next candidate in flight)
   * - R2
     - A lane that ran on into query Q2 compared Q2's partial sums with Q1's
       second-best and could abandon Q2's nearest candidate.
     - serious
     - Two tracker sets, one per query buffer, and each lane compares
       against its candidate's set.
     - bench ``test=directed`` (back-to-back queries, Q2's best above Q1's
       second-best at 32 dimensions)
   * - R3
     - Accumulators chosen by clock cycle moved a beat to the other
       accumulator after a stall, and the sum changed (1 and 2^-24 twice give
       1 in the model and 1 + 2^-23 in the stalled lane).
     - serious
     - Accumulator chosen by beat parity, segments counted in beats, a valid
       bit through every stage.
     - bench ``test=random`` with seeds 1 and 2 (contention and back-pressure,
       bit-exact) and the rounding case in ``test=directed``
   * - R4
     - One query at a time on the write bus took 33 cycles, capping short
       lists at about 23 dimensions per cycle.
     - serious
     - The workload's list lengths (64 to 256) are stated with the goal. At
       64 candidates a tile is busy for about 1,650 cycles against about 64
       cycles of loading, so loading one query at a time is enough. The
       two-query buffer of the first fix was dropped by S5.
     - bench ``test=workload`` (``dims_per_cycle``)
   * - R5
     - A lane issuing alone received up to one word per cycle and consumed
       half of that, so its response buffer overflowed.
     - serious
     - A lane issues only while its words issued and not yet consumed are
       fewer than its 10-word buffer.
     - bench ``test=directed`` (one-candidate queries, a tail with one lane
       idle) and the lane's buffer assertion
   * - R6
     - The 75% crossbar efficiency was too high, since a candidate holds its
       bank for 16 words.
     - minor
     - The plan quotes about 62% (39 dimensions per cycle).
     - bench ``test=workload``
   * - R7
     - The first APB write after ``preset_n`` was lost, since zero wait
       states completed it while the registers were still in reset.
     - serious
     - ``apb_pready`` is low while the APB side's synchronized reset is
       active; the minimum reset length is specified.
     - bench ``test=reset_apb`` (an access during the APB reset and in the
       first cycle after it)
   * - R8
     - Per-bit synchronizers let a multi-bit configuration reach the core
       half-changed.
     - serious
     - The configuration is copied whole on a request toggle with an
       acknowledge, and sent again after a core reset.
     - bench ``test=config`` (writes racing query headers at 40 offsets) and
       ``test=reset_core`` (a core reset swept over a transfer)
   * - R9
     - A descriptor rewritten during a query gave a distance over a mix of
       old and new words.
     - serious
     - Loads and queries are ordered by acceptance. A waiting load stops
       query headers until the queries in flight finish.
     - bench ``test=order``
   * - R10
     - A full candidate queue stopped the shared write bus mid-packet for
       thousands of cycles.
     - serious
     - Two indices a queue entry, at most 256 candidates a query, a query
       dispatched only to a tile with a free query buffer and its queue half,
       error results for malformed packets, separate store credits.
     - bench ``test=order`` (256-candidate queries at every tile with a load
       waiting) and ``test=directed`` (malformed packets)
   * - R11
     - A core reset alone dropped through-bus beats.
     - minor
     - The through-bus has no reset and ignores both resets.
     - bench ``test=thru`` (``rst_n`` alone during traffic), and the
       through-bus check in every run
   * - R12
     - Four bank SRAMs could not sit along the tile's outer edge.
     - serious
     - A row of four across the tile, each pin edge facing its own channel.
     - tile floorplan script and the placed tile's picture
   * - R13
     - An abort seemed to cost a full round trip before the lane could
       restart.
     - serious as read
     - The next candidate's words follow in the same request stream, and no
       gain from aborts is budgeted.
     - bench ``test=workload`` against ``test=compare_noabort``
   * - R14
     - With tile flops clocked about 85 ps after the spine's, boundary paths
       missed hold by about 70 ps on some 5,700 inputs.
     - serious
     - Tile clock pins are fed early by the tile's insertion delay on the
       top's own trunk, with at most 30 ps of boundary skew.
     - flat timing at the fast corner in both modes, and each level's
       hold-buffer count
   * - R15
     - The throughput goal failed with one lane a tile.
     - minor
     - The goal is 16 x ``LANES`` dimensions per cycle.
     - bench ``test=workload`` at the chosen ``LANES`` (27.45 with one lane,
       against 16 x ``LANES`` = 16)
   * - R16
     - Crossbar hops were longer than stated (about 360 um).
     - minor
     - Tile port budgets take setup from rows 0 and 3 and hold from rows 1
       and 2.
     - flat timing and the per-placement budget check
   * - R17
     - About 700 north-edge pins crowded the 70 um above the spine.
     - minor
     - A north band across the whole die width for the interface logic.
     - the placed top's congestion map
   * - S1
     - The last-listed candidate finished first, the result left and the set
       was cleared while an earlier candidate was still running, which then
       entered the next query's set. Counting on "the last one running"
       instead hung on an abandoned candidate.
     - serious
     - Each candidate retires exactly once, at its final compare or once an
       abandoned candidate's issued words have drained. The result leaves
       when the retired count equals the candidate count.
     - bench ``test=directed`` and ``test=random`` (results equal to the
       model, no hang under the watchdog)
   * - S2
     - A registered valid/ready between tile and row station took a result
       beat twice, or lost one under back-pressure.
     - serious
     - ``rs_ready`` replaced by a registered ``rs_credit``, with a two-beat
       buffer per tile at its row station.
     - bench ``test=random`` and ``test=order`` (``res_tready`` held low for
       up to 3,000 cycles, each result exactly once)
   * - S3
     - One ``wr_credit`` wire could not return two separate credit pools.
     - serious
     - ``wr_credit[1:0]``, one bit for each pool.
     - bench ``test=order`` and ``test=random`` (loads and queries to one tile
       in turn)
   * - S4
     - Output budgets left out the clock's insertion delay, so through-bus
       stage 3 missed its 690 ps output delay by over 100 ps.
     - serious
     - A maximum clock arrival for each output register (about 400 ps for
       stage 3), with early branches of the clock tree.
     - timing at sign-off, flat timing; not built yet (clock tree)
   * - S5
     - Two whole queries buffered at the north station took about 12,500
       flops, more than the top's whole cell budget.
     - serious
     - A tile is reserved at the header and the beats stream there through a
       short buffer; the last beat commits or discards.
     - top cell count at synthesis, and ``test=directed`` (malformed packets)
   * - S6
     - After an APB reset alone the core kept the old configuration or took
       the defaults, depending on the number of earlier updates.
     - serious
     - The APB side sends the configuration once after its reset, so the
       core always takes the defaults.
     - bench ``test=reset_apb`` (one, two and three ``CTRL`` writes before the
       APB reset)
   * - F1
     - A store write waited for a crossbar read of its SRAM, and after 8
       cycles the tile raised ``xt_hold`` to stop the arbiter for a cycle.
       No input reaches it, since a load is accepted only when no query is
       in flight, so the counter and the hold path were cells that never
       act.
     - minor
     - The wait counter, ``store_blocked`` and the ``xt_hold`` port and
       arbiter input are removed. Stores are written in the cycle they
       arrive.
     - an assertion in the bank that a store and a read never meet, in every
       bench run (``signoff run --only bench`` at both levels)
