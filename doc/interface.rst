Grus-FME interface specification
================================

Grus-FME finds, for each query descriptor, the nearest and the second-nearest
candidate descriptor by squared L2 distance. Queries and candidate lists arrive
on one AXI4-Stream, candidate descriptors are loaded on a second, results leave
on a third, and configuration and status are on APB. This page gives everything
that is seen at the ports and registers, fully enough to build a testbench
from. The internal structure is in the design plan.

Clocks and ports
----------------

The core clock ``clk`` runs at 800 MHz (1.25 ns). The APB clock ``pclk`` runs
at 100 MHz (10 ns) and is asynchronous to ``clk``. Every stream port is
synchronous to ``clk``, every APB port to ``pclk``. In scan shift mode both
clocks run at 10 ns.

.. list-table:: Top-level ports (``fme_top``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``preset_n``
     - in
     - 1
     -
     - APB reset, active low, asynchronous at the pin
   * - ``qry_tvalid``, ``qry_tready``, ``qry_tdata``, ``qry_tlast``
     - in, out, in, in
     - 1, 1, 128, 1
     - clk
     - query stream
   * - ``ld_tvalid``, ``ld_tready``, ``ld_tdata``, ``ld_tlast``
     - in, out, in, in
     - 1, 1, 128, 1
     - clk
     - load stream
   * - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``
     - out, in, out, out
     - 1, 1, 64, 1
     - clk
     - result stream
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - completion and error
   * - ``thru_in_valid``, ``thru_in_data``
     - in
     - 1, 288
     - clk
     - through-bus from the image signal processor
   * - ``thru_out_valid``, ``thru_out_data``
     - out
     - 1, 288
     - clk
     - through-bus to the neural engine
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use; 1 forces every clock gate on and selects the
       scan view of the resets
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 74 each
     - clk or pclk
     - scan chains (bits 0 to 63 the tiles' chains, tile ``t`` chain ``m`` at
       bit ``8t+m``; 64 to 72 the top's core-clock chains; 73 the top's
       APB-clock chain)

All streams follow AXI4-Stream: a beat transfers in a cycle where ``tvalid``
and ``tready`` are both high at the rising edge of ``clk``. A source holds
``tvalid`` and the beat until it transfers. ``tkeep``, ``tstrb``, ``tid`` and
``tuser`` are not used.

Data formats
------------

A descriptor has 128 dimensions, each a BF16 value (1 sign, 8 exponent and 7
fraction bits). It travels as sixteen 128-bit words. Word ``w`` holds
dimensions ``8w`` to ``8w+7``, with dimension ``8w+k`` in bits
``[16k+15:16k]``.

A candidate index is 9 bits, 0 to 511. Bits ``[8:6]`` name the bank (and the
tile that holds it) and bits ``[5:0]`` the slot within the bank.

Query packet
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0 (header)
     - ``[15:0]`` tag, ``[31:16]`` candidate count ``n``, ``[127:32]`` ignored
   * - 1 to 16
     - query descriptor words 0 to 15
   * - 17 to ``16 + ceil(n/8)``
     - candidate indices, eight per beat, entry ``k`` of the beat in bits
       ``[16k+15:16k]``; candidate ``8j+k`` of the list is entry ``k`` of
       candidate beat ``j``

A well-formed packet has ``n`` from 0 to 256, every listed index at most 511,
and ``tlast`` exactly on its last beat (beat ``16 + ceil(n/8)``). Entries past
``n`` in the last candidate beat are ignored, whatever their value. The same
index may appear more than once in a list, and each appearance is a separate
candidate.

Load packet
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0 (header)
     - ``[15:0]`` candidate index, ``[127:16]`` ignored
   * - 1 to 16
     - descriptor words 0 to 15
   * - ``tlast``
     - on beat 16

Result packet
~~~~~~~~~~~~~

Every accepted query packet, well-formed or not, gives exactly one result
packet of two 64-bit beats, with ``res_tlast`` on the second.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[31:0]``
     - best distance (FP32)
   * - 0
     - ``[40:32]``
     - best index
   * - 0
     - ``[47:41]``
     - zero
   * - 0
     - ``[63:48]``
     - tag of the query
   * - 1
     - ``[31:0]``
     - second distance (FP32)
   * - 1
     - ``[40:32]``
     - second index
   * - 1
     - ``[47:41]``
     - zero
   * - 1
     - ``[48]``
     - best valid
   * - 1
     - ``[49]``
     - second valid
   * - 1
     - ``[50]``
     - count error (``n`` over 256)
   * - 1
     - ``[51]``
     - index error (a listed index over 511)
   * - 1
     - ``[52]``
     - length error (``tlast`` not on the expected beat)
   * - 1
     - ``[63:53]``
     - zero

A place that holds no candidate has its valid bit low and its distance and
index fields zero. With ``n = 0`` both places are empty, and with ``n = 1`` the
second place is empty. An error result has both places empty and at least one
error bit set. A result of a well-formed query has all three error bits low.

Distance
--------

The distance is defined exactly, so that any two correct implementations agree
bit for bit.

1. Inputs. A subnormal BF16 input is taken as zero. If either the query's or
   the candidate's value in a dimension is infinite or NaN, the candidate's
   distance is +Inf, whatever the other dimensions hold.
2. Difference. ``d = q - c`` is computed exactly and rounded to BF16, round to
   nearest, ties to even. A subnormal result is flushed to zero, and a result
   beyond the largest finite BF16 value is infinite.
3. Square. ``d*d`` is exact in FP32 (an 8-bit by 8-bit significand product). A
   square of at least 2^128 is +Inf, and one below 2^-126 is flushed to zero.
4. Beat. Dimensions ``4b`` to ``4b+3`` form beat ``b`` (0 to 31). With
   ``s0`` to ``s3`` its four squares, the beat sum is
   ``p = (s0 + s1) + (s2 + s3)``, each addition in FP32, round to nearest even.
5. Segment. Beats ``8g`` to ``8g+7`` form segment ``g`` (0 to 3). The even
   accumulator sums the segment's even beats in order, ``E = ((p0 + p2) + p4)
   + p6``, the odd accumulator ``O = ((p1 + p3) + p5) + p7`` (indices within
   the segment), and the segment sum is ``S = E + O``.
6. Total. ``T0 = S0`` and ``Tg = T(g-1) + Sg``. The distance is ``T3``.

Every FP32 addition rounds to nearest even, gives +Inf on overflow, and
flushes a subnormal result to zero. All terms are non-negative, so ``Tg`` never
decreases with ``g``. Distances are compared as unsigned 32-bit patterns, which
orders non-negative FP32 values correctly.

Matching
--------

Candidates are ranked by (distance, index), so of two equal distances the
lower index ranks first. The result holds the first and second candidate of
that ranking over the query's whole list. Duplicated indices in a list rank as
equal keys, so one index can fill both places.

To save work, a candidate is abandoned early when its partial total ``Tg``
(``g`` = 0, 1 or 2) is strictly greater than the query's current second-best
distance, once two candidates have been fully compared. Because totals never
decrease, such a candidate cannot reach the first two places, so the result
never depends on when this happens, or on lane timing, contention or
back-pressure. Abandoning can be turned off by ``CTRL.ABORT_EN``; the result
is the same either way.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a query and a load of a candidate that the query lists
     - A query sees every load accepted before its header beat and none
       accepted after. The two streams are never accepted in the same cycle.
   * - a query header and a load header, both waiting
     - The load goes first. From the cycle after ``ld_tvalid`` rises, no
       query header is accepted until the load's ``tlast`` beat has been
       accepted.
   * - two loads of one index
     - The later load's words replace the earlier's.
   * - results of several queries
     - Results leave in completion order, which is free. Match them by tag.
   * - two tiles finishing together
     - They are served in turn, and the order between them is free.
   * - a ``CTRL`` write and queries in flight
     - A query uses the configuration that the core held when its header was
       dispatched. A query whose header is accepted within 10 ``pclk`` cycles
       after the write may use either value.
   * - reads of one bank by the lanes of several tiles
     - The bank serves one read a cycle, round robin over the tiles, and a
       tile gets at most one read a cycle. A waiting tile is served before any
       other tile is served twice. The order of service is free and no result
       depends on it.
   * - a ``CTRL`` write and a status snapshot
     - Neither waits for the other. A ``CTRL`` read returns the new value from
       the next access on. ``STATUS.READY`` reads 0 from the access after the
       write until the core holds the new value, at most 8 ``pclk`` cycles
       after the write's access phase. The counters go on changing, and
       every read returns one whole snapshot.
   * - two ``CTRL`` writes before the first has reached the core
     - The core ends with the value written last. It may hold the first one
       for a while.
   * - ``rst_n`` and a load packet
     - The load is lost, and its descriptor is undefined until it is loaded
       again.
   * - ``rst_n`` and a query packet, or a query in flight
     - The query is lost and gives no result.
   * - ``rst_n`` and a result packet
     - The packet is cut off after the beats already transferred. The first
       beat after the reset is the first beat of another packet.
   * - ``rst_n`` and an APB access
     - The access completes without wait states, and ``CTRL`` keeps what is
       written. The core receives ``CTRL`` after its reset. ``STATUS.READY``
       reads 0 from 8 ``pclk`` cycles after ``rst_n`` falls until ``rst_n``
       rises, can read either value for the next 12 ``pclk`` cycles, and
       then reads 1. The counters keep their last snapshot until the first
       one after the reset, which reads zero.
   * - ``preset_n`` and a load, a query or a result packet
     - The packet completes. A query header that was accepted before
       ``preset_n`` fell but not yet dispatched waits for the default
       configuration and runs with it.
   * - ``preset_n`` and an APB access
     - An access that is still open when the APB side's synchronized reset
       takes effect, 2 ``pclk`` cycles after ``preset_n`` falls, waits with
       ``apb_pready`` low and completes 3 ``pclk`` cycles after ``preset_n``
       rises. A read then returns the register's reset value, and a ``CTRL``
       write takes effect and is sent to the core. A ``CTRL`` write that
       completes before then is overwritten by the reset.

A load header is accepted only when no query is in flight: every query
accepted before it has finished in its tile (its result has reached the
result collector, and it leaves on ``res`` as back-pressure allows). While a
load waits, query headers are refused, so the queries in flight drain and the
load then proceeds. A query packet that has started continues to its
``tlast``. A result held back by ``res_tready`` can keep its query in flight,
so a load can wait for ``res_tready``, and the result consumer must not wait
for a load.

Malformed packets
-----------------

A query packet is consumed to its ``tlast`` in every case. A count over 256
gives an error result with the count error bit alone, whatever the packet's
length and entries. A listed index over 511 gives the index error bit. If
``tlast`` comes before the expected last beat, the packet ends there with the
length error bit. If the expected last beat lacks ``tlast``, the length error
bit is set and the following beats are dropped up to and including the one with
``tlast``. Index and length errors can be set together. An error result carries
the header's tag.

A load packet with an index over 511 writes nothing. One whose ``tlast`` comes
early writes the words received, and the rest of that descriptor keeps its old
value. Beats after a missing ``tlast`` are dropped up to and including the one
with ``tlast``. Each malformed load packet adds one to ``LOAD_ERRORS``.

Throughput
----------

Each tile holds one lane (``PARAM`` gives the number), and each of the eight
lanes compares four dimensions a cycle, so the peak rate is 32 dimensions per
cycle. The sustained rate with lists of 64 to 256 candidates
spread uniformly over the banks is at least 16 dimensions per cycle, half
the peak, counted
as 128 dimensions for every listed candidate over the cycles from the first
query header to the last result beat. Abandoned candidates count in full,
because the rate is that of the matching service.

A lane compares a candidate in 32 cycles when its reads do not wait for
another tile. A query of ``n`` candidates that has its tile and the banks it
reads to itself, with ``ABORT_EN`` low, gives its result between ``32n`` and
``32n + 80`` cycles after its last beat is accepted. When several tiles read
one bank they are served in turn (see Ordering). An abandoned candidate stops
reading, so with all eight tiles on one bank it takes at most 12 of the bank's
reads, against 16 for a candidate that is compared in full.

APB registers
-------------

The APB slave completes every access in its access phase without wait states
(``apb_pready`` high) except while its own synchronized reset is active, when
``apb_pready`` is low. ``apb_paddr[1:0]`` are ignored. A read returns
``apb_prdata`` in the cycle that ``apb_pready`` is high; ``apb_prdata`` is zero
outside an access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4746_4D45
     - design identifier
   * - 0x004
     - ``PARAM``
     - RO
     - 0x0001_0801
     - ``[3:0]`` lanes a tile, ``[11:8]`` tiles, ``[23:16]`` version
   * - 0x008
     - ``CTRL``
     - RW
     - 0x0000_0001
     - ``[0]`` ``ABORT_EN``, other bits read zero
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ``READY``: the core is out of reset and holds the current
       configuration; ``[1]`` ``IDLE``: no packet being received, no query
       running and no result waiting to leave
   * - 0x010
     - ``RESULTS``
     - RO
     - 0
     - result packets sent since the core's reset, modulo 2^32, counted as
       the result's last beat transfers
   * - 0x014
     - ``QUERY_ERRORS``
     - RO
     - 0
     - error results sent since the core's reset, modulo 2^32, counted as
       the result's last beat transfers
   * - 0x018
     - ``LOAD_ERRORS``
     - RO
     - 0
     - malformed load packets since the core's reset, modulo 2^32, counted
       at the packet's ``tlast`` beat

An access to any other address, or a write to a read-only register, changes
nothing and completes with ``apb_pslverr`` high and ``apb_prdata`` zero. Other
accesses complete with ``apb_pslverr`` low.

``STATUS``, ``RESULTS``, ``QUERY_ERRORS`` and ``LOAD_ERRORS`` are snapshots of
core counters, refreshed continuously through a handshake between the clocks.
A read can lag the core by up to 8 ``pclk`` cycles. Until 8 ``pclk`` cycles
after ``preset_n`` rises, a read of ``STATUS`` or a counter can return the
snapshot taken as the APB reset began. Between snapshots the old value is
read, never a mix of two.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The configuration (``CTRL``) is held on the APB side and copied whole into the
core by a request toggle and an acknowledge, so the core never holds a value
that was not written. The APB side sends the configuration after every ``CTRL``
write, once after its own reset ends, and again whenever the core reports that
it does not hold a configuration (after a core reset). The core accepts no
query header until it has received the configuration since its last reset,
and it stops accepting query headers within 4 ``clk`` cycles after
``preset_n`` falls, until it has copied the default configuration, at most 4
``pclk`` cycles after ``preset_n`` rises. The APB side holds the default
configuration on its bus from the start of its reset.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Logic
behind the synchronizers uses synchronous reset. Both clocks must run while
either reset is applied.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 24 ``clk`` cycles
     - Every query and load in progress is lost, with no result. A result
       packet partly sent is cut off after the beats already transferred.
       The first beat accepted on ``qry`` or ``ld`` after the reset is a
       header. The candidate store keeps its contents, except the
       descriptor of a load cut off by the reset. That descriptor, and the
       descriptor of a load whose ``tlast`` beat was accepted fewer than 8
       ``clk`` cycles before ``rst_n`` falls, is undefined until it is
       loaded again. The APB registers keep their values, the APB side sends
       the configuration again, and the counters read zero once the next
       snapshot arrives. The through-bus is unaffected.
   * - ``preset_n`` alone
     - 4 ``pclk`` cycles
     - The APB registers return to their reset values, and ``apb_pready`` is
       low until 3 ``pclk`` cycles after ``preset_n`` rises. Queries and
       loads in progress complete. No query header is accepted from 4
       ``clk`` cycles after ``preset_n`` falls until the core has copied the
       default configuration, at most 4 ``pclk`` cycles after ``preset_n``
       rises. A query therefore always runs with the defaults after an APB
       reset, however many ``CTRL`` writes came before it.
       ``STATUS.READY`` can read either value until 12 ``pclk`` cycles after
       ``preset_n`` rises.
   * - both together
     - both of the above
     - Both sides return to their reset state, and the core starts with the
       default configuration.

While the core is in reset, ``qry_tready``, ``ld_tready`` and ``res_tvalid``
are low. They are low from 4 ``clk`` cycles after ``rst_n`` falls, and a beat
transferred before then belongs to the packet that the reset cuts off. They
stay low until the core's synchronized reset has ended, which is at most 4
``clk`` cycles after ``rst_n`` rises. ``qry_tready`` then rises once the
configuration has arrived, at most 4 ``pclk`` cycles after ``rst_n`` rises.
No port accepts a transfer while the logic behind it is in reset.

Through-bus
-----------

``thru_in_valid`` and ``thru_in_data`` pass to ``thru_out_valid`` and
``thru_out_data`` through exactly three ``clk`` flop stages, so a beat that
enters at edge ``k`` leaves after edge ``k+3``. The bus has no reset and
neither reset affects it. ``thru_out_valid`` is low three cycles after
``thru_in_valid`` is low, and the data outputs hold their last value while
valid is low. The bus carries no handshake and never stalls.

Scan
----

In scan shift mode (``test_mode`` and ``scan_en`` high) every flop of the
design shifts from ``scan_in[i]`` to ``scan_out[i]`` along chain ``i``. Chains
are stitched after synthesis, so before stitching ``scan_out`` is low. Each
chain holds flops of one clock only and at most 1,000 of them. In functional
use ``test_mode`` and ``scan_en`` are low.
