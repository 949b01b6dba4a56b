Mannheim-BPU specification
==========================

Mannheim-BPU is the overriding branch direction predictor of a wide server
core. Each cycle the fetch unit sends it the address of a 64-byte fetch block
with a 6-bit fetch-queue tag, and the block gives two answers for the 16
instruction slots of that block. A fast table of 2-bit counters answers three
cycles after the request and steers the next fetch. A tagged predictor with a
base table and ``NUM_TAGGED`` tagged tables on geometric global histories
answers one cycle later and raises a redirect when it disagrees with the fast
answer. A history unit keeps the speculative global history, repairs it on an
override and restores it from a per-block checkpoint on a back-end redirect.
An update engine takes resolved blocks and configuration packets from the
back end and read-modify-writes the tables between lookups.

The block is one flat level, ``mannheim_bpu``, clocked by ``clk`` at 850 MHz
(1.176 ns) at the slow corner, with N + 3 single-port SRAM macros (ten at ``NUM_TAGGED`` = 7). Because
there is only one level, timing across a hierarchy does not apply, and the
whole IR-drop limit of 3% belongs to this level. What is seen
at the ports is specified in the interface document of this folder. This page
describes the organisation, the algorithms and the cycle-level rules that the
reference model and the RTL both follow.

Parameters
----------

=================== ======= ================================================
Parameter           Value   Meaning
=================== ======= ================================================
``NUM_TAGGED``      7       tagged tables, 5 to 7 accepted
Block address       42 bits address of a 64-byte block (byte address 47:6)
Slots               16      instruction slots per block
Fetch tag           6 bits  64 blocks in flight
Global history      512     ring entries, one bit per block
Update queue        4       entries
Checkpoint buffer   5       entries
=================== ======= ================================================

The history length of tagged table *i* (1 to N) is
round(8 x 32^((i-1)/(N-1))) blocks:

=== ===================================
N   lengths of tables 1 to N
=== ===================================
5   8, 19, 45, 108, 256
6   8, 16, 32, 64, 128, 256
7   8, 14, 25, 45, 81, 144, 256
=== ===================================

Memories
--------

Every table is a single-port macro without a write mask. Read data is valid
only in the cycle after a read with ``ce_in`` high. The project's own
behavioural models of the three macros replace a written row (the kit's models
of the 256x64 and 256x128 OR the new data into the old row) and return
unknown read data after a cycle with ``ce_in`` low or ``we_in`` high.

=================== ===== ============================ ================
Macro               Count Use                          Size (um)
=================== ===== ============================ ================
``fakeram_256x64``  2     fast table, base table       16.72 x 42.0
``fakeram_256x128`` N     tagged tables                16.72 x 84.0
``fakeram7_64x256`` 1     history checkpoints          33.25 x 46.8
=================== ===== ============================ ================

Row formats
~~~~~~~~~~~

A fast or base row holds the counters of two blocks. Address bit 0 selects the
half, and slot *s* of half *h* is the 2-bit counter at bits
``32h+2s+1 : 32h+2s``. A counter predicts taken when its upper bit is set.

A tagged row holds two ways. Way *w* occupies bits ``64w+63 : 64w``:

========= ======================================================
Bits      Field
========= ======================================================
11:0      tag
59:12     sixteen 3-bit counters, slot *s* at ``12+3s+2 : 12+3s``
61:60     useful counter
62        valid
63        reserved, written 0
========= ======================================================

A 3-bit counter predicts taken when its upper bit is set. A way hits when it
is valid and its tag equals the lookup's tag. If both ways hit, way 0 is used.

A checkpoint row holds the history that a lookup used, 9 + 8 + 31N bits
(234 for N = 7), with the unused upper bits written 0:

============================ ======================================
Bits                         Field
============================ ======================================
8:0                          ring pointer
16:9                         fast fold
17+31(i-1) +7 : +0           index fold of table *i*
17+31(i-1) +19 : +8          first tag fold of table *i* (12 bits)
17+31(i-1) +30 : +20         second tag fold of table *i* (11 bits)
============================ ======================================

Clear values
~~~~~~~~~~~~

