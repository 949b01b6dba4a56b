hold-2: SRAM insertion delays per instance
==========================================

Attempt 2 of ``hold-1`` (the trial flow of ``spares-1`` and ``hold-1``) gave the tree builder one
insertion delay per SRAM type: 70 ps for ``fakeram_256x128``, 100 ps for
``fakeram_256x64`` and 75 ps for ``fakeram7_64x256``, at SS. It left two side
effects. Banks 0 and 1 came only 26 ps ahead of the mean register latency at
FF while banks 2 and 3 came 58 to 64 ps ahead, and the register root took an
eighth delay buffer, which raised the mean register latency at SS from 320.6
to 337.1 ps. These runs traced both and changed ``flow/cts.tcl``. Trial 2
is the flow's ``EARLY_SRAM_CLOCKS=1`` since commit ``637da28``, which rebuilt
its ``4_1_tree`` and ``4_cts`` databases byte for byte with all three flow
settings on.

Each run started from a copy of attempt 2's build up to placement and redid
only the clock tree and global routing on 6 threads (``make NUM_THREADS=6
cts``, then the global routing database). No detailed route, route repair or
sign-off run was made. The unchanged flow rebuilt attempt 2's ``4_1_tree``
and ``4_cts`` databases byte for byte, so the attempt 2 figures below are
those of its own build on 6 threads, which differ from the 3-thread figures
in ``hold-1``. The release column is the build of release 1.0.1, which has
neither early SRAM clocks nor spare cells and decaps.

The balancer's log
------------------

The builder's log said only ``inserted 50 delay buffers``. ``flow/cts.tcl``
now turns on the balancer's debug lines, which give each sink's arrival at
SS before any delay buffer is inserted and every chain of delay buffers with
the sinks that it drives. An SRAM's arrival is given without its insertion
delay, and a clock gate or the register root shows the mean arrival of the
registers below it. Attempt 2 built again with these lines::

  register tree clk_regs: average sink arrival is 2.405e-10
  register tree u_history\/buffer\[0\].entry_clock: average sink arrival is 3.649e-10
  Sink bank\[0\].u_bank/u_table.u_macro/clk: average sink arrival is 3.113e-10
  Sink bank\[3\].u_bank/u_table.u_macro/clk: average sink arrival is 3.088e-10
  Sink u_base/u_table.u_macro/clk: average sink arrival is 2.775e-10
  ...
  Inserting 8 buffers for sinks:
    clkbuf_regs_0_clk/A

Note that one of the balancer's debug lines has a bad format, so
``4_cts.log`` now holds a ``LOG ERROR`` line from the logger, which can be
ignored.

Cause of the eighth delay buffer
--------------------------------

The balancer pads every branch up to the latest sink, with each SRAM's
insertion delay counted on top of its arrival. The latest register subtree
is that of ``u_history/buffer[0]`` at 364.9 ps, which gives the register root
(240.5 ps) seven delay buffers. With attempt 2's values five SRAMs were
later than that:

============ ============ ====== ========= ==============
SRAM         Arrival (ps) Value  Sum (ps)  Above (ps)
============ ============ ====== ========= ==============
bank 0       311.3        70     381.3     16.4
bank 3       308.8        70     378.8     13.9
u_base       277.5        100    377.5     12.6
bank 1       298.5        70     368.5     3.6
bank 2       296.0        70     366.0     1.1
============ ============ ====== ========= ==============

The target rose by 16.4 ps and every other sink, the register root included,
was padded up to it. The five SRAMs had no delay buffer ahead of them in any
case, so the rise gave them no lead. Two sessions that stop after the builder
confirm that the values cause it and the spare cells do not. On attempt 2's
placement with the kit's SRAM views the register root took seven delay
buffers, and on the release placement with attempt 2's values it took eight.
Bank 0 is the latest, as guessed, but banks 3 and u_base lift the target
nearly as far, and bank 1 only by 3.6 ps.

Cause of the late banks 0 and 1
-------------------------------

