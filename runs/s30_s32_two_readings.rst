s30 to s32: both Liberty readings
=================================

Release 1.0's hand-off read-back times the delivered views with the kit's
own cell Liberty (revision 0.1.4). It found setup misses on A1 (-0.137 ns)
and C2 (-0.111 ns) and a hold miss of -0.003 to -0.005 ns in shift on
every revision, where sign-off, which reads revision 0.1.3, passed all
three. The causes are in the implementation notes ("Two Liberty
readings") and the revision A1 notes. This record gives the runs that
found and closed them.

Probes on run s28
-----------------

One openroad session per revision, mode, corner and Liberty on run s28's
final databases, with sign-off's extraction and with the hand-off's (the
same slacks to the picosecond), read the SDC after the extraction as
sign-off does:

.. code-block:: text

   PROBE harwich_sfn_013_func_slow     worst  0.164 fail 0 tns  0.000
   PROBE harwich_sfn_014_func_slow     worst  0.027 fail 0 tns  0.000
   PROBE harwich_sfn_a1_013_func_slow  worst  0.089 fail 0 tns  0.000
   PROBE harwich_sfn_a1_014_func_slow  worst -0.137 fail 1 tns -0.137
   PROBE harwich_sfn_c2_014_func_slow  worst -0.111 fail 1 tns -0.111
   PROBE harwich_sfn_013_shift_fast    worst  0.057 fail 0 tns  0.000
   PROBE harwich_sfn_014_shift_fast    worst  0.006 fail 0 tns  0.000
   PROBE harwich_sfn_014_shift_fast_dsdc worst -0.003 fail 1 tns -0.003

``_dsdc`` reads the delivered SDC, whose port delays count from a register
chosen at the slow corner. The setup misses are one endpoint each,
``u_equalizer.s5_recip_digits[10]_reg/D``, behind change 2's tap on
``floor_hit_reg/Q``; the hold miss is the head of scan chain 6.

The read-back as a bar
----------------------

``flow/handoff_read.tcl`` now fails a timing read on a negative slack. Run
by hand with the command line of ``flow/handoff.mk`` on release 1.0's A1
views (run s28's ``build/handoff``):

.. code-block:: text

   handoff: worst max slack -0.137 ns
   handoff: worst min slack 0.052 ns
   handoff: 1515 unannotated drivers, none with a load, from harwich_sfn_slow.spef
   Error: handoff_read.tcl, 183 harwich_sfn_func.sdc at the slow corner: setup -0.137 ns
   (exit 1)

   handoff: worst max slack 29.315 ns
   handoff: worst min slack -0.005 ns
   Error: handoff_read.tcl, 183 harwich_sfn_shift.sdc at the fast corner: hold -0.005 ns
   (exit 1)

``flow/readings.py --check`` failed the same way on that database
(``2 readings below 0 ns: slow, func, kit, constraints: setup -0.137;
fast, shift, kit, delivered: hold -0.005``), and ``flow/reading.tcl``
stopped on an extraction that held one net (``reading: 70243 drivers
without parasitics``).

s30: the first hold stage and ECO trial
---------------------------------------

A copy of run s28's folder, with the readings in ``18_hold`` (one round)
and a pair of inverters beside the ``floor_hit`` driver in change 2.
``18_hold`` put a delay cell before ``dout[51]_reg/SCD`` and one before
``capture_data[13]_reg/D``. The first gained only 0.009 ns:

.. code-block:: text

   before   1    0.133    0.285    0.196    1.639 v scan_in_gate_6/X (sg13g2_and2_1)
                                   -0.147    1.691   library hold time
                                            -0.003   slack (VIOLATED)
   after    1    0.083    0.179    0.145    1.589 v scan_in_gate_6/X (sg13g2_and2_1)
            1    0.004    0.014    0.140    1.752 v eco_hold_buf13400/X (sg13g2_dlygate4sd1_1)
                                   -0.092    1.746   library hold time
                                             0.006   slack (MET)

The cell unloaded the AND gate and sharpened the slew at the pin, which
raised the hold time. The stage now repeats up to three rounds.

A1's change 2 then failed its own check at the sticky flop:

.. code-block:: text

   readings change2_readings: worst setup -0.104 ns (slow, func, kit, constraints)
   change2: build/harwich_sfn_a1/final.odb has a negative slack in a reading

The path is the ``floor_hit_take`` chain, not ``floor_hit``: its driver
``_088130_`` (an ``sg13g2_nor2b_1``) drove 0.035 pF against 0.024 pF in
run s28 (0.635 against 0.514 ns), and the pairs' second inverters drove
0.124 to 0.130 pF (0.66 to 0.74 ns). Single inverters at equal steps,
tried on s30's ``change1.odb``, gave A1 +0.027 ns in the worse reading
but one antenna violation (``floor_hit_take``'s first hop, 353 um, Metal3
218.34 against 200), hence the least-cost chain with hops of at most
250 um.

s31: the flow of release 1.1
----------------------------

A copy of run s28's folder (every stage md5-equal to a fresh build up to
``17_shorts``) brought to e56df1f, and to 78897c3 for the ECO scripts,
with ``make gds a1-eco c2-eco THREADS=4``.

.. list-table::
   :header-rows: 1

   * - revision
     - setup, slow, 0.1.3
     - setup, slow, 0.1.4
     - hold, 0.1.3
     - hold, 0.1.4 (worst of constraints and delivered SDC)
     - spares
   * - A0 (release 1.0, run s28)
     - +0.164
     - +0.027
     - +0.057
     - -0.003
     - 
   * - A0
     - +0.164
     - +0.027
     - +0.066
     - +0.024
     - 3 delay cells in ``18_hold`` (two rounds)
   * - A1 (release 1.0, run s28)
     - +0.089
     - -0.137
     - +0.057
     - -0.005
     - 1 + 25
   * - A1
     - +0.164
     - +0.027
     - +0.066
     - +0.024
     - 1 + 27
   * - C2 (release 1.0, run s28)
     - +0.115
     - -0.111
     - +0.057
     - -0.005
     - 25
   * - C2
     - +0.164
     - +0.027
     - +0.066
     - +0.024
     - 27

The figures are the worst of each column over func and shift, from the
stages' own readings (``reports/hold_round3``,
``reports/change2_readings``). Both steppings now read A0's own worst
path (``u_corr_bank.root_x_i[5]_reg/D``) in either Liberty. Change 2 took
two more inverters than in release 1.0: ``floor_hit`` gets four (the
first 56 um from its flop), ``floor_hit_take`` eight, ``floor_event_n``
two.

