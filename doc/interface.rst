Mannheim-BPU interface
======================

Every signal is synchronous to the rising edge of ``clk``. A transfer on a
channel with a ready output happens in a cycle in which its valid input and
its ready output are both high. While ready is low you may change or withdraw
the valid input and its data. Cycle numbers are counted from the cycle of the
transfer (cycle 0).

Ports
-----

============================ ===== ===== ===================================
Port                         Width Dir   Meaning
============================ ===== ===== ===================================
``clk``                      1     in    clock, 850 MHz in functional mode
``rst_n``                    1     in    synchronous reset, active low
``req_valid``                1     in    a fetch block is offered
``req_addr``                 42    in    block address (byte address 47:6)
``req_tag``                  6     in    fetch-queue tag of the block
``req_flush``                1     in    squash the blocks after a block
``req_flush_tag``            6     in    tag of the block kept by the flush
``req_ready``                1     out   a request is accepted this cycle
``fast_valid``               1     out   fast answer valid
``fast_tag``                 6     out   tag of the answered block
``fast_dir``                 16    out   direction of each slot
``fast_taken``               1     out   some slot predicted taken
``fast_slot``                4     out   first slot predicted taken
``tage_valid``               1     out   tagged answer valid
``tage_tag``                 6     out   tag of the answered block
``tage_dir``                 16    out   direction of each slot
``tage_redirect``            1     out   the tagged answer overrides the fast
``tage_meta``                24    out   metadata, returned in ``upd_meta``
``upd_valid``                1     in    an update or packet is offered
``upd_op``                   2     in    0 train, 1 config, 2 clear, 3 none
``upd_addr``                 42    in    block address, or config data
``upd_br_mask``              16    in    slots that hold a branch
``upd_taken_mask``           16    in    branches that were taken
``upd_mispred``              1     in    the block's prediction was wrong
``upd_mispred_slot``         4     in    slot of the mispredicted branch
``upd_meta``                 24    in    ``tage_meta`` of the block
``upd_ready``                1     out   an update is accepted this cycle
``redir_valid``              1     in    back-end redirect
``redir_tag``                6     in    tag of the mispredicted block
``redir_taken``              1     in    its resolved taken flag
``redir_ready``              1     out   a redirect is accepted this cycle
``test_mode``                1     in    0 in functional mode
``scan_en``                  1     in    scan shift enable, 0 in functional
                                         mode
``scan_in``                  8     in    scan chain inputs
``scan_out``                 8     out   scan chain outputs
============================ ===== ===== ===================================

Outside reset, ``fast_taken`` and ``tage_redirect`` read 0 whenever their
valid is low. The other answer outputs hold the values of the last answer
while their valid is low, and are unknown after reset until the first
answer.

Lookups
-------

A request accepted in cycle 0 gives its fast answer in cycle 3 and its tagged
answer in cycle 4, each for exactly one cycle and under the request's tag,
unless the block is squashed first. Latency never varies. The fetch unit
must keep the tags of live blocks distinct.

``req_ready`` is low in the cycle before each macro cycle that the update
engine takes, in the two cycles after a redirect is accepted, while the
tables are cleared, and when the checkpoint write buffer could overflow. Its
exact rule is in the specification. With ``req_valid`` held high, no redirect
or clear, and at most one update every eight cycles (a single update
included), at least three requests are accepted in every four consecutive
cycles, from the first update on.

Overrides
---------

An answer with ``tage_valid`` and ``tage_redirect`` high in cycle 4 of block
*j* squashes every block accepted after *j*, up to and including cycle 4.
Their answers do not appear after cycle 4, but the fast answer of the block
accepted in cycle 1 is still shown in cycle 4, and you must ignore it.
If the tagged taken flag differs from the fast one, the history bit of *j*
is inverted at the end of cycle 4. Overrides can follow on back-to-back
blocks only after the fetch unit has sent the corrected block, since each
override squashes the younger blocks.

Fetch flush
-----------

Raise ``req_flush`` with ``req_flush_tag`` naming block *t* in the cycle of
*t*'s fast answer or in the next one. It squashes every block accepted after
*t*, up to and including the flush cycle, and those blocks' history bits are
never inserted. ``req_flush`` is sampled in every cycle, whatever
``req_valid`` and ``req_ready`` are. A flush whose tag names no block with
its fast answer or tagged answer at the ports in that cycle is ignored.

Back-end redirect
-----------------

A redirect accepted in cycle *r* names block *j* by ``redir_tag`` and gives
its resolved taken flag. Every answer not yet given at the end of *r* is
cancelled, including those of requests accepted in *r*. The history becomes
*j*'s checkpoint followed by ``redir_taken`` at the end of *r+3*, and a
request accepted in *r+3* or later uses it. Bits of blocks older than *j*
whose answers came after *j*'s lookup are dropped, as the model does.
``req_ready`` and ``redir_ready`` are low in *r+1* and *r+2*.

A redirect may name a block only if, since the block's lookup, the history
has never held more than 253 bits of younger blocks. With the block's own
bit and those of up to two older blocks answered after its lookup, that
makes at most 256 bits beyond its checkpoint, which is what the ring keeps.
More bits would overwrite ring bits that the restored history still reads.
A back end that updates and retires blocks in lookup order always meets
this, because at most 63 younger blocks are live.

