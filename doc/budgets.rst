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
5 fF, as at the top. The constraints of the tile give these figures exactly
(in ps) in both modes, and at 10 ns in shift mode they hold with a wide
margin. The tile's flow adds 20 ps of hold margin on its inputs beyond the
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

.. Generated by scripts/budgets_doc.py (make budgets-doc) from flat timing of the fourth full pass.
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
     - 451 / 179
     - 675 / 94
     - 719 / 50
     - 449 / 201
     - 458 / 184
     - 693 / 72
     - 675 / 90
     - 502 / 182
   * - crossbar initiator outputs: ``xi_req_addr``, ``xi_req_bank``, ``xi_req_valid``
     - 426 / 289
     - 615 / 136
     - 552 / 129
     - 361 / 304
     - 385 / 262
     - 609 / 117
     - 478 / 140
     - 292 / 282
   * - crossbar target inputs: ``xt_req_addr``, ``xt_req_valid``
     - 458 / 298
     - 691 / 98
     - 711 / 143
     - 628 / 203
     - 482 / 258
     - 752 / 123
     - 758 / 146
     - 602 / 248
   * - crossbar target outputs: ``xt_hold``, ``xt_rsp_data``
     - 452 / 183
     - 721 / 112
     - 790 / 95
     - 591 / 206
     - 482 / 189
     - 732 / 176
     - 782 / 98
     - 664 / 140
   * - write bus inputs: ``wr_addr``, ``wr_data``, ``wr_kind``, ``wr_valid``
     - 620 / 81
     - 477 / 104
     - 574 / 197
     - 515 / 211
     - 607 / 90
     - 511 / 102
     - 661 / 147
     - 466 / 267
   * - write bus outputs: ``wr_credit``
     - 847 / 160
     - 660 / 269
     - 571 / 376
     - 305 / 610
     - 856 / 156
     - 658 / 281
     - 543 / 415
     - 407 / 563
   * - results inputs: ``rs_credit``
     - 889 / 64
     - 868 / 86
     - 807 / 116
     - 829 / 112
     - 894 / 56
     - 853 / 87
     - 855 / 89
     - 793 / 151
   * - results outputs: ``rs_data``, ``rs_last``, ``rs_valid``
     - 533 / 179
     - 449 / 146
     - 477 / 72
     - 542 / 116
     - 498 / 180
     - 466 / 154
     - 462 / 136
     - 597 / 60
   * - reset and test inputs: ``rst_n``
     - 628 / 280
     - 623 / 277
     - 680 / 235
     - 531 / 378
     - 718 / 207
     - 739 / 186
     - 644 / 272
     - 492 / 423
   * - scan chains inputs: ``scan_in``
     - 24 / 664
     - 169 / 409
     - 237 / 239
     - 566 / 166
     - 79 / 580
     - 198 / 450
     - 371 / 300
     - 538 / 219
   * - scan chains outputs: ``scan_out``
     - 113 / 725
     - 304 / 570
     - 387 / 480
     - 608 / 334
     - 71 / 850
     - 196 / 688
     - 463 / 399
     - 535 / 367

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
     - 713 / 112
     - 932 / 27
     - 988 / 4
     - 721 / 100
     - 704 / 133
     - 930 / 25
     - 959 / 24
     - 825 / 76
   * - crossbar initiator outputs: ``xi_req_addr``, ``xi_req_bank``, ``xi_req_valid``
     - 739 / 150
     - 857 / 80
     - 815 / 82
     - 680 / 188
     - 722 / 134
     - 836 / 65
     - 807 / 81
     - 625 / 175
   * - crossbar target inputs: ``xt_req_addr``, ``xt_req_valid``
     - 697 / 183
     - 970 / 13
     - 1009 / 22
     - 875 / 47
     - 739 / 141
     - 988 / 41
     - 1018 / 23
     - 880 / 88
   * - crossbar target outputs: ``xt_hold``, ``xt_rsp_data``
     - 808 / 97
     - 905 / 55
     - 977 / 51
     - 831 / 136
     - 820 / 91
     - 939 / 76
     - 961 / 51
     - 878 / 94
   * - write bus inputs: ``wr_addr``, ``wr_data``, ``wr_kind``, ``wr_valid``
     - 875 / 11
     - 826 / 14
     - 887 / 60
     - 767 / 97
     - 863 / 21
     - 850 / 4
     - 924 / 39
     - 737 / 132
   * - write bus outputs: ``wr_credit``
     - 1019 / 70
     - 903 / 155
     - 867 / 211
     - 681 / 361
     - 1031 / 67
     - 903 / 147
     - 831 / 247
     - 749 / 332
   * - results inputs: ``rs_credit``
     - 1028 / 35
     - 1032 / 31
     - 1036 / 19
     - 1022 / 32
     - 1042 / 23
     - 1011 / 46
     - 1051 / 10
     - 994 / 63
   * - results outputs: ``rs_data``, ``rs_last``, ``rs_valid``
     - 829 / 87
     - 783 / 84
     - 793 / 52
     - 824 / 71
     - 824 / 92
     - 806 / 74
     - 807 / 61
     - 852 / 47
   * - reset and test inputs: ``rst_n``
     - 904 / 139
     - 902 / 135
     - 942 / 97
     - 828 / 191
     - 945 / 103
     - 966 / 79
     - 924 / 116
     - 808 / 215
   * - scan chains inputs: ``scan_in``
     - 377 / 433
     - 472 / 292
     - 476 / 152
     - 796 / 90
     - 434 / 385
     - 521 / 287
     - 594 / 220
     - 756 / 123
   * - scan chains outputs: ``scan_out``
     - 503 / 412
     - 589 / 335
     - 583 / 318
     - 783 / 194
     - 430 / 472
     - 541 / 401
     - 647 / 261
     - 758 / 211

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
     - -335.5 (``scan_in[5]``) / -79.1 (``scan_in[5]``)
     - -35.9 (``wr_data[7]``) / -30.8 (``xt_req_addr[8]``)
     - -177.6 (``scan_out[1]``) / 65.6 (``scan_out[1]``)
     - 45.2 (``rs_data[5]``) / 24.9 (``rs_data[16]``)
   * - ``u_tile_1`` (west, row 1)
     - -179.1 (``scan_in[7]``) / 34.8 (``scan_in[7]``)
     - -29.4 (``wr_data[100]``) / -35.7 (``wr_data[100]``)
     - 21.1 (``scan_out[1]``) / 171.1 (``scan_out[1]``)
     - -32.7 (``rs_data[5]``) / -6.8 (``rs_data[23]``)
   * - ``u_tile_2`` (west, row 2)
     - 24.6 (``scan_in[0]``) / 99.6 (``scan_in[0]``)
     - -3.4 (``scan_in[0]``) / -41.0 (``wr_valid``)
     - 113.8 (``scan_out[6]``) / 173.5 (``scan_out[6]``)
     - -6.3 (``xi_req_bank[0]``) / 16.2 (``xi_req_addr[8]``)
   * - ``u_tile_3`` (west, row 3)
     - 149.1 (``xi_rsp_data[26]``) / 291.1 (``xi_rsp_data[30]``)
     - -23.1 (``xt_req_addr[9]``) / -50.3 (``xt_req_addr[6]``)
     - -85.1 (``wr_credit[1]``) / 181.4 (``wr_credit[1]``)
     - 54.9 (``rs_data[5]``) / 55.0 (``rs_data[60]``)
   * - ``u_tile_4`` (east, row 0)
     - -266.3 (``scan_in[3]``) / -33.8 (``scan_in[3]``)
     - -34.6 (``wr_data[7]``) / -28.2 (``wr_data[7]``)
     - -236.1 (``scan_out[1]``) / 13.6 (``scan_out[4]``)
     - 47.1 (``rs_data[5]``) / 24.1 (``rs_data[23]``)
   * - ``u_tile_5`` (east, row 1)
     - -127.1 (``scan_in[5]``) / 77.5 (``scan_in[5]``)
     - -36.2 (``wr_data[41]``) / -43.2 (``wr_data[41]``)
     - -131.0 (``scan_out[3]``) / 86.5 (``scan_out[3]``)
     - -7.9 (``rs_data[5]``) / 7.1 (``rs_data[23]``)
   * - ``u_tile_6`` (east, row 2)
     - 93.5 (``scan_in[0]``) / 178.5 (``scan_in[0]``)
     - -14.4 (``wr_valid``) / -42.6 (``wr_valid``)
     - 117.2 (``xi_req_valid``) / 198.0 (``scan_out[5]``)
     - 22.9 (``xt_rsp_data[68]``) / 33.5 (``xt_rsp_data[68]``)
   * - ``u_tile_7`` (east, row 3)
     - 109.5 (``rst_n``) / 307.7 (``wr_data[14]``)
     - 15.2 (``xi_rsp_data[102]``) / -19.5 (``xt_req_addr[9]``)
     - -82.0 (``xi_req_valid``) / 135.3 (``xi_req_valid``)
     - 7.1 (``rs_data[5]``) / 36.7 (``rs_data[62]``)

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
     - 123.2
     - 72.1
     - ``u_tile_0/rs_data[36]$_DFF_P_ -> u_row_0/u_west_buffer/entries[35]$_DFF_P_``
   * - ``u_tile_1`` (west, row 1)
     - 163.7
     - 95.1
     - ``u_tile_1/rs_data[36]$_DFF_P_ -> u_row_1/u_west_buffer/entries[92]$_DFF_P_``
   * - ``u_tile_2`` (west, row 2)
     - 127.3
     - 101.5
     - ``u_xbar/xt_req_valid[2]$_DFF_P_ -> u_tile_2/u_bank.read_valid$_DFF_P_``
   * - ``u_tile_3`` (west, row 3)
     - 105.6
     - 95.2
     - ``u_xbar/xt_req_valid[3]$_DFF_P_ -> u_tile_3/u_bank.read_valid$_DFF_P_``
   * - ``u_tile_4`` (east, row 0)
     - 149.0
     - 72.4
     - ``u_tile_4/rs_data[36]$_DFF_P_ -> u_row_0/u_east_buffer/entries[35]$_DFF_P_``
   * - ``u_tile_5`` (east, row 1)
     - 132.7
     - 89.2
     - ``u_tile_5/rs_data[36]$_DFF_P_ -> u_row_1/u_east_buffer/entries[92]$_DFF_P_``
   * - ``u_tile_6`` (east, row 2)
     - 105.3
     - 85.3
     - ``u_tile_6/rs_valid$_DFF_P_ -> u_row_2/u_east_buffer/count[0]$_DFF_P_``
   * - ``u_tile_7`` (east, row 3)
     - 73.3
     - 58.0
     - ``u_tile_7/xi_req_addr[8]$_DFF_P_ -> u_xbar/g_tile[7].g_lane[0].u_queue/entry[34]$_DFF_P_``