A clear writes every fast and base row with ``64'h5555_5555_5555_5555`` (all
counters weakly not taken) and every tagged row with zero (both ways invalid,
useful 0).

Global history
--------------

The history is a ring of 512 bits with a 9-bit pointer ``ptr`` to the newest
bit, plus folded copies for the hashes. Write ``H[k]`` for ``ring[ptr-k]``
(modulo 512), so ``H[0]`` is the newest bit. Each block contributes one bit,
its fast taken flag.

There is a fold of length 8 into 8 bits for the fast table, and three folds
for each tagged table *i* of length L\ :sub:`i`: an index fold of 8 bits, a
first tag fold of 12 bits and a second tag fold of 11 bits. For a fold of
length L into W bits, inserting bit *b* does the following at one clock edge:

* ``fold <= rotl1(fold) ^ b ^ (H[L-1] << (L mod W))``, where ``rotl1``
  rotates left by one within W bits and ``H[L-1]`` is read before the
  insertion
* ``ptr <= ptr + 1``
* ``ring[ptr + 1] <= b``

An override repair inverts ``ring[ptr]`` and bit 0 of every fold. A restore
loads ``ptr`` and every fold from a checkpoint and leaves the ring as it is,
except a restore of the reset history, which clears the ring in the same
cycle. The ring is otherwise written only by insertions and repairs. Reset
clears the ring, the pointer and every fold. Each fold therefore always equals
the fold of the ring's last L bits.

Hashes
------

For a block address ``A`` and the folds of the current history:

