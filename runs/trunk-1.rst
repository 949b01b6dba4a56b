trunk-1: where the clock trunk leaves M6 and M7, and a route of its own
=======================================================================

These runs looked for the cause of the 280 clock trunk segments on M2 to M5
of ``route-n7-3`` and tried the trunk routes that replaced it. They start
from the clock tree database of ``route-n7-3``, which a fresh build at 8
threads reproduces exactly (every instance's master, place and orientation,
and every net, compared by a dump of both databases). The detailed routes
ran on 8 threads unless noted.

Cause
-----

``make trunk-diagnosis`` lists the segments that the conformance check
counts and sorts each one by its distance to the net's own pins, by whether
the net's global routing guides on that layer cover it, by the macros below
it and by the pins' span. On the repaired database of ``route-n7-3``::

  trunk_diagnosis: class at a pin                232 segments    404.2 um
  trunk_diagnosis: class within 2 um of a pin     14 segments     27.1 um
  trunk_diagnosis: class over 2 um from a pin     34 segments     90.1 um
  trunk_diagnosis: class outside its guide       212 segments    258.0 um
  trunk_diagnosis: class inside its guide         68 segments    263.4 um
  trunk_diagnosis: class over a macro              5 segments     16.5 um
  trunk_diagnosis: class net spans over 5 um     201 segments    444.5 um

================ ========= ============= =================================
Layer            Segments  Length (um)   Typical place
================ ========= ============= =================================
M2               59        145.0         escape from a buffer or ICG pin
M3               74        94.2          escape, or a jog to the next M4
M4               81        144.2         escape, along a row of delay cells
M5               66        138.0         climb to a free M6 track
================ ========= ============= =================================

Global routing gives each trunk net M6 and M7 only, plus one gcell
(0.57 um) on M1 to M5 at each pin for the via stack. The detailed router
treats guides as a cost, not a bound, so near a pin it takes the lower
layers: 232 of the 280 segments lie within 0.6 um of the net's own pin and
212 run outside the guides. Few lie over macros, and the nets are long ones
(201 segments on nets whose pins span more than 5 um), so neither the
macros nor short local nets are the cause. The delay chains at the root
(``delaynet_*``, cells in a column at x = 128 um) and the buffer-fed
``u_history`` checkpoint-buffer clocks hold the most segments. The reserved
M6 and M7 tracks and the double-spaced root nets leave fewer free M6 tracks
above a pin, which is why a stack often climbs M5 before it turns.

Routes tried
------------

=================================== ============== ================ ==========
Trunk route                         Violations     Trunk segments   Time
                                    besides walls  off M6 and M7
=================================== ============== ================ ==========
Walls pass alone (8 passes)         6 at 2 spots   0                18 min
Then a pass without walls           0              111              about 9 min
Then the 3 nets again, walls        0              1 (0.59 um)      1 min
opened within 1.5 um
Same, opened within 1.0 um          0              1                2 min
(4 threads)
Same, opened within 0.75 um         0              1                2 min
(4 threads)
Same, opened within 0.5 um          0              0                2 min
(4 threads)
Same, opened within 0.5 um          0              0                1 min
=================================== ============== ================ ==========

The walls pass routes the trunk nets alone, with the other nets' guides
set aside, between walls of 0.08 um across each routing direction on M2 to
M5, at most 0.5 um apart and clear of the trunk pins' access points
(319,674 walls around 929 access sites). It ended with 103 violations, all
but six of them wire ends against walls, which go before the other nets are
routed::

  clock trunk: Metal Spacing: net:VSS net:delaynet_24_clk at (204.2400, 128.5600) - (204.2640, 128.5810) on Layer M5
  clock trunk: Metal Spacing: net:bank\[3\].u_bank/train_clock net:clknet_0_bank\[3\].u_bank\/train_clock at (83.6510, 81.4720) - (83.7010, 81.5040) on Layer M6

The first spot is a delay buffer in the top row whose stack lands beside a
VSS grid stack, the second an ICG output and the buffer that it drives,
placed side by side, whose stacks meet on M6. A second detailed route
without walls did not mend them in place: the router routes every net of
a session afresh, and the trunk went back to the lower layers (111
segments). The mend pass therefore routes only the three nets again, holds
the other trunk nets as special wiring, and opens the walls near each
violation. An opening of 0.75 um or more let the ICG's net run 0.59 um on
M2, and one of 0.5 um kept every segment within the limit, so the flow uses
0.5 um.

Full route and repair with the trunk held
-----------------------------------------

The same checkout then routed the other nets with the trunk held as special
wiring, on 6 threads, ran the repair stage and routed again. Three faults
turned up, each fixed in the flow before ``route-n7-4``:

- The repair stage's detailed route stopped at once, on a trunk wire with a
  junction (``invalid command name "128349 5859"``): the database returns a
  junction's coordinate as a list. The conformance check decoded wires the
  same way and had the same fault.
- The trunk wires of ``5_4_repaired`` had no patch rectangle left, where
  those of ``5_route`` had them. The repair stage's extraction orders every
  wire again and drops the router's patches; before, the stage removed every
  signal wire after it, so nothing was lost. The stage now reads the SPEF
  that the routed stage's report writes, and a shape-by-shape comparison
  (KLayout regions, merged by net and layer) of the trunk before and after
  the repair stage showed no other change.
- Sign-off's routing check on the repaired, finished database failed with 19
  corner-to-corner spacings (M2 5, M3 14) between signal wires and trunk
  wires, and its DRC with 8 markers of M2.S.6 and M3.S.6 in the 73 windows
  that it drew. The detailed router had reported none: it holds signals to
  the 20 nm corner rule against routed nets, but not against the held
  special wiring. Obstructions over the trunk's shapes on M2 to M5, grown
  by 5 nm, now make the plain spacing keep the corners apart. With them the
  detailed route ended with 2 markers of one signal wire against a guard at
  (158.56, 100.06) um on M2, which go with the guards, and sign-off's
  routing check passed on ``5_route`` (6 of 6 items). The stubborn marker
  kept the router to its 64th pass, about 20 minutes more.

The trunk count stayed 0 after the repair stage (``conformance: PASS
reserved_tracks 0, trunk_off_layers 0, padding_lost 0`` on
``5_route_repair``, before the guards).

What is not covered here
------------------------

The sign-off of this trunk is in ``route-n7-4``. A walls pass that ends with
violations that the mend pass cannot clear stops the flow; that did not
happen on this tree.
