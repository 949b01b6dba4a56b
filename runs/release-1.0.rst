Release 1.0
===========

Release 1.0 of Mannheim-BPU is commit ``9401934``, tagged ``v1.0``. Its
routed database, GDS, netlists and views are rebuilt from that commit by
``make signoff`` (or ``make handoff``), on 8 threads. The RTL is that of
``ff23185``.

Runs
----

Both runs used a clean clone of ``9401934`` with an empty build folder.

#. ``make signoff SIGNOFF_ARGS=--record`` built every stage from synthesis
   to the hand-off views in 132 minutes, ran the sign-off command, which
   ended in ``SIGNOFF PASS`` (28 checks passed; frozen, antenna, rebuilt,
   levels, faults and record not applicable), and then the own checks, which
   all passed. Make exited with 0. This is run ``route-n7-4``.
#. ``signoff run signoff/mannheim_bpu.toml --release`` on the same build
   folder then applied the release bars and planted the seven own-check
   faults. It ended in ``SIGNOFF PASS`` (30 checks passed; frozen, antenna,
   rebuilt and levels not applicable) in 11 minutes on 8 cores. Each of the
   seven faults (three conformance cases, the SLVT swap, the extra flops of
   the utilization check, the cut scan input and the unreset flag of the
   four-state check) made its own check fail and the unchanged copy pass
   (``faults 7 of 7 items passed``), and the record check found every main
   figure within 2% of ``runs/signoff.csv`` (``record 18 of 18 items
   passed``)::

     PASS  faults       7 of 7 items passed, 89 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mannheim_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   The clone's ``signoff/pending`` still held the trunk row of
   ``route-n7-3``, a key of the project's own that the command does not
   judge; the file was emptied afterwards.

``make handoff`` then collected 17 files in ``build/handoff/`` with their
manifest, and its conformance report passed with all three counts at zero.

Targets
-------

The targets table of the README gives every target against the figures of
``route-n7-4``. In short: setup +20.0 ps at SS, hold +7.1 ps at FF,
clock-pin slew 53.8 ps at TT (limit 60), port skew 37.6 ps (limit 58.8),
static IR drop 1.27% (limit 3%), 50.4 mW on the workload, no judged DRC
marker, clean LVS and routing, lookup rate 0.75, and the three conformance
counts at zero.

What was not run
----------------

* The DRC deck ran on 73 of the die's 364 windows, as the sign-off command
  draws them. The 20,478 markers of the rules that stock blocks also break
  are not judged.
* The kit has no LVS deck. The command traced the GDS's metal and vias to
  the cells' pins and extracted no device, and it took the SRAM macros,
  which have no layout in the kit, as their LEF pins.
* The kit has no antenna rules.
* The SRAM macros' timing views are typical only, so every macro path, the
  power and the IR drop are estimates. Activity for power comes from a run
  without cell delays, so glitch power is left out.
* No flat timing across a hierarchy applies, as the block is one level.
* The testbench does not have an update read a tag while two checkpoints
  of it are buffered, a case worked by hand to be out of a legal back end's
  reach (README, Known gaps).
