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

Release 1.1 (commit f335f42, run s37) is signed off. It closes the
same design in the kit's current cell Liberty as well as in sign-off's:
the flow, the ECO scripts and the hand-off read-back judge every result in
both readings, a second bench and a unit case catch more of the mutants,
and the read-back of every revision reads at least 0 ns with the kit's
Liberty. Its release run, one `make signoff RELEASE=1 THREADS=4` from a
fresh clone of f335f42 with an empty build folder and the machine to
itself, ended `signoff: 21 passed, 0 failed` after 5 h 01 min, with
SIGNOFF PASS under the release bars on A0, A1 and C2. Release 1.0
(commit c4b5aef, run s28) stays buildable as it was.

## Releases

| release | commit | run | what changed | status |
|---|---|---|---|---|
| 1.0 | c4b5aef | s28 | A0 with spare clusters, the steppings A1 (changes 1 and 2) and C2 (change 2), the hand-off with read-back | signed off: SIGNOFF PASS under the release bars on A0, A1 and C2 |
| 1.1 | f335f42 | s37 (release), s32 (record) | `18_hold` and the ECO scripts judge both cell Liberty revisions and the delivered SDC; change 2's repeaters rebuilt; the read-back fails on a negative slack; second bench (runs `clamp`, `burst`, `race`, `wrap`); unit case `corr-command`; `make signoff` staggered | signed off: SIGNOFF PASS under the release bars on A0, A1 and C2, read-back at least 0 on every revision, mode and corner |

