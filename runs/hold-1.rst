hold-1: SRAM clock pins ahead of the registers that feed them
=============================================================

These runs looked for the cause of the 3,434 hold buffers that the clock
tree stage of ``route-n7-4`` inserted and moved the SRAM clock pins to cut
it. Each started from a copy of the released build of ``route-n7-4`` (commit
``5fc1c34``) and reran only the clock tree and global routing, on 3 threads
(``make NUM_THREADS=3 cts``, then the global routing database). No detailed
route, route repair or sign-off run was made. The same two stages rerun on
3 threads from the unchanged flow reproduced the release exactly (3,434 and
177 hold buffers, the same slacks), so the figures below compare with the
release directly.

Hold repair by class
--------------------

``make hold-classes`` reads each stage that repairs hold. It takes the
instances named ``hold*`` that the stage's database holds and the database
before the repair does not, and checks their number against the repair's
line in the stage log. Each buffer is sorted by the pins that its fan-in and
fan-out cones reach: SRAM input when the fan-out reaches an SRAM input pin,
port when a path through it starts at an input port, SRAM read when one
starts at an SRAM output, and register otherwise. A buffer that serves more
than one class counts once, in the first of that order, and again in the
shared column. The endpoints under 10 ps of hold slack at FF are counted on
the tree before its repair (``4_1_tree``). On the released build::

  hold_classes:                             SRAM in   port SRAM read register  other  total shared
  hold_classes: endpoints before repair         899    350         0      145      -   1394      -
  hold_classes: buffers 4_cts                  2816    472         0      146      0   3434     31
  hold_classes: buffers 5_1_global_route        176      1         0        0      0    177      3
  hold_classes: buffers 5_4_repaired             46     15         0        8      0     69      2
  hold_classes: buffers in all stages          3038    488         0      154      0   3680     36
  hold_classes: PASS 3680 hold buffers in 3 stages

The SRAM inputs take 3,038 of the 3,680 buffers. ``make hold-classes-case``
shows the count failing on a missing database, a cut database, a log
without the repair's result, a log whose count differs from the database,
and a database older than the one that it was built from.

Cause
-----

Before its repair the tree gave every SRAM clock pin the mean register
latency, within 31 ps at FF. The tree builder makes the macros and clock
gates a tree of their own and then balances its latency with the register
tree, and on the way to each SRAM it inserted chains of delay buffers.
The worst hold path into an SRAM on the tree of ``route-n7-4`` before its
repair, at FF, with the fan-out, capacitance and slew columns left out::

    63.9 ^ clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
   168.0 ^ u_fast/train_row[34]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   202.2 ^ u_fast/train_row[34]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   217.0 v u_fast/u_table.u_macro/wd_in[34] (fakeram_256x64)
   ...
   142.6 ^ clkbuf_leaf_10_clk/Y (BUFx12f_ASAP7_75t_L)
   157.2 ^ delaybuf_46_clk/Y (BUFx12f_ASAP7_75t_L)
   170.2 ^ delaybuf_47_clk/Y (BUFx12f_ASAP7_75t_L)
   184.0 ^ u_fast/delaybuf_42_clk/Y (BUFx12f_ASAP7_75t_L)
   195.0 ^ u_fast/delaybuf_43_clk/Y (BUFx12f_ASAP7_75t_L)
   205.6 ^ u_fast/delaybuf_44_clk/Y (BUFx12f_ASAP7_75t_L)
   217.9 ^ u_fast/delaybuf_45_clk/Y (BUFx12f_ASAP7_75t_L)
   227.6 ^ u_fast/u_table.u_macro/clk (fakeram_256x64)
   235.6   clock uncertainty
   217.2   clock reconvergence pessimism
   267.2   library hold time
   -50.2   slack (VIOLATED)

A register launches 30 to 35 ps after its clock, and the SRAM asks for
50 ps of hold, so every short path into an SRAM input missed the 10 ps
margin by up to 60 ps. The same SRAM inputs had 129 to 502 ps of setup
slack at SS, and the SRAM read paths at least 108 ps of hold slack, so the
SRAM clock could come earlier by the amount that its inputs lack.

Fix
---

