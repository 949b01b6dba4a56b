shift-1: Scan shift timing of the release 1.0.1 layout
======================================================

Release 1.0.1 was handed off with a note that under the shift constraints
the timer keeps no check at the scan flops' ``SI`` pins, so that neither the
sign-off nor the shift timing views time the chains. This run found the
cause on the release database and timed every chain link and scan port.

Every session read the database of release 1.0.1 (``6_final.odb``, sha256
``85d3b45b0ce29101...``, the clean build of commit ``abc0499``, which is
byte for byte that of ``route-n7-4``), the views' parasitics of that build
and ``constraints/shift.sdc`` as released, one corner a session. The
sign-off's own records are those of the release run of 1.0.1. No flow stage
was rerun and the layout was not changed.

Cause
-----

The shift constraints hold ``scan_en`` and ``test_mode`` at 1. In the
netlist ``scan_en`` reaches the ``SE`` pin of all 4,336 chain flops and the
``SE`` pin of all 42 clock gates, because ``bpu_clock_gate`` opens its
``ICG`` through the scan enable. ``test_mode`` reaches one inverter, which
selects the reset bypass in ``bpu_reset_sync``. ``make shift-diagnosis``
(kit Liberty, shift constraints, SS) prints::

  shift_diagnosis: scan_en reaches SDFH/SE 4336 ICG/SE 42
  shift_diagnosis: test_mode reaches INV/A 1
  shift_diagnosis: 4336 chain flops, logic values CLK=X D=X SE=1 SI=X counted 4336 4336 4336 4336
  shift_diagnosis: 3440 chain flops behind a clock gate
  shift_diagnosis: 42 clock gates, {SE=1 ENA=X} 42

So every chain flop has ``SE`` at 1 and ``SI``, ``D`` and ``CLK`` free, and
every clock gate has ``SE`` at 1.

``SDFHx1`` has three setup and three hold groups on ``SI``: one conditioned
on ``D * SE``, one on ``!D * SE`` and one without a condition. With ``SE`` at
1 both conditions depend on ``D``, which is free, so the timer keeps all
three. None of them is disabled, and none of the constraints or flow scripts
disables an arc or sets a timer variable::

  CLK -> SI hold
    ^ -> ^ -10.36:-11.28
    ^ -> v 2.12:2.22
  CLK -> SI hold
    Condition: !D*SE
    ...
  CLK -> SI hold
    Condition: D*SE

In functional mode (``SE`` at 0) the two conditioned groups are disabled and
the unconditioned one stays, so the functional timing checks ``SI`` as well,
at 850 MHz. The sign-off's functional records hold 4,336 ``SI`` setup and
4,336 ``SI`` hold checks at each corner.

The checks were there, but the registers behind the clock gates had no
rising clock edge. The kit's ``ICG`` cells carry three arcs from ``CLK`` to
``GCLK``: one without a condition, with the rising and falling delays, and
two falling arcs, conditioned on ``(ENA) + (!ENA * SE)`` and on ``!ENA *
!SE``. OpenSTA disables an unconditioned arc once a conditioned arc between
the same pins is certain to be active, and with ``SE`` at 1 the first
condition is true. The only arc with a rising delay then goes, and the gated
registers see only the falling edge of ``clk``::

  shift_diagnosis: arcs from CLK to GCLK of bank\[0\].u_bank/u_compare_gate.u_icg
  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 23.32:24.80
    v -> v 23.96:25.50
  CLK -> GCLK combinational
    Disabled by constant
    Condition: !ENA*!SE
    v -> v 24.10:25.58
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 23.96:25.50

A link is timed only where both its flops are clocked by the rising edge.
3,440 of the 4,336 chain flops sit behind a gate, which left 889 links
timed. Each chain ends at a training register of ``u_update`` behind
``u_update/u_flight_gate``, so no path reached a ``scan_out`` port, and only
chain 5 starts at a register clocked straight from ``clk``
(``u_history/table_fold[29]``), which is why one ``scan_in`` port had arcs.
In functional mode the gates' ``SE`` is 0, that condition is not certain,
and every register is clocked. The flow frees ``scan_en`` in its own
sessions, so its timing and hold repair clocked every register as well.

The gap lay in the project's own shift sessions, which read the kit's
sequential Liberty as it is: the shift timing views and their model check.
The sign-off command reads its own copy of that Liberty, in which the
condition of the ``(ENA) + (!ENA * SE)`` arc is cleared (10 lines in each
sequential library, one for each ``ICG`` cell), and its shift timing reached
every chain. Its release-run records of 1.0.1 hold 4,336 ``SI`` setup and
4,336 ``SI`` hold checks and a setup and hold check at every ``scan_out``
port at SS, TT and FF. The statement of the README and of
``runs/release-1.0.1.rst`` that the sign-off's shift timing has the same gap
was wrong.

Fix
---

``flow/liberty.tcl`` writes the same copy of each sequential library at run
time in ``build/flow/liberty/``: it clears the condition of the falling
``CLK`` to ``GCLK`` arc of every ``ICG`` cell and keeps every other line, and
it stops unless it clears exactly one condition per ``ICG`` cell. The
timing views (both modes) and the new check read the copies. No constraint
changed and no exception was added. The flow's stages still read the kit's
files, since they run with ``scan_en`` free, where the copy changes nothing.