.. end generated tables

What the fourth full pass shows
-------------------------------

Every path across a tile boundary meets setup and hold in all eight
placements. The smallest slacks are 24.5 ps of setup (``scan_in[5]`` of
``u_tile_0`` at SS) and 3.7 ps of hold (``xi_rsp_data[42]`` of ``u_tile_2``
at FF). The budgets themselves do not describe the placements, though. The
inputs of the write bus and the crossbar target arrive up to 50.3 ps before
their 0 ps minimum, and the boundary skew between the spine registers and
the tile registers they face is 58 to 164 ps against the 30 ps that the
budgets rest on, in every placement. The boundary paths close because the
tile kept more hold margin at those pins than its budgets ask for, so a tile
rebuilt against the budgets alone can miss hold in the top.

The hops are not what the setup budget assumed either. The crossbar wires
into the far rows are driven by one buffer without repeaters:
``u_xbar/xt_req_valid[0]`` reaches ``u_tile_0/xt_req_valid`` 362 ps after
its clock (217 ps of it on the wire) with a 674 ps slew at the pin, where the
budget assumed 333 ps over a repeated wire. The slow edge costs the tile's
first cell about 100 ps (a hold buffer at 129.5 ps). The tile's timing view
neither limits the slew at its inputs nor models its effect, so the top's
sign-off, which times the tile by that view, shows neither.

The scan ports of the northern tiles miss their setup windows by up to
335.5 ps at SS. Their chains start and end at the die's south edge, so the
links cross the die, and they carry traffic only in scan shift, where the
clock period is 10 ns and the same paths keep over 8 ns of slack.
