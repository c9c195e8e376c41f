Tile port budgets
=================

Every port of ``fme_tile`` reaches a register inside the tile through a few
cells at most, so a boundary path is one register in the spine, the wire to
or from the tile pin, and one port register in the tile. One set of budgets
has to hold in all eight placements. We take the setup budgets from the
farthest placements (tile rows 0 and 3, whose crossbar hops to the centre are
the longest) and the hold budgets from the nearest (rows 1 and 2, whose pins
lie right beside the centre and their row station). The budgets count from
the mean clock arrival at the tile's registers, as the sign-off port check
does, and the clocking plan keeps the spine registers that face a tile within
30 ps of it.

The tiles are placed in two columns of four. ``u_tile_0`` to ``u_tile_3``
stand west of the spine from row 0 (north) to row 3, and ``u_tile_4`` to
``u_tile_7`` east of it in the same rows, mirrored so that their pins face
the spine as well.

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
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 0.0, 0.6
     -
   * - ``scan_in``, ``scan_out``
     - 0.0, 0.6
     - -0.035, 0.6

Each input is driven by ``BUFx2_ASAP7_75t_L`` and each output loaded with
5 fF, as at the top. The maximum delays are the outside's 48% share of the
mode's clock period: 0.6 ns of the 1.25 ns core clock in func mode, as in
the table, and 4.8 ns of the 10 ns clock of scan shift, where the top's
chain links from its south edge to the northern tiles take up to 1.5 ns.
The tile's constraints compute them from the mode's period
(``constraints/fme_tile/budgets.sdc``), and its sign-off configuration
states them with one entry for every port and mode (4.8 ns) and entries by
name that narrow func mode to the table's figures. The tile's flow adds 20 ps of hold margin on its inputs beyond the
0 ps minimum, because with both corners loaded its reference register is not
the one that sign-off picks at a single corner.

Measured in the eight placements
--------------------------------

The tables below come from flat timing of the whole design: the top and tile
netlists of the sign-off runs, with the parasitics that the flat timing run
stitched from theirs, in func mode with the top's own constraints. The slack
of a group is the worst over its pins, setup before hold, in ps. An input is
timed on the tile's side of its pin and an output on the top's side, so the
wire of the port net counts in both. The budget margins and the boundary
skew are those of the flat timing run itself. ``make budgets-doc`` rewrites
the tables from the current runs.

.. begin generated tables

.. Generated by scripts/budgets_doc.py (make budgets-doc) from flat timing of the rebuild run.
   Edit the generator, not the tables.

