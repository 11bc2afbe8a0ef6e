S4: rail stacks, clock cells by region, mouth fanout; stopped in the global route stage
=======================================================================================

s4 is ``make signoff THREADS=8 ALLOW_OVERFLOW=1`` in a fresh clone with an
empty build folder. Synthesis to ``9_dplace`` ran at fe79005 (grid with the
rail stacks, mouth buffers of at most 8 loads); the stages from the clock
tree on ran at d455404 (clock cells by region, detailed route up to 20
rounds) and, after each failure below, at the commit that fixed it. Stages
whose inputs were unchanged were kept by their content stamps. The run
never got past ``12_grt``, so it has no routed database and no sign-off
figure.

What it showed
--------------

Detailed placement (``placed.png`` of the stage ``9_dplace``, written by
``flow/dplace.tcl``):

.. image:: s4_placed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock tree: cells moved into their loads' region
     - 214 (10 passes); clock loads in another band than their driver: 10 on
       5 nets (z1: 205 on 81)
   * - after the tree, slow corner (placement parasitics)
     - setup +0.033 ns, hold -0.035 ns, mean register arrival 3.277 ns
   * - mouth pass after the tree
     - 117 nets, 132 mouth buffers, none over 8 loads
   * - full global route
     - 3 markers (Metal4), 34 minutes
   * - repair_design on global-route parasitics
     - 52 slew, 64 capacitance and 1 fanout misses; 121 buffers in 90 nets,
       26 resized, none left
   * - setup repair
     - WNS +0.002 ns, no endpoint left (502 before)
   * - hold repair
     - 350 endpoints before, 48 buffers, none left
   * - antenna repair
     - 5 rounds, 303 diodes, 88 jumpers, none left

Failures
--------

- At d455404 (the repair of df03ac5): ``estimate_parasitics -global_routing``
  right after ``global_route -start_incremental`` stopped the stage with
  EST-0005, before ``repair_design`` ran. ``make signoff`` then tried the
  stage again for each of its later steps (views, scan shift, floorplan
  check), 30 minutes of full route each, until it was stopped.
- At 20da6fc (repair_design, then an incremental route, then a second
  bracket for timing): the same error at the estimate that opened the
  second bracket.
- At e348050 (the kit flow's order: each repair outside a bracket, an
  incremental route after each): every repair finished (the table above),
  and the stage stopped at the timing report's estimate after the antenna
  repair (EST-0005). Run z1 passed that same estimate with both repairs in
  one bracket.

The stage now runs both repairs in one bracket, as z1 did, and the report
after the antenna repair falls back to placement parasitics, saying so,
when the router holds no routes. A copy of the stage that reads the full
route from s4's saved database (the repair and antenna part alone, 4
threads) was run on that version. It passed: repair_design 119 buffers in 90 nets,
setup repair to +0.003 ns, hold repair to -0.021 ns with 4 endpoints
left, 3 antenna rounds, and the report's estimate on global-route
parasitics worked (slow corner: setup -0.060 ns, hold -0.046 ns, TNS
-0.318 and -0.170 ns after the antenna repair). An earlier copy of the
stage on the same database had passed the estimate that stopped s4 at
d455404 and failed after the antennas, so loading the route from a
database does not reproduce the run's state: this trial is no proof for a
run from the full route.

Later steps of make signoff
---------------------------

``four-state`` passed in each attempt; every other step needs
``final.odb``. A ``make signoff`` whose global route stage fails spends the
full route again for each later step: the next run should go to
``make gds`` first.
