Tile port budgets
=================

Every port of ``fme_tile`` is registered inside the tile, so a boundary path
is one register in the spine, the wire to or from the tile pin, and one port
register in the tile. One set of budgets has to hold in all eight placements.
We take the setup budgets from the farthest placements (tile rows 0 and 3,
whose crossbar hops to the centre are the longest) and the hold budgets from
the nearest (rows 1 and 2, whose pins lie right beside the centre and their
row station). The budgets count from the mean clock arrival at the tile's
registers, as the sign-off port check does, and the clocking plan keeps the
spine registers that face a tile within 30 ps of it.

Figures used
------------

All figures are at the slow corner (SS, 0.63 V, 100 C) unless marked fast
(FF, 0.77 V, 25 C). The cell figures were read from the kit's Liberty with a
small load in OpenSTA.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - period, setup uncertainty, hold uncertainty
     - 1250 ps, 40 ps, 8 ps
   * - ``DFFHQNx1_ASAP7_75t_L`` clock to output
     - 63 ps (fast 33 ps)
   * - ``DFFHQNx1_ASAP7_75t_L`` setup, hold
     - 16 ps, hold 8 ps (fast)
   * - ``BUFx4_ASAP7_75t_L`` delay at a light load
     - 33 ps (fast 18 ps)
   * - M5 wire
     - 19.3 ohm/um, 0.17 fF/um
   * - repeated wire on M5 or M7
     - about 0.55 to 0.75 ps/um (BUFx12 every 120 um to BUFx4 every 60 um)
   * - longest hop, tile 0's northernmost pin to the far side of the spine
     - 360 um
   * - shortest hop, a row 1 or row 2 pin beside the centre or its row station
     - under 10 um
   * - skew between a spine register and the tile registers it faces
     - at most 30 ps

Setup
-----

An input of a row 0 tile, such as ``xi_rsp_data`` from the centre switch
register, arrives at the pin after the spine register's clock to output and
the longest hop: 63 + 360 x 0.75 = 333 ps. We budget 600 ps, which leaves the
spine 267 ps for detours around the tiles and for the slower M3. Inside the
tile the input buffer, about 20 um of wire and the port register's setup need
about 100 ps of the 1250 - 40 - 600 = 610 ps left.

An output such as ``xi_req_addr`` leaves the tile's port register and needs
63 + 33 ps and a short wire to reach the pin. The placed tile shows about
200 ps (``xi_req_addr[2]`` at 198 ps, ideal clock), well inside its 610 ps.
Outside, the hop (270 ps), the centre queue's write select (about 150 ps) and
the setup (16 ps) take about 440 ps of the 600 ps output budget.

The write bus and the result port talk to the row station beside the tile, a
hop of at most 190 um, so the crossbar figures bound them too.

Hold
----

An input of a row 1 tile can come from a spine register right beside its pin,
clocked up to 30 ps before the tile's mean: 33 + 1 - 30 = 4 ps after the mean
edge at the fast corner. We round down to a minimum input delay of 0 ps, so
the tile must add about 16 ps between pin and port register (hold 8 ps plus
8 ps of uncertainty).

An output of a row 1 tile can reach a spine register clocked up to 30 ps
after the tile's mean, over 2 ps of wire, with 8 ps of hold: the data must not
change at the pin until 30 + 8 - 2 = 36 ps after the edge. The minimum output
delay is therefore -35 ps. The tile's own clock to output and pin buffer give
33 + 15 = 48 ps, against 35 + 8 ps required.

Budgets
-------

The same figures serve every interface, so every signal port carries them
(times in ns, against the mean arrival of ``clk``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``xi_*`` crossbar initiator
     - 0.0, 0.6
     - -0.035, 0.6
   * - ``xt_*`` crossbar target
     - 0.0, 0.6
     - -0.035, 0.6
   * - ``wr_*`` write bus
     - 0.0, 0.6
     - -0.035, 0.6
   * - ``rs_*`` results
     - 0.0, 0.6
     - -0.035, 0.6
   * - ``rst_n``
     - 0.0, 0.6
     -
   * - ``scan_in``, ``scan_out``
     - 0.0, 0.6
     - -0.035, 0.6

Each input is driven by ``BUFx2_ASAP7_75t_L`` and each output loaded with
5 fF, as at the top. The constraints of the tile give these figures exactly
(in ps) in both modes, and at 10 ns in shift mode they hold with a wide
margin.

The repeated-wire figure is an estimate. The placed top agrees with it: the
centre register ``u_xbar/xi_rsp_data[23]`` reaches the pin of ``u_tile_0``
(row 0) at 302 ps with placement parasitics and ideal clocks, against the
333 ps assumed and the 600 ps budget. Flat timing with extracted parasitics
at both corners, after the clock trees, is the final check of these budgets.
