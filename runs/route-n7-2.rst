route-n7-2: repair after routing, first leaf fix and the grid's M8 pads
=======================================================================

This pass took the misses of ``route-n7`` one by one: hold and data slew by
a new repair stage on the routed design, clock-pin slew by splitting long
clock wires after the tree, and the grid's M8/V8 markers by keeping the
stacks' M8 pads clear of strap edges. The design, floorplan and placement
are those of ``route-n7`` (commit ``f5efab0`` and the RTL of ``ff23185``).
The run was built with ``make gds`` on 6 threads and signed off with a
whole ``signoff run`` on 4.

Repair after routing
--------------------

The first version of ``flow/route_repair.tcl`` removed only the wires of
the nets that the repair had touched (47 nets) and ran the detailed router
again. The router routed every net again over the wires left in place::

    Completing 100% with 1238675 violations.
    Error: checkConnectivity break, net req_tag[2]

and then stopped with a segmentation fault. The stage now removes every
signal wire after the repair, keeps the guides and routes the whole design
again, which took about 35 minutes on 6 threads and ended with no
violation.

Results
-------

============================== ============== ============== ============
Figure                         route-n7       route-n7-2     Limit
============================== ============== ============== ============
Setup at SS (sign-off)         -3.0 ps        -38.0 ps       >= 0
Hold at FF (sign-off)          -1.8 ps        +4.5 ps        >= 0
Clock-pin slew at TT           72.4 ps        39.8 ps        <= 60 ps
Data slew                      408 ps         passed         <= 320 ps
Port skew at SS                34.5 ps        96.6 ps        <= 58.8 ps
DRC markers (judged rules)     256            34 (M7.S.2)    0
Placed cells                   33,832         35,950
Static IR drop                 1.29%          1.02%          <= 3%
Power on the workload          50.4 mW        50.7 mW
============================== ============== ============== ============

The flow's own timer read setup -12.5 ps before the repair and -16.0 ps
after it. Sign-off read -38.0 ps on the same path, from ``req_flush_tag[0]``
to ``u_history/fold[0].aligned[485]``::

    590 ps input delay from u_history/buffer[3].entry_data[7]/CLK at 386 ps
    u_history/place2373/Y (BUFx24)    fanout 86, 66.5 fF, 71 ps of wire
    capture clock at u_history/fold[0].aligned[485]/CLK   316 ps

Diagnosis
---------

The leaf fix, ``repair_clock_nets -max_wire_length 30``, added 149 buffers
on 80 clock nets, trunk nets among them. Register latencies then spread
from 313 to 524 ps at SS (by the placement estimate), so 162 of 1,191 port
registers fell outside the port-skew window, and the register nearest the
mean, which the input budgets count from, moved 70 ps later than the fold
registers that the worst path ends on. The worst path also crosses one
86-fanout select net. The M8/V8 markers are gone, but 89 pairs of stacks on
one M7 track end 14 to 30 nm apart, which the deck flags as M7.S.2.

Fix for the next run
--------------------

* Split only leaf nets whose sinks lie more than 35 um from their driver
  (2 nets), at the far sinks' centroid.
* A fanout limit of 24 at placement, and setup margins of 30 ps at
  placement and after the tree and 20 ps at global routing.
* Fill the M7 gaps of under 40 nm between stacks of one net at the finish
  stage.

Unchanged: 422 clock trunk segments off M6 and M7 (the trunk grew with the
inserted buffers). Not checked on this run: ``make views``.
