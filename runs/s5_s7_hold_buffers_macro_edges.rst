S5 to S7: hold buffers, gated branches, macro edges
===================================================

Three runs of ``make gds THREADS=8 ALLOW_OVERFLOW=1``, each in a fresh clone.

- s5 at 012092d (session 4's flow): stopped in the global route stage.
- s6 at 4470c83: rows 2.5 um off the macros' north and south edges, and a
  Metal1 obstruction round each macro (the decks' findings on run z1).
- s7 at 0005fbf: s6's databases up to ``9_dplace`` (same inputs, kept by
  their content stamps), then the clock tree stage with balanced gated
  branches and delay cells for hold, and the global route fallback below.

Hold buffers after the tree (s5)
--------------------------------

The tree stage's hold repair put in 4,104 ``sg13g2_buf_1`` (29,785 um2, 1.5%
of the free core area, about the amount by which run z1 missed the 56%
utilization)::

    [INFO RSZ-0046] Found 1288 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.797 | -88.122 | u_sample_buffer.u_sb4.dout[17]_reg/SCD
    [INFO RSZ-0032] Inserted 4104 hold buffers.

A probe on s5's ``10_cts`` database (fast corner, placement parasitics)
grouped the 6,454 ``clk`` registers by the clock gate above them. The tree
builder balances the gated branches only coarsely, and the relocation of
clock cells into their loads' region (run s4) comes after its balancing:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean arrival, fast (ns)
   * - ``u_sample_buffer.u_read_gate``
     - 48
     - 1.349
   * - ``u_ir_store`` gates, ``u_equalizer.g_fifo`` gates
     - 32 to 64 each
     - 1.47 to 1.50
   * - ``u_corr_bank.g_group[0].u_lane_gate``
     - 480
     - 1.484
   * - ungated
     - 1,918
     - 1.610 (1.384 to 2.396)
   * - ``u_corr_bank.g_group[1].u_lane_gate``
     - 480
     - 1.764
   * - ``u_sample_buffer.u_req_gate``
     - 60
     - 1.807

A path from ``u_ir_store.fl_rdata_tx2[5]_reg`` (clock 1.523 ns) into
``u_fft_link.rprime[27]_reg/SCD`` (2.124 ns) took 11 hold buffers. The
placement stages had barred the delay cells with the latches
(``sg13g2_dl*``), so each buffer gave about 50 ps.

Fix (7075238): after the tree, every gated branch more than 0.05 ns ahead of
the registers' mean at the fast corner gets a buffer ahead of its gate, one a
round, and hold repair may use ``sg13g2_dlygate4sd*``. The tree stage run
alone on s5's placement (4 threads):

.. list-table::
   :header-rows: 1

   * - tree stage
     - s5
     - trial on s5's placement
   * - buffers ahead of gates
     - 0
     - 27 (7 rounds)
   * - hold endpoints before repair
     - 1,288
     - 1,273
   * - hold cells, area
     - 4,104 buf_1, 29,785 um2
     - 1,212 dlygate4sd3_1, 19,791 um2
   * - setup after the stage, slow
     - +0.033 ns
     - -0.029 ns
   * - design area (macros included)
     - 2,674,076 um2
     - 2,664,312 um2

The late branches (``g_group[1]``, ``u_req_gate``, ``u_tail_canceller``)
were left late: nothing speeds a branch up here.

Global route stage (s5)
-----------------------

The full route left 3 markers (``0 / 1 / 3``), setup -1.937 ns and hold
-0.192 ns on global-route parasitics. The repairs inside the incremental
route passed (setup +0.001 ns, 499 endpoints before), and the incremental
route's end then stopped the stage although ``-allow_congestion`` was
given::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: grt.tcl, 94 GRT-0232

The one marker left was a vertical overflow inside EQ1's pin row (x 1497.6
to 1504.8 um, y 691.2 to 698.4 um) on a net that the repair made. s6 passed
the same step with its own one marker (``u_sample_buffer.bank_dout[107]``,
routed from channel B over SB2 and down at x 248 um, where no vertical
track exists). The stage now catches the stop and routes the repaired
placement again in full (7075238).

Macro edges (s6)
----------------

