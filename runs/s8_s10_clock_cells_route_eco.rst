S8 to S10: clock cells, route ECO, A1 repeaters
===============================================

- s8: a clean checkout of 8ca10df (the s7 flow), ``make signoff THREADS=8
  ALLOW_OVERFLOW=1 RECORD=1`` from an empty build folder, one command from
  synthesis to A1's sign-off.
- s9: the clock tree change below (746a6f3) on s8's databases up to
  ``9_dplace`` (same inputs, kept by their content stamps); tree and global
  route at 4 threads, the rest at 8; then the A0 and A1 sign-off steps side
  by side in two copies of the build folder. The flow files equal 12ff589.
- s10: s9's databases up to ``11_mouths`` with one change in the global
  route stage (wires over 1 mm split by ``repair_design``), to global and
  detailed route only.

Run s8 end to end
-----------------

Synthesis to GDS took 87 minutes and A0's sign-off 67 (DRC 62 of them);
the whole command took about four hours beside the other runs of this
record, and ended ``signoff: 6 passed, 3 failed`` (A0's and A1's sign-off,
and the floorplan check, which then still broke the scan chains at delay
cells). A1's sign-off on s8 (the ECO script of 8ca10df) passed DRC and LVS. The flow's own final
report gave setup -1.102 ns and hold -0.054 ns (nominal extraction), and 4
detailed-route markers. Sign-off on A0:

.. list-table::
   :header-rows: 1

   * - check
     - run s6
     - run s8
   * - setup, slow
     - -1.171 ns, 305 endpoints
     - -1.616 ns, 415 endpoints (``u_ingest.advanced_reg`` to
       ``hold_event_reg``)
   * - hold
     - -0.183 ns slow (SB4 ``A_DIN[9]``)
     - -0.018 ns fast (one ``SCD``), slow and typical met
   * - slew, capacitance (slow)
     - 191, 99 pins
     - 174, 86 pins
   * - clock slew, typical
     - 461.68 ps, 11 pins
     - 319.34 ps, 7 pins (``u_sample_buffer.req_wdata[47]_reg``)
   * - routing, LVS
     - 2 shorts
     - 1 Metal5 short (``net10192`` with ``u_corr_bank.acc_q[167]``)
   * - antenna
     - pass
     - ``net10627`` at ``mouth_east0_34/A``, ratio 233.53
   * - IR drop
     - 0.10%, 0.12%
     - 0.096%, 0.108%
   * - utilization (own check)
     - 56.9%
     - 56.5%
   * - DRC
     - clean
     - clean

The floorplan check broke every scan chain at a hold repair
``dlygate4sd3_1`` (207 failures from the trace alone) while the scan shift
simulation passed; it now follows delay cells (fd4d5cf) and fails only on
utilization.

Clock cells far from their loads (s8, s9)
-----------------------------------------

A probe on s8's ``10_cts`` found 258 of 1,789 clock buffers and gates more
than 100 um (Manhattan) from the mean of their loads. The leaf that clocks
SB4's ``dout[28..31]`` registers and ``req_men[4]`` stood at x = 793.9 um,
430 um east of its five registers, which run s6 had shown at 462 ps of
clock slew. Two rules of the relocation caused most of it:

- a cell already in its loads' region never moved, and the middle column is
  one region 1,591 um tall;
- two gaps on one side whose spans overlap counted as two regions, so the
  north-east corner (east of the two short IR macros, joined to the gap
  below them) was split, and the leaves of ``u_corr_bank``'s group 1 gate
  stayed in the middle column, about 480 um from their registers.

Fix (746a6f3): overlapping gaps on one side are one region, a cell in its
loads' region moves to their mean when it is more than 50 um away, and
every clock cell and dummy load is put on the nearest free site and held
FIRM while the logic is legalized round it.

.. list-table::
   :header-rows: 1

   * - after the tree
     - run s8
     - run s9
   * - clock cells over 100 um from their loads
     - 258
     - 46 (nodes at channel mouths, as the rules intend)
   * - hold cells inserted
     - 1,073
     - 1,008
   * - WNS, TNS (placement parasitics)
     - -0.780, -1.692 ns
     - +0.051, 0.000 ns

Route ECO on s8's routed database
---------------------------------

``flow/eco.tcl`` extracts the routed nets per corner, repairs on them and
routes the changed nets again. On s8's ``13_drt``::

    BEFORE THE ECO                    worst slack max -1.665   min -0.073
    AFTER THE REPAIRS, BEFORE ROUTING worst slack max -0.272   min +0.051
    [INFO RSZ-0075] makeBufferedNet failed for driver _089619_/X   (over 1,000 times)
    eco: 485 cells added, 1501 nets to route

The timing after repair counts the changed nets without parasitics. With
the extraction in the same session the detailed route stopped at once on
non-orthogonal wires of port nets (DRT-1010); extracted in sessions of
their own, it ran, but the rerouted nets crossed the macros on Metal4
(shorts with their ``VDD!`` and ``VSS!`` pins) and the markers went 27,808,
5,831, 5,238, 3,722 and down to 2,978 after ten rounds, when the run was
stopped. The stage stays in the repository, off by default
(``ROUTE_ECO=1``).

A1 repeaters
------------

