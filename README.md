# harwich_sfn

harwich_sfn is the dual-transmitter SFN separator and one-tap equalizer of a
DTMB demodulator, for IHP SG13G2 at 120 MHz. It takes PN945 frames from the
front end, estimates a 256-tap impulse response for each of the two
transmitters by correlating the header, cancels the previous body's tail and
the header's spill with two iterations, makes the body's convolution circular,
exchanges the response and the body with the chip's shared FFT engine, and
sends Y conj(H) / |H|^2 with an 8-bit CSI to the demapper. It is one flat
level with 13 SRAMs, a 120 MHz core clock and a 50 MHz AHB-Lite register
file. The base revision A0 carries spare cells. The A1 stepping adds both
late changes of the specification in metal and via masks only, and the C2
stepping adds change 2 alone.

![placed layout](doc/layout_small.png)

Release 1.2 (commit 896e243) mends the STATUS clear: every STATUS write's
clear now reaches the core by the fourth `clk` edge after its data phase,
however closely writes follow each other, where a second write used to wipe
the events that followed it. A0 is laid out anew, and the steppings are to
be rebuilt on it. It is not signed off: in its release run (s41) change 2's ECO on the new
layout misses setup by 0.552 ns, so neither stepping was built, and A0's
own sign-off (run s42) fails port skew, one fanout and the record. Release 1.1 (commit
f335f42, run s37) and release 1.0 (commit c4b5aef, run s28) are signed off
and stay buildable at their commits.

## Releases

| release | commit | run | what changed | status |
|---|---|---|---|---|
| 1.0 | c4b5aef | s28 | A0 with spare clusters, the steppings A1 (changes 1 and 2) and C2 (change 2), the hand-off with read-back | signed off: SIGNOFF PASS under the release bars on A0, A1 and C2 |
| 1.1 | f335f42 | s37 (release), s32 (record) | `18_hold` and the ECO scripts judge both cell Liberty revisions and the delivered SDC; change 2's repeaters rebuilt; the read-back fails on a negative slack; second bench; unit case `corr-command`; `make signoff` staggered | signed off; its STATUS clear wipes the events that follow a second STATUS write within the bridge's round trip (mended in 1.2) |
| 1.2 | 896e243 | s41 (release), s42 (A0) | STATUS clear as a Gray count, A0 laid out anew (the steppings not yet rebuilt on it); the global route keeps every Metal4 and Metal5 track; bench option `+clear_twice`, unit case `status-clear`; CI's floorplan check on `8_mouths` | not signed off: change 2's ECO on the new A0 misses setup by 0.552 ns at the sticky FLOOR_SEEN flop (run s41); A0 fails port skew (0.681 ns against 0.5), one fanout (10 against 8) and the record (run s42) |

Each release builds from its own commit: `git checkout COMMIT` and `make
signoff RELEASE=1` need nothing from later commits. Release 1.1's A0
layout, change 2 patch and ECO script (which tapped the toggle clear's tag
and pending registers) run at f335f42, release 1.0's at c4b5aef.

## Targets and measured results

