spares-1: spare cells and decaps for metal-only fixes
=====================================================

Run ``spares-1`` took the release design (commit ``5fc1c34``) with spare
cells and decaps added through the first detailed route (``5_route``), on 3 threads
(``make NUM_THREADS=3``), starting from a copy of the release build of
``route-n7-4``. The flow changes are described in the README under "Spare
cells and decaps". Synthesis was not redone, and floorplan, power grid and
global placement were redone only because ``flow/load.tcl`` changed. The
placed logic matched the release cell for cell (28,978 logic cells, 33.8 ps
of setup slack at placement).

Spare cells
-----------

The logic cells were counted as every standard cell at global placement,
taps and tie cells not counted: 28,275 (26,842 at the floorplan, the rest
port and placement buffers). Global placement then seeded 26 clusters::

  place: 260 spare cells in 26 clusters, 0.92% of 28275 logic cells, every logic cell within 25.4 um of a cluster

``make spares`` on the globally routed database::

  spare_list: farthest logic cell u_history/_17163_, 26.5 um from cluster 05
  spare_list: cells at most 2.9 um from their cluster's centre
  spare_list: PASS 260 spare cells and 26 tie cells in 26 clusters, 0 incomplete clusters, 0 used, worst distance 26.5 um (limit 30 um)

The list was the same after placement, the clock tree and global routing in
every cluster, kind, master and state, with cells moved by at most 2.8 um,
so neither scan stitching, the tree nor the repairs took or removed a spare.
The coverage was 26.0 um after placement and 26.5 um after the tree.

An earlier pass of this run set dont_touch before the supplies were
connected. Global connection skips dont_touch cells (ODB-0383), so all 286
spare and tie cells had open supply pins. The spares are now connected
first, and ``make spares`` fails on that database::

  spare_list: 286 spares with an open supply pin, such as spare_00_tielo

Decaps
------

Global routing placed the decaps after its repair::

  route: 4938 decaps on 50786 of 698798 free sites (7.3%), 2681 near clock tree cells and 2257 in front of SRAM pin edges
  route: 648012 free sites left (9448.0 um2), 630959 of them in gaps of five sites or more (9199.4 um2)

============== ======= ============== ============
Decap          Count   Sites each     Area (um2)
============== ======= ============== ============
DECAPx10       1,036   22             332.3
DECAPx6        403     14             82.3
DECAPx4        763     10             111.2
DECAPx2        1,889   6              165.2
DECAPx1        847     4              49.4
Total          4,938                  740.5
============== ======= ============== ============

Neither the kit's Liberty (no DECAP cell in any file) nor its LEF (no
CAPACITANCE statement) gives the decaps' capacitance, so no total is stated.
No padding site was taken, and no decap overlaps a cell.

Timing
------

The flow's own timer, slow corner for setup and fast corner for hold:

===================================== ============ ============
Stage                                 route-n7-4   spares-1
===================================== ============ ============
Placement, setup WNS (ps)             33.8         33.8
Placement, hold WNS (ps)              -11.1        -11.1
Clock tree, setup / hold WNS (ps)     11.3 / 7.5   11.2 / 7.5
Global route, before repair (ps)      -9.4 / -9.2  -15.0 / -9.3
Global route, after repair (ps)       not printed  20.1 / 4.9
===================================== ============ ============

After the global route repair the setup TNS was 0. After the first detailed
route, before the repair that follows it, the stage report read (extracted
parasitics)::

  report: 5_route setup WNS 37.0 ps, TNS 0.0 ps (slow); hold WNS -1.6 ps (fast), -3.8 ps (slow)

against 36.8 ps, -1.0 ps and 4.9 ps in ``route-n7-4``. The hold misses are
left to the repair after routing, which this run did not reach.

Detailed routing
----------------

The clock trunk routed as in ``route-n7-4``: 6 violations after the walls,
then none after the mend pass. The first detailed route ended its 64 passes
with 2 violations, both M2 spacing of net ``bank[5].u_bank/net3935`` to the
trunk guards at (158.54, 100.06). ``route-n7-4`` ended that stage with the
same two, 18 nm to the east, and its second route after the repair cleared
them.

The conformance check on ``5_route`` failed on one trunk segment::

  conformance: FAIL reserved_tracks 0, trunk_off_layers 1, padding_lost 0
  M5      0.724 um wire clknet_0_u_update\/entry\[0\].accept_clock (86.544 9.072) (86.568 9.820)

The wire leaves the input pin of ``clkbuf_3_4_0_u_update/entry[0].accept_clock``.
Every logic cell within 0.7 um of it stands where it stood in ``route-n7-4``, whose
``5_route`` passes the check, and the only new cells there are three decaps,
one of them (``decap_102``) on the row above the buffer's east end. The
decaps carry M1 obstructions only, so their part is likely but not shown.
Keeping decaps off the rows next to trunk buffers (the non-leaf clock
buffers) is the next step, and the trunk stage must be rerun to judge it.

Checks
------

On the globally routed database, ``scripts/check_floorplan.tcl`` passed all
16 targets (8 chains of 542 flops, 26 spare flops left out, 0 cells in a
halo or keep-out), ``scripts/conformance.tcl`` with ``CHECK_PLACED=1`` found
0 of 9,639 padded cells without padding, and ``scripts/slvt_share.tcl``
passed at 0.82% of 33,469 logic cells. The scan shift simulation passed on a
netlist written from that database (8 chains, 2,048 bits, 0 wrong). An early
sign-off run (``--early``) passed its five checks and counted 33,755 cells,
the 33,469 logic cells and the 286 spare and tie cells. The decaps and taps
are not in its count.

On ``5_route`` the spare list, ``check_floorplan.tcl`` (16 of 16) and the
SLVT share (0.82%) passed again, and the spare list was unchanged.

Not checked in this run: the repair after routing and its second detailed
route, fill, views and the sign-off run, so neither the final DRC around the
decaps nor the equivalence check has been seen.