================= ===========================================================
Table             Row index and tag
================= ===========================================================
fast              index ``A[8:1] ^ fast_fold``, half ``A[0]``
base              index ``A[8:1]``, half ``A[0]``
tagged *i*        index ``A[8:1] ^ A[16:9] ^ index_fold_i``
tagged *i*        tag ``A[20:9] ^ A[32:21] ^ tag_fold1_i ^ {tag_fold2_i, 1'b0}``
================= ===========================================================

The update engine uses the same hash logic on the history read back from the
checkpoint table.

Lookup pipeline
---------------

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high.

===== ======================================================================
Cycle Work
===== ======================================================================
0     The request enters the input registers.
1     The hashes of the registered address and the current folds drive the
      address of every prediction macro, which reads at the end of the
      cycle. The history used (pointer and folds) enters the checkpoint
      write buffer under the request's tag at the end of the cycle.
2     Fast: read data, half select, first-taken slot, into the fast answer
      registers. Tagged: each bank compares both ways and registers hit,
      way, the direction bits of the hit way and its useful counter. Base:
      the directions of the selected half are registered.
3     The fast answer is at the ports. The provider is selected and the
      tagged answer is compared with the fast one, into the tagged answer
      registers. At the end of the cycle the fast taken flag is inserted
      into the history.
4     The tagged answer and any redirect are at the ports.
===== ======================================================================

A lookup in cycle 1 sees every history change made up to the end of its
cycle 0, so it sees the bits of blocks accepted three or more cycles before
it.

Fast answer
~~~~~~~~~~~

``fast_dir[s]`` is the upper bit of counter *s* in the selected half.
``fast_taken`` is the OR of ``fast_dir``, and ``fast_slot`` is the lowest
slot with ``fast_dir`` set, or 0 when none is.

Tagged answer
~~~~~~~~~~~~~

The provider *p* is the highest-numbered tagged table that hits, or 0 (the
base table) when none does. The alternate *a* is the highest-numbered table
below *p* that hits, or 0. ``tage_dir[s]`` is the upper bit of the provider's
counter *s*, or of the base counter *s* when *p* is 0. ``tage_taken`` is the
OR of ``tage_dir`` and ``tage_slot`` the lowest slot with ``tage_dir`` set
(0 when none is); neither is a port, but both are used below.

``tage_redirect`` is set when overrides are enabled and either the taken flags
differ or both are taken at different slots. It is held at 0 for a
base-table answer while base override disable is set (see the configuration
register).

``tage_meta`` is returned by the back end unchanged in ``upd_meta``:

====== ==============================================================
Bits   Field
====== ==============================================================
5:0    fetch tag of the block
8:6    provider table (0 = base)
9      provider way (0 when the provider is the base)
12:10  alternate table (0 = base)
13     alternate way (0 when the alternate is the base)
15:14  provider useful counter (0 when the provider is the base)
16     fast taken flag
20:17  fast slot
23:21  number of tagged tables that hit
====== ==============================================================

The update engine uses only bits 5:0. The other fields are for the back end's
statistics and for debug.

Squashing
---------

Three events squash blocks. A squashed block gives no answer after the
event's cycle, and its history bit is never inserted. Cycle numbers below are
those of block *j* or *t* named by the event, and the event's cycle is *e*.

=========================== ===================================================
Event in cycle *e*          Blocks squashed at the end of *e*
=========================== ===================================================
Override: ``tage_valid``    the blocks in cycles 1, 2 and 3, and a request
and ``tage_redirect``       accepted in *e*
Fetch flush naming the      the blocks in cycles 1 and 2, and a request
block in cycle 3            accepted in *e*
Fetch flush naming the      the blocks in cycles 1, 2 and 3, and a request
block in cycle 4            accepted in *e*
Back-end redirect accepted  every block in cycles 1, 2 and 3, and a request
                            accepted in *e*
=========================== ===================================================

A fetch flush names a block by ``req_flush_tag``. It matches the block whose
fast answer is at the ports in *e* (``fast_valid`` and ``fast_tag``) or,
failing that, the block whose tagged answer is at the ports in *e*
(``tage_valid`` and ``tage_tag``). A flush that matches neither is ignored.
Squashes from several events in one cycle combine.

The history at the end of *e* is changed by at most one of these, in this
order of priority:

#. A back-end redirect accepted in *e*: no change in *e*. The restore follows.
#. An override in *e* with differing taken flags: the repair of the block in
   cycle 4, which is still the newest bit.
#. The insertion of the block in cycle 3, unless it is squashed.

An override whose taken flags agree (same flag, different slot) squashes but
leaves the history alone.

Back-end restore
~~~~~~~~~~~~~~~~

A redirect accepted in cycle *r* reads the checkpoint of ``redir_tag`` in
cycle *r+1*. At the end of *r+2* the pointer and every fold are loaded from
it, and at the end of *r+3* the bit ``redir_taken`` is inserted. A request
accepted in *r+3* therefore sees the restored history. ``req_ready`` and
``redir_ready`` are low in *r+1* and *r+2*.

A second redirect can be accepted in *r+3* at the earliest. It then wins
over the first one's insertion at the end of *r+3*, so that bit of
``redir_taken`` is never written to the ring, and the second restore
follows.

The checkpoint read data is chosen in this order: the newest entry of the
checkpoint write buffer with that tag, else the macro's read data if the tag
has been written since reset, else the reset history: the pointer and every
fold are loaded with 0 and the ring is cleared at the end of *r+2*, as at
reset.

Checkpoint table
----------------

The checkpoint macro has one port, used in each cycle by the first of:

#. the read of a redirect accepted in the previous cycle
#. the checkpoint read of a training update whose tag has been enqueued
   since reset at the start of the read cycle (see below)
#. the write of the oldest entry of the checkpoint write buffer

Each lookup in cycle 1 enqueues its checkpoint at the end of that cycle, even
if it is squashed in that cycle. A 64-bit vector, cleared by reset, marks the
tags enqueued since reset. A read looks in the buffer as it stands at the
start of the read cycle.

Update engine
-------------

Updates and configuration packets are accepted in order into a queue of four
entries. ``upd_op`` selects the operation:

======== ============ ======================================================
``op``   Name         Action
======== ============ ======================================================
0        train        trains every prediction table for the block
1        config       writes the configuration register from ``upd_addr``
2        clear        writes every row of every prediction table with its
                      clear value
3        none         accepted and dropped
======== ============ ======================================================

Configuration register
~~~~~~~~~~~~~~~~~~~~~~

===== ======================== ===== ==============================================
Bit   Name                     Reset Effect
===== ======================== ===== ==============================================
0     override enable          1     ``tage_redirect`` can be set
1     allocate enable          1     a mispredicted update can allocate
2     base override disable    0     an answer from the base table never
                                     overrides
===== ======================== ===== ==============================================

A config packet copies ``upd_addr[2:0]`` into the register. The other address
bits are ignored. The new value is
used from the cycle after the packet's decision cycle: a tagged answer whose
provider select runs in that cycle or later sees it, and one that runs in the
decision cycle sees the old value.

With bit 2 at 1, a tagged answer whose provider is the base table (``tage_meta[8:6]``
is 0, no tagged table hits) has ``tage_redirect`` at 0. It therefore squashes
nothing and makes no history repair. ``tage_valid``, ``tage_tag``,
``tage_dir`` and ``tage_meta`` are unchanged, and an answer with a tagged
provider redirects as with the bit at 0. Training, allocation, the fast table
and the checkpoints do not depend on the bit, and override enable at 0 still
suppresses every redirect. The logic reset clears the bit.

Checkpoint read of a training update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A training update accepted in cycle *u* reads the checkpoint named by
``upd_meta[5:0]`` in *u+1*, or in *u+2* if a redirect read takes *u+1*. If
the tag has not been enqueued since reset at the start of the read cycle, the
update is dropped: its read leaves the checkpoint port to the write buffer,
and it is dequeued in its turn as a none packet. Otherwise the
read data, chosen as for a restore, arrives one cycle later, and at the end of
that cycle the engine stores every table's index and tag in the queue entry.
In both cases the entry can be scheduled from the cycle after the data
arrives (*u+3*, or *u+4* after a displaced read). Other operations can be
scheduled from the cycle after acceptance. The fast table's index is computed
in the same way, and the base table's comes from the address.

Macro schedule
~~~~~~~~~~~~~~

In a decision cycle *D* the engine takes the head of the queue. A decision
needs all of:

* a queue head that can be scheduled
* no clear in progress or pending
* at least five cycles since the previous decision (*D* >= *D*\ :sub:`prev` + 5)

For a training update the engine steals two macro cycles, the read cycle
R = D + 2 and the write cycle W = D + 6:

========= ===================================================================
Cycle     Work
========= ===================================================================
D         entry leaves the queue
D+2 (R)   every prediction macro is read at the update's indexes
D+3       each table's row is captured, tagged banks report hit, way and
          useful counters
D+4       provider, alternate and allocation are decided
D+5       each table forms its new row
D+6 (W)   every prediction macro is written at the same indexes
========= ===================================================================

A lookup that reads a table before W sees the old row. With one update every
eight cycles the stolen cycles fall exactly four cycles apart, so every four
consecutive cycles hold three macro cycles for lookups. During a burst the
next read follows the previous write by at least one cycle, and lookups still
get three macro cycles in five.

The checkpoint port limits lookups too. A training update's checkpoint read
takes the port in the cycle after the update is accepted, so that cycle
drains no buffered write and the checkpoint write buffer gains an entry. With
one lookup a cycle the buffer then stays one entry fuller until a cycle
without a lookup in cycle 1, such as the one after R - 1. An update that is
dropped has no such cycle, as it steals no macro cycle, and its read does
not take the port, so it leaves the buffer as it was. The buffer holds
five entries and the rule for ``req_ready`` admits four, so a single read
costs no lookup. At the start of a burst the checkpoint reads of the queued
updates hold the port in consecutive cycles and the buffer fills. With
``req_valid`` held high and updates offered back to back, ``req_ready``
then stayed low for at most 6 consecutive cycles in the bench run
``test=random,update_burst +seed=2``, through four reads and the first two
decisions' stolen cycles. With ``req_valid`` held high, at most one update every
eight cycles and no redirect or clear, every four consecutive cycles hold at
least three accepted requests, from the first update of a stream on.

A clear decided in *D* writes rows 0 to 255 in cycles *D+2* to *D+257*. A
config or none packet uses no macro cycle. A dropped update is dequeued as a
none packet.

Training rules
~~~~~~~~~~~~~~

Let ``M`` be ``upd_br_mask``, limited to slots 0 to ``upd_mispred_slot`` when
``upd_mispred`` is set, and ``T`` be ``upd_taken_mask``. Rows are those read
in R.

#. Fast and base rows: in the half selected by address bit 0, every counter
   with ``M`` set moves one step toward ``T``, saturating at 0 and 3.
#. The provider *p* and alternate *a* are found from the rows as in a
   lookup. Their predictions ``pdir`` and ``adir`` are taken from the tagged
   counters, or from the base counters as read when the table is 0.
#. If *p* is not 0, each of its counters with ``M`` set moves one step
   toward ``T``, saturating at 0 and 7. Let ``D`` be ``M & (pdir ^ adir)``.
   If some slot in ``D`` has ``pdir`` equal to ``T`` and none has it
   different, the useful counter rises by one (at most 3). If some slot has
   it different and none equal, the useful counter falls by one (at least 0).
#. If ``upd_mispred`` is set, allocation is enabled and *p* < N, each table
   *i* above *p* is a candidate. In each candidate the first way with a
   useful counter of 0 is free (way 0 first). The lowest candidate with a
   free way receives a new entry there: valid, the update's tag for that
   table, useful 0, and each counter 4 if its slot has ``M`` and ``T`` set,
   else 3. If no candidate has a free way, the useful counter of both ways
   of every candidate falls by one (at least 0).
#. Every prediction table is written in W, changed or not.

Ready outputs
-------------

Each ready output is a register. Its value in cycle *t+1* is decided in
cycle *t* from the state and inputs of cycle *t*.

``req_ready`` is high in *t+1* exactly when, in *t*:

* the reset pipeline's first stage is not asserting reset
* no prediction macro is written or read for a sweep or an update in *t+2*
* no redirect was accepted in *t* or *t-1*
* n + c1 + a <= 4

In the last rule, n is the number of entries in the checkpoint write buffer
at the start of *t*, c1 is 1 if a valid lookup is in cycle 1 in *t*, and a
is 1 if a request is accepted in *t*. The rule keeps the buffer within its
five entries.

``upd_ready`` is high in *t+1* exactly when, in *t*:

* the reset pipeline's first stage is not asserting reset
* no clear is decided in *t*, and no row is written for a clear in *t+1*
* the queue will hold at most three entries in *t+1*
* an update and a redirect are not both accepted in *t*

``redir_ready`` is high in *t+1* exactly when, in *t*:

* the reset pipeline's first stage is not asserting reset
* no clear is decided in *t*, and no row is written for a clear in *t+1*
* no redirect is accepted in *t* and none was in *t-1*

For a clear decided in *D*, ``req_ready`` is low in *D+1* to *D+256*, and
``upd_ready`` and ``redir_ready`` are low in *D+1* to *D+257*. A lookup
accepted in *D+257* reads the tables in *D+258*, the cycle after the last
row is written.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered at the
port and passes through two more stages. The ready registers are cleared while
the first stage asserts reset, and every other register with a reset value
while the second does, one cycle later. If ``rst_n`` is low in cycle *a*, the
ready outputs are therefore low from *a+3*, and the rest of the logic is
cleared at the end of *a+3*. The minimum reset length is 4 cycles of
``rst_n`` low.

After reset, the engine clears every prediction table as a clear packet
does, starting in the first cycle after the logic leaves reset. If ``rst_n``
rises in cycle *b*, the sweep writes rows 0 to 255 in cycles *b+3* to
*b+258*, ``req_ready`` can first be high in *b+258*, and ``upd_ready`` and
``redir_ready`` in *b+259*. The history, the checkpoint written vector, the
queues and the configuration register take their reset values, and the
checkpoint table keeps its contents.

With ``test_mode`` high, the ready registers and the rest of the logic both
use ``rst_n`` directly so that the tester controls reset. If ``rst_n`` is low
in cycle *a*, both are then cleared at the end of *a*. After ``rst_n`` rises
in *b*, the sweep writes rows 0 to 255 in *b* to *b+255*, ``req_ready`` can
first be high in *b+255*, and ``upd_ready`` and ``redir_ready`` in *b+256*.

Clocking and test
-----------------

There is one clock, ``clk``. The scan shift mode clocks it at 100 MHz with
``scan_en`` and ``test_mode`` high. Clock gates are the kit's ICG cells behind
a wrapper, with ``scan_en`` on their test enable. They gate the update queue
entries, the banks' capture and new-row registers, the checkpoint write
buffer and the data registers of the lookup pipeline. The valid, taken and
redirect flags of both answers are reset and not gated, and read 0 while
their valid is low. Every flip-flop is a scan flip-flop, in 8 chains balanced
within one flop. Until the chains are stitched, ``scan_out`` is driven low.

Floorplan
---------

The core is a 2:1 rectangle with its long side to the south. Its area is the
macros plus the standard cells of the floorplan database after scan
replacement, divided by the starting utilization of 52%. With seven tagged
tables the macros take 12,792 um2 and the cells 3,883 um2 (run
``place-n7`` in the run records), so the core is 253.3 um by 126.6 um
and the die adds a 2.16 um margin on each side. The flow derives these
figures from the netlist each time, so they follow the design.

The RTL is frozen at commit ``ff23185``, and with it the outline:

=================== ====================== ===============
Outline             Width x height (um)    Area (um2)
=================== ====================== ===============
Die                 257.58 x 130.95        33,730
Core                253.26 x 126.63        32,070
=================== ====================== ===============

The areas are the sign-off figures ``die_area_um2`` and ``core_area_um2``
of runs ``route-n7-2`` and ``route-n7-3``, and the starting utilization is
51.99% by the project's own check. The last RTL change before the freeze
set ``NUM_TAGGED`` to 7, because placement at six tables held 23,826 cells
against the planned 48,000 (run ``place-n6``). The routed runs since called
for no RTL change: their timing misses were closed in the flow. A later RTL
change needs a reason from a report, a review finding or a failing test, and
is listed in the run records.

::

  north +--------------------------------------------------------------+
        | T1 |ch| T2 | T3 |ch| T4 |     | T5 |ch| T6 | T7 |  open   |base|
        | MY |  | R0 | MY |  | R0 |     | MY |  | R0 | MY |  ground | R0 |
        |    |  |    |    |  |    +----+    |  |    |    |         +----+
        +----+  +----+----+  +----+fast+----+  +----+----+ keep-+-------+
        |  update engine      lookup |MY  |  provider  history |out | ckpt|
        |  port registers            |    |                    |    |  R0 |
  south +--------------------------------------------------------------+
          upd_ ... redir_ ... req_   clk rst_n   fast_ ... tage_ ... scan_

The tagged macros (16.72 um by 84 um) stand along the north edge. Tables 1 to
6 form mirrored pairs whose pin edges face a 16 um channel, which holds both
banks' compare, modify and hold-buffer cells. Each macro's read data pins are
at the south end of its pin edge, so the per-table results (hit, way, 16
directions and the useful counter) leave the channels southward. With an odd
table count the last table stands alone west of the checkpoint column, with
its pins facing east across the open ground above the checkpoint toward the
base table's pins. The base table fills the north-east corner with its pins
to the west. The fast table stands in a column between the second and third
pairs, next to the middle of the south edge where its answer leaves, with its
pins to the east. The flow places its lower edge 6 um above the core edge,
for the port registers, and snaps it down to a multiple of 2.16 um in die
coordinates, as it does for every macro, so the table stands at y = 6.48 um
of the die, 4.32 um above the core edge. The snap keeps the macro pins on
track, because 2.16 um is the least common multiple of the 48 nm M4 pin
pitch and the 0.27 um row height. The checkpoint table fills the south-east
corner with its pins to the west, facing a placement keep-out of 15 um that
keeps the pin field open for its 512 data pins. No other macro's pins are within 20 um of them. Every
macro has a 2 um halo.

The power grid has straps on M8 (horizontal) and M9 (vertical) only, with via
stacks down to the M1 and M2 rails and to the macros' M4 pins. Every signal
pin is on M5 on the south edge, in the order of the pin order file, with the
groups spaced so that ``clk`` is at the middle.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

=============================== ==============================================
Rule                            Implementation
=============================== ==============================================
Clock trunk on M6 and M7        The clock nets from the root to the last
                                buffer level above the leaf flops are routed
                                with M6 and M7 as their only layers, apart
                                from the via stacks at their pins. They are
                                routed first and alone, between walls on M2
                                to M5 at most 0.5 um apart, and held as
                                special wiring while the other nets are
                                routed. Leaf nets use any signal layer.
Placement padding               One site on each side of every flop, clock
                                gate and cell with five or more signal pins,
                                set before every legalization.
Reserved tracks                 Every fourth track of the kit's M6 and M7
                                track grids (index modulo 4 equal to 3) is
                                blocked across the die before detailed
                                routing. Via stacks of the grid to rails
                                under a reserved M6 track step in y on M5 to
                                the nearest free track.
=============================== ==============================================

The conformance report counts shapes in reserved tracks, trunk segments off
M6 and M7, and padding lost in ECO placement on the routed database. Each
count must be zero. A trunk wire on M2 to M5 of 0.5 um or less counts as
part of a pin's via stack (its pads and access jogs), and a longer one as a
segment.

Clocking and timing budget
--------------------------

The clock enters at the middle of the south edge. The tree is built from a
``BUFx12f`` root with ``BUFx4`` to ``BUFx12f`` buffers, and the ICG cells
are balanced with the flops that they drive. Leaf clusters hold at most 16
sinks within 40 um. After legalization, the sinks of a leaf net that lie
more than 35 um (Manhattan distance) from its driver are moved to a new
buffer at their centroid, provided that there are at least two of them.
The new buffer is driven by the net that feeds the leaf buffer, so that it
stands beside the leaf buffer and both nets stay leaf nets; only below a
clock gate that drives its registers directly does it go below the gate.
Where every sink of the leaf net lies that far, the leaf buffer itself
moves to their centroid instead, with any dummy load that the tree builder
hung on the net, so that no buffer level is added. A dummy load (a buffer
whose output drives nothing) does not count as a sink. This keeps the
clock-pin slew under the 60 ps limit at TT. The update engine's training
and arrival registers need it, because they are spread along the tables
that they write.

With the flow setting ``EARLY_SRAM_CLOCKS=1``, which the release build
uses, the SRAM clock pins are balanced ahead of the registers. The tree builder
reads copies of the SRAM views with an insertion delay on ``clk``, which
``flow/cts.tcl`` sets for each SRAM, and leaves that much delay out of each
SRAM's branch. No SRAM's arrival plus its value may exceed the latest register
subtree in the balancer's log, or every register gets a delay buffer more.
Far SRAM clock pins are split off beside their leaf buffer in the same way.
The SRAM inputs then meet their hold with few buffers and give up the same
amount of setup, and the read paths gain it. In run ``hold-2`` the SRAM
clocks came 19 to 46 ps ahead of the mean register latency at FF.

The period is 1,176 ps at the slow corner (SS, 0.63 V, 100 C), with 35 ps of
setup uncertainty and 5% derate on cells and nets. The macros' timing views
are typical only, so they are derated by 10%, and every figure that rests on
them is an estimate. The macro's clock-to-output is 218 ps (240 ps derated)
and its setup 50 ps.

============================== ==================================================
Path                           Budget
============================== ==================================================
Macro read data to register    1,176 - 35 - 240 - 30 (setup) = 871 ps for half
(cycle 2)                      select and first-taken find, or tag compare and
                               way select, plus the wire from the macro
Input at 590 ps                1,176 - 35 - 590 - 30 = 521 ps to the first
                               register (``req_flush_tag`` to the squash and
                               history registers is the tightest)
Input at 420 ps                691 ps to the first register
Output at 470 ps               1,176 - 35 - 470 = 671 ps from the clock edge
                               to the port
Output at 530 ps               611 ps from the clock edge to the port
============================== ==================================================

Hold is checked at the fast corner with 8 ps of uncertainty. Macro inputs
need about 50 ps of hold at the fast corner, so each channel keeps room for
hold buffers.
