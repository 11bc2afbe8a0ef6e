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
