Integration notes
=================

Mannheim-BPU is delivered as one hardened block, ``mannheim_bpu``, for the fetch
stage of each core. This page tells you how to place it, clock
it, reset it, power it and connect it. The port behaviour is in the interface
document and the internal rules in the specification.

The figures on this page are those of run ``route-n7-13``, whose database
release 1.3 rebuilt byte for byte (``runs/release-1.3.rst``), and of the
views that the release run of 1.3 built from it. ``make
integration-figures`` reads them from the final database (or the one named by
``CHECK_DATABASE``) and prints each on a line that starts with
``integration:``. It stops with ``integration: FAIL`` when a figure can't be
read, and ``make integration-figures-case`` shows it doing so on a missing
database and on a database whose ``clk`` port was renamed.

Release 1.3 keeps the outline, pins, pin order, macro places, power grid and
reserved tracks of releases 1.1 and 1.2, so a floorplan made for them takes
it unchanged. Its cells, its flops (4,584 in 8 chains of 573), its clock tree
and its port timing are new. Base override disable (bit 2 of the
configuration register, from ``upd_addr[2]`` of a config packet), which
release 1.2 added by a metal-only ECO, is part of its RTL. A back end that
writes 0 to that address bit sees the behaviour of release 1.1.

Outline
-------

========== ======================= ==================================
Outline    Width x height (um)     Lower left corner (um)
========== ======================= ==================================
Die        257.580 x 130.950       (0.000, 0.000), the block's origin
Core       253.260 x 126.630       (2.160, 2.160)
========== ======================= ==================================

The block is a 2:1 rectangle with its long side to the south. It holds
30,942 placed logic cells and 10 SRAM macros. Besides them it holds 260 spare
cells with 26 tie cells in 26 clusters for metal-only fixes, 4,088 decaps,
the well taps and the fill. The spares are named ``spare_<cluster>_<kind>``,
carry dont_touch and have every input tied low; the README tells how to use
one. Release 1.3 uses none of them.

Pins
----

Every one of the 269 signal pins is on the south edge on M5, in the order of
the pin order file. The table lists the interfaces from west to east, with
the x of the first and last pin centre. ``mannheim_bpu_pins.txt`` gives every
pin's centre and track.

================ ===== ================ ================= ===== =================
Interface        Pins  First (west)     Last (east)       Layer x (um)
================ ===== ================ ================= ===== =================
Update channel   107   ``upd_valid``    ``upd_ready``     M5    6.492 to 77.724
Redirect         9     ``redir_valid``  ``redir_ready``   M5    80.412 to 85.788
Request          57    ``req_valid``    ``req_ready``     M5    88.476 to 126.108
Clock and reset  2     ``clk``          ``rst_n``         M5    128.796 to 129.468
Fast answer      28    ``fast_valid``   ``fast_slot[3]``  M5    132.156 to 150.300
Tagged answer    48    ``tage_valid``   ``tage_meta[23]`` M5    152.988 to 184.572
Test             18    ``test_mode``    ``scan_out[7]``   M5    243.132 to 254.556
================ ===== ================ ================= ===== =================

A bus is placed LSB first. ``clk`` is centred at (128.796, 0.100) um, 0.006 um
from the middle of the edge. Place the fetch unit's port registers within
about 20 um of the edge. No signal pin is on the other three edges, so the
block can abut other logic there.

Clock
-----

``clk`` is the only clock. In functional mode its period is 1,176 ps
(850 MHz). Hold ``test_mode`` and ``scan_en`` low in functional mode.

Your clock tree must balance the block's insertion delay, the time from the
``clk`` pin to the clock pins of the block's 4,584 flops and 10 macros. The
table gives it as a timer computes it from the timing views, with your driver
ahead of the pin. Earliest is the earliest clock pin at the early derate and
latest the latest at the late derate, each moved to cover the block's flat
timing (see Views). They are the views' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising ``clk``. The midpoint of a clock pin lies
halfway between its early and late arrival. Balance against the mean.

====== ============= ============ ============ ============ ============
Corner Earliest (ps) Midpoint,    Midpoint,    Midpoint,    Latest (ps)
                     min (ps)     mean (ps)    max (ps)
====== ============= ============ ============ ============ ============
SS     137.7         147.4        259.4        306.8        337.1
TT     102.9         110.2        192.1        231.9        256.1
FF     83.6          89.5         154.7        192.6        213.5
====== ============= ============ ============ ============ ============

With the constraints' driver (``BUFx2_ASAP7_75t_L``) on ``clk``, the
midpoints counted from the clock source run from 199.0 to 352.2 ps at SS and
from 118.1 to 214.5 ps at FF, and their spread over the flops alone is
116.2 ps at SS and 77.2 ps at FF. The SRAM macros' clock pins are the
earliest: the tree clocks them 55 to 111 ps ahead of the flops' mean
arrival at SS and 34 to 64 ps at FF, so that their inputs meet hold with
few buffers.

Port timing
-----------

