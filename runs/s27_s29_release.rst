S27 to S29: per-change ECOs, the C2 stepping, hand-off and release 1.0
======================================================================

- s27: a copy of run s26's folder, brought to d14e96f (the hand-listed
  hold pin taken out, the locked limits with the outline as a goal), then
  to 35b2b80 (the final stage's report scaled per corner, comments of the
  hold scripts); ``make gds THREADS=4`` ran ``18_hold``, the final stage
  and the GDS again. Then 320bc82 (the change scripts, C2, hand-off,
  SCOAP, four groups), ``make signoff THREADS=4 RECORD=1``, the ordinary
  run that wrote the sign-off record.
- s28: a fresh clone of d14e96f with its build folder empty, ``make gds
  THREADS=4`` (2 h 26 min), then brought forward to the release commit with
  ``git merge --ff-only``, ``make gds a1-eco c2-eco THREADS=4`` and ``make
  signoff RELEASE=1``. No database came from another folder.
- s29: run s19h's database (the one whose rtl comparison failed in runs
  s19h and s23) signed off again by hand with the new settings of the
  sign-off: patience 3 and 3 threads a configuration, A0 and A1 side by
  side.
- Trials on copies of run s26's folder, not kept: the change scripts
  (``make a1-eco c2-eco``, the xor targets, the benches, the fast sign-off
  groups), the hand-off (``make handoff`` on A0, A1 and C2, and both fault
  targets), the SCOAP script, probes of the bench for review case 6 and of
  the flow's timing at the global route stage (implementation notes,
  "Global route timing against sign-off").

The hand-listed hold pin
------------------------

``flow/hold_pins.txt`` held ``u_sample_buffer.req_men[4]_reg/D`` from run
s16. On run s26's ``17_shorts.odb``, before its delay cell, the finder's
own fast-corner session (``flow/hold_find.tcl``, margin 0.3 ns) reads the
pin at +0.064 ns in func and in shift, and lists no endpoint below 0. The
finder leaves it correctly, so the entry was taken out, and ``18_hold``
now adds no cell: its database is ``17_shorts.odb`` unchanged (md5). On
run s27's final database sign-off read setup +0.164 ns and hold
+0.057 ns, as with the delay cell (``--only`` timing groups).

Every stage database of run s28, the fresh clone, has the same md5 as run
s26's up to ``17_shorts`` and as run s27's from ``18_hold`` to
``final.odb``.

The rtl comparison on run s19h's database (s29)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - A0 rtl
     - A1 rtl
   * - s23
     - patience 1, 6 threads, three groups of ``make signoff``
     - open, 2,647 s
     - open, 2,671 s
   * - s29
     - patience 3, 3 threads, A0 and A1 side by side
     - open, 4,986 s
     - open, 5,057 s

Both failed as before: 3 of 105 outputs (``ahb_hrdata[22]``, ``[27]``,
``[30]``) and 1,076 registers differ. Every other check passed (A0 29,
A1 30). The machine was not quiet during run s29: the fresh clone s28 and
trials ran beside it, and the load average read 9.1 to 21.8 on 15 cores.
So run s29 shows that three times the time-outs do not cure the failure on
this database, but not that the thread budget would not. The failing runs
end their comparison with ABC at a conflict limit of 100 (``&fraig -x -C
100``), the passing ones at 3,000, and they hold the second, optimised
reading of the RTL. The ``tool:`` rows stay with these figures.

The rtl comparison on the current database (s27, s28)
------------------------------------------------------

In run s27 the comparison failed in all three whole runs, the same way as
on run s19h's database, and passed alone on the same databases a few
minutes later in the same ``make signoff``. In run s28, the release run,
it passed in all three. Both ran the same databases (md5) with the same
settings: four groups of 3 threads and patience 3.

