Integration notes
=================

Mannheim-BPU is delivered as one hardened block, ``mannheim_bpu``, for the
fetch stage of each core. This page tells you how to place it, clock it,
reset it and connect it. The port behaviour is in the interface document and
the internal rules in the specification.

Views
-----

The views below, apart from the committed constraints and pin order, are
rebuilt from the repository by ``make``.

=========== =============================================== ==================
View        File                                            Target
=========== =============================================== ==================
Netlist     ``build/flow/6_final.v``                        ``make gds``
Layout      ``build/flow/6_final.gds``                      ``make gds``
Database    ``build/flow/6_final.odb``                      ``make gds``
Abstract    ``build/flow/views/mannheim_bpu.lef``           ``make views``
Timing (SS) ``build/flow/views/mannheim_bpu_SS.lib``        ``make views``
Timing (TT) ``build/flow/views/mannheim_bpu_TT.lib``        ``make views``
Timing (FF) ``build/flow/views/mannheim_bpu_FF.lib``        ``make views``
Parasitics  ``build/flow/views/mannheim_bpu.spef``          ``make views``
Constraints ``constraints/func.sdc``,                       committed, copied
            ``constraints/shift.sdc``                       by ``make views``
Pin order   ``flow/pin_order.cfg``                          committed
=========== =============================================== ==================

The abstract has the signal pins on M5 and the ``VDD`` and ``VSS`` straps on
M9 as pins. M1 to M9 are obstructed over the block, except the reserved
tracks on M6 and M7, which are left open for your routing (see Routing over
the block).

Each timing view models the block in functional mode at one corner, with its
clock tree and the extracted parasitics. It is computed from a copy of the
functional constraints without the fetch unit's driver and loads
(``func_model_SS.sdc`` and so on, beside the views), so you apply your own
to its pins. ``scan_en``, ``test_mode`` and the inputs that the block does
not read have no arcs, and ``VDD`` and ``VSS`` appear as plain input pins.
The on-chip variation derates of the constraints are not in the views. The
parasitics are extracted once with the kit's rules and serve every corner.

The SRAM macros' Liberty is typical only. The constraints derate it by 10%,
but the timing views use it without the derate at every corner, so the
timing of every path through a macro in them is an estimate. The Liberty
files don't carry this note, so keep it with them.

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
