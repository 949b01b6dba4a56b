Design review
=============

The plan of Mannheim-BPU was reviewed against the requirements before design
work began, and a second set of cases was worked through the plan later. Each
row below is a fault that was shown with a concrete case, the fix taken, and
the test or run that covers it. The bench runs are those of the testbench
(``tb/``), named by their plusargs.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Block A (taken at slot 5) answers in cycle 3. The fetch unit drops
       A+1 to A+3 and reuses tag 11 for the target in cycle 4, but the
       wrong-path bits still enter the history and A+1 answers under tag 11.
     - high
     - Fetch flush inputs ``req_flush`` and ``req_flush_tag`` squash every
       block after the named one and keep their bits out of the history.
     - bench run ``test=flush_reuse``: a flush after every taken fast answer
       with immediate tag reuse
   * - O2
     - With one update every 8 cycles only one tag in eight is freed, all 64
       tags are in use by about cycle 85, and the lookup rate falls to about
       0.13.
     - high
     - A tag is free once no update or redirect can name its block:
       squashed, update accepted, or retired without an update.
     - bench run ``test=workload``: one block in six is updated and the
       rest retire without an update or are squashed, with their tags
       reused. ``FIGURE lookup_rate`` is held to 0.75 by a goal. Because
       the workload's flushes and overrides squash blocks, fewer than five
       in six retire without an update (1,823 against 1,127 updated in one
       run), so the retirement share of the finding is not reproduced
       exactly.
   * - O3
     - With the write three cycles after the read, the four cycles after an
       update hold only two lookups.
     - medium
     - The write cycle is four cycles after the read, so the stolen cycles
       fall four apart under the stated load. The checkpoint write buffer
       holds five entries and ``req_ready`` admits four, so the update's
       checkpoint read, which holds back one buffered write, costs no
       lookup. A dropped update steals no macro cycle, so its read leaves
       the port to the buffer, or the buffer would stay an entry fuller.
     - bench runs ``test=workload`` and
       ``test=flush_reuse,lookup_windows +seed=3``: every window of 4 cycles
       from the first update on, for a single update, a period-8 stream at
       each of the 8 phases, periods 9, 10, 12 and 16, and period-8 streams
       starting 8, 9, 11 and 16 cycles after a dropped update at phases 0,
       3 and 6, fails the test below 3, and ``FIGURE fewest_lookups_in_4``
       over all of them is held to 3 by a goal
   * - O4
     - Resetting the history to an overridden block's lookup history dropped
       the correct bits of the two blocks before it, and needed a checkpoint
       read that the port's priority never grants.
     - medium
     - An override inverts only the block's own bit, which is still the
       newest, in the ring and in every fold.
     - bench run ``test=override``: overrides on back-to-back blocks against
       the model's history

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ready registers cleared one cycle after the rest of the logic
       entered reset, so a request and an update taken in that cycle were
       lost and their tag never answered.
     - high
     - The ready registers are cleared from the first reset stage, one cycle
       ahead of the logic behind them.
     - bench run ``test=reset_handshake``: reset asserted in each cycle of a
       request and an update handshake
   * - E2
     - The back end, which is not reset, redirects to a tag during or just
       after the post-reset sweep, and the restore loads a pre-reset or
       unknown history.
     - high
     - ``redir_ready`` is low during reset and the sweep, and a vector of
       tags written since reset drops updates naming other tags and restores
       the reset history for redirects naming them. A dropped update's read
       leaves the checkpoint port to the write buffer. The restore of the
       reset history also clears the history ring, so the folds stay those
       of the ring.
     - bench runs ``test=reset_mid``: reset alone in mid-traffic, then
       redirects and updates naming pre-reset tags, and
       ``test=redirect,reset_history_ring +seed=5``: restores of the reset
       history after more than 256 insertions, followed by lookups whose
       tagged answers are compared with the model, which checks every fold
       against its ring
   * - E3
     - A back-end redirect arrives while an older block is being overridden,
       and the override's repair overwrites the restored history.
     - high
     - A redirect cancels every answer not yet given and any repair not yet
       made, and wins over an override or flush in the same cycle.
     - bench run ``test=override``: a redirect in each cycle 0 to 5 after an
       overridden block
   * - E4
     - The kit's macro models OR writes into an unknown array, so the sweep
       leaves unknown counters and the answer flags are unknown while valid.
     - medium
     - The project's own macro models replace the row, and the answer flags
       are reset, ungated and 0 while their valid is low.
     - the four-state simulation after reset (``make xcheck``)
   * - R2.1
     - Blocks *i* and *j* await retirement and a redirect names *j*. If the
       redirect freed their tags, new blocks could overwrite both
       checkpoints before the updates of *i* and *j* arrive, and those
       updates would train the wrong rows.
     - high
     - A redirect cancels the answers not yet given and frees only the tags
       of blocks younger than *j*. The tags of *j* and older blocks stay in
       use until their update is accepted or they retire. The block itself
       frees no tag, so the rule is the fetch unit's, stated in the
       interface.
     - bench runs ``test=redirect`` and ``test=random``: the bench's fetch
       unit keeps these tags, and updates for *j* after the redirect are
       checked against the model

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Reserved M6 tracks repeat every 0.256 um and the rails every 0.27 um,
       so about a quarter of the rails lie under a reserved track and a
       straight via stack to them breaks the reserved-track rule.
     - high
     - Stacks to such rails step in y on M5 to the nearest free M6 track.
       A flow check confirms a stack at every strap crossing and none on a
       reserved track.
     - runs ``route-n7`` and ``route-n7-3``: the sign-off grid check
       passed with every rail connected, and the conformance report counted
       0 shapes in reserved tracks
   * - B2
     - The last flop of each chain drives ``scan_out`` in functional mode,
       and with no output delay the eight ports are unconstrained.
     - medium
     - ``scan_in`` and ``scan_out`` carry functional budgets of 420 ps and
       470 ps.
     - the CI placement run with ``check_setup`` clean
   * - B3
     - The checkpoint macro's 512 data pins lie on consecutive M4 tracks,
       where the end-of-line rule forbids the plain staircase escape.
     - medium
     - A keep-out of about 15 um in front of the pin edge and an early
       routed trial of that corner.
     - runs ``route-n7`` and ``route-n7-3``: detailed routing ended with no
       violation, so none near the checkpoint table, and the sign-off
       routing and DRC checks passed
   * - B4
     - ``clk`` was said to be at the middle of the south edge while 165 pins
       lay west of it, and the per-table result was given as 55 bits where
       its fields make 52.
     - medium
     - Pin groups spaced so that ``clk`` is at the middle, and 52 bits.
     - the pin side and order check of ``make check-floorplan``