Layout and sign-off figures are release 1.1's, from run s37 (`make
signoff RELEASE=1` from a fresh clone of f335f42) where no release 1.2
figure exists; bench figures are release 1.2's where the row names run b2. Setup and hold
are given in both readings of the cell Liberty: sign-off's (revision
0.1.3, the sign-off command's figure) and the kit's (revision 0.1.4, the
read-back of the delivered views, which is what a chip team times).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, two iterations | one frame per 75,000 cycles | 75,000 (`FIGURE frame_cycles`) | s37, bench `workload`, LANES 24 |
| equalizer latency | at most 12 cycles | 10 | s37, bench `workload` |
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 | sign-off's Liberty: A0 +0.164, A1 +0.164, C2 +0.164 ns; kit's Liberty: +0.027 ns on all three (read-back) | s37 |
| hold, fast corner with OCV | slack >= 0 | sign-off's Liberty: A0 +0.066, A1 +0.066, C2 +0.066 ns; kit's Liberty: +0.024 ns on all three (read-back, func and shift) | s37 |
| setup and hold, every mode and corner | no violation | met in func and shift at slow, typical and fast on A0, A1 and C2 (sign-off); met in func and shift at slow and fast in the read-back | s37 |
| static IR drop | 3% per rail | VDD 0.098%, VSS 0.108% on A0, A1 and C2 | s37 |
| power on the workload | (reported) | A0 57.92 mW, A1 57.92 mW, C2 57.92 mW (typical corner, `test=workload`; an estimate, from the typical corner alone and activity without glitches) | s37 |
| utilization, routed | 56% | 54.6% (floorplan check on `final.odb`) of the frozen core, sized for 55.9% from run d2's 1,115,720 um2 | s37 |
| outline | 1.4:1; die at most 3,626,600 um2 (frozen at RTL freeze) | core 2,226.72 x 1,591.38 um (1.399), die 2,246.88 x 1,614.06 um, 3,626,599 um2 | s37 |
| spare cells | 2 to 3% of cell area, within 150 um | 2.35% of cell area, every cell within 112 um of a cluster | s37, floorplan check |
| late changes | at most 30 spare gates each, metal and via masks only | change 1: 1 gate, change 2: 27 gates; every layer through Contact equal in A1 and C2, Metal1 to Metal5 and Via1 to Via4 differ, planted faults found | s37 |
| scan | full scan, 8 chains, domains apart | 6,544 flops, 7 x 918 or 919 on clk, 112 on hclk; every chain shifts in the routed netlist (983 cycles) | s37, `make signoff-scan` |
| DRC, LVS, antennas, routing | clean | clean on A0, A1 and C2 | s37 |
| global route | no overflow | none after the first route and at the stage's end | s37 |
| cell count | about 32,000 (first estimate); the planned size is corrected to about 57,000 at LANES 24, and the size check holds the netlist to 1.5 times the locked 64,000 | 56,983 after synthesis (53,568 without buffers and ties); the correlator lanes (22,498) and the equalizer (18,883) are larger than first estimated, and 24 lanes is the fewest that hold 75,000 cycles a frame | s39's synthesis (the netlist of s39 to s41), `scripts/count_cells.py` |
| mutants caught (sign-off bars) | 26 of 30, and 14 of 20 in control logic | A0 27 of 30 and 20 of 20 (the main bench alone 27 of 30 and 19 of 20, which is what a release counts); A1 and C2 not yet drawn on release 1.2's RTL (release 1.1: 28 of 30 and 20 of 20, run b1) | b2 |
| bench coverage (sign-off bar) | 90% of lines and branches | A0 99.80% of lines, 99.40% of branches (the main bench alone 99.4% and 97.3%) | b2 |

The bench figures come from RTL simulation with the kit's SRAM models.
Power is the sign-off command's figure at the typical corner on the
workload's activity.

## Release 1.2

What changed:

- `rtl/cdc_bridge.sv`: every STATUS write, and the first `hclk` edge after
  `ahb_hresetn`, steps a four-bit Gray count that the core synchronizes bit
  by bit, so no clear waits for another. Each snapshot carries the count
  that the core has applied, and HOLD and SOF_LOST (FLOOR_SEEN in A1 and
  C2) read as zero from the write until a snapshot with the current count
  arrives. The interface gives the bound: the core takes the clear by the
  fourth rising `clk` edge after the data phase and keeps every event from
  that edge on. Change 2's patch masks FLOOR_SEEN the same way, and its ECO
  script taps `clear_wait_reg` through one spare inverter.
- Bench option `+clear_twice` (with `floor` on A0 and `floor_seen` on A1
  and C2, since the main bench holds twelve runs): two STATUS writes one to
  eight `hclk` cycles apart, then an event on each `clk` edge after the
  second; every event from the fourth edge on must read set and raise
  `ahb_irq`. It lost 45 of 72 events on A0 and 83 of 128 on A1 and C2 with
  release 1.1's bridge, and none with the new one (run v2).
- Unit case `make status-clear` (Icarus, `cdc_bridge` alone, directed and
  20,000 random steps with both resets): every clear within four `clk`
  edges, and STATUS never shows a bit that a write has cleared. It fails
  on release 1.1's bridge with 3,105 errors (run u2).
- The global route keeps every Metal4 and Metal5 track, in its own stage
  and in every incremental route after it. With 85% the first route of the
  new netlist ended with 90 overflow markers (run s39, trials g1 to g8 in
  `runs/s39_route_trials.rst`).
- `18_hold` repairs antennas after each round's detailed route and fails on
  any that remain (run s40).
- CI's floorplan check judges `8_mouths.odb`, so CI holds the scan chains,
  the spares and the cells in keep-outs (run c1).
- The interface description and the specification restate the FFT hold
  figures on one count and add the rules and bounds that were missing (run
  h3); `scripts/schedule.py` gives the cycle at which body word 0 is sent.

The release run is one `make signoff RELEASE=1 THREADS=12` in a clone
beside the locked limits, started from an empty build folder at 1eb2189
(run s39) and moved forward with `git merge --ff-only` after each fix, so
that make rebuilt only the stages whose inputs changed. Run s39 stopped at
the global route (90 overflow markers), run s40 at ef71186 started at
`12_grt` and was stopped in `18_hold`, whose new delay cell broke an
antenna rule that no later stage repairs, and run s41 at 896e243 started at
`18_hold` (`runs/s40_s41_release_1_2.rst`).

Open and noticed:

- Release 1.2 is not signed off. Change 2's ECO script on the new A0
  leaves -0.552 ns of setup at the sticky FLOOR_SEEN flop, which it places
  by the bridge at the bottom of the die, 2 mm of spare inverters from the
  equalizer's `floor_hit_take` (run s41). The script fails on a negative
  slack, so A1 and C2 were not built, signed off or handed off. The
  targets table gives release 1.1's layout figures (run s37) where no
  release 1.2 figure exists.
- A0's sign-off on the new layout (run s42) ends SIGNOFF FAIL with 27
  checks passed: port skew on `clk` is 0.681 ns at the slow corner against
  0.5 (seven capture registers of `u_fft_link`), `_091775_` drives ten
  loads against a fanout limit of 8, and the record (`runs/signoff.csv`)
  still holds release 1.1's figures. DRC, LVS, the rtl comparison, IR
  (0.149%), setup (+0.120 ns) and hold (+0.067 ns) in sign-off's reading
  pass. These misses and change 2's stand in `signoff/pending`.
- Mutants: on A0's new draw (run b2) 18, 24 and 30 survive, 27 of 30 and
  19 of 20 in control by the main bench, above the bars. 30, the
  never-reset `slot_base`, is proved equivalent by
  `scripts/prove_slot_base.py` outside the sign-off (run p4), as
  `term_first` is by `scripts/prove_term_first.py`; the EQ store's read
  grant (18) and `rprime`'s load (24) stand with their arguments (run b1).
  Seed 2's `tx2_neg` load condition is caught only by the unit case `make
  corr-command` (run u1).
- The unit cases and the bench model no metastability: the clear came on
  the third `clk` edge at most in them, and the fourth is the design's
  bound with a late first stage.
- The floorplan check judges spares from `6_spares` on, but on `6_spares`
  and `7_stitch` cells still lie over the SRAMs before legalization and fail
  the 150 um reach; CI and `make signoff` judge `8_mouths` and `final.odb`
  only.
- `make signoff` must have the machine to itself: with other jobs beside
  it, the rtl comparison failed in every configuration (run s27).
- The flow's repair stages before `18_hold` (`14_eco`, `15_eco`) repair in
  the kit's reading alone; `18_hold` and the ECO scripts judge both.
- Not checked by the sign-off: the density rules and the kit's extra DRC
  rules (the command leaves them out at this size), metal fill (the GDS has
  none, so the chip's fill must cover the block), the inside of the SRAMs,
  current density, glitch power, and capture with `scan_mode` at 1 and
  `scan_en` at 0 as a timing mode.
- The cell count is about 1.8 times the first estimate. The planned size
  is corrected in the specification; nothing is cut or padded.

## Release 1.1

Release 1.1 (commit f335f42) kept release 1.0's RTL and layout to
`17_shorts` and closed the design in both readings of the cell Liberty:
`flow/readings.py` times every routed database in the kit's Liberty and
sign-off's, `18_hold` and the ECO scripts fail on a negative slack in
either, and the hand-off's read-back fails on one. It added the second
bench and the unit case `corr-command`. Its release run s37 ended
`signoff: 21 passed, 0 failed` with SIGNOFF PASS on A0, A1 and C2, setup
+0.164 ns and hold +0.066 ns in sign-off's reading and +0.027 ns and
+0.024 ns in the kit's (`runs/s37_release_1_1.rst`). The lock check did not
apply there, since the clone was not beside the locked limits.

## Release 1.0

Release 1.0 (commit c4b5aef) is the first signed-off design: its release
run s28 ended `signoff: 20 passed, 0 failed` with SIGNOFF PASS on A0, A1
and C2 (`runs/s27_s29_release.rst`). Its read-back with the kit's cell
Liberty read setup -0.137 ns on A1 and -0.111 ns on C2, which release 1.1
closed.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make, Python 3 with numpy and pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs what is missing from the
package registries.

## Test command

    make ci

This runs the model tests, the four-state check, the `corr_bank` command
case, the `cdc_bridge` status clear case, `signoff run
signoff/harwich_sfn.toml --only lock,design,bench,coverage,mutants`, the
flow through `8_mouths`, `signoff run --early` on the globally placed
database (`5_gplace.odb`) and the floorplan check on `8_mouths.odb`, and
ends with `ci: N passed, N failed`.

`8_mouths` is the first stage with spares, scan chains and legal cells, so
the floorplan check judges every rule that it holds there: the outline, the
placed utilization, the macros, rows and cells outside the keep-outs, the
channel mouths, the pins, the flow's routing-layer settings and the power
grid's layers, the spares (share, reach of 150 um, ties, clocks, hclk
flops) and the eight scan chains. That database has no signal routing, so
the routed layers, the routed utilization and the cells that repair and the
clock tree add are judged only by `make signoff-floorplan` on `final.odb`,
an own check of `make signoff`. The three stages after global placement
add about 30 s to CI (run c1).

## Make targets

| target | does |
|---|---|
| `make gds` | the flow from synthesis to the A0 GDS, one database a stage in `build/harwich_sfn` |
| `make a1-eco`, `make c2-eco` | the steppings' ECO scripts on the routed A0 database, with their GDS |
| `make signoff` | the whole sign-off: the GDS and both ECOs first, then four groups (the command on A0 with its rtl check alone; the own checks and the hand-off; A1; C2), each step's output in `build/signoff/steps`. By default A1 starts once A0 has its rtl verdict, C2 once A1 has, and the own checks once C2 has, with all but three cores each; `SIGNOFF_SCHEDULE=side-by-side` starts them together with a quarter of the cores each, as runs s27 to s32 did |
| `make signoff RELEASE=1` | the same under the release bars (`--release` on every configuration: nothing open, the record compared) |
| `make handoff` | the hand-off of A0, A1 and C2 in `build/handoff`, every view read back (a negative setup or hold slack with the kit's cell Liberty fails it), with the mask-layer differences and `SHA256SUMS` |
| `make views` | A0's views (LEF, netlists, SPEF, SDC, Liberty per mode and corner) |
| `make spare-scoap` | SCOAP figures of the spare pins (A0's spare flops, the spares that A1 and C2 use) |
| `make cells` | cells per unit of the synthesized netlist |
| `make scan-shift`, `make signoff-scan` | a shift through every chain of the stitched or the routed netlist |

Make variables: `LANES`, `THREADS` (the flow's, 4 by default; runs repeat
exactly at a fixed count), `SIGNOFF_JOBS` (each group's threads in `make
signoff`), `SIGNOFF_SCHEDULE`, `ALLOW_OVERFLOW` (1 lets a congested global route go on, for a
first pass), `ROUTE_ECO` (1, the default, puts the route ECO stages before
the final stage), `GRT_MAX_WIRE_UM`, `HOLD_MARGIN`, `HOLD_SETUP_FLOOR` and `HOLD_ROUNDS`
(`18_hold` delays endpoints below the first, 0.02 ns, in any reading whose
slow-corner setup slack stays above the second, in up to the third's
rounds), `RECORD` (1 writes the main figures to
`runs/signoff.csv`, which is then committed) and `RELEASE`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact Python reference model |
| `tests/` | model and script tests, own-check benches, `cases/` (vectors generated by `scripts/gen_cases.py` and `scripts/gen_cases_a1.py`) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis and OpenROAD stages, floorplan check, views and hand-off, SCOAP rules |
| `signoff/` | sign-off configurations (A0, A1, C2), locked limits, pending list |
| `eco/` | the late changes: one RTL patch, bench patch and ECO script each, layer comparisons, make targets |
| `doc/` | specification, interface, review table, implementation notes, revision A1, integration notes |
| `runs/` | run table and records |