A redirect naming a tag whose checkpoint has not been written since reset
restores the reset history: the pointer, every fold and the whole history
ring are cleared, as at reset, and prediction recovers as new history builds
up. The 253-bit limit does not apply to such a redirect, because the ring
is cleared with the reset history. After such a redirect, a redirect may
name only blocks looked up after it.

Tag reuse
---------

A tag is free at reset. It becomes free again in the cycle after any of:

* its block is squashed by an override or a fetch flush, or its answer is
  cancelled by a back-end redirect before it was given
* the update naming it is accepted
* the block retires without an update

A back-end redirect naming *j* does not free the tags of *j* or of any block
older than *j* whose answers were given. Their updates can still come and
read their checkpoints, so those tags stay in use until the update is
accepted or the block retires. The tags of blocks younger than *j* are free
in the cycle after the redirect, since the back end never updates them.

The block reads a tag's checkpoint for an update before any later lookup can
write that tag again, so a tag can be reused in the cycle after its update
is accepted.

Updates and packets
-------------------

An accepted training update carries the block address, the branch and taken
masks, the misprediction flag and slot, and the block's ``tage_meta``. The
engine reads the block's checkpoint, rebuilds every index and tag, and
read-modify-writes every prediction table (the specification gives the
rules). Updates and packets are applied in order. An update is applied
between 9 and a few tens of cycles after it is accepted, or, when a clear
is queued ahead of it, after the clear ends.

A config packet (``upd_op`` 1) sets the override enable from ``upd_addr[0]``
and the allocate enable from ``upd_addr[1]``, and base override disable from
``upd_addr[2]``. With that bit at 1, a tagged answer from the base table
(``tage_meta[8:6]`` at 0) never has ``tage_redirect`` set, so it squashes
nothing and repairs no history, while an answer with a tagged provider
redirects as before. The bit resets to 0, which overrides base-table answers
as the other tagged ones. A clear packet (``upd_op`` 2)
writes every prediction table with its clear value, one row a cycle. The
history and the checkpoints are not changed. A clear decided in cycle *D*
(the cycle in which the engine takes it from the queue) writes the rows in
*D+2* to *D+257*. ``req_ready`` is low in *D+1* to *D+256*, and
``upd_ready`` and ``redir_ready`` in *D+1* to *D+257*. A packet with
``upd_op`` 3 is accepted and has no effect.

``upd_ready`` is low when the queue is full, during a clear, and for one
cycle after a cycle in which an update and a redirect were both accepted.

When requests meet
------------------

=============================================== =============================================
Case                                            Outcome
=============================================== =============================================
Lookup and update on one row                    A lookup whose macro read (its cycle 1) comes
                                                before the update's write cycle sees the old
                                                row, and one after it sees the new row. The
                                                write cycle is never a lookup's cycle 1.
Update after update on one row                  Applied in order. The second update's read
                                                follows the first one's write.
Override and fetch flush in one cycle           Both squash, and the squashed sets combine.
                                                The override's repair still applies.
Override or flush with a redirect in one cycle  The redirect wins. Every answer not yet given
                                                is cancelled, and no repair is made.
Redirect in cycles 0 to 3 after an overridden   The overridden block's tagged answer is
block                                           cancelled (cycles 0 to 3), or shown but not
                                                repaired (cycle 4). The restore is exact.
Redirect in cycle 5 after an overridden block   The repair was made at the end of cycle 4, and
                                                the restore replaces the history.
Flush in the cycle after an override            Ignored unless it names a block whose answer
                                                is at the ports, which the override squashed.
Two redirects                                   The second is accepted no earlier than three
                                                cycles after the first, and its restore comes
                                                later.
Update and redirect in one cycle                Both are accepted. The redirect's checkpoint
                                                read goes first, and ``upd_ready`` is low in
                                                the next cycle.
Checkpoint read and buffered write of one tag   The read returns the newest buffered history
                                                of the tag.
Lookup with a tag whose update is queued        Allowed from the cycle after the update is
                                                accepted. The update reads the old
                                                checkpoint.
Config packet and lookups                       The new setting applies to tagged answers
                                                computed from the cycle after the packet's
                                                decision cycle.
Clear packet and queued updates                 In order. Updates before the clear are
                                                written first, later ones after the clear.
Update naming a tag not written since reset     Accepted and dropped.
Reset in mid-transfer                           With ``rst_n`` low in cycle *a*, a request
                                                accepted in *a* gets only its fast answer and
                                                one accepted later gets none. Updates
                                                accepted from *a* on, and queued updates not
                                                written by the end of *a+3*, are dropped. A
                                                redirect accepted in *a* to *a+2* still
                                                squashes, and only its restore is lost.
=============================================== =============================================

Reset
-----

Hold ``rst_n`` low for at least 4 cycles. If ``rst_n`` is low in cycle *a*,
every ready output is low from *a+3*, and every answer flag is 0 from *a+4*.
Answers shown up to *a+3* are those of requests accepted before the reset,
and nothing accepted before is answered or applied after *a+3*. After
``rst_n`` rises in cycle *b*, the tables are cleared, ``req_ready`` can first
be high in *b+258*, and ``upd_ready`` and ``redir_ready`` in *b+259*. The
checkpoint table keeps its contents, but no update or redirect can use a
checkpoint from before the reset.