.. list-table::
   :header-rows: 1

   * - run
     - other jobs on the machine during the groups
     - A0 rtl
     - A1 rtl
     - C2 rtl
     - gatesim (A0)
     - whole ``make signoff``
   * - s27
     - run s28's ``make gds a1-eco c2-eco`` (4 threads) and three bench
       runs of 2 threads
     - open, 4,298 s
     - open, 4,294 s
     - fail, 4,371 s
     - 4,276 s
     - 18 passed, 2 failed (1 h 51 min)
   * - s28
     - none
     - pass, 1,397 s
     - pass, 1,490 s
     - pass, 1,458 s
     - 1,399 s
     - 20 passed, 0 failed (32 min)

In every whole run the comparison ends within about 100 s after the
gate-level simulation, and every failure came with a long gate-level
simulation (over 4,200 s). Every failing whole run, runs s12 to s23 and
runs s27 and s29, asked for more threads than the machine has: three
groups of 6 threads on 15 cores until run s26, and other jobs beside the
sign-off in runs s27 and s29. Some runs in that state passed (s19, s24,
s26), so oversubscription does not always make it fail, but the one run
within the thread budget with the machine to itself passed on all three
configurations. We take the cause to be ours, so the ``tool:`` rows are
out of ``signoff/pending``, and ``make signoff`` must have the machine to
itself. Run s19h's database was not signed off again on a quiet machine.

The release run (s28)
---------------------

``make signoff RELEASE=1`` at c4b5aef, the commit of release 1.0, ended
``signoff: 20 passed, 0 failed`` after 32 minutes:

::

    SIGNOFF PASS harwich_sfn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harwich_sfn_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS harwich_sfn_c2: 31 passed; not applicable: rebuilt, levels, faults
    check_floorplan: core 2226.72 x 1591.38 um, utilization 54.6%, 13 macros, 6 channels, mouths at most 28% filled
    check_floorplan: 6544 scan flops in chains of [918, 919, 919, 919, 919, 919, 919, 112], spares 2.35% of cell area with 4 hclk flops, every cell within 112 um of each kind
    SCAN SHIFT PASS: 983 shift cycles at 40 ns
    spare_scoap: A0: PASS   spare_scoap: A1: PASS   spare_scoap: C2: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - C2
   * - setup slack, slow (ns)
     - +0.164
     - +0.089
     - +0.115
   * - hold slack, fast (ns)
     - +0.057
     - +0.057
     - +0.057
   * - static IR drop, VDD / VSS
     - 0.098% / 0.108%
     - the same
     - the same
   * - power on ``test=workload`` (mW, typical)
     - 57.92
     - 57.92
     - 57.92
   * - wire length (um)
     - 4,841,656
     - 4,846,539
     - 4,846,292
   * - DRC, LVS (s)
     - 1,345, 792
     - 1,326, 1,044
     - 1,299, 1,176

The record was compared, not written, and held. The per-change scripts
took 1 spare (change 1) and 25 (change 2) in A1 and 25 in C2, the same
cells. ``make handoff`` built every revision's views, read each back and
wrote 49 checksums. The mask comparison found Metal1 to Metal5 and Via1 to
Via4 changed in both steppings and every other layer equal.

How the run was made, since it did not start from a clone of c4b5aef
itself: the folder was a fresh clone of d14e96f with no build, and ``make
gds THREADS=4`` built synthesis to GDS there (2 h 26 min). The clone was
then moved forward with ``git merge --ff-only`` to 0d8e15c, where ``make
gds a1-eco c2-eco THREADS=4`` reran ``18_hold``, the final stage and the
GDS for the changed flow files and built both steppings, and then to
c4b5aef (the record and the pending list only), where ``make signoff
RELEASE=1`` found every stage current. No database came from another
folder, and every stage database has the md5 of run s27's (from
``18_hold``) and run s26's (to ``17_shorts``).

One flow fault showed in the run: the C2 group's first step rebuilt A0's
synthesis (the same md5) while the A0 sign-off had started, because it
saw the stamp newer than the netlist between the stamp's move and its
date. The netlist was the same before and after. The stamps are now dated
before the move (503118b).

Not checked by the release run: the density rules and the kit's extra DRC
rules (the command leaves them out for a design of this size), the inside
of the SRAMs (black boxes), current density and glitch power. The layout
picture is ``s28_routed.png`` (``scripts/layout_picture.py``).
