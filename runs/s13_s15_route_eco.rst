S13 to S15: sign-off of run s13, the route ECO in two passes, the rtl check alone
===============================================================================

- s13: the flow of f3d3cf4 (run s12's databases up to ``11_mouths``, a
  second electrical repair ahead of the hold repair at the global route),
  built in session 7 to the GDS. A0 sign-off (``make signoff-a0 THREADS=4
  RECORD=1``) and the A1 chain ran side by side in two copies of the build
  folder; the figures below are from them, not written to
  ``runs/signoff.csv``.
- rtl alone: ``signoff run signoff/harwich_sfn.toml --only rtl`` on run
  s12's and run s13's ``final.odb`` and the A1 configuration on run s13's
  A1 database, each in a folder of its own.
- s14 first try: ab0f02f, ``make route-eco ROUTE_ECO=1 THREADS=6`` on run
  s13's ``13_shorts.odb`` (one ECO pass: driver buffers and hold repair),
  then final, GDS and A0 sign-off; stopped after the first checks.
- s14: a97ffc7, the two ECO passes and the post-ECO shorts stage on run
  s13's ``13_shorts.odb`` (``make gds THREADS=6``; the stages up to
  ``13_shorts`` are run s13's, same inputs), then ``make signoff-a0
  THREADS=4 RECORD=1`` and ``make signoff-rtl``, the A1 chain with
  ``RECORD=1`` and the own checks (views, four-state, scan shift, floorplan)
  in two more copies of the build folder.
- s15 trial: run s14's ``15_eco.odb`` with the post-ECO shorts stage
  replaced by a local script (not committed) that rerouted every signal
  net with a wire within 10 um of a marker.

Run s13 at sign-off
-------------------

A0: ``SIGNOFF FAIL``, 24 passed; failed rtl; open routing, lvs, slack,
electrical.

- setup -0.478 ns slow on 5 endpoints (``u_equalizer.s1_digits_i[16]_reg``
  to ``s2_w_i[28]_reg``): 2.64 ns in one ``sg13g2_nor2_1`` (``_077897_``)
  driving 263 fF with 3.35 ns of slew;
- hold -0.045 ns fast (``fe_valid`` to ``u_ingest.capture_valid_reg``, as
  run s12);
- 42 slew pins and 13 capacitance pins at slow (worst ``_098383_/A`` 3.932
  ns, ``u_eq_store.g_bank[0].u_sram.dout[18]_reg/Q`` 490.5 fF): the second
  electrical repair cleared the request registers of run s12, and others
  took their place;
- 3 Metal5 shorts at SB4's north edge (``mouth_west2_127_net``,
  ``mouth_west2x10_7_net``, ``net10042``, ``net10498`` around x 621 to 707,
  y 1191 to 1194 um) and the LVS short they make;
- rtl: the same three ``ahb_hrdata`` bits and 1,076 registers as run s12,
  after 3,534 s.