The four banks' clock pins lie on the top edge at x = 18.9, 34.8, 72.3 and
88.3 um. The builder clusters macro sinks in groups of up to four within
168 um, so one leaf buffer, ``clkbuf_leaf_2_clk``, drives all four. It was
placed at their centre, (53.6, 129.2), where the halos of banks 1 and 2
meet, above the top edge of the core at 128.8 um. Legalization moved it
21 um to (74.4, 128.5), beside bank 2's pin, so banks 0 and 1 were left
about 41 and 57 um away. The split of long leaf nets then hung them on
``clkbuf_split_04598`` below the leaf buffer. An SRAM clock pin is 25 fF, so
banks 0 and 1 sat behind two buffers that each drive two SRAM pins. Bank 0's
clock at SS on attempt 2's tree, late arrival::

     Fanout    Cap   Slew  Delay   Time   Description
     2   23.0   23.1   28.7  166.8 ^ max_length4597/Y (BUFx16f_ASAP7_75t_SL)
     3   63.3   79.2   62.2  229.1 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)
     2   52.8   67.7   68.4  297.4 ^ clkbuf_split_04598/Y (BUFx12f_ASAP7_75t_L)
                53.6    9.0  306.4 ^ bank[0].u_bank/u_table.u_macro/clk (fakeram_256x128)

A session that repeats the tree step timed the banks after each part of it.
The builder had put the four banks within 15 ps of each other, and
legalization and the split then pulled them 65 ps apart:

========== ============== ================= ============
Clock at   After builder  After legalizing  After split
SS (ps)
========== ============== ================= ============
bank 0     -62.8          -35.7             -49.2
bank 1     -74.9          -46.4             -50.3
bank 2     -77.3          -101.1            -114.3
bank 3     -65.1          -98.3             -107.4
========== ============== ================= ============

The times are from the mean register latency. The balancer's arrivals for
these four banks were also 36 ps later than the timer's on the built tree,
and u_base's 68 ps later, so these SRAMs come earlier than their values ask.
u_base came 128.6 ps ahead at SS for the 100 ps asked.

Changes
-------

Insertion delays per instance. The builder reads the
clock tree path from the macro's Liberty cell, so each SRAM is swapped to a
copy of its master and cell, under a name of its own, while the tree is
built, and back to the kit's master before the repair. The copies are
written to ``build/flow/cts_views/`` and their libraries are removed from the
database. With attempt 2's value for every SRAM the tree and the repaired
database held the same instances, places and connections as attempt 2, and
the same 671 hold buffers.

Trial 1 gave the five SRAMs of the table above the most
that keeps them below the latest register subtree, and kept attempt 2's
values elsewhere:

=========================== ====== =====
SRAM                        Value  Type
=========================== ====== =====
bank 0                      53     70
bank 1                      66     70
bank 2                      68     70
bank 3                      56     70
banks 4 to 6                70     70
u_base                      87     100
u_fast                      100    100
u_history checkpoint        75     75
=========================== ====== =====

The register root went back to seven delay buffers. Banks 0 and 1, whose
place the value does not change, then came only 17 ps ahead at FF, and 9 of
their inputs missed the hold margin before the repair (10 buffers).

Trial 2 keeps trial 1's values and moves far SRAM clock
pins onto the net that feeds their leaf buffer before they are split off.
Banks 0 and 1 then sit one buffer below ``max_length4597`` like banks 2 and
3. That buffer's added wire slows the leaf buffer of banks 2 and 3 as well,
so the four banks come within 8 ps of each other at FF::

     4   35.8   30.6   29.0  167.3 ^ max_length4597/Y (BUFx16f_ASAP7_75t_SL)
     2   52.8   67.7   81.5  248.8 ^ clkbuf_split_04598/Y (BUFx12f_ASAP7_75t_L)
                53.6    9.0  257.8 ^ bank[0].u_bank/u_table.u_macro/clk (fakeram_256x128)

Trial 2, built again, gave the same ``4_1_tree``, ``4_cts`` and
``5_1_global_route`` databases byte for byte. It is the state of the flow.

Results
-------

