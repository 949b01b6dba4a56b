Integration notes
=================

Mannheim-BPU is delivered as one hardened block, ``mannheim_bpu``, for the
fetch stage of each core. This page tells you how to place it, clock it,
reset it and connect it. The port behaviour is in the interface document and
the internal rules in the specification.

Views
-----

``make handoff`` collects the views below in ``build/handoff/``, with a
manifest (``MANIFEST.txt``) that gives each file's size, a digest, the commit
(``git describe``) and the database that the views were built from, and the
conformance report. Apart from the pin order and the constraints, which are
committed, every file is rebuilt from the final database by ``make views``
in ``build/flow/views/``.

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

The abstract gives the outline with its origin, the signal pins on M5 on the
south edge, and ``VDD`` and ``VSS`` as pins on their M8 and M9 straps. M1 to
M9 are obstructed over the block, except the reserved tracks on M6 and M7,
which are left open for your routing (see Routing over the block).

Each timing view models the block in functional mode at one corner, with its
clock tree and the extracted parasitics. Every arc is related to ``clk``:
setup and hold at the inputs, clock-to-output at the outputs, and the clock
tree's insertion delay at ``clk``, which also carries its pin capacitance.
The area is the block's outline, and the leakage is that of the power
analysis at the corner. The view is computed from a copy of the functional
constraints without the fetch unit's driver and loads (``func_model_SS.sdc``
and so on), so you apply your own to its pins. ``scan_en``, ``test_mode`` and
the inputs that the block does not read have no arcs, and ``VDD`` and
``VSS`` appear as plain input pins. The on-chip variation derates of the
constraints are not in the views. The parasitics are extracted once with the
kit's rules and serve every corner.

The SRAM macros' Liberty is typical only. The constraints derate it by 10%,
but the timing views use it without the derate at every corner, so the
timing of every path through a macro in them is an estimate, and so is the
macros' share of the leakage. Each timing view says so in its library
comment.

``make views`` ends with a check of every view against the database, and
fails when a view is missing, empty or cut short, or disagrees with it: a pin
or port count, a pin shape, layer, edge or track, an obstruction over a
reserved track, a Liberty file without a clock pin, arcs, area or leakage, a
net count of the parasitics, a netlist without the top module, or a GDS
without the top cell. It prints what each view holds. ``make views-case``
runs the check on damaged copies of the views, each of which must fail.

Placement and pins
------------------

The block is a 2:1 rectangle with its long side to the south. Every signal
pin is on the south edge on M5, in the order of ``flow/pin_order.cfg`` from
west to east: update channel, redirect, request, ``clk`` and ``rst_n`` at
the middle of the edge, fast answer, tagged answer, test. Place the fetch
unit's port registers within about 20 um of the edge. No signal pin is on
the other three edges, so the block can abut other logic there.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and its power on M8 and M9. One
track in four on M6 and on M7 is kept free of block wiring across the whole
block, over the macros too, for the core's own routing over it. The tracks
are those of the kit's track grid whose index modulo 4 equals 3, counted from
the block's origin.

Clock and reset
---------------

``clk`` enters at the middle of the south edge and is the only clock. In
functional mode it runs at 850 MHz. In scan shift mode (``test_mode`` and
``scan_en`` high) it runs at 100 MHz. Hold ``test_mode`` and ``scan_en`` low
in functional mode.

``rst_n`` is synchronous and active low, with a minimum length of 4 cycles.
It is registered at the port, so drive it from a register of the clock domain
of ``clk``. The block clears its tables for 256 cycles after reset, during
which every ready output stays low.

Port timing
-----------

The budgets below are counted from the mean arrival of ``clk`` at the
block's registers, with the fetch unit's cell (``BUFx2_ASAP7_75t_L``) driving
every input and 5 fF on every port.

===================================== ================= ==================
Ports                                 Input delay (ps)  Output delay (ps)
===================================== ================= ==================
``req_*``                             590               470
``upd_*``, ``redir_*``                420               470
``fast_*``                            not applicable    530
``tage_*``                            not applicable    470
``rst_n``, ``scan_in``, ``scan_out``  420               470
===================================== ================= ==================

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, on M9 straps
that run the full height of the block. Connect them from the core's grid
above. The static drop inside the block is held to 3% of the supply with the
macros at their stated power (1.2 mW per 256x64, 2.0 mW per 256x128 and
1.6 mW for the 64x256).

Test
----

Every flip-flop is a scan flip-flop in one of 8 chains, from ``scan_in[k]``
to ``scan_out[k]``. The chains are balanced within one flop. The kit's scan
flop has only an inverted output, so data is inverted at each stage: the
scan chain report of the flow gives the order and the parity of every chain.