Run z1's decks found 11 M1.e and 2 NW.b1 at macro edges:

- M1.e: the SRAMs' layout has a 2 um Metal1 bar along the edge, and their
  abstract one Metal1 obstruction over the whole macro, which the router
  spaces at 0.18 um. Wires ran 0.20 um above the bar for up to 156 um (0.22
  um needed). A 0.3 um Metal1 obstruction round each macro keeps them 0.48
  um off.
- NW.b1: the SRAMs' N-well reaches 0.225 um past their edge, and a cell's
  0.39 um past its row's VDD side. An R0 row 2.18 um under IR0 and IR3 left
  1.565 um of P-well (1.8 um needed). Rows now stop 2.5 um short of a
  macro's north and south edges.

Run s6: routed, every sign-off step run
---------------------------------------

s6 went through the global route stage (1 marker before the repairs, 258
diodes, no antenna left), the detailed route (13 markers: 12 shorts and 1
spacing) and the final stage. Its global route log was overwritten by a
sign-off step that was started without ``ALLOW_OVERFLOW=1``: that step's
make saw another setting in the stage's stamp and started the stage again,
and it was stopped by hand. The stage's timing report went with it.

.. image:: s6_routed.png
   :width: 600

The sign-off steps were run as their make targets (and the sign-off
command with ``--record``), side by side in the s6 clone: the command on A0;
``views``, ``four-state``, ``signoff-scan`` and ``signoff-floorplan``; and
``a1-eco``, ``a1-xor``, ``a1-xor-fault`` and ``a1-signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - z1
     - s6
   * - setup, slow (sign-off)
     - -8.978 ns
     - -1.171 ns, 305 endpoints
   * - hold (sign-off)
     - -0.198 ns fast
     - -0.183 ns slow (SB4 A_DIN[9]), -0.048 ns fast
   * - slew / capacitance misses, slow
     - 260 / 131
     - 191 / 99
   * - clock slew, typical
     - 972 ps, 41 pins
     - 461.68 ps, 11 pins
   * - static IR drop, VDD / VSS
     - 5.87% / 5.29%
     - 0.10% / 0.12% (pass)
   * - routing shorts (sign-off)
     - 9
     - 2 (Metal5, SB4's north edge)
   * - LVS
     - 2 shorts
     - 2 shorts
   * - utilization, routed (floorplan check)
     - 57.5%
     - 56.9%
   * - spares
     - 
     - 2.37% of cell area, every cell within 108 um of each kind

The rtl check now passes (A0 and A1's corrected reset entries), as does
IR, so their pending rows went. Views (LEF, netlists, SPEF and Liberty for
3 corners and 2 modes), four-state, the scan shift through the routed
netlist (985 shift cycles at 40 ns, all 8 chains) passed; the floorplan
check failed on utilization alone.

A1 on s6: the ECO took 1 + 13 spares and 43 nets with no route marker; the
layer comparison found no difference through Contact, and its planted fault
was seen (3 Activ differences). A1's sign-off has routing clean (the ECO's
detailed route also cleared A0's two shorts) and one antenna miss on a net
that the ECO rerouted (``u_equalizer.floor_hit``, ratio 232.75 against 200).
A trial of ``repair_antennas -jumper_only`` inside the ECO on z1's database
found its one violation in each of 3 rounds, fixed none, and the detailed
route after it left 3: the trial was not kept.

Both decks ran to the end on s6: A0's drc passed with no marker (8,069 s at
6 cores beside other jobs), A1's as well (7,931 s); the M1.e and NW.b1 of z1
are gone. A1's LVS and IR passed. A1's rtl check failed: 3 of 105 outputs
(``ahb_hrdata[22]``, ``[27]``, ``[30]``) and 1,076 register next states differ
from A1's RTL, which is not yet diagnosed. The record check wrote
runs/signoff.csv for A0; A1 was not run with ``--record``.

Run s7 reached a GDS (``runs/s7_routed.png``, drawn by the final stage).
Its global route stage passed the repairs with ``-allow_congestion`` on the
incremental route (setup -0.394 ns, hold -0.093 ns after the repair and 5
antenna rounds, on global-route parasitics); sign-off was not run on it.