Release 1.2
-----------

The plan of release 1.2, base override disable made as a metal-only ECO on
the release 1.1 layout, was reviewed in the same way, by reading, against
the specification of release 1.1. Every functional case worked through it
behaved as planned. Setup and hold were not judged by reading, so the ECO
reads the paths that it changes before and after (``runs/eco-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The spare list counts a cluster only while it holds a free cell of
       every kind. Taking the flop of cluster 01 leaves the cells around it
       35.5 um from cluster 02, against 30 um, and an inverter, buffer or
       AOI22 taken from clusters 03 to 05 does the same, so the check fails
       on the ECO database.
     - high
     - The kinds that come one to a cluster are taken from clusters whose
       loss costs the least coverage where timing allows, and never from
       two clusters that are each other's nearest. The 30 um rule stays a
       check of the release 1.1 database. On the ECO database the spare
       list names the used spares, checks that the free ones are placed,
       tied and dont_touch, and gives the coverage left for each kind.
     - ``make spares`` on the release 1.1 database and ``make eco-spares``
       on the ECO database, and the sign-off fault
       ``eco_spare_list_free_spare_loose``, in which a free spare without
       dont_touch makes the ECO check fail
   * - R2
     - Only bits 1:0 of the queue head's address pass a mux on
       ``queue_head``. Bit 2 is muxed only by ``arrival_slot`` and
       ``load_slot``, and ``load_slot`` holds the head of decision cycle D
       only in D+1, so the bit taken there would act from D+2.
     - medium
     - A 4:1 mux of three AOI22 on both polarities of ``queue_head``.
     - bench run ``test=config,base_disable_boundary``: config packets
       behind 0 to 3 packets, with base-table answers selected in the
       decision cycle and in the cycle after it, on the patched RTL and on
       the ECO netlist (the ECO sign-off's gate-level runs)
   * - R3
     - The scan shift and scan timing scripts drop every SDFH named
       ``spare_*``, so the used flop, which keeps its name, is either
       counted out of its chain or shifts one cycle late and inverted.
     - medium
     - The checks tell a free spare (inputs tied, no output net) from a
       used one by its connections, and the chain report is traced from
       the ECO database.
     - ``make eco-scan-shift`` and ``make eco-scan-timing`` with 4,337
       chain flops, and the sign-off faults
       ``eco_scan_shift_unlisted_spare_flop`` and
       ``eco_scan_timing_unlisted_spare_flop``, in which the used flop is
       left off the chain report
