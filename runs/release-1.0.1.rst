Release 1.0.1
=============

Release 1.0.1 of Mannheim-BPU is commit ``abc0499``. Its layout is that of
release 1.0 (run ``route-n7-4``). It changes the hand-off: the timing views
carry the sign-off's derates, come as a late and an early library per corner
and mode, have ``VDD`` and ``VSS`` as supply pins, and are checked against
the flat timing, and the GDS is written without time stamps. The commit
already held its own records, ``runs/signoff.csv`` and the README's figures
of ``route-n7-4`` and an empty ``signoff/pending``, and the runs below
followed ``doc/release.rst``.

Runs
----

Every run used one clean clone of ``abc0499`` with an empty build folder, on
8 threads.

#. ``make signoff NUM_THREADS=8`` (no ``--record``) built every stage from
   synthesis to the hand-off views in 137 minutes, ran the sign-off command
   and then the own checks, and exited with 0. The command ended in
   ``SIGNOFF PASS`` (29 passed; frozen, antenna, rebuilt, levels and faults
   not applicable), and its record check compared every main figure with
   the committed ``runs/signoff.csv``::

     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mannheim_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Every own check passed: four-state, utilization 51.99%, SLVT share
   0.83%, scan shift through 8 chains of 542, and conformance with
   ``reserved_tracks 0, trunk_off_layers 0, padding_lost 0``. The six model
   checks and the view check passed inside ``make views``.
#. ``signoff run signoff/mannheim_bpu.toml --release -j 8`` on the same build
   folder applied the release bars and planted the seven own-check faults.
   It ended in ``SIGNOFF PASS`` (30 passed; frozen, antenna, rebuilt and
   levels not applicable) in 12 minutes, and each fault made its own check
   fail::

     PASS  faults       7 of 7 items passed, 95 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mannheim_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

#. ``make handoff`` collected 29 files in ``build/handoff/``. Its manifest
   names the clean commit and the database::

     Commit:      abc0499
     Database:    build/flow/6_final.odb (161896188 bytes, sha256 85d3b45b0ce29101..., written 2026-12-25 03:04:59)
     Conformance: PASS (reserved_tracks 0, trunk_off_layers 0, padding_lost 0; each count must be zero)

#. ``make integration-figures`` stopped at ``abc0499`` on a brace that its
   new step, which compares the insertion delay table with the views, left
   unbalanced. The script was mended in the following commit, and the mended
   script, run on this build, gave the figures of the integration notes and
   failed as it must on a copy of the SS view whose earliest clock pin was
   moved by 10 ps. The script is not part of the build, the sign-off or the
   hand-off::

     integration: clock SS from the clk pin: earliest 171.9, midpoint min 184.0 mean 250.8 max 291.6, latest 319.1 ps, as in mannheim_bpu_SS.lib
     integration: clock TT from the clk pin: earliest 127.8, midpoint min 136.7 mean 186.5 max 220.2, latest 243.0 ps, as in mannheim_bpu_TT.lib
     integration: clock FF from the clk pin: earliest 103.7, midpoint min 110.8 mean 150.8 max 183.6, latest 203.1 ps, as in mannheim_bpu_FF.lib

Same database as release 1.0
----------------------------

============== ==================================================================
File           sha256
============== ==================================================================
6_final.odb    ``85d3b45b0ce29101da3c9ee00d8a9adfd857c3f7ac106955a3f83a1157d7259b``
6_final.v      ``8ef41dc4f29dd7fbebb3af54a155c44be1768802e5bd4ee568d3c18b202cdf8d``
6_final.gds    ``c8256505a260c7107f8ef6c869e1b5fa8c2cd3e87eac9cf79660a89529b2a0d5``
============== ==================================================================

The database and the netlist are byte for byte those of the clean build of
release 1.0 (``5fc1c34``, same flow as ``9401934``). The GDS differs in its
time stamps alone: the flow now writes none, and
``scripts/gds_digest.py``, which zeroes the library's and every structure's
time stamps, gives the GDS of ``route-n7-4`` the same digest
``c8256505...`` as the raw file of this build. The GDS of a clean build of
release 1.0 had a digest of its own (``c762962a...``), because its time
stamps were those of its own write.

Timing views
------------

``make views`` timed each mode and corner flat and as its views in a
wrapper, and compared 920 functional and 84 scan shift port arcs per corner.
The worst optimism of a view over the three corners is 0.06 ps (hold at
``req_addr[29]``), below the 1 ps limit, and the worst pessimism 5.97 ps
(hold at ``req_flush_tag[4]``, FF)::

  func check_model: SS    setup  286 arcs, worst optimism   -0.17 ps ({req_flush_tag[4]}), worst pessimism    4.92 ps ({req_addr[27]})
  func check_model: SS    hold   286 arcs, worst optimism    0.06 ps ({req_addr[29]}), worst pessimism    5.68 ps ({req_flush_tag[4]})
  func check_model: SS    late   174 arcs, worst optimism   -0.01 ps ({scan_out[4]}), worst pessimism    5.63 ps (tage_redirect)
  func check_model: SS    early  174 arcs, worst optimism   -0.17 ps (fast_valid), worst pessimism    4.81 ps ({fast_dir[11]})
  func check_model: SS    clk rise earliest clock pin 212.54 ps through the view against 217.35 flat, latest 366.99 against 366.97

``make model-case`` computed the SS functional views without the derates,
and the check failed on 435 arcs, up to 26.0 ps optimistic (setup at
``redir_valid``). ``make views-case`` failed each of its eight damaged view
sets as it must, among them the early FF view with ``VDD`` and ``VSS`` as
plain input pins. Both cases ran on a copy of the ``route-n7-4`` build.

The insertion delay that the views give at ``clk`` is the table of the
integration notes, which ``make integration-figures`` checks row by row
against each corner's view.

What was not run or is still open
---------------------------------

* The scan shift views carry only the arcs that the flat timing of the shift
  constraints reaches: one ``scan_in`` port and no ``scan_out`` port, because
  the timer keeps no check at the scan flops' ``SI`` pins under the shift
  case analysis. The sign-off's shift timing has the same gap. The scan
  shift simulation of every chain passes. (Run ``shift-1`` later found the
  cause in the kit's clock gate Liberty, which the views read as it is, and
  found that the sign-off's shift timing had no such gap.)
* The setup and hold arcs are single values at the slew that the
  constraints' driver gives each input, and the views are exact only for
  that driver. The model check used the same driver and load.
* The DRC, LVS and antenna limits of release 1.0 stand as recorded in
  ``runs/release-1.0.rst``.
