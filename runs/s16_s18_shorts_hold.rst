S16 to S18: the last short over SB4, held mouths, a hold pin list
=================================================================

- s16 first tries: run s14's build folder (same flow content up to
  ``15_eco``) with the post-ECO shorts stage given two more rounds inside
  its session, first on the old guides (6b336bd), then after an
  incremental global route of the short nets (91cd3ae); ``make gds
  THREADS=6 ALLOW_OVERFLOW=1``. Only ``16_shorts`` ran again.
- Scratch sessions (not kept): the same round read from run s14's
  ``16_shorts.odb`` in a session of its own, at 4 and at 6 threads; a
  delay cell at ``u_sample_buffer.req_men[4]_reg/D`` on run s16's
  ``17_shorts.odb`` at 3 threads; the setup slack of that pin in
  OpenSTA on run s16's ``final.odb`` with sign-off's slow extraction.
- s16: 2b36c7a, run s14's build folder, ``make gds THREADS=6
  ALLOW_OVERFLOW=1`` (only ``17_shorts`` and the final stages ran), then
  ``make signoff-a0 THREADS=4 RECORD=1``, the A1 chain and the own checks
  side by side. The A0 sign-off read the build folder's older pending
  list, so electrical failed on a row that nothing failed under. A0 and A1
  sign-off were stopped after 1,500 s, once the slack, routing and LVS
  results were in and run s18 had started; DRC, rtl, mutants and
  gate-level simulation did not finish on s16.
- s17 trial: 6b336bd (mouth blockages held hard in every legalization
  after global placement), run s14's build folder from ``8_mouths`` on,
  ``make gds THREADS=8 ALLOW_OVERFLOW=1``; stopped after the detailed
  route.
- s18: b4a289f, run s16's build folder (``18_hold`` and the final stages
  ran), with the committed pending list less the routing and LVS rows;
  A0 sign-off, rtl alone, the A1 chain with ``RECORD=1`` and the own
  checks side by side.

The last short
--------------

Run s14's ``16_shorts`` left 1 Metal5 short: ``net11805`` (the net of
hold buffer ``hold11814``, 450 um to ``u_sample_buffer.req_men[4]_reg/D``)
with ``u_tail_canceller.result[36]`` at 592.04, 1188.18 um, over SB4 just
below its north edge (1,195.04 um). No other net had a wire within 2 um of
the marker.

.. list-table::
   :header-rows: 1

   * - try
     - markers
   * - round 1 (``16_shorts`` as in run s14)
     - 2 to 1
   * - rounds 2 and 3 in the same session, old guides
     - 1, then 4 (the output kept round 1)
   * - rounds 2 and 3 in the same session, incremental global route first
     - 1, then 1
   * - the same round in a session of its own, 4 threads (scratch)
     - 0
   * - the same round in a session of its own, 6 threads (scratch)
     - 0
   * - ``17_shorts`` (that round as a stage, 6 threads, run s16)
     - 0

The incremental global route gave ``net11805`` the same 20 guides as
before (compared on both databases), so the session is what differed; why
was not found. The guides show where the short comes from: the global
route cell row from 1,188.0 to 1,195.2 um straddles SB4's north edge, and
``net11805``'s guide runs on Metal5 in that row, steps up one row and back
on Metal4 at x 590.4 to 604.8 um over the macro, and goes on west. The
detailed route can realise that only by a Metal5 jog across its
neighbours' tracks. The same row carries every net that runs along SB4's
north edge; runs s9 to s14 all ended with their shorts there.

Run s16 at sign-off (stopped after 1,500 s)
-------------------------------------------

- routing: 6 of 6 items pass (no short); LVS: 11 of 11 pass.
- setup +0.0986 ns slow (func), as run s14.
- hold -0.0040 ns fast in func and shift, 1 endpoint:
  ``u_ingest.sb_addr[10]_reg`` to ``u_sample_buffer.req_men[4]_reg/D``
  (run s14: +0.0025 ns on the same path). ``17_shorts`` rerouted
  ``net11805``; the final stage's own report read this path at -0.112 ns
  against run s14's -0.105 ns. The next worst hold endpoint was +0.0278 ns.
- electrical: every slew, capacitance and fanout item passed; the check
  failed only on the stale pending row.
- antenna, IR, equivalence, structure, crossings, clocks, power, macros:
  pass.
- own checks on its final database: four-state and scan shift (983
  cycles) pass; the floorplan check fails on the east mouth only, 31%
  (unchanged from run s14).