Release 1.0's commit builds as it did: `git checkout c4b5aef` and `make
signoff RELEASE=1` need nothing from later commits.

## Targets and measured results

Figures are from run s37 (`make signoff RELEASE=1` from a fresh clone of
f335f42, the release run of release 1.1) unless the row names another
run; they equal those of run s32 (`make signoff RECORD=1` at 78897c3, the
record). Setup and hold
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
| cell count | about 32,000 (first estimate); the planned size is corrected to about 57,000 at LANES 24, and the size check holds the netlist to 1.5 times the locked 64,000 | 56,946 after synthesis (53,520 counted by the size check, buffers and ties aside); the correlator lanes (22,498) and the equalizer (18,883) are larger than first estimated, and 24 lanes is the fewest that hold 75,000 cycles a frame | s32, `make cells` (synthesis count also in s37) |
| mutants caught (sign-off bars) | 26 of 30, and 14 of 20 in control logic | A0 27 of 30 and 20 of 20, A1 and C2 28 of 30 and 20 of 20 (second bench included; the main bench alone 19 of 20 in control, which is what a release counts); seed 2 on A0 29 of 30 and 19 of 20 (run b1) | b1, s32 (the same figures) |
| bench coverage (sign-off bar) | 90% of lines and branches | A0 99.80% of lines, 99.39% of branches; A1 and C2 99.80% and 99.40% (the main bench alone 99.41% and 97.26%) | b1, s32 (the same figures) |

The bench figures come from RTL simulation with the kit's SRAM models.
Power is the sign-off command's figure at the typical corner on the
workload's activity.

## Release 1.1

Release 1.1 keeps the RTL, the constraints, the outline and every stage
of A0 up to `17_shorts` (md5-equal to release 1.0's). What changed:

- `flow/readings.py` times a routed database in every reading, each in an
  openroad session of its own (`flow/reading.tcl`): slow and fast, func
  and shift, the kit's cell Liberty and sign-off's, and at the fast corner
  the SDC from the constraints and as the hand-off delivers it.
- `18_hold` puts delay cells on every endpoint below 0.02 ns in any
  reading, in up to three rounds, and fails when its result reads below 0.
  On A0 it adds three cells: two before the head of scan chain 6 and one
  before `u_fft_link.capture_data[13]_reg/D`.
- The ECO scripts time the drivers that they tap and their own result in
  every reading and fail on a negative slack or an antenna violation.
  A tapped driver with less than 0.5 ns of setup slack gets its first
  inverter beside it, and long connections run through the least-cost
  chain of single spare inverters with hops of at most 250 um. Change 2
  takes 27 spares (25 in release 1.0).
- `make handoff` fails when its read-back, with the kit's Liberty, finds a
  negative setup or hold slack, and prints each revision's worst slacks.
- The second bench (`[[extra_bench]]`, runs `clamp`, `burst`, `race` and
  `wrap`) kills five survivors of the mutant draws and reaches the clamps,
  the buffer wrap and the scan arm of the reset synchronizer (run b1).
  The sign-off command counts it for coverage and mutants in ordinary
  runs, but not at a release, where the figures stay the main bench's
  (27 of 30 and 19 of 20).

The causes of release 1.0's misses are in the implementation notes ("Two
Liberty readings") and the revision A1 notes; the runs are in
`runs/s30_s32_two_readings.rst`.

The release run s37 (`runs/s37_release_1_1.rst`) took 5 h 01 min: A0's
GDS after 3 h 11 min, both steppings after 4 h 01 min, and the sign-off of
A0, A1 and C2 in the staggered order, the own checks and the hand-off in
the last hour. The rtl comparison passed in all three whole runs (522, 641
and 555 s). In sign-off's reading setup is +0.164 ns and hold +0.066 ns
on A0, A1 and C2; in the read-back with the kit's Liberty setup is +0.027
ns and hold +0.024 ns on all three. The clone did not sit beside the
locked limits, so the lock check was not applicable in that run (A0 29
checks, A1 and C2 30); run right after on the main checkout at the same
sign-off files, `signoff run --only lock` passed on all three.

Before it, the rtl comparison had failed in the side-by-side whole runs of
run s32 and passed when the configurations were run by hand one after
another (runs s34 to s36, SIGNOFF PASS on A0, A1 and C2); `make signoff`
runs that staggered schedule (`SIGNOFF_SCHEDULE=staggered`), and run s37
is its first run as one invocation.

Open and noticed:

- The sign-off command's rtl comparison failed in every whole run of run
  s32 (four groups side by side) and passed alone on the same databases
  (50 to 54 s). In every failing whole run it ended just after a late
  gate-level simulation. In the staggered schedule it passed in runs s34
  to s36 and s37, so nothing stands in `signoff/pending`; the side-by-side
  schedule is kept only as an option.
- A release run must be cloned beside the locked limits for the lock
  check to apply; run s37's was not (see above).
- `make signoff` must have the machine to itself: with other jobs beside
  it, the rtl comparison failed in every configuration (run s27).
- A0's setup margin in the kit's reading is +0.027 ns (+0.164 ns in
  sign-off's). The flow's repair stages before `18_hold` (`14_eco`,
  `15_eco`) still repair in the kit's reading alone, both corners in one
  session, with the SDC read ahead of the extraction. The kit's revision
  was the worse reading in every probe, and `18_hold` judges their result.
- Not checked by the sign-off: the density rules and the kit's extra DRC
  rules (the command leaves them out at this size), metal fill (the GDS has
  none, so the chip's fill must cover the block), the inside of the SRAMs,
  current density, glitch power, and capture with `scan_mode` at 1 and
  `scan_en` at 0 as a timing mode.
- The cell count is about 1.8 times the first estimate. The planned size
  is corrected in the specification; nothing is cut or padded.
- Mutants: three of the standard draw survive on A0 and two on A1 and C2,
  above the bars (run b1). The never-reset `term_first` is proved
  equivalent by `scripts/prove_term_first.py`, outside the sign-off; the
  EQ store's read grant and `rprime`'s load stand with their arguments,
  as does seed 2's `ahead == 0` test of `pos_written`. Seed 2's `tx2_neg`
  load condition survives the block's benches (no case at the ports can
  reach it) and is caught by the unit case `make corr-command`, which runs
  `corr_bank` alone and is a CI step and an own check of `make signoff`
  (run u1). See `runs/b1_bench_mutants.rst`.

## Release 1.0

Release 1.0 is the design, flow and sign-off of commit c4b5aef. Its
`make signoff RELEASE=1` (run s28) ended `signoff: 20 passed, 0 failed`
with SIGNOFF PASS under the release bars on A0 (30 checks), A1 (31) and C2
(31), and every own check passed. Its figures in sign-off's reading: setup
+0.164 ns (A0), +0.089 ns (A1), +0.115 ns (C2); hold +0.057 ns on all
three; static IR drop VDD 0.098%, VSS 0.108%; power 57.92 mW (an
estimate); utilization 54.6%; spares 2.35% of cell area within 112 um;
change 1 one spare, change 2 25. Its own read-back with the kit's cell
Liberty read setup +0.027 ns (A0), -0.137 ns (A1) and -0.111 ns (C2), and
hold -0.003 ns (A0) and -0.005 ns (A1, C2) in shift at the fast corner.
Release 1.1 closes those.

How run s28 was made: the folder was a fresh clone of d14e96f with an
empty build, where `make gds THREADS=4` built synthesis to GDS (2 h 26
min). It was then moved forward with `git merge --ff-only` to 0d8e15c,
where `make gds a1-eco c2-eco THREADS=4` reran the stages whose flow files
had changed and built both steppings, and then to c4b5aef, where `make
signoff RELEASE=1` found every stage current and ran the sign-off in 32
minutes. Every stage database has the md5 of the ordinary run s27's. A
later single invocation from a fresh clone of a23e8be with an empty build
folder and an idle machine ended the same way (20 passed, 0 failed,
SIGNOFF PASS on all three) after 4 h 07 min, with the same figures.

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