Slack by port group, slow corner (SS, 0.63 V, 100 C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 9 9

   * - Ports
     - ``u_tile_0``
     - ``u_tile_1``
     - ``u_tile_2``
     - ``u_tile_3``
     - ``u_tile_4``
     - ``u_tile_5``
     - ``u_tile_6``
     - ``u_tile_7``
   * - crossbar initiator inputs: ``xi_credit``, ``xi_rsp_data``, ``xi_rsp_valid``
     - 523 / 219
     - 709 / 73
     - 704 / 123
     - 488 / 235
     - 469 / 248
     - 662 / 98
     - 719 / 95
     - 451 / 296
   * - crossbar initiator outputs: ``xi_req_addr``, ``xi_req_bank``, ``xi_req_valid``
     - 400 / 293
     - 567 / 139
     - 494 / 232
     - 195 / 391
     - 380 / 312
     - 551 / 162
     - 477 / 209
     - 330 / 364
   * - crossbar target inputs: ``xt_req_addr``, ``xt_req_valid``
     - 507 / 287
     - 760 / 166
     - 777 / 137
     - 531 / 290
     - 521 / 351
     - 745 / 145
     - 773 / 140
     - 623 / 275
   * - crossbar target outputs: ``xt_rsp_data``
     - 643 / 206
     - 831 / 99
     - 818 / 23
     - 554 / 248
     - 636 / 185
     - 822 / 88
     - 723 / 33
     - 557 / 212
   * - write bus inputs: ``wr_addr``, ``wr_data``, ``wr_kind``, ``wr_valid``
     - 777 / 82
     - 705 / 91
     - 513 / 198
     - 507 / 258
     - 714 / 119
     - 716 / 86
     - 578 / 212
     - 438 / 325
   * - write bus outputs: ``wr_credit``
     - 882 / 131
     - 792 / 158
     - 627 / 289
     - 425 / 529
     - 875 / 147
     - 757 / 174
     - 544 / 432
     - 453 / 476
   * - results inputs: ``rs_credit``
     - 863 / 108
     - 851 / 117
     - 863 / 109
     - 829 / 134
     - 873 / 97
     - 858 / 113
     - 861 / 111
     - 815 / 141
   * - results outputs: ``rs_data``, ``rs_last``, ``rs_valid``
     - 596 / 83
     - 565 / 87
     - 637 / 48
     - 598 / 80
     - 643 / 91
     - 641 / 68
     - 625 / 43
     - 649 / 52
   * - reset and test inputs: ``rst_n``
     - 655 / 282
     - 602 / 326
     - 602 / 314
     - 405 / 495
     - 747 / 208
     - 668 / 272
     - 777 / 178
     - 493 / 423
   * - scan chains inputs: ``scan_in``
     - -53 / 645
     - 109 / 529
     - 381 / 332
     - 579 / 166
     - 16 / 678
     - 204 / 517
     - 351 / 335
     - 603 / 174
   * - scan chains outputs: ``scan_out``
     - 136 / 716
     - 313 / 545
     - 519 / 402
     - 668 / 289
     - 35 / 845
     - 133 / 674
     - 438 / 415
     - 584 / 344

Slack by port group, fast corner (FF, 0.77 V, 25 C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 9 9

   * - Ports
     - ``u_tile_0``
     - ``u_tile_1``
     - ``u_tile_2``
     - ``u_tile_3``
     - ``u_tile_4``
     - ``u_tile_5``
     - ``u_tile_6``
     - ``u_tile_7``
   * - crossbar initiator inputs: ``xi_credit``, ``xi_rsp_data``, ``xi_rsp_valid``
     - 812 / 115
     - 927 / 39
     - 964 / 40
     - 825 / 124
     - 787 / 149
     - 903 / 38
     - 968 / 41
     - 803 / 139
   * - crossbar initiator outputs: ``xi_req_addr``, ``xi_req_bank``, ``xi_req_valid``
     - 792 / 159
     - 851 / 78
     - 815 / 135
     - 631 / 232
     - 763 / 169
     - 851 / 87
     - 805 / 121
     - 691 / 213
   * - crossbar target inputs: ``xt_req_addr``, ``xt_req_valid``
     - 817 / 157
     - 967 / 79
     - 1002 / 38
     - 861 / 131
     - 823 / 190
     - 984 / 51
     - 1001 / 43
     - 896 / 119
   * - crossbar target outputs: ``xt_rsp_data``
     - 920 / 87
     - 1020 / 33
     - 994 / 17
     - 824 / 144
     - 897 / 88
     - 1015 / 30
     - 940 / 17
     - 836 / 122
   * - write bus inputs: ``wr_addr``, ``wr_data``, ``wr_kind``, ``wr_valid``
     - 974 / 28
     - 954 / 36
     - 837 / 95
     - 854 / 126
     - 942 / 50
     - 962 / 25
     - 860 / 95
     - 820 / 162
   * - write bus outputs: ``wr_credit``
     - 1066 / 38
     - 1002 / 58
     - 905 / 152
     - 776 / 298
     - 1070 / 39
     - 977 / 69
     - 852 / 231
     - 785 / 268
   * - results inputs: ``rs_credit``
     - 995 / 77
     - 998 / 73
     - 1031 / 42
     - 986 / 77
     - 1010 / 63
     - 1004 / 68
     - 1033 / 41
     - 990 / 73
   * - results outputs: ``rs_data``, ``rs_last``, ``rs_valid``
     - 893 / 29
     - 866 / 50
     - 881 / 34
     - 864 / 55
     - 912 / 35
     - 899 / 33
     - 871 / 30
     - 888 / 37
   * - reset and test inputs: ``rst_n``
     - 901 / 157
     - 870 / 177
     - 903 / 147
     - 790 / 238
     - 941 / 122
     - 908 / 146
     - 981 / 82
     - 826 / 205
   * - scan chains inputs: ``scan_in``
     - 330 / 398
     - 478 / 319
     - 646 / 194
     - 798 / 95
     - 427 / 419
     - 570 / 297
     - 661 / 196
     - 824 / 94
   * - scan chains outputs: ``scan_out``
     - 546 / 405
     - 620 / 310
     - 755 / 237
     - 843 / 170
     - 450 / 466
     - 522 / 380
     - 683 / 263
     - 792 / 199

Budget margins
~~~~~~~~~~~~~~

The margin of each tile's worst port against its budget window in func mode, as the flat timing run measures it, in ps (negative is a miss).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Tile
     - Input setup, SS / FF
     - Input hold, SS / FF
     - Output setup, SS / FF
     - Output hold, SS / FF
   * - ``u_tile_0`` (west, row 0)
     - -416.2 (``scan_in[6]``) / -131.0 (``scan_in[6]``)
     - -11.6 (``wr_addr[9]``) / -4.4 (``wr_addr[9]``)
     - -208.5 (``scan_out[0]``) / 68.2 (``scan_out[0]``)
     - 7.3 (``rs_data[4]``) / 1.0 (``rs_data[59]``)
   * - ``u_tile_1`` (west, row 1)
     - -250.6 (``scan_in[5]``) / 26.1 (``scan_in[5]``)
     - -2.1 (``xi_rsp_data[121]``) / -7.4 (``wr_data[59]``)
     - -38.5 (``scan_out[3]``) / 149.9 (``scan_out[3]``)
     - 8.8 (``rs_data[4]``) / 4.3 (``wr_credit[1]``)
   * - ``u_tile_2`` (west, row 2)
     - 31.3 (``scan_in[3]``) / 182.2 (``scan_in[3]``)
     - 44.6 (``xt_req_addr[6]``) / 6.9 (``xt_req_addr[8]``)
     - 125.6 (``xi_req_valid``) / 265.5 (``scan_out[4]``)
     - -27.4 (``xt_rsp_data[14]``) / 5.5 (``xt_rsp_data[14]``)
   * - ``u_tile_3`` (west, row 3)
     - 14.3 (``rst_n``) / 293.8 (``rst_n``)
     - 55.4 (``scan_in[7]``) / 13.6 (``scan_in[4]``)
     - -172.8 (``xi_req_valid``) / 147.2 (``xi_req_valid``)
     - 4.4 (``rs_data[4]``) / 31.9 (``rs_data[49]``)
   * - ``u_tile_4`` (east, row 0)
     - -365.2 (``scan_in[7]``) / -44.5 (``scan_in[7]``)
     - -5.4 (``wr_data[20]``) / -2.3 (``wr_data[20]``)
     - -320.8 (``scan_out[0]``) / -9.9 (``scan_out[0]``)
     - 5.7 (``rs_data[4]``) / 1.4 (``rs_data[11]``)
   * - ``u_tile_5`` (east, row 1)
     - -142.4 (``scan_in[2]``) / 99.2 (``scan_in[2]``)
     - -10.4 (``wr_data[113]``) / -11.8 (``wr_data[113]``)
     - -222.4 (``scan_out[6]``) / 55.4 (``scan_out[6]``)
     - 3.6 (``rs_data[4]``) / 15.9 (``rs_data[1]``)
   * - ``u_tile_6`` (east, row 2)
     - 12.7 (``scan_in[1]``) / 197.9 (``scan_in[1]``)
     - 32.9 (``xt_req_addr[4]``) / 2.0 (``xt_req_addr[4]``)
     - 85.6 (``scan_out[0]``) / 202.4 (``scan_out[0]``)
     - -23.4 (``xt_rsp_data[5]``) / 10.2 (``xt_rsp_data[5]``)
   * - ``u_tile_7`` (east, row 3)
     - 43.0 (``xi_rsp_data[13]``) / 293.9 (``xi_rsp_data[13]``)
     - 75.6 (``scan_in[6]``) / 22.9 (``scan_in[6]``)
     - -35.5 (``xi_req_valid``) / 208.5 (``xi_req_valid``)
     - -14.5 (``rs_data[7]``) / 19.9 (``rs_data[9]``)

Boundary skew
~~~~~~~~~~~~~

The largest clock skew between a register that launches a path across the tile boundary and the one that captures it, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Tile
     - SS
     - FF
     - Worst pair at SS
   * - ``u_tile_0`` (west, row 0)
     - 81.5
     - 39.1
     - ``u_xbar/xi_rsp_data[66]$_DFF_P_ -> u_tile_0/g_lane[0].u_lane.rsp_data[66]$_DFF_P_``
   * - ``u_tile_1`` (west, row 1)
     - 79.3
     - 36.5
     - ``u_xbar/xi_rsp_data[140]$_DFF_P_ -> u_tile_1/g_lane[0].u_lane.rsp_data[12]$_DFF_P_``
   * - ``u_tile_2`` (west, row 2)
     - 49.9
     - 36.7
     - ``u_tile_2/rs_valid$_DFF_P_ -> u_row_2/u_west_buffer/count[0]$_DFF_P_``
   * - ``u_tile_3`` (west, row 3)
     - 62.0
     - 46.8
     - ``u_xbar/xi_rsp_data[458]$_DFF_P_ -> u_tile_3/g_lane[0].u_lane.rsp_data[74]$_DFF_P_``
   * - ``u_tile_4`` (east, row 0)
     - 71.2
     - 39.6
     - ``u_row_0/bus_out_data[19]$_DFF_P_ -> u_tile_4/u_write.in_data[19]$_DFF_P_``
   * - ``u_tile_5`` (east, row 1)
     - 65.6
     - 44.5
     - ``u_xbar/xt_req_valid[5]$_DFF_P_ -> u_tile_5/u_bank.read_valid$_DFF_P_``
   * - ``u_tile_6`` (east, row 2)
     - 53.0
     - 46.4
     - ``u_tile_6/rs_valid$_DFF_P_ -> u_row_2/u_east_buffer/count[0]$_DFF_P_``
   * - ``u_tile_7`` (east, row 3)
     - 54.0
     - 46.5
     - ``u_xbar/xt_req_valid[7]$_DFF_P_ -> u_tile_7/u_bank.read_valid$_DFF_P_``

.. end generated tables

What the rebuild run shows
--------------------------

The boundary skew between the spine registers and the tile registers they
face is 49.9 to 81.5 ps at SS and 36.5 to 46.8 ps at FF, against the 30 ps
that the budgets rest on (fifth full pass: 48.7 to 82.2 and 34.2 to 47.5
ps). It is worst at ``u_tile_0`` and ``u_tile_1``, where the crossbar's
response registers clock ahead of the tile's lane registers. So the budgets
still do not describe the placements. With the windows of the table above
(scan shift at 4.8 ns, commit ``1064602``), 55 of the 1,344 group records
miss, judged by ``make flat-timing`` on the rebuild run's sign-off netlists
and parasitics; with the earlier 0.6 ns window in both modes, 89 missed:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Records missing
     - Worst (ps)
   * - ``scan_in``, ``scan_out``
     - setup
     - 6, 5 (func only; 22 and 21 with shift at 0.6 ns)
     - -416.2, -320.8 (func, SS)
   * - ``xi_req_valid``
     - output setup
     - 2 (func only; 4 with shift at 0.6 ns)
     - -172.8 (``u_tile_3``, func, SS)
   * - ``xt_rsp_data``, ``rs_data``, ``rs_last``
     - output hold
     - 4, 6, 6
     - -27.4, -21.5, -18.3 (``u_tile_2``, func, SS)
   * - ``wr_addr``, ``wr_data``, ``wr_kind``
     - input hold
     - 6, 14, 4
     - -11.6, -11.8, -7.9
   * - ``xi_rsp_data``
     - input hold
     - 2
     - -2.1

The flat paths themselves meet hold at every corner (+0.2 ps at FF) and
miss setup on one endpoint only: by 33.1 ps at SS in func, from the top's
``scan_in[6]`` to a scan input in ``u_tile_0``, which the top's sign-off
reads at +23.3 ps through the tile's view.

The scan ports' chains start and end at the die's south edge, so the links
of the northern tiles cross the die: they reach the tile pins up to 1.02 ns
after the edge at SS. In scan shift, at 10 ns, that is well inside the 4.8 ns
window. In func mode, where the scan ports carry nothing, it is outside the
0.6 ns window; the scan ports keep over 4.6 ns of setup slack in the top's
sign-off in shift.
