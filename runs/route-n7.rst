route-n7: first routed pass and first full sign-off run
=======================================================

The design at ``NUM_TAGGED`` = 7 was taken from RTL to a routed database and
GDS with ``make gds``, with the floorplan of commit ``f5efab0`` (the seventh
table alone west of the checkpoint column, the base table in the north-east
corner), and then through a whole ``signoff run signoff/mannheim_bpu.toml``
in both modes at the SS, TT and FF corners, followed by the project's own
checks. The layout is that of the routed database.

.. image:: route-n7.png

Flow
----

=================== ========== ========== ============= =================
Stage               WNS (ps)   TNS (ps)   Hold WNS (ps) Cells (no taps)
=================== ========== ========== ============= =================
placement           +1.2       0          -11.1 (fast)  28,297
clock tree          +46.6      0          +5.2 (fast)   33,596
detailed routing    sign-off   sign-off   sign-off      33,832
=================== ========== ========== ============= =================

Global routing ended with no overflow (13.7% of the resources used, 358 mm
of wire), and detailed routing with no violation after 54 minutes on 4
threads::

  Total          3705787        509008           13.74%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The whole run took about 9 minutes on 8 cores and ended in
``SIGNOFF FAIL``. A second whole run with ``--record``, after the unread
inputs were listed, passed structure too (24 checks passed) and wrote
``runs/signoff.csv``; its misses were the same. It passed lock, design, bench, coverage (100% of lines and
branches), mutants (30 of 30 and 20 of 20), gatesim, size, equiv, rtl,
crossings, placement, macros, grid, routing (no marker, open or short),
power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals.
The misses:

=============== ============================================================
Check           Figure and cause
=============== ============================================================
slack           setup -3.0 ps at SS (5 of 10,070 endpoints), from
                ``req_flush_tag[0]`` to ``u_history/fold[0].aligned[474]``.
                Hold -1.8 ps at FF (2 endpoints), from ``bank[6]``'s
                ``train_hit`` to ``u_update/train_provider[6]``.
clocks          clock-pin slew 72.4 ps at TT against 60 ps, 13 of 4,336
                pins, on the update engine's train registers
electrical      slew up to 408 ps against 320 ps at 71 to 82 pins in the
                history unit, every corner
drc             125 markers of M8.L.1 and 131 of V8.S.1-2, all in the
                grid's M8 to M9 via arrays. The 20,120 markers of the 14
                rules that stock blocks also break are not judged.
structure       36 unread inputs not listed (address bits 41 to 33 and the
                metadata fields that the engine does not read). They are
                listed with their reasons since.
record          no ``runs/signoff.csv`` row yet
=============== ============================================================

Figures of the run:

=================== =============================
Figure              Value
=================== =============================
die                 257.58 x 130.95 um, 33,730 um2
core                253.26 x 126.63 um, 32,070 um2
placed cells        33,832 (no fill or taps)
synthesized cells   26,842
utilization         54.7% (cells, taps and macros)
setup slack         -3.0 ps (SS), +118.7 ps (TT)
hold slack          -1.8 ps (FF), +12.4 ps (SS)
clock latency, skew 298 ps, 67 ps (SS)
port skew           34.5 ps
power               50.4 mW, of which macros 42.5
static IR drop      1.29% (9.0 mV)
wire length         294,834 um
=================== =============================

The power and the IR drop rest on the macros' stated power and on their
typical-only timing views, so they are estimates.

Own checks
----------

=========================== ==================================== =======
Check                       Result                               Pass
=========================== ==================================== =======
four-state after reset      no unknown control output            yes
starting utilization        51.99%, core 2.000:1                 yes
SLVT share                  1.59% (537 of 33,832)                yes
scan shift, 8 chains        2,048 bits back, 0 wrong             yes
reserved-track shapes       0                                    yes
trunk segments off M6, M7   319                                  no
padding lost                0 of 9,587 padded cells              yes
=========================== ==================================== =======

Review findings B1 and B3 on this database: every supply shape stays off the
reserved tracks and the grid passed the sign-off grid check with every rail
connected (B1, grid 7 of 7 and 0 reserved-track shapes), and the router left
no violation anywhere, so none near the checkpoint table's pin field (B3).

What to try first
-----------------

* Setup: the five endpoints are the flush path that has been the worst since
  placement. Register the flush tag compare a stage earlier, or give the
  fold registers a flush-free enable.
* Hold: an ECO stage on the routed database with ``repair_timing -hold`` on
  the two endpoints.
* Clock and data slew: repair_design after routing in the same ECO stage,
  and a smaller leaf cluster for the update engine's registers.
* DRC: a wider cut pitch for the M8 to M9 via arrays of the grid.
* Trunk off M6 and M7: give the trunk nets M6 and M7 as their only layers
  in detailed routing, not only in global routing.
