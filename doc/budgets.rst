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

.. Generated by scripts/budgets_doc.py (make budgets-doc) from flat timing of the fifth full pass.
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
     - 508 / 222
     - 708 / 75
     - 704 / 122
     - 487 / 234
     - 464 / 250
     - 658 / 102
     - 718 / 96
     - 437 / 296
   * - crossbar initiator outputs: ``xi_req_addr``, ``xi_req_bank``, ``xi_req_valid``
     - 391 / 292
     - 568 / 138
     - 490 / 232
     - 196 / 392
     - 382 / 314
     - 548 / 162
     - 479 / 211
     - 327 / 351
   * - crossbar target inputs: ``xt_req_addr``, ``xt_req_valid``
     - 523 / 279
     - 774 / 154
     - 776 / 138
     - 541 / 288
     - 517 / 355
     - 730 / 144
     - 772 / 138
     - 622 / 272
   * - crossbar target outputs: ``xt_rsp_data``
     - 641 / 210
     - 830 / 101
     - 818 / 23
     - 554 / 248
     - 639 / 184
     - 824 / 84
     - 724 / 33
     - 564 / 210
   * - write bus inputs: ``wr_addr``, ``wr_data``, ``wr_kind``, ``wr_valid``
     - 781 / 73
     - 704 / 86
     - 528 / 197
     - 526 / 250
     - 702 / 115
     - 719 / 88
     - 578 / 214
     - 457 / 314
   * - write bus outputs: ``wr_credit``
     - 886 / 131
     - 771 / 179
     - 618 / 282
     - 426 / 527
     - 877 / 145
     - 757 / 174
     - 547 / 429
     - 464 / 473
   * - results inputs: ``rs_credit``
     - 862 / 108
     - 858 / 112
     - 864 / 108
     - 831 / 133
     - 871 / 99
     - 855 / 115
     - 861 / 111
     - 817 / 140
   * - results outputs: ``rs_data``, ``rs_last``, ``rs_valid``
     - 594 / 82
     - 566 / 86
     - 637 / 46
     - 597 / 80
     - 643 / 91
     - 644 / 68
     - 626 / 43
     - 648 / 52
   * - reset and test inputs: ``rst_n``
     - 653 / 283
     - 602 / 326
     - 598 / 318
     - 404 / 495
     - 747 / 207
     - 669 / 272
     - 774 / 181
     - 492 / 423
   * - scan chains inputs: ``scan_in``
     - -45 / 644
     - 109 / 542
     - 389 / 321
     - 593 / 164
     - 3 / 668
     - 206 / 515
     - 361 / 334
     - 602 / 172
   * - scan chains outputs: ``scan_out``
     - 137 / 717
     - 311 / 560
     - 524 / 404
     - 670 / 291
     - -2 / 850
     - 127 / 676
     - 442 / 417
     - 587 / 343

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
     - 812 / 118
     - 925 / 42
     - 964 / 39
     - 828 / 123
     - 787 / 150
     - 901 / 42
     - 968 / 41
     - 794 / 140
   * - crossbar initiator outputs: ``xi_req_addr``, ``xi_req_bank``, ``xi_req_valid``
     - 787 / 156
     - 852 / 77
     - 813 / 135
     - 632 / 231
     - 764 / 170
     - 850 / 87
     - 807 / 121
     - 688 / 209
   * - crossbar target inputs: ``xt_req_addr``, ``xt_req_valid``
     - 828 / 152
     - 980 / 71
     - 1001 / 39
     - 873 / 131
     - 820 / 190
     - 976 / 51
     - 1000 / 42
     - 895 / 119
   * - crossbar target outputs: ``xt_rsp_data``
     - 918 / 90
     - 1020 / 33
     - 993 / 16
     - 826 / 149
     - 901 / 84
     - 1015 / 29
     - 941 / 16
     - 842 / 123
   * - write bus inputs: ``wr_addr``, ``wr_data``, ``wr_kind``, ``wr_valid``
     - 976 / 28
     - 955 / 34
     - 837 / 95
     - 855 / 124
     - 934 / 50
     - 963 / 25
     - 861 / 96
     - 826 / 161
   * - write bus outputs: ``wr_credit``
     - 1067 / 34
     - 990 / 77
     - 901 / 148
     - 777 / 296
     - 1071 / 38
     - 977 / 69
     - 854 / 230
     - 793 / 266
   * - results inputs: ``rs_credit``
     - 994 / 78
     - 1003 / 69
     - 1031 / 42
     - 988 / 76
     - 1009 / 64
     - 1001 / 70
     - 1033 / 41
     - 992 / 72
   * - results outputs: ``rs_data``, ``rs_last``, ``rs_valid``
     - 892 / 28
     - 867 / 49
     - 881 / 33
     - 864 / 54
     - 913 / 34
     - 900 / 33
     - 873 / 30
     - 887 / 36
   * - reset and test inputs: ``rst_n``
     - 901 / 157
     - 870 / 178
     - 899 / 150
     - 788 / 238
     - 941 / 121
     - 908 / 147
     - 979 / 85
     - 825 / 205
   * - scan chains inputs: ``scan_in``
     - 341 / 398
     - 479 / 322
     - 654 / 205
     - 800 / 95
     - 420 / 411
     - 571 / 297
     - 670 / 197
     - 824 / 94
   * - scan chains outputs: ``scan_out``
     - 541 / 405
     - 619 / 321
     - 755 / 237
     - 843 / 170
     - 434 / 468
     - 521 / 380
     - 684 / 263
     - 794 / 197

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
     - -406.8 (``scan_in[6]``) / -122.4 (``scan_in[6]``)
     - -11.5 (``wr_addr[9]``) / -4.2 (``wr_addr[9]``)
     - -218.1 (``scan_out[0]``) / 61.2 (``scan_out[0]``)
     - 7.1 (``rs_data[4]``) / 0.5 (``rs_data[59]``)
   * - ``u_tile_1`` (west, row 1)
     - -248.9 (``scan_in[5]``) / 25.6 (``scan_in[5]``)
     - -0.4 (``xi_rsp_data[119]``) / -5.3 (``wr_data[59]``)
     - -27.6 (``scan_out[3]``) / 154.2 (``scan_out[5]``)
     - 8.4 (``rs_data[4]``) / 20.3 (``wr_credit[1]``)
   * - ``u_tile_2`` (west, row 2)
     - 41.5 (``scan_in[3]``) / 189.2 (``scan_in[3]``)
     - 45.8 (``xt_req_addr[6]``) / 7.9 (``xt_req_addr[8]``)
     - 122.1 (``xi_req_valid``) / 267.8 (``scan_out[4]``)
     - -27.5 (``xt_rsp_data[14]``) / 5.3 (``xt_rsp_data[14]``)
   * - ``u_tile_3`` (west, row 3)
     - 13.2 (``rst_n``) / 292.4 (``rst_n``)
     - 56.6 (``scan_in[7]``) / 12.8 (``scan_in[4]``)
     - -171.7 (``xi_req_valid``) / 147.6 (``xi_req_valid``)
     - 3.7 (``rs_data[4]``) / 31.2 (``rs_data[14]``)
   * - ``u_tile_4`` (east, row 0)
     - -376.1 (``scan_in[7]``) / -53.9 (``scan_in[7]``)
     - -5.2 (``wr_data[18]``) / -2.2 (``wr_data[18]``)
     - -327.4 (``scan_out[7]``) / -22.5 (``scan_out[7]``)
     - 5.8 (``rs_data[4]``) / 1.3 (``rs_data[11]``)
   * - ``u_tile_5`` (east, row 1)
     - -142.5 (``scan_in[0]``) / 98.9 (``scan_in[2]``)
     - -8.4 (``wr_data[113]``) / -10.4 (``wr_data[126]``)
     - -230.0 (``scan_out[6]``) / 52.0 (``scan_out[6]``)
     - 3.8 (``rs_data[4]``) / 14.7 (``xt_rsp_data[58]``)
   * - ``u_tile_6`` (east, row 2)
     - 23.7 (``scan_in[1]``) / 203.9 (``scan_in[1]``)
     - 33.4 (``xt_req_addr[4]``) / 2.6 (``xt_req_addr[4]``)
     - 87.3 (``scan_out[0]``) / 205.7 (``scan_out[0]``)
     - -24.4 (``xt_rsp_data[5]``) / 9.3 (``xt_rsp_data[5]``)
   * - ``u_tile_7`` (east, row 3)
     - 35.7 (``xi_rsp_data[13]``) / 288.5 (``xi_rsp_data[13]``)
     - 76.3 (``scan_in[6]``) / 21.9 (``scan_in[6]``)
     - -39.2 (``xi_req_valid``) / 206.2 (``xi_req_valid``)
     - -14.8 (``rs_data[7]``) / 19.5 (``rs_data[9]``)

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
     - 82.2
     - 38.9
     - ``u_xbar/xi_rsp_data[66]$_DFF_P_ -> u_tile_0/g_lane[0].u_lane.rsp_data[66]$_DFF_P_``
   * - ``u_tile_1`` (west, row 1)
     - 76.6
     - 34.2
     - ``u_xbar/xi_rsp_data[140]$_DFF_P_ -> u_tile_1/g_lane[0].u_lane.rsp_data[12]$_DFF_P_``
   * - ``u_tile_2`` (west, row 2)
     - 48.7
     - 35.9
     - ``u_tile_2/rs_valid$_DFF_P_ -> u_row_2/u_west_buffer/count[0]$_DFF_P_``
   * - ``u_tile_3`` (west, row 3)
     - 63.3
     - 47.5
     - ``u_xbar/xi_rsp_data[458]$_DFF_P_ -> u_tile_3/g_lane[0].u_lane.rsp_data[74]$_DFF_P_``
   * - ``u_tile_4`` (east, row 0)
     - 70.6
     - 38.9
     - ``u_row_0/bus_out_data[19]$_DFF_P_ -> u_tile_4/u_write.in_data[19]$_DFF_P_``
   * - ``u_tile_5`` (east, row 1)
     - 63.2
     - 42.5
     - ``u_xbar/xt_req_valid[5]$_DFF_P_ -> u_tile_5/u_bank.read_valid$_DFF_P_``
   * - ``u_tile_6`` (east, row 2)
     - 51.9
     - 45.6
     - ``u_tile_6/rs_valid$_DFF_P_ -> u_row_2/u_east_buffer/count[0]$_DFF_P_``
   * - ``u_tile_7`` (east, row 3)
     - 52.8
     - 45.6
     - ``u_xbar/xt_req_valid[7]$_DFF_P_ -> u_tile_7/u_bank.read_valid$_DFF_P_``