``runs/s31_routed.png`` is A0's routed layout of run s31, drawn by
``scripts/layout_picture.py`` from its GDS. It differs from run s28's
only in the three delay cells.

s32: sign-off with record
-------------------------

Run s31's folder at 78897c3, ``make signoff RECORD=1 THREADS=4`` (four
groups of 3 threads), nothing else on the machine. It ended ``signoff: 17
passed, 3 failed`` in 68 minutes and wrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - C2
   * - setup, slow (sign-off, 0.1.3)
     - +0.164 (+0.164 in run s28)
     - +0.164 (+0.089)
     - +0.164 (+0.115)
   * - hold, fast (sign-off)
     - +0.066 (+0.057)
     - +0.066 (+0.057)
     - +0.066 (+0.057)
   * - read-back, setup and hold (kit, 0.1.4)
     - +0.027, +0.024 (+0.027, -0.003)
     - +0.027, +0.024 (-0.137, -0.005)
     - +0.027, +0.024 (-0.111, -0.005)
   * - power, typical (estimate)
     - 57.92 mW
     - 57.92 mW
     - 57.92 mW
   * - static IR drop
     - VDD 0.098%, VSS 0.108%
     - the same
     - the same
   * - cell area (record)
     - 1.08966e+06 um2 (1.08961e+06)
     - the same
     - the same

Every check passed on all three but the rtl comparison, which failed in
each whole run as in runs s27 and s29 (3 of 105 outputs, ``ahb_hrdata[22]``,
``[27]``, ``[30]``, and 1,076 registers) and passed alone on the same
databases right after (``make signoff-rtl``, ``a1-signoff-rtl``,
``c2-signoff-rtl``: 54, 50 and 52 s). The own checks passed: floorplan
(54.6%, spares 2.35% within 112 um), four-state, scan shift (983 cycles),
spare SCOAP (C2 worst CC0 38, CC1 44, CO 71), hand-off with the read-back
bar (49 files) and both planted faults.

Run s28 had no second bench. Here the second bench's coverage build and
runs held the machine: coverage ended at 3,019 s against 439 s, and every
other check later with it (routing 3,016 s against 994 s, gate-level
simulation 3,529 s against 1,399 s). As in every failing whole run, the
rtl comparison ended shortly after a late gate-level simulation. The
machine was not oversubscribed (load average about 9 on 15 cores), so the
``tool:`` rows are back in ``signoff/pending``.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3562 s
           fail outputs: 3 of 105 outputs differ from the RTL: ahb_hrdata[22], ahb_hrdata[27], ahb_hrdata[30]
   SIGNOFF FAIL harwich_sfn (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record
   PASS  rtl          6 of 6 items passed, 54 s          (make signoff-rtl, alone)

s34 to s36: the rtl comparison in staggered whole runs
------------------------------------------------------

The same databases as run s32, each configuration's whole run by hand
(``signoff run CONFIG -j 12 --out ...``), each started when the one before
had its rtl verdict:

.. list-table::
   :header-rows: 1

   * - run
     - configuration, beside it
     - gate-level simulation ends
     - rtl
   * - s34
     - A0, alone
     - 258 s
     - pass, 420 s; the whole run ended SIGNOFF PASS (30 passed) in 51
       minutes, DRC last (3,093 s)
   * - s35
     - A1, beside A0's DRC
     - 244 s
     - pass, 445 s; SIGNOFF PASS (31 passed) in 55 minutes, DRC last
       (3,274 s)
   * - s36
     - C2, beside the DRCs of A0 and A1
     - 290 s
     - pass, 522 s; SIGNOFF PASS (31 passed) in 57 minutes, DRC last
       (3,426 s)

So the comparison passes when no other configuration's early checks
(coverage, mutants, gate-level simulation) share the machine with it. The
configurations' DRCs, mostly single-threaded KLayout decks, can overlap.
``make signoff`` now runs this order by default (``SIGNOFF_SCHEDULE``); it
was tried on a mock of the recipe with dummy steps, not yet as a whole
sign-off. With the three whole runs passing, the ``tool:`` rows of run
s32 left ``signoff/pending``.
