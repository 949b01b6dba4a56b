route-n7-5: Spare cells, decaps and early SRAM clocks routed in full
====================================================================

This run took the trial flow of ``spares-1`` and attempt 2 of ``hold-1``
(spare cell clusters at placement, decaps at global routing kept off the
rows beside the clock trunk's buffers, one SRAM insertion delay per macro
type) from synthesis to GDS on 6 threads, and then ran the sign-off and the
own checks on it. That flow is the one that ``SPARE_CELLS=1 DECAP_CELLS=1
EARLY_SRAM_CLOCKS=1`` gave before the per-SRAM values of ``hold-2``: its
placed, tree and globally routed databases are byte for byte those of the
settings on 6 threads. It is not a release candidate, because ``hold-2``
changed the tree since.

Routing
-------

The first detailed route ended with 8 violations and the second, after the
repair, with 9. Six of these are signal wires against the 5 nm guards around
the held clock trunk, which go before the database is saved. Three are
real, an end-of-line keep-out on M2 between two nets of bank 5::

  FAIL  routing      5 of 6 items passed, 435 s
        fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: bank[5].u_bank/net3935 and
        bank[5].u_bank/net3982 at 158.544 100.008 um, ...

The router did not converge on them: from its 25th pass on the count stayed
between 6 and 10 until the 64th. The sign-off's DRC found no marker, so the
fault is the router's own rule only, but the routing check fails on it.

Sign-off and own checks
-----------------------

``signoff run`` (6 threads) ended in ``SIGNOFF FAIL`` with 27 checks passed
and two failed: ``routing``, above, and ``record``, because the figures
differ from the committed ones of ``route-n7-4``. The own checks were run
from the current flow on this database.

=================================== ============== ==============
Figure                              route-n7-4     route-n7-5
=================================== ============== ==============
Setup at SS (ps)                    +20.0          +12.3
Hold at FF (ps)                     +7.1           +8.0
Hold in shift mode, chain link, FF  +7.8           +8.0
Clock latency at SS (ps)            299.7          319.2
Clock skew (ps)                     83.6           80.5
Clock-pin slew at TT (ps)           53.8           55.4
Port skew at SS (ps)                37.6           35.9
Static IR drop                      1.27%          1.26%
Power on the workload (mW)          50.4           50.3
Hold buffers, all repairs           3,680          723
Bank 3 SRAM input setup at SS (ps)  97.4           75.6
``u_base`` SRAM read hold at SS     193.4          15.4
(ps)
Logic cells                         33,542         30,580
Spare cells and their tie cells     \-             260 and 26
Router violations                   0              3
Conformance                         0/0/0          0/0/0
Scan timing in shift mode           \-             PASS at SS,
                                                   TT and FF
=================================== ============== ==============

The SRAM margins are read from the sign-off's records, which keep the worst
path of each endpoint, so a read path counts where it is its endpoint's worst.
The early ``u_base`` clock leaves its read paths 15.4 ps of hold at SS, the
smallest SRAM margin of this layout.

The hold buffers by class (``make hold-classes`` on this build) are 1 at
SRAM inputs, 182 at scan inputs, 485 on port paths, 12 on SRAM read paths
and 43 between registers: 671 in the clock tree stage, 4 at global routing
and 48 after routing. The sign-off counts 30,866 placed cells, the spares
and their tie cells included. Power and IR drop rest on the SRAMs' stated
power and typical-only views, so both are estimates.

What followed
-------------

``hold-2`` traced the eighth delay buffer and the late banks 0 and 1 of
this tree and changed the tree, so the next full build is of that flow. The
three end-of-line violations were given to a trial mend step on a copy of
the routed database: it unrouted the 311 signal nets with a wire within
1.5 um of a violation and held the other 31,466 nets as special wiring, with
5 nm guards on the 427 nearest. The router started that session with 1,823
violations and stood at 272 from its eighth to its twelfth pass, so the
session was stopped and the step is not in the flow.