The hold pin
------------

OpenSTA on run s16's ``final.odb`` with sign-off's slow extraction read
the setup slack at ``req_men[4]_reg/D`` as +1.299 ns (through
``u_fft_link.ir_addr[2]_reg`` and ``hold11814``), so a delay cell there
costs no setup. The flow's own timing cannot find such misses: it reads
both corners in one session and put this path at -0.112 ns. The pin is
therefore listed by hand in ``flow/hold_pins.txt`` with the run that
showed it, and ``18_hold`` puts one ``sg13g2_dlygate4sd1_1`` beside it
(at 394.56, 1209.6 um), legalizes only that cell, gives the changed nets
guides by an incremental global route and runs the detailed route
without destroying a wire. In the scratch session the detailed route
went from 23 violations to 0 in 5 iterations with ``net11805``'s route
kept.

Run s17 trial: mouths held hard
-------------------------------

Every mouth stayed empty through the global route stage, but:

.. list-table::
   :header-rows: 1

   * - figure
     - run s17
     - run s13 (same stages up to ``7_stitch``)
   * - setup at the start of the setup repair
     - -2.189 ns, 625 endpoints
     - -2.234 ns, 557 endpoints
   * - hold endpoints at the start of the hold repair
     - 579
     - 228
   * - incremental route of the setup repair
     - stopped (GRT-0228, an edge usage of 65535), full route instead
     - completed
   * - hold buffers at the global route
     - 788
     - 209
   * - stage's last timing
     - -2.013 ns (a path through nine delay cells), hold -0.042 ns
     - not kept (run s12: -0.898 ns)
   * - detailed route markers
     - 75 (72 shorts; 50 on Metal4 at x 1,500 to 1,600 um, y 600 to
       700 um, inside channel D behind its mouth)
     - 3

The legalizations moved cells up to 181 um. What the mouth no longer took
went deeper into channel D, where the shorts are. The timing cause was not
traced. The change was taken out (91cd3ae); the east mouth stays a listed
miss.

Run s18 at sign-off
-------------------

``18_hold`` placed ``eco_hold_buf13477`` (``sg13g2_dlygate4sd1_1``) at
394.56, 1209.6 um and its detailed route ended with 0 markers, at 6
threads as in the stage.

A0: ``SIGNOFF FAIL``, 28 passed; failed rtl alone. DRC passed (3,826 s),
gate-level simulation 24 of 24, mutants 2 of 2. The rtl check failed in
the whole run (3 of 105 outputs, ``ahb_hrdata[22]``, ``[27]``, ``[30]``,
and 1,076 of 6,411 registers, 3,057 s, with 111 RTL registers reported
without a partner) and passed alone on the same database (``make
signoff-rtl``, 6 of 6 items, 76 s), as on runs s12 and s13; it stands as
a ``tool:`` row.

- setup +0.0986 ns slow (func; ``u_corr_bank.fetch_rd[0]_reg`` to
  ``root_x_i[3]_reg``, as run s14), +1.4409 ns typical, +2.1487 ns fast;
- hold +0.0278 ns fast in func and shift (the next endpoint of run s16),
  +0.0734 ns slow, +0.0658 ns typical; ``req_men[4]_reg/D`` no longer among
  the worst;
- routing 6 of 6 and LVS 11 of 11 pass; electrical 19 of 19 (no slew,
  capacitance or fanout miss); antenna, IR, equivalence, clocks, power,
  macros, crossings, coverage, bench pass.

A1 on run s18: the ECO took 1 + 25 spares and touched 66 nets (as on run
s14), 0 antenna violations; the layer comparison found 0 differences on
every base layer and its planted fault was found. A1 sign-off: setup
+0.0986 ns slow, hold +0.0278 ns fast, routing and LVS pass; slack failed
only on the pending row for run s14's A1 hold miss, which nothing failed
under, and that row was removed. ``SIGNOFF FAIL``, 28 passed; failed
slack (that row alone); open rtl: the whole run failed it under its
``tool:`` row (2,916 s) and ``make a1-signoff-rtl`` passed it (6 of 6,
69 s). DRC passed (4,250 s).

Own checks on run s18's final database: four-state and scan shift (983
cycles, 6,544 flops) pass, the views were written, and the floorplan check
fails on the east mouth alone (31%).

Layout pictures: ``s16_routed.png`` and ``s18_routed.png`` (the final
stage's drawings of runs s16 and s18).