The trial's ``flow/cts.tcl`` writes copies of the three SRAM views into
``build/flow/cts_views/`` with a ``min_clock_tree_path`` and a
``max_clock_tree_path`` on ``clk`` and reads them in the clock tree session
only. The tree builder counts that insertion delay when it balances, so it
leaves out that much of the delay ahead of each SRAM. The timer leaves a
clock tree path out of propagated clocks: on ``4_1_tree`` the path above
has the same slack, -50.2 ps, with the copies as with the kit's views, so
the repair and sign-off time the SRAMs alike. The delay is one value for
each macro type, in ps at SS.

================================ ========== ============ ============ ============
Figure                           route-n7-4 Attempt 1    Attempt 2    Attempt 3
================================ ========== ============ ============ ============
256x128 / 256x64 / 64x256 (ps)   \-         70/100/40    70/100/75    70/100/75
Clock gates moved up             \-         \-           \-           6
Delay buffers in the tree        59         51           50           50
SRAM clock from the mean at SS,  -59..+46   -129..-33    -129..-33    -124..-28
tree (ps)
Endpoints under 10 ps            1,394      602          487          247
Hold buffers, clock tree         3,434      800          669          444
Hold buffers, global route       177        4            1            7
SRAM input / port                2,992/473  137/484      1/484        16/39
SRAM read / register             0/146      12/171       12/173       12/384
Cells after the tree             33,290     30,649       30,517       30,290
Setup WNS at SS, tree            +13.4      +11.0        +11.0        -5.4
Hold WNS at FF / SS, tree        +7.5/13.7  +10.0/12.8   +9.9/12.9    +9.9/12.9
Setup WNS at SS, routed          +12.8      +21.2        +19.1        +20.5
globally
Hold WNS at FF / SS, routed      +3.0/14.8  +5.6/3.6     +4.0/3.8     -0.2/19.9
globally
Register latency spread at SS,   93.0       92.7         92.5         122.9
routed globally
Port-path register farthest      46.8       \-           46.9         62.2
from the mean at SS, routed
globally
Clock-pin slew at TT, routed     52.7       52.8         53.6         53.9
globally
================================ ========== ============ ============ ============

The class rows sum the clock tree and global routing stages. The tree
figures are those of the stage report (``4_cts_report.log``) on the
placement estimate. The globally routed figures were taken in a session of
their own that routes the stage's database again with the flow's settings
and estimates the parasitics from that route. The clock-pin slew there is
the worst register clock pin with the TT views, and the port-path registers
are those that the timer finds on a path from an input or to an output.
Global routing ended without overflow in every run (14.07%, 13.93%, 13.92%
and 13.88% of the resources used).

Attempt 1 took its values from the paths above. The worst inputs of the
three types lacked 47 ps (bank 6), 60 ps (``u_fast``) and 23 ps (the
history checkpoint) of the 10 ps margin at FF, and the tree at SS is about
1.7 times slower than at FF. Bank 3's inputs, with 129 ps of setup slack at
SS, held the 256x128 type to 70 ps, which keeps 30 ps for the setup margin
of the repair and 27 ps for what routing took in earlier runs. Attempt 1
left 113 endpoints at the history checkpoint macro, which came only 21 ps
ahead of the mean at FF, with its worst input at -4.8 ps. Attempt 2 raised
that type from 40 to 75 ps, which moved its clock to 40 ps ahead at FF and
every other SRAM clock by 0.2 ps or less. Its SRAM inputs then need one
buffer, and the hold buffers of the two stages fall from 3,611 to 670.
Attempt 2 is the one carried into the flow of the next release; the flow of release 1.0.1 is unchanged. Built again twice on 3 threads, it gave
the same ``4_1_tree``, ``4_cts`` and ``5_1_global_route`` databases byte for
byte.

Side effects
------------

Macros of one type do not move alike. Banks 0 and 1 are fed through the
split buffer ``clkbuf_split_04598`` with no delay buffer left to remove,
and came only 26 ps ahead at FF, while banks 2 and 3 came 58 to 64 ps ahead.
The builder also put an eighth delay buffer at the root of the register
tree (seven in the release), and the mean register latency at SS rose from
320.6 to 337.1 ps. Banks 0 and 1, which cannot give the 70 ps asked, are
the likely reason, but this was not traced further. The port budgets follow
the mean, and the register on a port path farthest from it stays where it
was. The skew of all sinks, the macros included, grows from 112 to 168 ps
at SS after global routing.

