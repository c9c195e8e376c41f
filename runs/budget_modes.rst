Tile port budgets by mode
=========================

Flat timing judged the tile's scan ports against one 0.6 ns window in both
modes, so 43 of its 1,344 port-budget records missed, 32 of them in scan
shift (to -830.1 ps at ``u_tile_4 scan_out[0]``). That window is the
outside's share of the 1.25 ns core clock; scan shift runs at 10 ns.

Change (commit ``1064602``)
---------------------------

- ``constraints/fme_tile/budgets.sdc`` computes every maximum input and
  output delay as 48% of the period of the mode's clock: 600 ps in func
  mode and in the flow's own constraints, as before, and 4.8 ns in shift.
- ``signoff/fme_tile.toml`` states one ``*`` entry of [0, 4.8] ns (outputs
  [-0.035, 4.8]) and, ahead of it, entries by name (``x*``, ``w*``, ``r*``,
  ``test_mode``, ``scan_*``) that narrow func mode to [0, 0.6] ns. Sign-off
  reads a second ``*`` entry with ``modes = ["func"]`` as a further bar, not
  a narrower window: the first try failed its ``sdc`` check ("max at least
  4.8" in func), and so did named entries placed after ``*``. Named
  entries before it pass.

The tile rerun
--------------

``make THREADS=8`` from the floorplan stage to the views, since every
stage hashes the tile's constraints (22:20 to 23:17, beside other runs).
The flow reads 600 ps as before, and the layout came out the same as the
rebuild run's: ``5_place.odb``, ``8_route.odb``, ``9_final.v``,
``9_final.def``, the three views, their latencies and the LEF are byte for
byte equal. ``9_final.spef`` differs in its date line and ``9_final.gds``
in the dates of its library and structure records only (equal once those
are zeroed). The rebuild run's GDS file was copied back, so that the top's
merge and sign-off, which name the tile GDS by its hash, stand unchanged.

Sign-off on the rerun tile
--------------------------

- ``signoff run signoff/fme_tile.toml --record``: ``SIGNOFF PASS``, 28
  checks; the 18 figures equal the rebuild run's, and ``runs/signoff.csv``
  is unchanged.
- ``--release``: ``SIGNOFF PASS``, 29 checks.

Flat timing
-----------

``make flat-timing`` on the same netlists and parasitics (the top's
sign-off run of the rebuild run and the tile's run above):

===========================  ============  ============
figure                       0.6 ns both   by mode
===========================  ============  ============
budget records missing       89            55
scan_in, scan_out setup      22, 21        6, 5 (func)
xi_req_valid output setup    4             2 (func)
output and input hold        42            42
setup, func SS               -33.1 ps      -33.1 ps
hold, FF                     +0.2 ps       +0.2 ps
boundary skew                36.5-81.5 ps  36.5-81.5 ps
===========================  ============  ============

The verdict stays ``FLAT TIMING FAIL``. The 11 scan records left are in
func mode, where the links from the south edge reach the northern tiles up
to 1.02 ns after the edge at SS.
