S23 to S25: the rtl comparison again, smaller mouth buffers
==========================================================

- s23: 93297bb (flow files as f359166) on run s19h's build folder, with
  the sign-off command at version 1.6d; ``make signoff THREADS=4
  ALLOW_OVERFLOW=1 RECORD=1``. No stage ran again (the content stamps
  held), so this is run s19h's database signed off a second time.
- s24: 54afb0e (the mouth pass after the clock tree puts sg13g2_buf_2 at
  the mouths) on a copy of run s19h's build folder; ``make grt THREADS=4
  ALLOW_OVERFLOW=1``, then ``make signoff THREADS=6 ALLOW_OVERFLOW=1
  RECORD=1``.
- s25 trial: 60bc4c3 (sg13g2_buf_2 in both mouth passes) on another copy,
  ``make grt THREADS=4 ALLOW_OVERFLOW=1``; stopped.
- Scratch sessions (not kept): the mouth fill by cell kind on run s19h's
  databases from ``9_dplace`` to ``final.odb``; the setup slack, slew and
  fanout of every mouth buffer's output on run s19h's ``final.odb`` with
  its slow-corner extraction (``reports/hold_slow.spef``); the floorplan
  check on run s24's ``12_grt.odb``.

Run s23: the rtl comparison in signoff 1.6d
-------------------------------------------

The sign-off command is now at 1.6d, and the project's notes ask for every
``tool:`` row to be tried again. ``make signoff`` on run s19h's folder took
68 minutes and ended ``signoff: 10 passed, 1 failed`` (the own floorplan
check, east mouth 31%, as run s19h). A0: 28 checks passed, DRC 3,900 s,
and rtl open under its row: 3 of 105 outputs (``ahb_hrdata[22]``, ``[27]``,
``[30]``) and 1,076 of 6,411 registers differ, after 2,647 s. A1: 29
passed, DRC 3,857 s, rtl open the same way (2,671 s). Alone, on the same
databases (``make signoff-rtl``, ``make a1-signoff-rtl``), both pass all 6
items in 57 s and 54 s, and the command notes that nothing fails under
the rows.

The rtl folders of the whole runs differ in one way. Every failing whole
run still on disk (runs s12, s13, s18 and s23) holds a second reading of
the RTL, ``rtl/read_slang-optimised``, written 41 minutes after the first
in run s23, and its report lists 111 RTL registers
(``u_corr_bank.group_x_i[1][14]`` and on) and 2 netlist registers
(``u_equalizer.power_sum[0]_reg``, ``[1]``) without a partner. Run s19's
passing whole runs (A0 and A1) and every run alone hold only the first
reading. The inputs of the first reading (``read.ys``) are the same in the
whole run and alone, apart from the folder. What makes the command take
the second reading was not found; the ``tool:`` rows stay, with these
figures.

The mouth buffers
-----------------

The east mouth of band 1 (x 1,452.32 to 1,492.32 um, y 689.52 to
789.02 um above the core's floor) filled as follows in run s19h (fill of
the soft blockage by standard cells, filler excluded):

.. list-table::
   :header-rows: 1

   * - database
     - fill
     - mouth buffers in it
   * - ``9_dplace``
     - 10.9%
     - 28
   * - ``10_cts``
     - 14.7%
     - 35
   * - ``11_mouths``
     - 26.5%
     - 67
   * - ``12_grt``
     - 30.8%
     - 77, and 8 antenna diodes
   * - ``final.odb``
     - 31.0%
     - 77, and 9 antenna diodes

The mouth buffers alone are 26.8% of the box: sg13g2_buf_4, 14.5 um2 each.
On run s19h's ``final.odb`` with its slow-corner extraction, the 920
mouth buffers have at least 0.77 ns of setup slack at their outputs (1.66
ns in the east bands) and at most 0.47 ns of slew, and none was resized
between ``11_mouths`` and ``final.odb``. sg13g2_buf_2 takes 9.1 um2.

Trial s25 put sg13g2_buf_2 at the mouths in both passes. Its
``8_mouths`` made the same 781 buffers, the clock tree stage put in 978
hold buffers (run s19: 1,012) and ended at +0.059 ns setup and -0.005 ns
hold, and the pass after the tree made 132 buffers (run s19h: 139). The
global route stage's first route ended congested (GRT-0115), and the
setup repair's incremental route stopped with GRT-0228 (an edge usage of
65535) at -0.698 ns, as in runs s17 and s21. It was stopped there.

