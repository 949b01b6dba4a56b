route-n7-3: balanced leaf fix, margins and a clean sign-off run
================================================================

This pass carried the fixes found on ``route-n7-2`` into one run: a fanout
limit of 24 and setup margins from placement on, a clock leaf fix that
touches only the two long leaf nets, and the finish stage's fill of short
M7 gaps in the grid. The RTL is that of ``ff23185``, the floorplan that of
``f5efab0``. Placement ran on 8 threads, the tree, routing and repair on
10 (``make gds NUM_THREADS=...``); make's default is 4 threads, with which
the figures can differ slightly. The whole ``signoff run`` ran on 10 cores
with ``--record`` and wrote ``runs/signoff.csv``.

.. image:: route-n7-3.png

Flow
----

=================== ========== ========== ============= =================
Stage               WNS (ps)   TNS (ps)   Hold WNS (ps) Cells (no taps)
=================== ========== ========== ============= =================
placement           +33.8      0          -11.1         28,978
clock tree          +13.4      0          +7.5          33,290
global routing      -9.4       -77.3      -9.2
detailed routing    +32.0      0          -1.4          33,469
repair, rerouted    +7.9       0          +7.5          33,524
=================== ========== ========== ============= =================

These are the flow's own figures (slow corner for setup, fast for hold).
Global routing ended with no overflow (14.07% of the resources used), and
both detailed routes with no violation, in 30 and 29 minutes::

  Total          3705665        521320           14.07%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

The tree split 2 leaf nets, against 80 nets and 149 buffers in
``route-n7-2``. Before the tree's repair, setup read -2.2 ps and hold
-57.2 ps, against -123.1 ps and -135.7 ps in ``route-n7-2``. A sign-off
timing run on the routed database before the repair (``--only
slack,clocks,electrical``) read setup +29.4 ps, hold -1.1 ps at FF on one
endpoint, clock-pin slew 54.8 ps and port skew 38.5 ps. The repair then
added 51 hold buffers and 4 slew buffers and routed again.

Sign-off
--------

Every sign-off check passed on this database. The first whole run failed
only on the rows of ``signoff/pending`` that no longer failed; with those
rows removed, a second whole run ended in ``SIGNOFF PASS`` (29 checks
passed; antenna, levels, frozen, rebuilt and faults not applicable). The
misses of ``route-n7`` and ``route-n7-2`` are gone:

============================== ============== ============== ============
Figure                         route-n7-2     route-n7-3     Limit
============================== ============== ============== ============
Setup at SS                    -38.0 ps       +6.1 ps        >= 0
Hold at FF                     +4.5 ps        +7.5 ps        >= 0
Clock-pin slew at TT           39.8 ps        55.9 ps        <= 60 ps
Port skew at SS                96.6 ps        38.4 ps        <= 58.8 ps
Clock skew at SS               172.5 ps       84.4 ps
Clock latency at SS            357 ps         299 ps
DRC markers (judged rules)     34             0              0
Placed cells                   35,950         33,524
Wire length                    299,461 um     301,880 um
Static IR drop                 1.02%          1.29%          <= 3%
Power on the workload          50.7 mW        50.4 mW
============================== ============== ============== ============

The worst paths of the second run::

  setup SS  req_flush_tag[2] (input)  -> u_history/fold[0].aligned[403]    +6.1 ps
  setup SS  req_flush_tag[2] (input)  -> u_history/history[3]              +7.2 ps
  hold FF   u_update/flight_table_index[38] -> bank[4] table macro addr_in +7.5 ps
  hold FF   u_update/entry[3].table_tag[66] -> u_update/train_tag[57]      +7.7 ps

The input path from the fetch unit's flush tag into the history folds is
still the tightest, as the timing budget of the specification expects.

Power and IR drop rest on the macros' stated power and typical-only
timing views, so both are estimates. The deck's 20,376 markers of the rules
that stock blocks also break are not judged.

Own checks
----------

=========================== ===================================== =======
Check                       Figure                                Passed
=========================== ===================================== =======
Four-state simulation       no control output unknown after reset yes
Starting utilization        51.99%, core 253.26 x 126.63 um       yes
SLVT share                  0.83% of 33,524 cells                 yes
Scan shift                  8 chains of 542, 2,048 bits, 0 wrong  yes
Reserved-track shapes       0                                     yes
Trunk segments off M6, M7   280 on 248 trunk nets                 no
Padding lost                0 of 9,587 padded cells               yes
=========================== ===================================== =======

Each own check also failed on its bad input (``make own-checks-cases``).

What is still open
------------------

The clock trunk is routed with M6 and M7 as its global-route layers, but
the detailed router leaves them near the trunk cells' pins and to change
tracks: 280 segments longer than 0.5 um on M2 to M5 (M2 212 um, M3 172 um,
M4 229 um, M5 242 um of trunk wire, against 5,443 um on M6 and M7). The
trunk needs a detailed route of its own with M2 to M5 closed to it outside
the pin stacks. The clock-pin slew, at 55.9 ps, has only 4 ps of margin.
