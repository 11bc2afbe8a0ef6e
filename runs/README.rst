Runs
====

Each row is one run of the flow or of sign-off. Figures are from the run's
own reports at the slow corner unless the column says otherwise. A record
(``.rst``) beside this file explains each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - p1_lanes32
     - 41b083b
     - detailed placement
     - -3.074
     - -215.8
     - not run
     - 
     - 
     - 1,033,332 (global placement)
     - p1_lanes32_placement.rst
   * - p1_grt_trial
     - 41b083b
     - global route (trial, not in the flow)
     - 
     - 
     - 
     - 23,813
     - 
     - 
     - p1_lanes32_placement.rst
   * - p2_lanes24
     - 4c53e5c
     - detailed placement
     - -2.034
     - -14.28
     - not run
     - 
     - 
     - about 999,000
     - p2_p3_lanes24_placement.rst
   * - p3_scan_gates
     - 6679389
     - detailed placement
     - -0.278
     - -0.334
     - not run
     - 
     - 
     - 999,300 (54.1%)
     - p2_p3_lanes24_placement.rst
   * - r1_cts_grt
     - a0cc8a7 (p2 placement)
     - global route, overflow
     - -2.550 after the tree (scan ports), +0.04 functional
     - -30.97
     - -0.109 (fast)
     - 28,640
     - 
     - 2,725,568 with macros
     - r1_r3_clock_tree_global_route.rst
   * - r2_cts_grt
     - e3f500f (placement after p3)
     - global route, overflow
     - -0.103 after the tree
     - -0.408
     - -0.037 (fast)
     - 12,951 (two iterations)
     - 
     - 2,647,070 with macros
     - r1_r3_clock_tree_global_route.rst
   * - f1_congestion
     - 6679389
     - detailed placement, trial global route
     - -0.246
     - -0.246
     - not run
     - 4,894 (trial, 30 iterations)
     - 
     - 2,550,383 with macros (54.2%)
     - f1_congestion.rst
   * - r3_cts_grt
     - e3f500f (working-tree floorplan)
     - global route, overflow
     - +0.065 after the tree, -4.22 at global route
     - 0.000 after the tree
     - -0.005 (fast)
     - 7,228
     - 
     - 2,648,966 with macros
     - r1_r3_clock_tree_global_route.rst
   * - m1_mouths
     - 7c6c511 (working tree)
     - clock tree, trial global route of the placement
     - -1.605 after the tree
     -
     -
     - 13,509 markers (Metal5 on top), 2,399 (TopMetal1 empty)
     -
     -
     - m1_m4_mouth_buffers.rst
   * - m2_mouths
     - 7c6c511 (working tree)
     - global route, overflow
     - -0.087 after the tree
     -
     - -0.07 slow, -0.01 fast
     - 21 (trial on the placement), 840 markers after the tree
     -
     -
     - m1_m4_mouth_buffers.rst
   * - m3_mouths
     - 7c6c511
     - global route, overflow
     - -0.087 after the tree
     -
     -
     - 1,063 markers
     -
     -
     - m1_m4_mouth_buffers.rst
   * - m4_channels
     - working tree after 7c6c511
     - global route, overflow
     - +0.06 after the tree
     - 0.000 after the tree
     - 0.00 slow, +0.01 fast
     - 795 markers
     -
     - 2,659,005 with macros (78%)
     - m1_m4_mouth_buffers.rst
   * - e1_a1_trial
     - 7c6c511 (working tree)
     - A1 metal change on the placed A0 database (logic only)
     -
     -
     -
     -
     -
     -
     - e1_a1_eco_trial.rst
   * - d1_dirty_route
     - dd63f42
     - detailed route round 9 of 30, stopped
     -
     -
     -
     - 795 markers (m4 global route)
     - 1,306 after round 8
     -
     - d1_dirty_detailed_route.rst
   * - d2
     - 013feed
     - GDS (congested first pass, no repair after global route)
     - -3.875 (sign-off)
     - 
     - -1.13 (sign-off, typical)
     - 795 markers (m4's route)
     - 3,407 markers, 556 shorts
     - 1,115,720 routed
     - d2_dirty_pass_signoff.rst
   * - t1
     - draft of 0760845
     - global route
     - 
     - 
     - 
     - 7,480 markers
     - 
     - 
     - t1_t2_channel_height.rst
   * - t2
     - 0760845
     - global route (crashed in repair)
     - +0.053 (after the tree)
     - 0.0
     - -0.004 (after the tree)
     - 3 markers
     - 
     - 
     - t1_t2_channel_height.rst
   * - z1
     - b1023ce, e896c8b from global route
     - sign-off on A0 (stopped in drc)
     - -8.978 (sign-off)
     - -112.1 (sign-off)
     - -0.198 (sign-off, fast)
     - 3 markers
     - 31 markers, 9 shorts
     - 
     - z1_frozen_outline.rst
   * - z1, later steps
     - d455404 scripts on z1's databases
     - views, scan shift, four-state, floorplan check, decks; A1 ECO, layer comparison, A1 sign-off without decks
     - -8.918 (A1 sign-off)
     - -114.7 (A1 sign-off)
     - -0.074 (A1 sign-off, typical)
     - 
     - drc 11 M1.e, 2 NW.b1; lvs 2 shorts
     - 57.5% utilization (floorplan check)
     - z1_frozen_outline.rst
   * - s4
     - fe79005 to 9_dplace, d455404 to e348050 from the clock tree
     - global route repair (stopped, EST-0005)
     - +0.033 (after the tree); +0.002 (global route repair)
     - 0.0
     - -0.035 (after the tree, slow)
     - 3 markers
     - 
     - 
     - s4_grid_clock_regions.rst
   * - s5
     - 012092d
     - global route repair (stopped, GRT-0232)
     - -1.937 (global route, before repair); +0.001 (setup repair)
     - -299.1 (global route, before repair)
     - -0.192 (global route, before repair)
     - 3 markers
     - 
     - 4,104 hold buffers after the tree (29,785 um2)
     - s5_s7_hold_buffers_macro_edges.rst
   * - s6
     - 4470c83
     - GDS; every sign-off step
     - -1.171 (sign-off)
     - -108.7 (sign-off)
     - -0.183 (sign-off, slow); -0.048 (fast)
     - 1 marker
     - 13 markers (12 shorts); sign-off 2 shorts; drc clean
     - 56.9% utilization (floorplan check)
     - s5_s7_hold_buffers_macro_edges.rst
   * - s7
     - 0005fbf to 10_cts, c99bbc6 from the global route
     - GDS (sign-off not run)
     - -0.394 (global route, after repair)
     - -22.1 (global route, after repair)
     - -0.093 (global route, after repair)
     - 4 markers
     - 
     - 1,073 hold cells after the tree (dlygate4sd3_1)
     - s5_s7_hold_buffers_macro_edges.rst
   * - s8
     - 8ca10df, clean checkout, ``make signoff``
     - every sign-off step in one command
     - -1.616 (sign-off)
     - -136.1 (sign-off)
     - -0.018 (sign-off, fast); slow and typical met
     - 4 markers
     - 4 markers; sign-off 1 short; drc clean
     - 56.5% utilization (floorplan check)
     - s8_s10_clock_cells_route_eco.rst
   * - s9
     - 746a6f3 tree (flow files as 12ff589)
     - GDS; A0 and A1 sign-off
     - -2.884 (sign-off)
     - -166.0 (sign-off)
     - -0.066 (sign-off, slow)
     - 1 marker
     - 12 markers; sign-off 1 short; drc clean
     - 56.3% utilization (floorplan check)
     - s8_s10_clock_cells_route_eco.rst
   * - s10
     - 0874a5a, ``GRT_MAX_WIRE_UM=1000``, s9's databases to ``11_mouths``
     - final; sign-off timing only
     - -1.897 (sign-off timing)
     - -115 (sign-off timing)
     - -0.166 (sign-off timing, fast); -0.044 slow
     - 1 marker; full reroute after GRT-0229
     - 18 markers (final stage)
     - 685 buffers on 609 long wires; 86 slew, 17 capacitance pins
     - s8_s10_clock_cells_route_eco.rst
   * - s11
     - 1b3bc80, run s10's placement
     - stopped in the clock tree stage (script error)
     - 
     - 
     - 
     - 
     - 
     - 
     - s11_s13_fitted_wires_ties.rst
   * - s12
     - ba1f487 from global placement
     - A0 and A1 sign-off
     - -0.493 (sign-off)
     - -1.109 (sign-off)
     - -0.045 (sign-off, fast)
     - 1 marker
     - 4 markers; sign-off 4 Metal5 shorts; drc clean
     - 1,089,734; 54.6% utilization
     - s11_s13_fitted_wires_ties.rst
   * - s12 route ECO
     - ba1f487 with ``ROUTE_ECO=1`` (long-wire pass left out locally)
     - final; sign-off timing only
     - -2.471 (sign-off timing)
     - 
     - +0.022 (sign-off timing)
     - 
     - 7 markers after the ECO, 4 final
     - 147 cells added
     - s11_s13_fitted_wires_ties.rst
   * - s13
     - f3d3cf4, run s12's databases to ``11_mouths``
     - A0 and A1 sign-off (session 8)
     - -0.478 (sign-off)
     - 
     - -0.045 (sign-off, fast)
     - 
     - 3 markers; sign-off 3 Metal5 shorts; drc clean
     - 1,089,794
     - s13_s15_route_eco.rst
   * - s14 first try
     - ab0f02f, run s13's ``13_shorts.odb``, one ECO pass
     - final; sign-off stopped in its netlist checks
     - -0.208 (sign-off timing)
     - 
     - -0.026 (sign-off timing, slow)
     - 
     - 0 markers after the ECO
     - 113 cells added
     - s13_s15_route_eco.rst
   * - s14
     - a97ffc7, run s13's ``13_shorts.odb``
     - A0 and A1 sign-off, own checks
     - +0.099 (sign-off)
     - 0
     - +0.003 (sign-off, fast); A1 -0.001
     - 
     - 1 marker; sign-off 1 Metal5 short; drc clean
     - 1,091,697; 54.7% utilization
     - s13_s15_route_eco.rst
   * - s15 trial
     - run s14's ``15_eco.odb``, local shorts script (not committed)
     - post-ECO shorts stage only
     - 
     - 
     - 
     - 
     - 6 markers (2 before)
     - 
     - s13_s15_route_eco.rst
   * - s16 first tries
     - 6b336bd and 91cd3ae, run s14's build folder
     - post-ECO shorts stage with rounds in its own session
     - 
     - 
     - 
     - 
     - 1 marker kept (rounds: 1, 4; then 1, 1)
     - 
     - s16_s18_shorts_hold.rst
   * - s17 trial
     - 6b336bd (mouths held hard), run s14's build folder from ``8_mouths``
     - detailed route, stopped
     - -2.013 (global route stage)
     - 
     - -0.042 (global route stage)
     - 1 marker after the first route
     - 75 markers
     - 
     - s16_s18_shorts_hold.rst
   * - s16
     - 2b36c7a, run s14's build folder (``17_shorts`` on)
     - A0 sign-off to 1,500 s (routing, LVS, slack), own checks
     - +0.099 (sign-off)
     - 0
     - -0.004 (sign-off, fast, 1 endpoint)
     - 
     - 0 markers; sign-off routing and LVS pass
     - 
     - s16_s18_shorts_hold.rst
   * - s18
     - b4a289f, run s16's build folder (``18_hold`` on)
     - A0 and A1 sign-off, rtl alone, own checks
     - +0.099 (sign-off)
     - 0
     - +0.028 (sign-off, fast; A1 the same)
     - 
     - 0 markers; sign-off routing, LVS and DRC pass
     - 1.09171e+06 (sign-off record); 54.7% utilization
     - s16_s18_shorts_hold.rst
   * - s19h
     - f359166, run s18's build folder (``18_hold`` on)
     - ``make signoff``: A0 and A1 sign-off, rtl alone, own checks
     - +0.099 (sign-off)
     - 0
     - +0.063 (sign-off, fast; A1 the same)
     - 
     - 0 markers; sign-off routing, LVS and DRC pass
     - 1.0917e+06 (sign-off record); 54.7% utilization
     - s19_s20_clean_run_hold_finder.rst
   * - s20 trial
     - 5f2218e (mouths spread, strips over north edges), run s13's build folder from ``8_mouths``
     - detailed route, stopped after 5 iterations
     - -0.341 (global route stage's setup repair)
     - 
     - -0.005 (global route stage's hold repair)
     - 2 markers after the first route, 17 after the repairs
     - 2,953 violations after iteration 5
     - 
     - s19_s20_clean_run_hold_finder.rst
   * - s21 trial
     - 0c979a8 (mouths spread), run s20's build folder (``12_grt`` only)
     - global route stage
     - -0.477 (setup repair, when its incremental route stopped)
     - 
     - -0.071 (global route stage's hold repair)
     - 2 markers after the first route, 7 at the stage's end
     - 
     - 
     - s19_s20_clean_run_hold_finder.rst
   * - s19
     - 6024fdb, fresh clone, ``make signoff THREADS=8``
     - synthesis to GDS (2 h 43 min), A0 and A1 sign-off, own checks
     - +0.099 (sign-off)
     - 0
     - +0.028 (sign-off, fast; A1 the same)
     - 1 marker after the first route (as run s13)
     - 0 markers; A0 and A1 SIGNOFF PASS
     - 1.0917e+06 (sign-off record); 54.7% utilization
     - s19_s20_clean_run_hold_finder.rst
   * - s22 trial
     - 6c75085 (mouths spread, setup repair without buffer removal), run s21's build folder (``12_grt`` only)
     - global route stage
     - -0.156 (setup repair); -0.881 (stage's last report)
     - -39.2 (stage's last report)
     - -0.086 (hold repair); -0.192 (stage's last report)
     - 2 markers after the first route, 10 at the stage's end
     - 
     - 
     - s19_s20_clean_run_hold_finder.rst
   * - s23
     - 93297bb (flow files as f359166), run s19h's build folder, signoff 1.6d
     - ``make signoff THREADS=4``: A0 and A1 sign-off, rtl alone, own checks (68 min)
     - +0.099 (sign-off)
     - 0
     - +0.063 (sign-off, fast; A1 the same)
     - 
     - 0 markers; sign-off routing, LVS and DRC pass
     - 1.0917e+06 (sign-off record); 54.7% utilization
     - s23_s25_tool_retry_mouth_buffers.rst
   * - s24
     - 54afb0e (mouth buffers sg13g2_buf_2 after the clock tree) and 151ecda (17_shorts with nothing to do), a copy of run s19h's build folder from ``8_mouths``
     - ``make signoff THREADS=6``: A0 and A1 sign-off, rtl alone, own checks; 11 passed, 0 failed
     - +0.164 (sign-off; A1 +0.132)
     - 0
     - +0.057 (sign-off, fast; A1 the same)
     - none after the first route or at the global route stage's end
     - 0 markers; A0 and A1 SIGNOFF PASS
     - 1.08963e+06 (sign-off record); 54.6% utilization
     - s23_s25_tool_retry_mouth_buffers.rst
   * - s25 trial
     - 60bc4c3 (mouth buffers sg13g2_buf_2 in both passes), run s19h's build folder from ``8_mouths``
     - global route stage, stopped
     - -0.698 (setup repair, when its incremental route stopped)
     - 
     - -0.005 (clock tree stage)
     - congested after the first route (GRT-0115)
     - 
     - 
     - s23_s25_tool_retry_mouth_buffers.rst
   * - s26
     - fresh clone of 4da7a43, brought to 151ecda before ``17_shorts`` (the later commits touch no stage input before it); ``make gds THREADS=4``, then ``make signoff THREADS=6 RECORD=1``
     - synthesis to GDS (2 h 15 min), A0 and A1 sign-off, rtl alone, own checks; 11 passed, 0 failed
     - +0.164 (sign-off; A1 +0.132)
     - 0
     - +0.057 (sign-off, fast; A1 the same)
     - none (``ALLOW_OVERFLOW`` left at 0)
     - 0 markers; A0 and A1 SIGNOFF PASS
     - 1.08963e+06 (sign-off record, equal to run s24's)
     - s23_s25_tool_retry_mouth_buffers.rst
   * - s27
     - copy of run s26's folder brought to d14e96f, 35b2b80, then 320bc82; ``make gds THREADS=4`` (``18_hold``, final, GDS), then ``make signoff THREADS=4 RECORD=1``
     - A0, A1, C2 sign-off with four groups of 3 threads; 18 passed, 2 failed (A1 coverage build, C2 rtl); A0 and A1 OPEN on the rtl rows
     - +0.164 (A1 +0.089, C2 +0.115)
     - 0
     - +0.057 (fast; A1 and C2 the same)
     - none
     - 0 markers on A0, A1 and C2
     - 1.08961e+06 (the hand-listed delay cell gone)
     - s27_s29_release.rst
   * - s29
     - run s19h's folder with the sign-off configurations of 320bc82 (patience 3), ``signoff run`` on A0 and A1 side by side, 3 threads each
     - sign-off of run s19h's database again: A0 29 passed, A1 30 passed, rtl open on both (4,986 s, 5,057 s)
     - +0.099
     - 0
     - +0.063
     - 1 marker after the first route (run s19h)
     - 0 markers
     - 1.0917e+06
     - s27_s29_release.rst
   * - s28
     - fresh clone of d14e96f, ``make gds THREADS=4``; brought to 0d8e15c, ``make gds a1-eco c2-eco THREADS=4``; brought to c4b5aef (release 1.0), ``make signoff RELEASE=1``
     - synthesis to GDS (2 h 26 min), A1 and C2, release sign-off of A0, A1 and C2, own checks, hand-off; 20 passed, 0 failed (32 min); SIGNOFF PASS on all three under the release bars
     - +0.164 (A1 +0.089, C2 +0.115)
     - 0
     - +0.057 (fast; A1 and C2 the same)
     - none
     - 0 markers on A0, A1 and C2
     - 1.08961e+06 (record compared)
     - s27_s29_release.rst
   * - b1
     - 1a4e0e3
     - bench, coverage and mutants on A0, A1 and C2 (RTL), second bench with runs clamp, burst, race and wrap
     -
     -
     -
     -
     -
     -
     - b1_bench_mutants.rst
   * - s30
     - copy of run s28's folder with the readings in ``18_hold`` (one round) and a first change-2 rule (a pair beside the ``floor_hit`` driver); ``make gds a1-eco c2-eco THREADS=4``
     - ``18_hold``, final, GDS, change 1; change 2 failed its own check (-0.104 ns at ``spare_085_ff/D``, kit Liberty)
     - +0.027 (kit Liberty), +0.164 (sign-off's)
     - 0
     - +0.006 (kit Liberty, delivered SDC)
     - none
     - 0 markers
     - 
     - s30_s32_two_readings.rst
   * - s31
     - copy of run s28's folder brought to e56df1f, with the ECO scripts of 78897c3; ``make gds a1-eco c2-eco THREADS=4``
     - ``18_hold`` (three rounds, three delay cells), final, GDS, A1 and C2, each ECO judged in every reading
     - +0.027 (kit Liberty, A0, A1 and C2), +0.164 (sign-off's)
     - 0
     - +0.024 (kit Liberty, delivered SDC; all three)
     - none
     - 0 markers, 0 antenna violations in both ECOs
     - 
     - s30_s32_two_readings.rst
   * - s32
     - run s31's folder at 78897c3; ``make signoff RECORD=1 THREADS=4``
     - A0, A1 and C2 sign-off with four groups of 3 threads, own checks, hand-off with the read-back bar; 17 passed, 3 failed: the rtl comparison in each whole run (passes alone, 50 to 54 s); record written
     - +0.164 (sign-off, A0, A1 and C2); +0.027 (read-back, kit Liberty)
     - 0
     - +0.066 (sign-off, fast; all three); +0.024 (read-back)
     - none
     - 0 markers on A0, A1 and C2
     - 1.08966e+06 (record)
     - s30_s32_two_readings.rst
   * - s34 to s36
     - run s31's folder at 78897c3; ``signoff run`` on A0, then A1 once A0 had its rtl verdict, then C2 once A1 had, 12 threads each
     - rtl passes at 420, 445 and 522 s; SIGNOFF PASS on A0 (30 passed, 51 min), A1 (31, 55 min) and C2 (31, 57 min)
     - +0.164 (sign-off)
     - 0
     - +0.066
     - none
     - 0 markers
     - 
     - s30_s32_two_readings.rst
   * - u1
     - 67eb770 RTL, the case of the next commit
     - ``corr_bank`` alone in Icarus: ``make corr-command`` passes (14 s) and fails on seed 2's mutant 105; the four-state check on the shared runner passes and fails on an X ``fe_ready``
     - 
     - 
     - 
     - 
     - 
     - 
     - b1_bench_mutants.rst
   * - s37
     - fresh clone of f335f42, empty build; ``make signoff RELEASE=1 THREADS=4``, the machine otherwise idle
     - synthesis to GDS, A1 and C2, sign-off under the release bars, own checks, hand-off: 21 passed, 0 failed in 5 h 01 min; SIGNOFF PASS on A0 (29), A1 (30), C2 (30), lock not applicable (clone not beside the limits; passed alone on the main checkout); read-back at least 0 everywhere (setup +0.027, hold +0.024)
     - +0.164 (sign-off)
     - 0
     - +0.066
     - none
     - 0 markers
     - 1.08966e+06
     - s37_release_1_1.rst
   * - c1
     - 1e2fbed (first build), f034dc6's targets on 1e10fac's RTL (second); ``make mouths``, then ``make ci-flow ci-floorplan``, ``THREADS=4``
     - synthesis to ``8_mouths`` (117 and 128 s, stages 6 to 8 about 30 s); floorplan check on ``8_mouths.odb`` passes in 9 s and fails on five planted faults (flop off its chain, chain ending on a synchronizer's first stage, no hclk spare flops, a spare cluster removed, a cell in a halo)
     - 
     - 
     - 
     - 
     - 
     - 
     - c1_ci_floorplan.rst
   * - h3
     - 1e10fac RTL
     - probes of the bench and a small bridge bench in Verilator: response and body holds, body word 0 at 16 to 40 lanes, STATUS latency over ``hclk`` periods of 19.5 to 21 ns, ``ahb_irq`` after a STATUS write, writes around ``ahb_hresetn``
     -
     -
     -
     -
     -
     -
     - h3_interface_probes.rst
   * - v2
     - 7cbf9f1 bench, RTL and change 2 patch of 1e2fbed (before) and of 7cbf9f1 (after)
     - bench option ``+clear_twice`` on A0, A1 and C2 (RTL): two STATUS writes 1 to 8 ``hclk`` cycles apart, an event on each ``clk`` edge after the second; before, with seed 1, 45 of 72 events from the fourth edge lost on A0 and 83 of 128 on A1 and C2, after 0 on seeds 1 to 20; sign-off lock, design and bench pass on A0, design and bench on A1 and C2 (clone)
     -
     -
     -
     -
     -
     -
     - v2_clear_twice.rst
   * - u2
     - 1fabdff and 3b15fad (case), 1e2fbed's bridge as the bad input
     - unit case ``status-clear`` (Icarus, ``cdc_bridge`` alone): passes on the Gray-count clear (6,006 writes, each clear within 3 ``clk`` edges), fails on the toggle clear (3,105 errors)
     -
     -
     -
     -
     -
     -
     - u2_status_clear.rst
   * - b2
     - 3d78a9f
     - ``signoff run --only lock,design,bench,coverage,mutants`` on A0: 16 of 16 bench runs, lines 99.80%, branches 99.40%, mutants 27 of 30 and 20 of 20 in control (main bench alone 27 of 30 and 19 of 20); survivors 18, 24 and the new 30 (``slot_base`` never reset)
     -
     -
     -
     -
     -
     -
     - u2_status_clear.rst
   * - p4
     - 0f90a0b RTL (``frame_ctrl`` of 327a7b7)
     - ``scripts/prove_slot_base.py`` (SBY, ``abc pdr``, unbounded) on survivor 30, ``slot_base`` never reset: PASS for slot 0, slot 1 and both (shadow copy, exact asynchronous resets, 7 to 23 s) and for slot 0 on the whole module against a copy (128 to 283 s); FAIL on three faults of the copy without reset (whole proof: the first frame's load dropped at step 3, pass C's loads dropped or loading a wrong base at step 12, one step a ``clk`` cycle); script 3 min 42 s to 6 min 9 s over three runs
     -
     -
     -
     -
     -
     -
     - p4_slot_base.rst
   * - s39
     - fresh clone of 1eb2189 beside the limits, empty build; ``make signoff RELEASE=1 THREADS=12``
     - stopped in ``12_grt`` after 54 min: 90 overflow markers after 50 congestion iterations (Metal4 drops over the macro edges beside channels B and D)
     - -0.454 (clock tree stage)
     -
     -
     - 90
     -
     -
     - s39_route_trials.rst
   * - g1, g3, g5 to g8
     - s39's ``11_mouths.odb``, one change to ``flow/grt.tcl`` each
     - global route trials: Metal4 and Metal5 at 0.05 left 1 marker (g1), at 0 none after 13 iterations (g7); Metal3 at 0.2 200 (g3), Metal5 alone at 0 or 0.05 73 and 71 (g6, g5); g8 stopped
     -
     -
     -
     - 0 (g7)
     -
     -
     - s39_route_trials.rst
   * - t3
     - f335f42 (release 1.1), ``make grt THREADS=4``
     - reference: the clock tree stage left -0.457 ns, the first route reached no overflow after 31 of 50 iterations
     - -0.457 (clock tree stage)
     -
     -
     - 0
     -
     -
     - s39_route_trials.rst
   * - ci1, ci2
     - 1eb2189 (ci1), 7c8a8a8 (ci2); fresh clones, ``.ci/run`` with an empty ``HOME``, beside the release runs s39 and s40
     - ``ci: 8 passed, 0 failed`` in 8 min 09 s (ci1) and 10 min 07 s (ci2), with the ``status-clear`` step and the floorplan check on ``8_mouths.odb``
     -
     -
     -
     -
     -
     -
     - u2_status_clear.rst
   * - s40
     - ef71186, s39's clone moved forward (stages 1 to 11 kept); ``make signoff RELEASE=1 THREADS=12``
     - global route with no overflow, detailed route to ``17_shorts``; stopped in ``18_hold`` on a Metal2 antenna ratio of 203.61 (limit 200) at a new delay cell
     -
     -
     -
     - 0
     - 1 short before ``18_hold``, 0 after its round 1
     -
     - s40_s41_release_1_2.rst
   * - s41
     - 896e243, the same clone moved forward; ``make signoff RELEASE=1 THREADS=12`` from ``18_hold``
     - ``18_hold`` antenna repaired, A0 GDS, change 1 passed; change 2's ECO on A1 read -0.552 ns setup at the sticky FLOOR_SEEN flop and failed, so the steppings, their sign-off and the hand-off were not built
     -
     -
     -
     -
     -
     -
     - s40_s41_release_1_2.rst
   * - s42
     - 896e243, run s41's A0 database; ``make signoff-a0 RELEASE=1``, ``make signoff-rtl`` and A0's own checks
     - SIGNOFF FAIL on A0: 27 passed, port skew 0.681 ns (bar 0.5), fanout 10 (bar 8) at one buffer, record differs; DRC, LVS, rtl and own checks pass
     - +0.120 (sign-off)
     - 0
     - +0.067
     - none
     - 0 (DRC passed)
     - 1.08888e+06
     - s40_s41_release_1_2.rst
   * - ci3
     - c17e274, fresh clone, ``.ci/run`` with an empty ``HOME``, the machine otherwise idle
     - ``ci: 8 passed, 0 failed`` in 7 min 49 s
     -
     -
     -
     -
     -
     -
     - u2_status_clear.rst