Run s24 changes only the pass after the clock tree. Its ``8_mouths.odb``,
``9_dplace.odb`` and ``10_cts.odb`` have the same md5 sums as run s19's
(the fresh clone), and the pass made 139 buffers as before, 45 of them in
east band 1. At the global route stage:

.. list-table::
   :header-rows: 1

   * - 
     - run s19
     - run s24
   * - overflow after the first route
     - 1 marker (50 iterations)
     - none (31 iterations)
   * - setup repair's end (ns)
     - -0.147
     - -0.235
   * - hold repair
     - 209 buffers, +0.050 ns
     - 26 buffers, +0.051 ns
   * - stage's last report, setup / hold (ns)
     - -1.444 / -0.002
     - -2.442 / -0.160
   * - fullest mouth (floorplan check)
     - 31%
     - 27%, check passes

The stage's last report reads the global route after the antenna repair;
its worst path in run s24 runs through ``_094108_`` (sg13g2_inv_2), which
drives 0.99 pF against a 0.60 pF limit, among slew and capacitance misses
of the size that run s19 also had there (4.69 ns of slew at worst). The
first detailed route ended with 2 violations after 20 iterations (run
s19: 17).

Run s24 to the end
------------------

After the first detailed route (3 markers once its antenna round had run),
``13_shorts`` rerouted the three nets in shorts to 1 marker, the route
ECO's driver pass left 1 and its timing pass 0 (stage report +0.010 ns
setup, +0.051 ns hold), and the post-ECO shorts stage found none. The
next stage, ``17_shorts``, then wrote its database and stopped: its
script left through ``return`` outside a procedure, an error in the
script that openroad runs, in the first run that had no short for it.
Both such exits (there and in ``18_hold``) are now ``exit 0`` (151ecda),
and ``make signoff`` went on from ``17_shorts``. ``18_hold`` found no
endpoint under 0 ns at the fast corner and delayed the one pin of the
hand list.

``make signoff THREADS=6 ALLOW_OVERFLOW=1 RECORD=1`` ended
``signoff: 11 passed, 0 failed`` (sign-off groups 07:45 to 08:51):

- A0: **SIGNOFF PASS**, 29 checks, the rtl comparison included (864 s in
  the whole run; the command noted that nothing fails under its row), DRC
  3,549 s. Setup +0.164 ns, hold +0.057 ns (sign-off record).
- A1: 1 spare for change 1 and 25 for change 2, 66 nets, no layer
  differences, the planted fault found (3 differences); **SIGNOFF PASS**,
  30 checks, rtl 876 s, DRC 3,381 s; setup +0.132 ns, hold +0.057 ns.
- Own checks: the floorplan check passes (utilization 54.6%, mouths at
  most 28% filled, spares 2.35% and within 112 um), four-state and views
  pass, and every chain shifts (983 cycles at 40 ns).
- Sign-off record: cell area 1,089,630 um2, 57.9 mW, wire 4.84 m
  (``runs/signoff.csv``).

The layout picture is ``s24_routed.png``.

Run s26: the current flow from a fresh clone
--------------------------------------------

A fresh clone of 4da7a43 ran ``make gds THREADS=4`` with ``ALLOW_OVERFLOW``
left at 0; before it reached ``17_shorts`` the clone was brought to
151ecda, whose changes touch no input of the stages before it. Synthesis
to GDS took 2 h 15 min (07:08 to 09:23). Every stage database from
``1_synth.v`` to ``final.odb``, and ``final.def``, has the same md5 sum as
run s24's. The two GDS files have the same size and differ in 1,722
bytes, all in the date fields of the library header and the 286 cell
headers (BGNLIB and BGNSTR records, read by a short script, not kept).

``make signoff THREADS=6 RECORD=1`` (after a fast-forward to 9f3d3ba,
records and notes only) ended ``signoff: 11 passed, 0 failed`` in 78
minutes: A0 **SIGNOFF PASS**, 29 checks (rtl 848 s in the whole run, DRC
3,945 s), A1 **SIGNOFF PASS**, 30 checks (rtl 960 s, DRC 3,972 s), the ECO
with 1 and 25 spares on 66 nets, and every own check passing. Its
sign-off record is equal to run s24's, byte for byte.
