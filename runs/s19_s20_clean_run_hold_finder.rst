S19 to S20: a clean run, a hold stage that finds its pins, mouth trial
=====================================================================

- s19: a fresh clone of 6024fdb (the three sign-off groups side by side),
  ``make signoff THREADS=8 ALLOW_OVERFLOW=1 RECORD=1`` from an empty build
  folder, synthesis to the last sign-off step in one command.
- s19h: f359166 (``18_hold`` finds its own pins) on a copy of run s18's
  build folder, whose stages up to ``17_shorts`` have the same inputs
  (the content stamps held; only ``18_hold`` and the stages after it
  ran); ``make signoff THREADS=4 ALLOW_OVERFLOW=1 RECORD=1``.
- s20 trial: 5f2218e (mouth buffers spread along the column's edge; the
  strip above a macro's north edge taken on Metal2 to Metal4 in the
  global route stage) on a copy of run s13's build folder from
  ``8_mouths``, ``make gds THREADS=4 ALLOW_OVERFLOW=1``.
- Scratch sessions (not kept): the new ``18_hold`` on run s16's
  ``17_shorts.odb`` at 3 threads; ``flow/hold_find.tcl`` on that
  database with an extraction that holds one net; the floorplan check on
  run s13's and run s20's databases after ``9_dplace``, ``11_mouths`` and
  ``12_grt``; a count of global route guides in the router rows that
  macros' north edges cut (probe script, not kept).

Run s19: one command from a clean checkout
------------------------------------------

``make signoff`` built synthesis to GDS in 2 h 43 min at 8 threads beside
the other runs of this record (synthesis and placement 2 min, the clock
tree 10, ``12_grt`` 33, ``13_drt`` 43, ``13_shorts`` 9, ``14_eco`` 25,
``15_eco`` 20, ``16_shorts`` 8, ``17_shorts`` 6, ``18_hold`` 6, final
stage and GDS 2; stage logs' times). Every stage database from
``1_synth.v`` to ``final.odb`` has the same md5 sum as run s18's (run
s13's to ``13_shorts``, run s14's to ``16_shorts``, run s16's
``17_shorts``), although runs s14 to s18 ran their later stages at 6
threads.

A0 sign-off: **SIGNOFF PASS**, 29 checks passed, DRC 3,933 s. The rtl
comparison passed in the whole run (686 s; it noted that nothing failed
under the pending ``tool:`` row), where on the same database it had
failed in run s18's whole run at ``-j 4``. Setup +0.0986 ns slow, hold
+0.0278 ns fast in func and shift, +0.0734 ns slow. The own checks:
views, four-state and scan shift (983 cycles) pass; the floorplan check
fails on the east mouth, 31%.

A1: the ECO took 1 spare for change 1 and 25 for change 2 (66 nets), the
layer comparison found 0 differences and its planted fault 3; A1 sign-off
gave **SIGNOFF PASS**, 30 checks, the rtl comparison included (634 s),
DRC 3,785 s, with the same timing as A0. ``make signoff`` took 3 h 59 min
in all and ended ``signoff: 10 passed, 1 failed`` (the floorplan check).
The sign-off record of run s19 was not committed: ``runs/signoff.csv``
holds run s19h's, the current flow's, whose figures differ only in hold
(+0.063 ns).

The hold stage
--------------

``18_hold`` now times the routed database again before it edits it: one
extraction a corner (``views.tcl``) and one openroad session a corner and
mode (``flow/hold_find.tcl``). Every endpoint under 0 ns at the fast
corner whose setup slack at the slow corner stays over 0.5 ns in func and
in shift gets a delay cell, beside the pins listed by hand.