The budgets are counted from the mean clock arrival at the block's flops,
which is 310.1 ps after ``clk`` at SS and 182.0 ps at FF. The constraints
take the flop nearest that mean as the reference
(``u_history/buffer[4].entry_data[230]``, at 310.0 ps at SS and 182.0 ps at
FF). An input delay is therefore the time from the clock edge at that flop to
the data at the pin, and an output delay is the time that you need from the
pin to the next such edge. If your tree gives the fetch unit's registers the
same arrival as the block's mean, the budgets are the fetch unit's own.

===================================== ================= ==================
Ports                                 Input delay (ps)  Output delay (ps)
===================================== ================= ==================
``req_*``                             590               470
``upd_*``, ``redir_*``                420               470
``fast_*``                            not applicable    530
``tage_*``                            not applicable    470
``rst_n``, ``scan_in``, ``scan_out``  420               470
===================================== ================= ==================

The budgets assume the fetch unit's cell (``BUFx2_ASAP7_75t_L``) driving
every input and 5 fF on every port. The block does not read ``req_addr`` and
``upd_addr`` above bit 32, nor ``upd_meta`` above bit 5, and these inputs
have no arcs in the timing views.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the port, so
drive it from a register of the ``clk`` domain. Hold it low for at least 4
cycles. With ``rst_n`` low in cycle *a*, every ready output is low from
*a+3*. After ``rst_n`` rises in cycle *b*, the block clears its tables in a
sweep of 256 cycles, and ``req_ready`` can first be high in *b+258*. These
cycle counts are design rules from the Reset section of the specification,
not layout figures. With ``test_mode`` high, ``rst_n`` acts without the
port register and its two stages, so that the tester controls reset.

Test
----

Every flip-flop is a scan flip-flop in one of 8 chains, from ``scan_in[k]``
to ``scan_out[k]``. Release 1.3 has 4,584 flops in eight chains of 573. In scan shift mode (``test_mode`` and
``scan_en`` high) the period is 10,000 ps (100 MHz), and the shift
constraints give every port 4,000 ps from the mean clock arrival. The kit's
scan flop has only an inverted output, so data is inverted at each stage. The
scan chain report of the flow gives the order and the parity of every chain.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. In the database
each is a pin on M9. The abstract also gives each net's M8 straps as pin
shapes, so your grid can connect on either layer.

====== ===== ========== ====== ========== ==========
Net    Layer Direction  Straps Width (um) Pitch (um)
====== ===== ========== ====== ========== ==========
VDD    M9    vertical   32     1.600      8.000
VDD    M8    horizontal 12     0.288      10.800
VSS    M9    vertical   32     1.600      8.000
VSS    M8    horizontal 12     0.288      10.800
====== ===== ========== ====== ========== ==========

The sign-off run of
``route-n7-13`` gives 50.5 mW on the workload and a static IR drop of 1.05% of
the supply, against the 3% that the specification allows the block. Both
figures are estimates, because they rest on the macros' stated power
(1.2 mW per 256x64, 2.0 mW per 256x128 and 1.6 mW for the 64x256) and
typical-only timing views.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and its power on M8 and M9. The
abstract obstructs M1 to M9 over the whole block except the reserved tracks,
so these are the only place where you can route across it. The reserved
tracks are those of the kit's track grid whose index modulo 4 equals 3,
counted from the block's origin. They are free of block wiring across the
whole block, over the macros too.

===== ========== ====== ============ ===================
Layer Direction  Tracks Pitch (um)   First track (um)
===== ========== ====== ============ ===================
M6    horizontal 511    0.256        y = 0.208
M7    vertical   1006   0.256        x = 0.208
===== ========== ====== ============ ===================

Views
-----

``make handoff`` collects the views below in ``build/handoff/``, with a
manifest (``MANIFEST.txt``) that gives each file's size, a digest, the commit
and the database that the views were built from, and the conformance report.
Apart from the pin order and the constraints, which are committed, every file
is rebuilt from the final database by ``make views`` in
``build/flow/views/``.

========================= ====================================================
File                      View
========================= ====================================================
``mannheim_bpu.gds``      layout, the flow's final GDS, without time stamps
``mannheim_bpu.v``        netlist without supply pins
``mannheim_bpu_pwr.v``    netlist with ``VDD`` and ``VSS``, for LVS
``mannheim_bpu.lef``      abstract
``mannheim_bpu_pins.txt`` signal pins west to east, with layer, centre and
                          track
``mannheim_bpu_SS.lib``   functional timing at SS, late (maximum library)
``mannheim_bpu_SS_early`` functional timing at SS, early (minimum library)
``.lib``
``mannheim_bpu_shift_SS`` scan shift timing at SS, late and early
``.lib``, ``_early.lib``
``model_check_func_SS``   check of the SS functional views against the flat
``.txt``                  timing, and likewise for scan shift
``mannheim_bpu.spef``     parasitics
``func.sdc``,             functional and scan shift constraints
``shift.sdc``
``pin_order.cfg``         the flow's pin order file
``conformance.txt``       conformance report of the database
========================= ====================================================

