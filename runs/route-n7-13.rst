route-n7-13: Far sinks split off beside their leaf buffer
=========================================================

This run is the layout of the release 1.3 sources with the dropped update's
checkpoint read leaving the port to the write buffer (commit ``bff0f8f``)
and the clock tree stage's split of long leaf nets moved beside the leaf
buffer (commit ``beaffc8``). It ran in the development build folder on 8
threads, started as ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8``
from synthesis on. That attempt failed sign-off on hold alone, and the
timing ECO stage and every stage after it ran again at commit ``571d602``,
whose ECO runs in up to three rounds. The stages before the ECO kept their
hashes and were not redone.

Floorplan and clock tree
------------------------

The cells take 4,000.9 um2, and the frozen core of 253.26 x 126.63 um
starts at 52.36% utilization. The 4,584 flops form 8 chains of 573. The
clock tree stage reports::

  cts: split 18 long leaf nets (18 beside their leaf buffer) and moved 13 leaf buffers to their sinks, of 221 leaf nets with a dummy load
  cts: 220 pairs of trunk pins within 0.6 um in neighbouring rows, 19 after staggering
  flow: 4_cts setup WNS -9.7 ps TNS -190.4 ps, hold WNS 10.0 ps

Each split buffer is driven by the net that feeds its leaf buffer, so no
net below a split drives both registers and a buffer.

Global routing and trunk
------------------------

Global routing had no overflow::

  flow: 5_1_global_route setup WNS -62.6 ps TNS -4674.7 ps, hold WNS 3.6 ps
  flow: 5_1_repair_round_1 setup WNS 10.7 ps TNS 0.0 ps, hold WNS 2.8 ps
  flow: 5_1_repair_round_2 setup WNS 11.2 ps TNS 0.0 ps, hold WNS 6.3 ps

The tracing found 235 trunk nets (249 in ``route-n7-12``). The walls pass
left one violation, and two mend rounds cleared it::

  clock trunk: round 1, 1 violations and 0 long segments, 1 trunk nets to route again
  clock trunk: round 1 left 1 violations and 1 long segments
  clock trunk: round 2, 1 violations and 1 long segments, 6 trunk nets to route again
  clock trunk: routed with no violation besides the walls and no segment off M6, M7 longer than 0.50 um

The long segment of the first round ran on M4 from x = 179.28 to 180.31 um
at y = 36.6 um, across the supply via-stack column at 180.16 um, where
``route-n7-12``'s rounds did not converge.

The same stage change was also tried on ``route-n7-12``'s placement (the
previous RTL, in a scratch folder, not signed off): 234 trunk nets, three
violations after the walls, and one mend round left nothing.

Routes and timing ECO
---------------------

Both detailed routes ended at 4 markers, against the trunk's guards alone::

  report: 5_route setup WNS 23.6 ps, TNS 0.0 ps (slow); hold WNS -0.9 ps (fast), 10.1 ps (slow)
  report: 5_route_repair setup WNS 11.9 ps, TNS 0.0 ps (slow); hold WNS 7.3 ps (fast), 10.3 ps (slow)

Timed one corner a session, as the sign-off times it, the second route
missed hold at every corner, and the first ECO round buffered 52
endpoints::

  eco: SS hold worst -10.9 ps, 21 endpoints under 3.0 ps
  eco: TT hold worst -4.3 ps, 19 endpoints under 3.0 ps
  eco: FF hold worst -3.5 ps, 52 endpoints under 3.0 ps
  eco: 38 hold buffers added, 55 nets to route again

Its route left FF hold at -3.8 ps on 8 endpoints that no list had named,
behind the ports ``upd_addr[26]`` and ``upd_addr[28]``, and the first
attempt's sign-off failed there alone (hold -3.8 ps at FF in both modes, 5
of 10,567 endpoints; every other check and every own check passed). With
the rounds of ``571d602`` the second round buffered them::

  eco: 2 buffers in front of 4 endpoints on net net4124
  eco: 2 buffers in front of 4 endpoints on net net4126
  eco: 4 hold buffers added, 6 nets to route again
  eco: SS hold worst 7.1 ps, 0 endpoints under 3.0 ps
  eco: TT hold worst 6.7 ps, 0 endpoints under 3.0 ps
  eco: FF hold worst 3.2 ps, 0 endpoints under 3.0 ps
  eco: round 3 on 5_route_eco_2
  eco: no hold endpoint under 3.0 ps at SS, TT or FF, wrote build/flow/5_route_eco.odb unchanged

The mend stage found no violation between nets.

Sign-off
--------

``SIGNOFF PASS`` with 28 checks passed, and every own check passed:

======================= ============= =============
Figure                  route-n7-10   route-n7-13
======================= ============= =============
Setup (SS)              +28.2 ps      +36.1 ps
Hold (FF)               +5.6 ps       +3.2 ps
Clock-pin slew (TT)     87.0 ps       53.8 ps
Port skew (SS)          36.3 ps       42.2 ps
IR drop (VDD)           1.26%         1.05%
Power                   50.4 mW       50.5 mW
Cell area               4,532.3 um2   4,492.4 um2
Trunk segments off M6,  0             0
M7 (own check)
======================= ============= =============

The worst hold paths run from input ports to the update queue's address
registers (FF, ``upd_addr[2]``) and to the first flop of scan chain 4 (SS,
``scan_in[4]``). The layout picture is ``runs/route-n7-13.png``.

``make hold-classes`` first stopped on this database, because it read only
the first of the two repair rounds in the global routing log (5 buffers
against 3 logged). It now sums every round and counts the timing ECO's
buffers too: 521 hold buffers, 454 with the tree, 5 after global routing,
20 after the first route and 42 in the ECO rounds (3 SRAM input, 133 scan,
378 port, 7 register).

The release build of commit ``d126db6`` reproduced this database byte for byte (``runs/release-1.3.rst``).
