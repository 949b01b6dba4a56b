Integration notes
=================

Mannheim-BPU is delivered as one hardened block, ``mannheim_bpu``, for the fetch
stage of each core. This page tells you how to place it, clock
it, reset it, power it and connect it. The port behaviour is in the interface
document and the internal rules in the specification.

The figures on this page are those of run ``route-n7-4`` (release 1.0, built
from commit ``9401934``). ``make
integration-figures`` reads them from the final database (or the one named by
``CHECK_DATABASE``) and prints each on a line that starts with
``integration:``. It stops with ``integration: FAIL`` when a figure can't be
read, and ``make integration-figures-case`` shows it doing so on a missing
database and on a database whose ``clk`` port was renamed.

Outline
-------

========== ======================= ==================================
Outline    Width x height (um)     Lower left corner (um)
========== ======================= ==================================
Die        257.580 x 130.950       (0.000, 0.000), the block's origin
Core       253.260 x 126.630       (2.160, 2.160)
========== ======================= ==================================

The block is a 2:1 rectangle with its long side to the south. It holds
33,542 placed standard cells (well taps and fill not counted) and 10 SRAM
macros.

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

Your clock tree must balance the block's insertion delay, the time from
``clk`` to the clock pins of the block's 4,336 flops and 10 macros. Each
arrival below is taken midway between the early and late arrival under the
constraints' derates, with the extracted parasitics.

====== ========= ========== ========= =========== ================ ================
Corner Min (ps)  Mean (ps)  Max (ps)  Skew (ps)   Flops (ps)       Macros (ps)
====== ========= ========== ========= =========== ================ ================
SS     233.9     299.7      341.6     107.7       255.0 to 338.5   233.9 to 341.6
FF     138.0     176.9      205.4     67.3        152.9 to 205.4   138.0 to 202.4
====== ========= ========== ========= =========== ================ ================

Skew is the spread from the earliest to the latest clock pin. Over the flops
alone it is 83.6 ps at SS and 52.5 ps at FF.

Port timing
-----------

The budgets are counted from the mean clock arrival at the block's flops,
which is 299.7 ps after ``clk`` at SS and 177.0 ps at FF. The constraints
take the flop nearest that mean as the reference
(``u_update/entry[1].table_tag[73]``, at 299.8 ps at SS and 177.1 ps at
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

Every flip-flop is a scan flip-flop in one of 8 chains of 542 flops, from
``scan_in[k]`` to ``scan_out[k]``. In scan shift mode (``test_mode`` and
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
``route-n7-4`` gives 50.4 mW on the workload and a static IR drop of 1.27% of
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
``mannheim_bpu.gds``      layout, the flow's final GDS
``mannheim_bpu.v``        netlist without supply pins
``mannheim_bpu_pwr.v``    netlist with ``VDD`` and ``VSS``, for LVS
``mannheim_bpu.lef``      abstract
``mannheim_bpu_pins.txt`` signal pins west to east, with layer, centre and
                          track
``mannheim_bpu_SS.lib``   timing at SS, and likewise ``_TT`` and ``_FF``
``mannheim_bpu.spef``     parasitics
``func.sdc``,             functional and scan shift constraints
``shift.sdc``
``func_model_SS.sdc``     the functional constraints that the SS timing view
                          was computed with, and likewise for TT and FF
``pin_order.cfg``         the flow's pin order file
``conformance.txt``       conformance report of the database
========================= ====================================================

Well taps and fill cells are left out of both netlists. The GDS holds the
SRAM macros as references to empty cells, because the kit has no layout of
them, so you merge their layout at the chip level.

Each timing view models the block in functional mode at one corner, with its
clock tree and the extracted parasitics. Every arc is related to ``clk``:
setup and hold at the inputs, clock-to-output at the outputs, and the clock
tree's insertion delay at ``clk``, which also carries its pin capacitance.
The area is the block's outline, and the leakage is that of the power
analysis at the corner. The view is computed from a copy of the functional
constraints without the fetch unit's driver and loads, so you apply your own
to its pins. ``scan_en``, ``test_mode`` and the unread inputs have no arcs,
and ``VDD`` and ``VSS`` appear as plain input pins. The on-chip variation
derates of the constraints are not in the views. The parasitics are
extracted once with the kit's rules and serve every corner.

``make views`` ends with a check of every view against the database, and
fails when a view is missing, empty or cut short, or disagrees with it.
``make views-case`` runs the check on damaged copies of the views, each of
which must fail.

Estimates and unchecked items
-----------------------------

* The SRAM macros' Liberty is typical only. The constraints derate it by
  10%, but the timing views use it without the derate at every corner, so
  every path through a macro in them is an estimate, and so are the power,
  the IR drop and the macros' share of the leakage.
* The clock tree path values at ``clk`` in the timing views differ from the
  insertion delay table above and were not reconciled with it. Balance
  against the mean of the table.
* One extraction serves both corners, and TT is not given here.
* The reset cycle counts are those of the specification and not figures of
  the layout.
* Coupling between your wires on the reserved tracks and the block's M6 and
  M7 wiring, which includes the clock trunk, was not analysed.
* The conformance report of ``route-n7-4`` passes with all three counts at
  zero (``runs/route-n7-4.conformance.txt``).
