z1: the frozen outline from a clean checkout, routed and signed off in part
==========================================================================

z1 is ``make signoff THREADS=12 ALLOW_OVERFLOW=1`` in a fresh clone. Stages
up to ``11_mouths`` ran at commit b1023ce (8 threads); the run was then
stopped and restarted from ``12_grt`` at e896c8b, which only changed the
global route stage's repair (one setup pass, no rebuffer-chain removal).
``make signoff``'s first step, the sign-off command on A0, was stopped in
its drc check when the session ended, so its later steps (views, own
checks, A1) did not run. The databases were not kept.

Route
-----

The global route left 3 markers, as in trial t2, and the stage went on with
``ALLOW_OVERFLOW=1`` through its repair (setup, hold, antennas). This run had
no ``repair_design`` at the global route; that was added after it.

.. list-table::
   :header-rows: 1

   * - step
     - detailed-route markers
   * - rounds 0 to 10
     - 25,010, 5,982, 4,755, 335, 218, 189, 135, 104, 86, 18, 18
   * - antenna round 1 (29 nets, 59 diodes), 8 rounds
     - 31, then no antenna violation

.. image:: z1_routed.png
   :width: 600

Sign-off
--------

Passed: lock, design, size, bench, coverage, mutants, gatesim (bench on the
final netlist), structure, equiv, crossings, placement, macros, grid,
power, antenna, corners, parasitics, sdc, constrained, exceptions. Failed::

    fail setup/func/slow_1p08V_125C: -8.9776 ns, u_sample_buffer.bank_read[3]_reg/Q to u_sample_buffer.rd_data[6]_reg/D; 273 of 14193 endpoints miss
    fail setup/func/typ_1p20V_25C: -1.3632 ns, same path; 1 of 14193 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.1981 ns, u_tail_canceller.sb_wdata[0]_reg/Q to u_sample_buffer.rd_data[13]_reg/SCD; 42 endpoints
    fail slew/func/slow_1p08V_125C: 260 pins over; worst hold18611/A 11.88 ns (at most 2.507), _096161_/Y 11.82 ns
    fail capacitance/func/slow_1p08V_125C: 131 pins over; worst _096161_/Y 614.3 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 7 pins over; worst mouth_east1_19/X 32 (at most 8)
    fail slew/func/typ_1p20V_25C: 972.19 ps (at most 150), u_sample_buffer.rd_data[12]_reg/CLK; 41 of 6553 pins over
    fail drop/VDD: 5.872 % (at most 3), 70.5 mV at clkload165 (2222.86, 295.263)
    fail drop/VSS: 5.2902 % (at most 3), 63.5 mV at u_eq_store.g_bank[1].u_sram.dout[63]_reg (2228.1, 714.117)
    fail shorts: 9 shorts: u_sample_buffer.req_wdata[18] to u_sample_buffer.req_wdata[26] on Metal5 at 339.480 1188.180 um, ...
    lvs fail shorts: 2 shorts (u_corr_bank.acc_i[165] with an IR3 address net, req_wdata[18] with req_wdata[26])
    fail sync/ahb_hresetn: the design's JSON says "sync": true, but ahb_hresetn resets registers only asynchronously

drc did not finish.

Diagnosis
---------

- The setup miss at the slow corner is one read-multiplexer cone of the
  sample buffer whose driver (``_096161_``, 614 fF) and a hold buffer on it
  have slews of about 12 ns. No stage repaired slew and capacitance after
  the mouth pass; the global route stage now runs ``repair_design`` first
  (commit df03ac5), not yet run. The 7 fanout misses are the mouth buffers
  of the pass after the clock tree, with 32 loads each.
- The clock slew miss (41 pins at the typical corner) lies on the read-data
  capture flops of the sample buffer; not analysed further.
- The IR drop is higher than on the congested pass (5.87% and 5.29%
  against 3.67% and 3.87%); the worst points are at the east core edge.
  Not analysed.
- The 9 routing shorts are Metal5 at y 1,186 to 1,189 um, along SB4's north
  edge at channel C, on the write data of the sample buffer.