.. end generated tables

What the fifth full pass shows
------------------------------

The boundary skew between the spine registers and the tile registers they
face is 48.7 to 82.2 ps at SS and 34.2 to 47.5 ps at FF, against the 30 ps
that the budgets rest on (fourth pass: 58 to 164 ps). It is worst at
``u_tile_0`` and ``u_tile_1``, where the crossbar's response registers
clock ahead of the tile's lane registers. So the budgets still do not
describe the placements, and 89 of the 1,344 group records miss their
windows:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Records missing
     - Worst (ps)
   * - ``scan_out``, ``scan_in``
     - setup
     - 21, 22
     - -836.5, -797.6 (shift, SS)
   * - ``xi_req_valid``
     - output setup
     - 4
     - -171.7 (``u_tile_3``, func, SS)
   * - ``xt_rsp_data``, ``rs_data``, ``rs_last``
     - output hold
     - 4, 6, 6
     - -27.5, -23.5, -20.3 (``u_tile_2``, func, SS)
   * - ``wr_addr``, ``wr_data``, ``wr_kind``
     - input hold
     - 6, 14, 4
     - -11.5, -10.4, -7.3
   * - ``xi_rsp_data``
     - input hold
     - 2
     - -0.4

The flat paths themselves miss only where the top's sign-off misses too:
hold by 6.4 ps at FF on 58 endpoints of the write bus from ``u_north`` into
``u_row_0`` (both modes), and setup by 23.8 ps at SS in func on the link
from ``u_tile_4`` to ``scan_out[39]``, which sign-off reads at -7.2 ps
through the tile's view.

The scan ports miss their windows, which are the tile's core-period
budgets, because their chains start and end at the die's south edge, so
the links of the northern tiles cross the die.
They carry traffic only in scan shift, where the clock period is 10 ns and
the same paths keep over 8 ns of slack.