The SRAM views are typical only, so the macro's clock-to-output is 196 ps
(derated) at both corners while the tree at SS is about 1.7 times slower
than at FF. An early SRAM clock therefore costs most hold on the read paths
at SS. On the globally routed stage the smallest margins at the SRAMs are:

=========================== ============ ============
SRAM pin margin             route-n7-4   Attempt 2
=========================== ============ ============
Input setup at SS, bank 3   99.0 ps      41.5 ps
Input setup at SS, bank 2   138.6 ps     48.1 ps
Read hold, u_base           118.5 ps     20.0 ps
=========================== ============ ============

In attempt 1 the hold WNS at SS after global routing (3.6 ps) is a scan
path into ``bank[5].u_bank/compare_tag[1]`` (``SI``), not an SRAM path. The
same figure of attempt 2 was not traced.

Input registers
---------------

Attempt 2's 484 port buffers serve inputs captured almost straight into
registers, such as ``upd_addr`` into ``u_update/entry[k].address``. The
input delay counts from the early arrival of the register nearest the mean
and the hold check from the capturing register's late arrival, which at FF
differ by about 20 ps of derate alone. In attempt 1 the gates of these
registers (``u_update/entry[0]`` to ``[3]``, the request gate of
``u_lookup`` and the redirect gate of ``u_history``) sat 2 to 18 ps above
the mean at FF. Of the 1,242 paths that the ``entry[0]`` registers launch
into other clock branches, 38 had less than 50 ps of hold slack at FF, so
clocking the gates earlier looked cheaper than the buffers.

Attempt 3 kept attempt 2's values and, after the tree was legalized, moved
each clock gate that clocks mainly input registers short of hold onto the
net of the first buffer upstream that gives the worst of them what it
lacks. The lack was taken from the ideal-clock input delays plus the early
arrival of the register nearest the mean, because the budgets are read
again only after the move::

  cts: moved u_lookup/u_request_gate.u_icg up 4 stages to delaynet_40_clk, 67.7 ps earlier at FF for 39 input registers lacking up to 51.0 ps
  cts: moved u_history/u_redirect_gate.u_icg up 3 stages to delaynet_41_clk, 44.6 ps earlier at FF for 7 input registers lacking up to 40.7 ps
  cts: moved u_update/entry\[0\].u_accept_gate.u_icg up 3 stages to delaynet_40_clk, 52.1 ps earlier at FF for 74 input registers lacking up to 36.2 ps

The port buffers fell from 484 to 39 and all hold buffers to 451, but the
move did harm that rules it out:

* Five gates landed on ``delaynet_40_clk``, which then drives six loads. The
  buffer below it, ``delaybuf_41_clk``, slowed to 37.9 ps at FF, and the
  branch that it feeds came later. ``u_fast``'s SRAM clock fell back from
  28 to 9 ps ahead of the mean at FF (16 SRAM input buffers), and
  ``u_fast/train_row[24]``, on a port path, is now 62.2 ps late at SS,
  beyond the 58.8 ps port skew limit as this session measures it.
* The buffer stages are 10 to 20 ps each, so the gates came 4 to 19 ps
  further than asked. The ``u_lookup`` request registers then miss hold into
  the cycle 2 registers, which sit below ``delaybuf_41_clk`` (-57.2 ps at FF
  before the repair), and the register buffers rose from 173 to 384.
* The register latency spread at SS grew from 92.5 to 122.9 ps.
* The tree session timed the moved gates differently from a new session.
  It ended at +10.6 ps of setup where the stage report of the same database
  reads -5.4 ps, and after global routing the hold WNS at FF is -0.2 ps.

A gate moved onto a buffer of its own, driven from higher in the tree,
would not load the shared delay net. That was not tried. Attempt 3's code is not in
the flow. Of the 149 register endpoints of attempt 1, 137 are scan inputs
(``SI``).

Not checked
-----------

The detailed route, the route repair and sign-off were not run, so the
route repair's buffers, the figures on extracted parasitics and sign-off's
own clock skew and port skew of attempt 2 are not known. This session's
port-path figure reads 46.8 ps for the release where sign-off reported
37.6 ps, so the two are not the same measure. The SRAM clock pins' own slew
at TT, as this session computes it, is 126 ps after global routing in
attempt 2 against 157 ps in the release, and sign-off reports its
clock-pin slew at a register.