- The rtl miss is design.json's reset entry, corrected since.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - global-route markers
     - detailed-route markers
     - setup, slow (ns)
     - routing shorts
   * - d2
     - estimated (2,180.64 x 1,557.36 um core)
     - 795
     - 3,407
     - -3.875
     - 556
   * - z1
     - frozen (2,226.72 x 1,591.38 um core)
     - 3
     - 31
     - -8.978
     - 9

Later steps on z1's database (next session)
-------------------------------------------

z1's build folder was still on the machine. The steps that ``make
signoff`` had not reached ran on it with ``make -o`` on ``final.odb`` and
``final.gds``, from a clone at d455404 (no change to the scripts of these
steps since b1023ce):

- ``views`` passed (LEF, netlists, SPEF and Liberty for three corners and
  two modes, each written in a session of its own).
- ``signoff-scan`` passed: every chain of the final netlist shifts.
- ``four-state`` passed.
- ``signoff-floorplan`` failed: utilization 57.5% against 56% (a real miss,
  now a pending row), and all six mouths "95% filled". The second was the
  check's fault: it counted the final stage's filler. Without filler the
  fullest mouth holds 27% (limit 30%); the check now leaves filler out.
- ``signoff run --only decks`` (4 cores) finished in 6,308 s. lvs: the same
  2 shorts. drc: 11 ``M1.e`` markers and 2 ``NW.b1``::

      fail rule/M1.e: 11, at (457.36, 1424.04), (517.47, 1195.14), (400.41, 1195.14) and 8 more
      fail rule/NW.b1: 2, at (1660.64, 1482.93), (586.24, 1482.93)

  The ``M1.e`` pairs run along the north edges of IR1 (y 1,423.94 um) and
  SB4 (y 1,195.04 um): a Metal1 edge 0.20 um above the macro's edge, against
  0.22 um. The ``NW.b1`` markers lie along the south edges of IR0 and IR3.
  Not analysed further.

Causes found on z1's database
-----------------------------

- IR drop. The worst points of both rails lie on full-width rows (VDD
  y 287 to 295 um, VSS y 700 to 714 um) and the drop is nearly even along
  them: 37 mV at their middle, 70 mV at both ends. These rails lie under a
  Metal5 strap of their own net. pdngen builds no Metal1 to TopMetal1 stack
  through such a strap, and the limited Metal1 to Metal5 connection gives
  the rail one stack per overlap, at the middle. The grid now adds the
  other rails' stack at every TopMetal1 crossing (1,758 stacks); patched
  into z1's routed database, the sign-off command's drop script, run
  outside sign-off with the same power figures, read 0.21% on VDD and
  0.15% on VSS.
- Clock slew. The sample buffer's read clock has 48 sinks, 24 of them in
  channel C north of SB4. The tree builder's level-3 buffers for those sat
  in channel B at y 782 um, and one leaf net ran 3.2 mm of wire round the
  west stack for a span of 0.53 mm. Over the whole tree, 205 clock loads on
  81 nets lay in another band of a stack than their driver. The clock tree
  stage now moves such buffers and gates into their loads' region; on z1's
  placed database that left 13 loads on 6 nets.

A1 on z1's database
-------------------

``make -o ... a1-eco a1-xor a1-xor-fault`` on z1's routed database, then
the A1 configuration with every group but the decks (``signoff run
signoff/harwich_sfn_a1.toml --only project,function,logic,layout,timing``,
4 cores):

- a1-eco passed: change 1 used 1 spare (an XOR 198 um from its farthest
  pin), change 2 used 13; 42 nets touched; the ECO's detailed route ended
  with 0 markers, and its own antenna check reported 1 violation.
- a1-xor passed: every layer through Contact equal in A0 and A1.
- a1-xor-fault failed at first: the planted fault moved an Activ shape of a
  filler cell, which merged with its neighbours' (0 differences). The fault
  now goes into a logic cell; the step then passed with 3 Activ
  differences.
- A1 sign-off: 22 checks passed, among them equiv, frozen (nothing but
  metal changed), routing, gatesim, crossings and structure. Failed: rtl
  (A1's design description still called ahb_hresetn synchronous; corrected
  since), antenna (the net named in the pending list, ratio 248 against
  200), record (no ``runs/signoff.csv``), and z1's own misses (slack,
  clocks, electrical, ir). The decks did not run.
