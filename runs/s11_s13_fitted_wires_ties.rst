S11 to S13: fitted wire values, shared ties, far registers, shorts stage
=======================================================================

- s11: run s10's placement with the routing-stage changes of 1b3bc80;
  stopped in the clock tree stage (``clock_cells`` called before it was
  defined) and not restarted; its build folder was reused for nothing.
- s12: the flow of ba1f487 from global placement (synthesis to the power
  grid kept from run s10, same inputs), ``make gds THREADS=8
  ALLOW_OVERFLOW=1``; the clock tree ran twice more after two script errors
  (232a953). A0 sign-off (``make signoff-a0 THREADS=4 RECORD=1``) and the A1
  chain (ECO, layer comparison, planted fault, A1 sign-off) ran side by side
  in two copies of the build folder.
- s12 route ECO trial: ``ROUTE_ECO=1`` on run s12's ``13_shorts.odb`` with
  the long-wire pass left out (a local edit, not committed), then
  ``signoff --only timing``.
- s13: run s12's databases up to ``11_mouths`` with the second electrical
  repair in the global route stage (f3d3cf4). It reached the GDS; its
  sign-off was started and is not recorded here.

Diagnosis
---------

Run s10's worst setup path (-1.897 ns) went through two ``sg13g2_buf_1``
fanout buffers, each driving eight loads on 0.30 pF (1.36 and 1.57 ns). The
global route's estimate of those nets was 0.107 and 0.139 pF, the
placement estimate 0.095 and 0.091 pF. Their routed wire was 985 and 1,228
um, 755 and 884 um of it on Metal5. A least-squares fit of sign-off's
typical extraction against routed length per layer and cuts per via layer
(``scripts/fit_layer_rc.py``, 26,665 nets) gave:

.. list-table::
   :header-rows: 1

   * - layer
     - fitted C (fF/um)
     - kit C (fF/um)
     - fitted R (ohm/um)
     - kit R (ohm/um)
   * - Metal2
     - 0.161
     - 0.169
     - 0.437
     - 2.535
   * - Metal3
     - 0.178
     - 0.183
     - 0.441
     - 1.543
   * - Metal4
     - 0.183
     - 0.166
     - 0.436
     - 0.631
   * - Metal5
     - 0.186
     - 0.086
     - 0.439
     - 0.684
   * - each cut, Via1 to Via4
     -
     -
     - 20.1 ohm
     - 2 ohm

With the fitted values, run s10's global-route database read -1.816 ns
(sign-off -1.897); the stage had read -0.43 ns.

Run s10 also held 5,570 ``tiehi`` and 2,210 ``tielo`` cells (5% of the cell
area), one per tied pin, and its routed utilization was over 56%.

Results
-------

Global route of run s12: 1 overflow marker after the first route; the
electrical repair found 155 slew and 166 capacitance misses (284 buffers),
the setup repair started at -2.234 ns (557 endpoints) and ended at -0.147
ns (3 endpoints); 259 hold buffers. After the antenna repair the stage read
-0.898 ns. Detailed route: 4 markers, and the shorts stage left 4. The
final stage read -0.226 ns and hold -0.028 ns (nominal extraction).

.. list-table::
   :header-rows: 1

   * - check (sign-off)
     - run s9
     - run s12
   * - setup, slow
     - -2.884 ns, 364 endpoints, 166 ns
     - -0.493 ns, 4 endpoints, 1.109 ns (``u_ingest.locked_reg`` to
       ``u_tail_canceller.sb_req_reg``)
   * - hold
     - -0.066 ns slow (SB4 ``A_DIN[9]``)
     - -0.045 ns fast (``fe_valid`` to ``u_ingest.capture_valid_reg``)
   * - slew, capacitance (slow)
     - 198, 86 pins
     - 43, 14 pins (request registers of the sample buffer driving the
       mouth buffers of three channels over 3 mm)
   * - clock slew
     - 371.61 ps typical, 6 pins
     - pass (36 far-register buffers)
   * - routing, LVS
     - 1 Metal5 short, 1 LVS short
     - 4 Metal5 shorts at SB4's north edge, 1 LVS short
   * - rtl
     - pass
     - fail: ``ahb_hrdata[22]``, ``[27]``, ``[30]`` and 1,076 registers
       (the run s6 signature; cause not found)
   * - DRC, antenna, IR
     - pass
     - pass
   * - cell area
     - 1,122,020 um2
     - 1,089,734 um2 (1,335 ``tiehi``, 658 ``tielo``)
   * - utilization (floorplan check)
     - 56.3%
     - 54.6%; the east mouth at y 687.52 um 32% filled against 30%

A0: ``SIGNOFF FAIL``, 24 passed; failed: rtl; open: routing, lvs, slack,
electrical. A1 on run s12: the ECO, layer comparison and planted fault
passed; A1 sign-off 26 passed, failed rtl and antenna (``_045553_`` on
Metal3 at ``_095970_/A``, ratio 210.81 against 200), open slack and
electrical as A0.

Route ECO trial on run s12: 62 buffers and 85 hold buffers, 370 nets
rerouted, 7 markers after the ECO's route and 4 after the final stage's;
sign-off timing: hold met (+0.022 ns), but setup -2.471 ns, 11 slew and 10
capacitance pins. The rerouted nets took longer paths than their first
routes; the stage stays off.

The request registers' nets: the setup repair removed buffers (6 in run
s12) after the electrical repair, and nothing repaired them again. Run s13
runs the electrical repair again ahead of the hold repair; at its global
route that found 8 slew and 9 capacitance misses and inserted 11 buffers.

Layout picture: ``s12_routed.png`` (the final stage's drawing).