``make scan-timing`` (``scripts/scan_timing.tcl``, one session a corner)
lists the chain flops from the stitching report and counts, from the timer,
the ``SI`` pins with a setup and a hold check and the scan ports with a setup
and a hold path. It fails unless all are there. It reads the parasitics
before the constraints, as the sign-off does, so that the budgets refer to
the same register. On the release database:

========================= ================= ==================
SS, shift constraints     Kit's Liberty     Test mode copies
========================= ================= ==================
``SI`` with both checks   889 of 4,336      4,336 of 4,336
Scan ports with both      1 of 16           16 of 16
Missing checks or paths   6,924             0
Verdict                   FAIL              PASS
========================= ================= ==================

TT and FF pass with the copies as well. ``make own-checks-cases`` shows the
check failing with the kit's Liberty (missing 0 -> 6,924) and with one
link's ``SI`` checks disabled by ``set_disable_timing``
(``tests/cases/scan_timing/disabled_link.tcl``, missing 0 -> 2), and the
second is planted as a release fault of the sign-off.

Figures of release 1.0.1 in shift mode
--------------------------------------

From ``make scan-timing`` on the release database, in ps. A link is a path
from one chain flop to the ``SI`` pin of the next. Every figure equals the
sign-off's release-run record of the same endpoint to 0.1 ps.

====== ============ =========== ============== ============= =============== ==============
Corner Link setup   Link hold   ``scan_in``    ``scan_in``   ``scan_out``    ``scan_out``
                                setup          hold          setup           hold
====== ============ =========== ============== ============= =============== ==============
SS     9,691.7      22.6        5,714.5        23.6          5,707.3         166.5
TT     9,774.0      13.4        5,776.8        20.6          5,766.6         118.0
FF     9,818.9      7.8         5,810.4        12.4          5,802.6         89.7
====== ============ =========== ============== ============= =============== ==============

Every chain link and scan port meets setup and hold at every corner, so
release 1.0.1's shift mode misses nothing. The worst hold is on chain 5 at
FF, position 44 of 541: ``u_history/table_fold[100]`` to
``u_history/table_fold[124]``, followed by ``u_history/table_fold[99]``. Both
flops hang on the register tree, the launch on
``clkbuf_leaf_10_clk_regs`` and the capture on ``clkbuf_leaf_14_clk_regs``,
which share the tree down to ``clkbuf_3_5_0_clk_regs``::

  170.7 ^ u_history/table_fold[100]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  202.9 v u_history/table_fold[100]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  203.2 v u_history/table_fold[124]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
  ...
  203.5 ^ u_history/table_fold[124]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    8.0   clock uncertainty
  -22.4   clock reconvergence pessimism
    6.4   library hold time
    7.8   slack (MET)

The worst ``scan_in`` hold is chain 5's first flop from ``scan_in[5]`` at FF
(12.4 ps) and the worst ``scan_out`` hold is ``scan_out[4]`` at FF (89.7 ps).
The worst setup figures are large because the shift period is 10,000 ps and
the ports' budgets are 4,000 ps. The full paths with both clock branches are
in ``build/flow/reports/scan_timing_*.txt``.

Shift views
-----------

``make views`` at commit ``d68b4d1`` on the release database took 5.6 minutes
(six sessions side by side). The functional views came out byte for byte
as released, since the copy changes nothing with ``scan_en`` low. The shift
views now carry 920 port arcs at each corner (286 setup, 286 hold, 174 late
and 174 early), the same ports as the functional views, against 84 in the
1.0.1 hand-off. The model check passes at SS, TT and FF::

  check_model: FF    setup  286 arcs, worst optimism   -0.13 ps ({req_flush_tag[4]}), worst pessimism    5.22 ps ({req_addr[27]})
  check_model: FF    hold   286 arcs, worst optimism    0.06 ps ({req_addr[29]}), worst pessimism    5.97 ps ({req_flush_tag[4]})
  check_model: FF    late   174 arcs, worst optimism   -0.01 ps ({tage_meta[21]}), worst pessimism    5.95 ps (fast_taken)
  check_model: FF    early  174 arcs, worst optimism   -0.13 ps (tage_valid), worst pessimism    5.13 ps ({tage_meta[1]})
  check_model: PASS build/flow/views/mannheim_bpu_shift_FF.lib agrees with the flat timing within 1.0 ps of optimism

and the view check against the database passes. These views are not a
release: the hand-off of 1.0.1 keeps its own shift views.

Not run, and open
-----------------

* No layout was changed, so the hold margins above are those of the
  release. The next layout must keep them, and the check now runs in
  ``make own-checks``.
* The shift mode keeps the unconditioned setup and hold checks of the scan
  flops' ``D`` pins, although ``D`` is not captured while ``SE`` is 1. They
  pass, and are pessimistic only.
* The timing views read the constraints before the parasitics, so their
  budgets referred to another register than the sign-off's (at SS in
  functional mode ``u_fast/train_row[23]`` against the sign-off's
  ``u_history/buffer[3].entry_data[162]``). ``flow/timing_view.tcl`` now
  reads the parasitics, then the constraints, then the parasitics again, as
  the sign-off does, and its reference registers at SS, TT and FF are the
  sign-off's. Run on the release database, the six model checks pass and
  every arc of the functional views is the released one within 0.0001 ps,
  since the arcs count from the ``clk`` pin. ``make scan-timing`` reads the
  parasitics again after the constraints too, and its figures did not move.