Every timing view and check is given for SS, TT and FF. Well taps and fill
cells are left out of both netlists. The GDS holds the SRAM macros as
references to empty cells, because the kit has no layout of them, so you
merge their layout at the chip level.

Timing views
~~~~~~~~~~~~

Each corner has a late and an early view of each mode, which you read as the
maximum and the minimum library (``read_liberty -max`` and ``-min`` in
OpenSTA). Every arc is related to ``clk`` and counts from the block's pins:
setup and hold at the inputs, clock-to-output over a table of output loads
(1 to 100 fF) at the outputs, and the clock tree's insertion delay at
``clk``. The late view holds the slowest clock-to-output delays and the early
view the fastest. The two differ in nothing else. The area is the block's
outline, the leakage is that of the power analysis at the corner, and
``VDD`` and ``VSS`` are supply pins with the corner's voltage.

The views carry the constraints' on-chip variation derates (5% on cells and
wires, 10% on the SRAM macros): setup arcs and the late delays are computed
with late data and early clock paths, hold arcs and the early delays the
other way round. Do not derate the block again at the top level. Each input
was characterized at the slew that the constraints' driver gives it, and each
pin carries the early and late capacitance range of what it drives.

A timer sees the ``clk`` pin as a lumped load, while the block's own net
behind it is a distributed wire that reaches the two first clock buffers at
slightly different times. Each view's clock-related arcs therefore carry a
margin, which moves the early arrival of every clock pin to no later and the
late arrival to no earlier than the flat timing gives. It is at most 7.5 ps
late and 0.6 ps early.

``make views`` times each mode and corner twice: once flat (final netlist with
the extracted parasitics and its constraints, driver and load) and once as its
views in a wrapper under the same port constraints, driver and load, with the
budgets moved from the reference register's clock arrival to the clock edge.
It compares every port arc (input setup and hold, maximum and minimum
clock-to-output, for each edge of the data) and fails when a view's arc is more
optimistic than the flat timing by more than 1 ps, when a flat arc has no
counterpart or a view arc has none in the flat timing, or when the views'
insertion delay is earlier (or later) than the flat timing's earliest (or
latest) clock pin by more than 1 ps. ``make model-case`` computes the SS
functional views without the derates and shows the check failing on them.

===== ===== ================================ ================================
Mode  Arcs  Worst optimism (ps)              Worst pessimism (ps)
===== ===== ================================ ================================
func  920   0.13 (hold, ``upd_addr[8]``)     7.30 (hold, ``req_flush_tag[3]``)
shift 920   0.13 (hold, ``upd_addr[8]``)     7.30 (hold, ``req_flush_tag[3]``)
===== ===== ================================ ================================

The figures are the worst over the three corners, from ``make views`` in
the release build of 1.3.
In scan shift mode (``test_mode`` and ``scan_en`` high, period 10,000 ps)
the views carry an arc for every input but ``scan_en`` and ``test_mode`` and
for every output, the scan ports included. The views and ``make
scan-timing`` read a copy of the kit's sequential Liberty in which the clock
gate's rising edge passes with its test enable held high (``runs/shift-1.rst``).
The shift views handed off with release 1.0.1 were built from the kit's
Liberty as it is and lack the arcs of seven ``scan_in`` ports and every
``scan_out`` port; those of releases 1.1 to 1.3 have them. ``scan_en``, ``test_mode`` and the unread inputs have no
arcs in the functional views. The parasitics are extracted once with the
kit's rules and serve every corner.

``make views`` ends with a check of every view against the database, and
fails when a view is missing, empty or cut short, or disagrees with it.
``make views-case`` runs the check on damaged copies of the views, each of
which must fail.

Estimates and unchecked items
-----------------------------

* The SRAM macros' Liberty is typical only. The views and the sign-off use
  it at every corner under a 10% derate, so every path through a macro is an
  estimate, and so are the power, the IR drop and the macros' share of the
  leakage.
* The setup and hold arcs of the views are single values at the slew that
  the constraints' driver gives each input. A stronger or weaker driver at the
  top level changes the first gate's delay inside the block, which the views
  do not follow.
* One extraction serves every corner.
* In scan shift mode every chain link and scan port is timed (``make
  scan-timing``). On the release 1.3 database the smallest hold margin is
  7.1 ps at SS, from ``scan_in[4]`` to the first flop of its chain, and
  7.3 ps on a chain link at FF. The ``scan_in`` budgets of the Port timing
  section apply.
* The reset cycle counts are those of the specification and not figures of
  the layout.
* Coupling between your wires on the reserved tracks and the block's M6 and
  M7 wiring, which includes the clock trunk, was not analysed.
* The conformance report of ``route-n7-13`` passes with all three counts at
  zero (``runs/route-n7-13.conformance.txt``).
* The kit gives its decap cells no capacitance, so the block's decoupling
  is not stated.