A1 on run s13: ECO, layer comparison and planted fault pass; A1 sign-off 27
passed, failed rtl (3,281 s) and record (the A1 figures were compared with
run s9's, and the run had no ``RECORD=1``), open slack and electrical as
A0; antenna, routing and LVS passed.

The nets over the limits were long detours of the detailed route: the
``dout[18]`` register at (1422, 987) um drove loads 550 um south over 2,221
um of wire; ``u_eq_store.write_data[4]`` 2,012 um for 890 um of spread;
``_077897_`` 1,227 um. The global route's repair had seen the guides, not
the detours.

rtl alone
---------

.. list-table::
   :header-rows: 1

   * - database
     - whole run
     - ``--only rtl``
   * - run s12 A0
     - fail, 3,357 s
     - all 6 items pass, 81 s
   * - run s13 A0
     - fail, 3,534 s
     - all 6 items pass, 81 s
   * - run s13 A1
     - fail, 3,281 s
     - all 6 items pass, 77 s

The same database, configuration and command give both results. In the
failing runs the check's folder holds a second reading of the RTL
(``read_slang-optimised``) that the passing runs do not, and its notes
list 111 RTL registers without a partner. The rows ``harwich_sfn:rtl`` and
``harwich_sfn_a1:rtl`` in ``signoff/pending`` now start with ``tool:``, and
``make signoff-rtl`` and ``make a1-signoff-rtl`` run the check alone.

Route ECO
---------

First try (one pass): 17 drivers got an ``sg13g2_buf_8``, the hold repair
inserted 96 buffers, 217 nets were routed again, 0 markers and 0 antenna
misses after. Sign-off stopped in every netlist check: with one name
prefix for buffers and nets, the exported netlist held ``eco_drive13370``
without a declaration. The STA of the first checks already showed 0 slew
and 0 capacitance pins, setup -0.208 ns (2 endpoints, through chains of
``buf_1`` fanout buffers) and a hold miss of -0.026 ns slow into
``u_eq_store.g_bank[1]`` ``A_DIN[1]``: its driver had been buffered, and
the hold repair in the same session still read the old long net on it.

Run s14 (two passes):

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
     - markers after
   * - ``14_eco`` (drivers)
     - 17 ``sg13g2_buf_8``, 34 nets routed again; 2 diodes
     - 8
   * - ``15_eco`` (timing)
     - setup by sizing: 15 cells up, -0.319 to -0.105 ns in the stage's
       own extraction; hold: 163 endpoints, 88 buffers; 201 nets routed
       again; 3 diodes
     - 2
   * - ``16_shorts``
     - the 2 nets of the shorts routed again alone
     - 1

s15 trial: rerouting the 48 nets within 10 um of the 2 markers ended with 6
markers; the stage keeps rerouting only the markers' own nets.

Run s14 at sign-off
-------------------

A0 (``make signoff-a0 THREADS=4 RECORD=1``, run s14's own copy of the
pending list, which still held run s12's rows): ``SIGNOFF FAIL``, 24
passed; failed rtl, slack and electrical only on their pending rows
("nothing fails under the pending row: remove the row"); open routing and
lvs.

.. list-table::
   :header-rows: 1

   * - check (sign-off)
     - run s13
     - run s14
   * - setup, slow
     - -0.478 ns, 5 endpoints
     - +0.099 ns
   * - hold
     - -0.045 ns fast (``fe_valid``)
     - +0.002 ns fast, +0.073 ns slow
   * - slew, capacitance, fanout
     - 42 slew and 13 capacitance pins (slow)
     - none
   * - routing, LVS
     - 3 Metal5 shorts, 1 LVS short
     - 1 Metal5 short (``net11805``, a hold buffer's net to
       ``u_sample_buffer.req_men[4]_reg/D``, with
       ``u_tail_canceller.result[36]`` at 592.04, 1188.18 um), 1 LVS short
   * - rtl, whole run
     - fail (3,534 s)
     - all 6 items pass (2,860 s)
   * - rtl alone
     - pass (81 s)
     - pass (73 s)
   * - DRC, antenna, IR, equivalence, clocks, gate-level simulation,
       mutants
     - pass
     - pass
   * - cell area
     - 1,089,794 um2
     - 1,091,697 um2

Own checks on run s14's final database: views written (68,782 nets
extracted at each corner), four-state pass (control outputs known four
cycles after reset), scan shift pass (983 cycles through 8 chains of
6,544 flops), floorplan check fails only the east mouth (31% against 30%;
utilization 54.7%, spares 2.35%, 112 um).

The ``make signoff-rtl`` of the chain ran without ``ALLOW_OVERFLOW=1``; the
global route stage's stamp holds that variable, so make began the global
route again and was stopped by hand before it wrote a database (its log
was restored from run s13's folder). The rtl check alone was then run by
``signoff run ... --only rtl`` directly.

Layout picture: ``s14_routed.png`` (the final stage's drawing).

A1 on run s14 (ECO, layer comparison, planted fault, ``make a1-signoff
RECORD=1``, ``make a1-signoff-rtl``): the ECO took 26 spares (1 for change
1, 25 for change 2) and touched 66 nets; the layer comparison found 0
differences through Contact and the planted Activ move was found. A1
sign-off: 26 passed; antenna and electrical failed only on their pending
rows (nothing fails under them); open rtl (3 outputs and 1,076 registers in
the whole run, 3,123 s; alone all 6 items pass, 67 s) and slack (hold
-0.001 ns fast, ``u_ingest.sb_addr[10]_reg`` to
``u_sample_buffer.req_men[4]_reg/D``, on the hold buffer net that A0's
short touches). A1 routing and LVS pass: the ECO's detailed route cleared
A0's short.