s6's A1 failed the antenna rule on ``u_equalizer.floor_hit`` (Metal3,
232.75). ``floor_hit`` (driver near x = 1,108 um, y = 242 um) and
``floor_hit_take`` (x = 2,218 um, y = 1,058 um) are 1.9 mm apart, so the
NAND that joins them has a long input wherever it stands. With one pair of
spare inverters on inputs over 500 um, s8's A1 still had ``floor_hit``,
479 um from its driver, at 225.27. With pairs every 300 um of span
(ae96fdd) change 2 takes 25 spares: one pair on ``floor_hit``, four on
``floor_hit_take`` and one on the NAND's output to the sticky mux. On s8's
database the ECO's ``check_antennas`` then listed only A0's ``net10627``, and
A1's rtl and crossings checks passed. s6's A1 rtl failure (``ahb_hrdata[22]``,
``[27]``, ``[30]``) did not recur on s8's database with either version of
the script; its cause was not found.

Run s9 (the current flow)
-------------------------

The tree change did not carry through to setup. The global route stage
ended at -0.621 ns and -0.209 ns (s8: -0.394 and -0.093), the final stage's
own report at -1.914 ns with 12 detailed-route markers (s8: -1.102, 4).
Sign-off on A0:

.. list-table::
   :header-rows: 1

   * - check
     - run s9
   * - setup, slow
     - -2.884 ns, 364 endpoints, 166 ns in all
   * - hold, slow
     - -0.066 ns, SB4 ``A_DIN[9]`` (fast and typical met)
   * - slew, capacitance
     - 198 and 86 pins at slow; SB4 ``A_ADDR[2]`` 0.649 ns typical
   * - clock slew, typical
     - 371.61 ps, 6 pins
   * - routing, LVS
     - 1 Metal5 short at SB4's north edge (``net10036`` with
       ``u_sample_buffer.u_sb4.macro_dout[38]``)
   * - antenna, IR drop
     - clean; 0.10%, 0.15%
   * - DRC
     - clean (4,618 s)
   * - utilization
     - 56.3%

The worst path shows the class of most misses::

    9  0.568  1.801  1.275   7.037 ^ fanout9934/X (sg13g2_buf_2)
    2  0.391  3.793  4.173  11.210 v _070675_/Y (sg13g2_nand2_1)
    1  0.068  1.249  2.027  13.238 ^ _070679_/Y (sg13g2_nand4_1)
                                 -1.914   slack (VIOLATED)   (final stage, nominal extraction)

A two-input NAND of the EQ store's read mux drives 0.39 pF across the
east stack's channel. The clock slew misses are the sample buffer's
request registers, which the tree builder hung straight on a node that the
relocation keeps at the middle column's mouth (``clkbuf_4_6_0`` of
``req_clk``, loads spread over 500 x 580 um).

A1 on s9's database (the ECO of 12ff589, in a copy of the build folder):
the layer comparison and its planted fault pass, the ECO's detailed route
left no marker and ``check_antennas`` none. Sign-off (25 passed; DRC in 4,282 s) passed frozen, DRC, routing (the A0
short is gone from A1), LVS, antenna and rtl, and wrote A1's rows of
``runs/signoff.csv``; it found
fanout 9 on two reset nets, which the nearest-tap rule had loaded with a
spare flop each. With reset taps limited to nets under 8 loads (f9f3cdb)
and the ECO run again on s9's database, ``signoff --only
timing,rtl,antenna,frozen,routing`` left the same electrical, slack and
clock misses as A0 and nothing else.

.. image:: s9_routed.png
   :width: 600

Run s9's routed layout (reports/routed.png of the final stage, TopMetal1
left out).

Run s10: long wires split at the global route
---------------------------------------------

``make drt GRT_MAX_WIRE_UM=1000`` on s9's databases up to ``11_mouths`` (4
threads). The electrical repair of the global route stage found 594 wires
over 1 mm and put 685 buffers on 609 nets. Its incremental route then
stopped (GRT-0229, an edge usage of 65,535), and the stage's fallback
routed the repaired placement again in full.

.. list-table::
   :header-rows: 1

   * - figure
     - run s9
     - run s10
   * - global route, after repair: setup WNS, TNS
     - -0.621, -13.2 ns
     - -0.502, -48.4 ns
   * - global route, after repair: hold WNS
     - -0.209 ns
     - -0.387 ns
   * - slew, capacitance, fanout misses (global route estimate)
     - 17, 22, 9
     - 14, 19, 4
   * - detailed route markers after the first 20 rounds
     - 11
     - 8
   * - nets over the antenna rule after the detailed route
     - 3
     - 38 (4 after the first repair round)

The final stage's own report gave setup -1.543 ns, hold -0.241 ns and 18
detailed-route markers (s9: -1.914, -0.133, 12). ``signoff run ... --only
timing`` on s10's final database (the only sign-off run on it):

.. list-table::
   :header-rows: 1

   * - check
     - run s9
     - run s10
   * - setup, slow
     - -2.884 ns, 364 endpoints, 166 ns
     - -1.897 ns, 298 endpoints, 115 ns (``u_equalizer.s1_digits_i[6]_reg``
       to ``s2_w_q[47]_reg``)
   * - hold
     - -0.066 ns slow (1 endpoint)
     - -0.044 ns slow (3), -0.075 ns typical (10), -0.166 ns fast (26),
       into the sample buffer's request and SRAM write data
   * - slew, capacitance (slow)
     - 198, 86 pins
     - 86, 17 pins
   * - clock slew, typical
     - 371.61 ps, 6 pins
     - 436.78 ps, 6 pins

Splitting the long wires halves the electrical misses and a third of the
setup loss, and costs hold on the paths into the sample buffer's request
registers, whose clock is the late, slow node named above. It is not the
default yet: the hold misses need their own fix, and layout, decks and A1
have not run on s10.