==================================== ========= ========= ========= =========
Figure                               Release   Attempt 2 Trial 1   Trial 2
==================================== ========= ========= ========= =========
Delay buffers in the tree            59        50        42        42
Delay buffers at the register root   7         8         7         7
Mean register latency at SS, tree    320.6     337.1     323.5     324.6
Bank 0 from the mean at FF, tree     +1.7      -25.5     -16.5     -40.3
Bank 1 from the mean at FF, tree     +11.0     -26.5     -17.5     -41.3
Bank 2 from the mean at FF, tree     -14.9     -64.4     -55.4     -46.1
Bank 3 from the mean at FF, tree     -31.3     -57.9     -48.9     -39.1
All SRAMs from the mean at FF, tree  -31..+28  -64..-17  -55..-17  -46..-19
Endpoints under 10 ps, tree          1,394     487       484       406
Hold buffers, clock tree             3,434     671       597       580
Hold buffers, global routing         177       4         0         0
SRAM input / port buffers            2,992/473 1/484     10/418    1/409
SRAM read / register buffers         0/146     12/178    0/169     0/170
Setup WNS at SS, tree report         +13.4     +11.0     +17.6     +8.4
Hold WNS at FF, tree report          +7.5      +9.9      +9.8      +9.8
Setup WNS after the routing repair   \-        +18.5     +20.5     +20.1
Hold WNS after the routing repair    \-        +5.0      +7.7      +7.6
Setup WNS at SS, routed              +12.8     +7.9      +18.4     +20.2
Hold WNS at FF, routed               +3.0      +4.1      +3.3      +5.5
Hold WNS at SS, routed               +14.8     +9.1      +4.9      +12.8
Mean register latency at SS, routed  318.8     335.0     321.7     322.9
Skew of all sinks at SS, routed      111.7     167.3     146.8     146.8
Register spread at SS, routed        93.0      91.5      70.2      70.3
==================================== ========= ========= ========= =========

Latencies, skews and slacks are in ps. The class rows sum the clock tree and
global routing stages of ``make hold-classes``. The tree report rows are
those of ``4_cts_report.log``, and the repair rows are the ``5_1_repaired``
line of the global routing log, which the release flow did not have. The
other tree rows were taken on ``4_1_tree`` with placement parasitics. The
routed rows were taken, as in ``hold-1``, in a session of their own that
routes the stage's database again with the flow's settings. The skew of all
sinks is the spread of the clock arrivals at the registers and the SRAMs.
Global routing ended without overflow in every run (14.07% of the resources
used in the release and 13.92% to 13.93% in the others).

The smallest SRAM pin margins after global routing:

=========================== ========= ========= ========= =========
SRAM pin margin (ps)        Release   Attempt 2 Trial 1   Trial 2
=========================== ========= ========= ========= =========
Input setup at SS, bank 3   99.0      49.3      56.3      70.1
Input setup at SS, bank 2   138.6     48.5      62.9      69.9
Read hold at SS, u_base     118.4     20.8      59.1      59.1
Read hold at SS, bank 5     101.4     81.8      67.1      67.1
=========================== ========= ========= ========= =========

The tree report's setup WNS fell to 8.4 ps in trial 2 on an input path
(``redir_valid`` to ``u_history/fold[0].aligned[229]``). Its budget counts
from the register nearest the mean, which the report session took 4.3 ps
later than the tree session did (354.0 against 349.7 ps), so the tree
session itself reads 12.6 ps. Paths from ``redir_valid`` into the same
registers are also the worst before the global routing repair, in trial 2
(-21.9 ps) as in attempt 2 (-10.5 ps), and the repair clears them. Trial 1
read -10.3 ps there, on a path that was not kept.

Not checked
-----------

The detailed route, the route repair and sign-off were not run, so the
figures on extracted parasitics and sign-off's own clock skew and port skew
are not known. The values of banks 4 to 6, u_fast and the checkpoint were
kept from attempt 2 and not derived again. u_base and bank 5 still come 82
and 106 ps ahead at SS after global routing, well beyond what their inputs
need (31 and 38 ps of hold at FF). Their read hold at SS is now the smallest
SRAM margin, and lower values, which would give them delay buffers, were not
tried. The five capped values hold for this placement only. After you
change anything upstream of the tree, you must read the balancer's lines in
``4_cts.log`` again and keep every SRAM's arrival plus value below the latest
register subtree.
