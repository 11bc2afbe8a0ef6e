d2: the congested first pass to GDS, and its sign-off
=====================================================

d2 finishes the first pass that d1 stopped in its ninth round. It runs
``make gds THREADS=10 ALLOW_OVERFLOW=1`` at commit 013feed on d1's global
route (795 markers, run m4), with no timing or antenna repair after the
global route. The detailed route repeated d1's counts exactly and stopped at
its bound of 10 rounds; the two antenna rounds then added diodes and each
rerouted for 8 rounds.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - step
     - markers at the end
   * - rounds 0 to 10
     - 28,161, 7,565, 7,063, 1,659, 1,455, 1,403, 1,367, 1,336, 1,306, 1,278, 1,197
   * - antenna round 1 (249 nets, 382 diodes), 8 rounds
     - 2,354
   * - antenna round 2 (18 nets, 37 diodes), 8 rounds
     - 3,407

Each antenna round reopened the congested channels, so on a congested route
the diodes cost more markers than they removed. The routed database has
1,086,550 um2 of logic cells, 26,889 um2 of spares and 2,281 um2 in 419
diodes, 1,115,720 um2 in all, which fixed the outline at RTL freeze.

.. image:: d2_routed.png
   :width: 600

Sign-off
--------

``signoff run signoff/harwich_sfn.toml --only GROUP`` ran on the final
database and GDS for the timing, layout, logic and decks groups, each with
its own output folder. The function group and gatesim were not run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, equiv, crossings
     - pass
   * - rtl
     - fails one item: design.json called ``ahb_hresetn`` synchronous
   * - placement, macros, grid, power
     - pass
   * - routing
     - 556 shorts, spacing misses on Metal1 to Metal5 (Metal4 456 and Metal5
       474 short markers), all at channels B and D and the column between
   * - antenna
     - 1 net, ratio 231.8 against 200
   * - ir
     - 3.67% on VDD, 3.87% on VSS, against 3%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -3.875 ns slow; hold -1.04 ns slow, -1.13 ns typical, -1.08 ns fast
   * - clocks
     - clock slew up to 1,409 ps (89 pins over 150 ps)
   * - electrical
     - 368 slew, 176 capacitance and 6 fanout misses (mouth buffers with 32 loads)
   * - lvs
     - 12 shorts, VDD with VSS among them
   * - drc
     - had not finished when it was stopped, about two and a half hours
       after the group started; no result

The tool's own lines::

    fail setup/func/slow_1p08V_125C: -3.8754 ns (at least 0), u_corr_bank.passc_reg/Q to u_corr_bank.root_x_i[4]_reg/D; 953 of 14193 endpoints miss
    fail fanout/func/slow_1p08V_125C: 6 pins over; worst mouth_east1_25/X 32 (at most 8)
    fail drop/VDD: 3.6663 % (at most 3), 44 mV at clkbuf_3_4__f_u_ingest.skid_clk (37.2, 1262.01)
    fail sync/ahb_hresetn: the design's JSON says "sync": true, but ahb_hresetn resets registers only asynchronously

What followed
-------------

- design.json now gives ``ahb_hresetn`` as an asynchronous reset; the bench
  passes with it (design and bench groups). The rtl check has not run again.
- The global route stage runs ``repair_design`` before its setup pass, for
  the mouth buffers' fanout, slew and capacitance. Not yet run.
- The routing, slack, clocks, lvs and electrical misses come from the
  congested route without repair; the flow on the frozen outline (trial t2,
  3 global-route markers) is the next to be judged. The IR drop is not
  explained yet: the worst points are clock buffers next to the core's west
  and east edges, furthest from the nearest TopMetal1 pair.