.. list-table::
   :header-rows: 1

   * - pin (run s16's ``17_shorts.odb``)
     - fast hold, own session
     - slow setup, func / shift
     - sign-off on run s16
   * - ``u_sample_buffer.req_men[4]_reg/D``
     - -0.0525 ns
     - +1.2989 / +32.97 ns
     - hold -0.004, setup +1.299 ns
   * - ``u_fft_link.queue_count[0]_reg/D``
     - -0.0338 ns
     - +1.7677 / +33.43 ns
     - hold passed
   * - ``u_fft_link.queue_count[1]_reg/D``
     - -0.0029 ns
     - +1.5696 / +33.24 ns
     - hold passed

The slow setup figure equals sign-off's; the fast hold figure reads about
0.045 ns below it (run s16's worst -0.053 against -0.004, run s18's worst
-0.013 against +0.028). The flow's 5% derates are one difference; the
rest was not traced. With both corners in one session the final stage had
read the first path at -0.112 ns. The three cells routed to 0 markers
and 0 antenna violations in the scratch session, and the result read no
endpoint under +0.03 ns in either mode there. An extraction holding one
net made ``hold_find.tcl`` fail (70,316 drivers without parasitics,
against 1,535 on the routed database: unread SRAM outputs and ports,
spare cells).

Run s19h at sign-off
--------------------

``make signoff`` ran ``18_hold`` to GDS and the three groups in 105
minutes and ended ``signoff: 10 passed, 1 failed``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff-a0``
     - SIGNOFF OPEN, 28 passed; rtl open under its ``tool:`` row (3,427 s:
       ``ahb_hrdata[22]``, ``[27]``, ``[30]`` and 1,076 of 6,411
       registers, 111 RTL registers without a partner, as runs s12, s13
       and s18); DRC 4,434 s, LVS, routing, antennas, IR, equivalence,
       clocks, gate-level simulation, mutants and coverage pass
   * - ``signoff-rtl`` (alone)
     - 6 of 6 pass, 65 s
   * - ``views``, ``four-state``, ``signoff-scan``
     - pass (983 shift cycles)
   * - ``signoff-floorplan``
     - fails: east channel y 687.52 to 791.02 um, mouth 31% filled (at
       most 30%)
   * - ``a1-eco``, ``a1-xor``, ``a1-xor-fault``
     - pass: 1 spare for change 1, 25 for change 2, 66 nets, 0 antenna
       violations; 0 layer differences; the planted fault found (3 Activ
       differences)
   * - ``a1-signoff``
     - SIGNOFF OPEN, 29 passed; rtl open under its ``tool:`` row
       (3,590 s); DRC 4,349 s
   * - ``a1-signoff-rtl`` (alone)
     - 6 of 6 pass, 79 s

Sign-off timing, A0 (A1 the same to the picosecond):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func
     - +0.0986 ns (``u_corr_bank.root_x_i[3]_reg/D``)
     - +0.0734 ns (SRAM ``A_DIN[49]`` of eq bank 0)
     - +0.0630 ns (``u_ir_store.fl_rvalid_reg/D``)
   * - shift
     - +27.181 ns
     - +0.0733 ns
     - +0.0630 ns

Hold at the fast corner went from +0.028 ns (run s18, one cell) to
+0.063 ns with the two cells that the stage found. Setup is unchanged.
Sign-off's record (``runs/signoff.csv``): cell area 1.0917e+06 um2,
wire 4.8656e+06 um, 58.05 mW; the floorplan check read utilization 54.7%.

Run s20 trial: spread mouth buffers, strips over macros' north edges
--------------------------------------------------------------------

Two changes on run s13's build folder from ``8_mouths`` (5f2218e):

- ``flow/mouths.py`` puts a band's single-group mouth buffers in the
  middle column along the stack's edge, spread over the band's height
  three deep, where they had stood stacked at one point and were
  legalized into a blob (run s18: 77 of channel D's buffers, 27 points of
  its mouth's 31%).
- ``flow/grt.tcl`` put an obstruction on Metal2 to Metal4 over the strip
  from a macro's north edge to the top of its router row, where that edge
  lies in the row's upper half (SB4 0.16 um, IR1 and IR3 1.66 um), taken
  for steps over the macro in the guides.

.. list-table::
   :header-rows: 1

   * - figure
     - run s20
     - run s13
   * - fullest mouth after ``9_dplace`` (floorplan check)
     - 12%
     - 12%
   * - after ``11_mouths``
     - 18%
     - 27%
   * - after ``12_grt``
     - 18% (check passes)
     - 31%
   * - overflow after the first route
     - 2 markers (Metal4, y 691.2 to 698.4 um)
     - 1
   * - setup repair at the global route: start, end
     - -3.041, -0.341 ns (21 endpoints)
     - -2.234, -0.147 ns (3 endpoints)
   * - hold repair at the global route
     - 243 endpoints, 1 buffer, ended at -0.005 ns
     - 228 endpoints, 209 buffers, ended at +0.050 ns
   * - overflow left by the repairs' incremental routes
     - 17 markers of 1 each (12 at the die's west edge, y 612 to
       698 um)
     - 1
   * - guides on Metal2 to Metal4 in the router rows of SB4's, IR1's and
       IR3's north edges
     - SB4 319, 322, 321; IR1 131, 135, 135; IR3 133, 132, 138
     - SB4 253, 264, 365; IR3 112, 110, 73
   * - detailed route violations after iterations 1 to 5
     - 27,968; 9,525; 8,403; 3,304; 2,953 (stopped)
     - 24,831; 5,787; 4,952; 361; 229

The strips did not clear the guides, and 2,053 of the 2,953 violations
were shorts with them, at y 1,423.9 to 1,424.1 um (Metal1, Metal2) and
1,195.0 um (Metal2). SB4, IR1 and IR3 stand mirrored (MX): their 348,
186 and 186 signal pins lie on those north edges, so the guides in the
rows are pin access, and the strips closed it. The run was stopped in the
detailed route and the strips taken out (0c979a8). The mouth spread is
judged alone in trial s21.

Run s21 trial: the mouth spread alone
-------------------------------------

0c979a8 (the mouth spread without the strips) on run s20's build folder,
whose stages to ``11_mouths`` had the same inputs; only ``12_grt`` ran
(4 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - run s21
     - run s13
   * - fullest mouth after ``12_grt`` (floorplan check)
     - 18% (passes)
     - 31%
   * - overflow after the first route
     - 2 markers, on Metal4 in the pin row of eq bank 1 (y 691.2 to
       698.4 um; ``mouth_east1_7_net``, ``bank_dout[81]``)
     - 1, in the same row
   * - setup repair at the global route
     - from -1.828 ns (541 endpoints) to -0.477 ns, when its incremental
       route stopped (GRT-0228, an edge usage of 65535, as in run s17);
       the stage then routed the repaired placement again in full
     - from -2.234 to -0.147 ns (3 endpoints)
   * - hold repair at the global route
     - 194 endpoints, 107 buffers, ended at -0.071 ns
     - 228 endpoints, 209 buffers, ended at +0.050 ns
   * - the stage's last timing (both corners in one session)
     - setup -1.074 ns (TNS -68.1), hold -0.267 ns (TNS -1.52)
     - setup -1.444 ns (TNS -144.7), hold -0.002 ns
   * - overflow markers at the stage's end
     - 7 (y 640.8 to 698.4 um, below and in eq bank 1's pin row)
     - 1

The mouths met the floorplan check, but the setup repair's incremental
route broke down as it did when the mouths were held empty (run s17), and
the stage ended with worse hold and more overflow. Why the incremental
route reaches an edge usage of 65535 was not traced. The spread was taken
out again, so the flow is again the one that ran s19h; the east mouth
stays a listed miss, and this trial is the next step to take up, with the
incremental route's breakdown first.

Run s22 trial: the mouth spread with no buffer removal in the setup repair
--------------------------------------------------------------------------

6c75085 on a copy of run s21's build folder (``12_grt`` only, 6 threads):
the mouth spread again, and the global route stage's setup repair with
``-skip_buffer_removal``, since in runs s17 and s21 the incremental route
stopped with GRT-0228 (an edge usage of 65535, a count run below zero, at
router cells (137, 155) and (124, 159), in the middle column beside SB4)
while the repair's removed-buffer count went up and down.

.. list-table::
   :header-rows: 1

   * - figure
     - run s22
     - run s21
     - run s13
   * - setup repair at the global route
     - -1.828 to -0.156 ns (10 endpoints), its incremental route completed
     - stopped at -0.477 ns (GRT-0228)
     - -2.234 to -0.147 ns (3 endpoints)
   * - hold repair at the global route
     - 311 endpoints, 6 buffers, ended at -0.086 ns
     - 194 endpoints, 107 buffers, -0.071 ns
     - 228 endpoints, 209 buffers, +0.050 ns
   * - the stage's last timing (both corners in one session)
     - setup -0.881 ns (TNS -39.2), hold -0.192 ns (TNS -0.745)
     - setup -1.074, hold -0.267 ns
     - setup -1.444, hold -0.002 ns
   * - overflow markers at the stage's end
     - 10 (5 at the die's west edge, y 597.6 to 698.4 um; 5 in eq bank
       1's and SB2's pin row at y 691.2 to 698.4 um, one of them at the
       east mouth)
     - 7
     - 1
   * - fullest mouth (floorplan check on ``12_grt.odb``)
     - 18% (passes)
     - 18%
     - 31%

Without buffer removal the setup repair's incremental route held, and
setup came out as run s13's. The hold repair then put in only 6 buffers
for 311 endpoints, and the overflow rose to 10 markers; neither cause was
traced, and the detailed route was not run. The trial was taken out
again, so the flow is the one that ran s19h. It is where the east mouth
is to be taken up next: the hold repair's few buffers and the overflow in
the pin row of eq bank 1 and SB2 first.
