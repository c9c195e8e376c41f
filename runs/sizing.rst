Trial synthesis and lane count
==============================

We synthesized fme_tile with the project's synthesis stage (``make
tile-synth``, ASAP7 with LVT, RVT and SLVT, SS corner) once with ``LANES`` = 2
and once with ``LANES`` = 1, each from a copy of the same commit with only
``fme_pkg`` changed. The bench was built from the same sources and its
``workload`` and ``compare_noabort`` runs were timed at each setting.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
     - Cell area (um2, macros included)
     - ``dims_per_cycle``
     - ``dims_per_cycle_noabort``
   * - 2
     - 47,607
     - 7,550
     - 12,299
     - 35.92
     - 33.32
   * - 1
     - 27,650
     - 4,851
     - 9,620
     - 27.45
     - 26.30

The top's own logic, synthesized with the tiles as instances (``make
top-synth``), is 31,883 cells with two lanes a tile and 28,591 with one; the
crossbar's request queues and credit paths shrink with the lanes.

Lines from the synthesis reports::

    47607 1.23E+04 cells                      (LANES = 2)
    27650 9.62E+03 cells                      (LANES = 1)

The plan puts a tile at about 23,000 cells, and one lane comes much nearer,
so ``LANES`` is 1. The cost is throughput. The specification's goal of 32
dimensions per cycle assumes two lanes (the design review, R15), and with one
lane the peak is 32, so the goal cannot be met. The goal that scales with the
lanes, 16 x ``LANES``, is met with margin. The miss stands in the pending
list. A lane is about 15,500 to 18,000 cells, of which the response buffer is
about 6,000. Gating the buffer's words with clock gates would save about
2,500 to 3,800 cells a lane. That was not tried.
