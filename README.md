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

Release 1.0 is signed off. In a fresh clone, built up to commit c4b5aef in
steps (see the release section), `make signoff RELEASE=1` (run s28) ended
`signoff: 20 passed, 0 failed`: the sign-off command gave **SIGNOFF PASS**
under the release bars on A0 (30 checks), A1 (31) and C2 (31), and every
own check passed (the floorplan, four-state, scan shift and spare-cell
SCOAP checks, the views and the hand-off with its read-back and both
planted faults). Nothing stands in `signoff/pending`. How the run was made
is in the release section below.

## Targets and measured results

Figures are from run s28 (the release run, `make signoff RELEASE=1` at c4b5aef) unless the row names another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, two iterations | one frame per 75,000 cycles | 75,000 (`FIGURE frame_cycles`) | s28, bench `workload`, LANES 24 |
| equalizer latency | at most 12 cycles | 10 | s28, bench `workload` |
| core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 | A0 +0.164 ns, A1 +0.089 ns, C2 +0.115 ns | s28 |
| hold, fast corner with OCV | slack >= 0 | A0 +0.057 ns, A1 +0.057 ns, C2 +0.057 ns | s28 |
| setup and hold, every mode and corner | no violation | met in func and shift at slow, typical and fast on A0, A1 and C2 | s28 |
| static IR drop | 3% per rail | A0 VDD 0.098%, VSS 0.108%; A1 VDD 0.098%, VSS 0.108%; C2 VDD 0.098%, VSS 0.108% | s28 |
| power on the workload | (reported) | A0 57.92 mW, A1 57.92 mW, C2 57.92 mW (typical corner, `test=workload`; an estimate, from the typical corner alone and activity without glitches) | s28 |
| utilization, routed | 56% | 54.6% (floorplan check on `final.odb`) of the frozen core, sized for 55.9% from run d2's 1,115,720 um2 | s28 |
| outline | 1.4:1; die at most 3,626,600 um2 (frozen at RTL freeze) | core 2,226.72 x 1,591.38 um (1.399), die 2,246.88 x 1,614.06 um, 3,626,599 um2 | s28 |
| spare cells | 2 to 3% of cell area, within 150 um | 2.35% of cell area, every cell within 112 um of a cluster | s28, floorplan check |
| late changes | at most 30 spare gates each, metal and via masks only | change 1: 1 gate, change 2: 25 gates; every layer through Contact equal in A1 and C2, planted fault found | s28 |
| scan | full scan, 8 chains, domains apart | 6,544 flops, 7 x 918 or 919 on clk, 112 on hclk; every chain shifts in the routed netlist (983 cycles) | s28, `make signoff-scan` |
| DRC, LVS, antennas, routing | clean | clean on A0, A1 and C2 | s28 |
| global route | no overflow | none after the first route and at the stage's end | s28 |
| cell count | about 32,000 (first estimate); the planned size is corrected to about 57,000 at LANES 24, and the size check holds the netlist to 1.5 times the locked 64,000 | 56,946 after synthesis (53,520 counted by the size check, buffers and ties aside); the correlator lanes (22,498) and the equalizer (18,883) are larger than first estimated, and 24 lanes is the fewest that hold 75,000 cycles a frame | s28, `make cells` |
| mutants caught (sign-off bars) | 26 of 30, and 14 of 20 in control logic | A0 27 of 30 and 20 of 20, A1 and C2 28 of 30 and 20 of 20 (second bench included; the main bench alone 19 of 20 in control); seed 2 on A0 29 of 30 and 19 of 20 | b1 |
| bench coverage (sign-off bar) | 90% of lines and branches | A0 99.80% of lines, 99.39% of branches; A1 and C2 99.80% and 99.40% (the main bench alone 99.41% and 97.26%) | b1 |

The bench figures come from RTL simulation with the kit's SRAM models.
Power is the sign-off command's figure at the typical corner on the
workload's activity.

## Release 1.0

Release 1.0 is the design, flow and sign-off of commit c4b5aef, whose
`make signoff RELEASE=1` gave every figure above (run s28). It contains:

- A0, the base revision with 186 spare clusters, and the steppings A1
  (change 1, then change 2) and C2 (change 2 alone), each change as its
  own RTL patch, bench patch and ECO script in `eco/`. Change 1 takes 1
  spare and change 2 takes 25. Both steppings change Metal1 to Metal5 and
  Via1 to Via4 and no other mask.
- The hand-off, built by `make handoff` into `build/handoff`, one folder a
  revision: GDS, LEF, the netlist plain and with supply connections, SPEF
  at the slow and fast corners, SDC for func and shift, Liberty for each
  mode and corner, the stepping's ECO files and its mask-layer difference
  with A0, and `SHA256SUMS` over all of them (49 files in run s28).
  OpenROAD reads back the LEF and the supply netlist, OpenSTA the netlist
  with the Liberty, SPEF and SDC, and Yosys each Liberty. The integration
  notes (`doc/integration.rst`) describe them for the chip team.
- The documents in `doc/`: specification, interface, review table,
  implementation notes, revision A1 and integration notes.

How run s28 was made: the folder was a fresh clone of d14e96f with an
empty build, where `make gds THREADS=4` built synthesis to GDS (2 h 26 min).
It was then moved forward with `git merge --ff-only` to 0d8e15c, where
`make gds a1-eco c2-eco THREADS=4` reran the stages whose flow files had
changed (`18_hold`, the final stage, the GDS) and built both steppings,
and then to c4b5aef, which changed only the record and the pending list,
where `make signoff RELEASE=1` found every stage current and ran the
sign-off in 32 minutes. No database came from another folder, and every
stage database has the md5 of the ordinary run s27's. So the run is a
clean-checkout build of c4b5aef, but not one `make` invocation from a
clone of that commit. The commits after c4b5aef change documents and the
dating of the content stamps (503118b, which changes no result).

Closed in this release: the per-change ECO scripts and the C2 stepping,
the hand-off of every revision with read-back, the spare-cell SCOAP check,
the corrected planned size, review case 6 (the IR store's fixed priority,
and the corrected hold allowance of the FFT stream with its bench case),
the explanation of the flow's global-route timing against sign-off
(implementation notes), the hand-listed hold pin (taken out: the finder
reads it at +0.064 ns), and the rtl comparison, which failed only in
whole runs that shared the machine beyond its cores and passed in the
release run (runs s27 to s29).

Open and noticed, none in `signoff/pending`:

- `make signoff` must have the machine to itself: with other jobs beside
  it, the rtl comparison failed in every configuration (run s27) where it
  passed alone on the machine (run s28).
- Timed with the kit's cell Liberty (revision 0.1.4) instead of the copy
  that sign-off reads (0.1.3), the delivered views of A1 and C2 read
  -0.137 ns and -0.111 ns of setup at the slow corner, and every revision
  -0.003 to -0.005 ns of hold in shift at the fast corner (hand-off
  read-back of run s28; the integration notes give the table). The flow's
  own stages read the kit's revision, so they see the same (implementation
  notes, "Global route timing against sign-off").
- Not checked by the sign-off: the density rules and the kit's extra DRC
  rules (the command leaves them out at this size), metal fill (the GDS has
  none, so the chip's fill must cover the block), the inside of the SRAMs,
  current density, glitch power, and capture with `scan_mode` at 1 and
  `scan_en` at 0 as a timing mode.
- The cell count is about 1.8 times the first estimate. The planned size
  is corrected in the specification; nothing is cut or padded.
- Three mutants of the standard draw survive on A0 and two on A1 and C2,
  above the bars (run b1). The never-reset `term_first` is proved
  equivalent by `scripts/prove_term_first.py`, outside the sign-off; the
  EQ store's read grant and `rprime`'s load stand with
  their arguments, as do two of seed 2's survivors
  (`runs/b1_bench_mutants.rst`). The second bench, which catches the rest,
  does not count at a release.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make, Python 3 with numpy and pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs what is missing from the
package registries.

## Test command

    make ci

This runs the model tests, the four-state check, `signoff run
signoff/harwich_sfn.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, `signoff run --early` on the placed database
and the floorplan check, and ends with `ci: N passed, N failed`.

## Make targets

| target | does |
|---|---|
| `make gds` | the flow from synthesis to the A0 GDS, one database a stage in `build/harwich_sfn` |
| `make a1-eco`, `make c2-eco` | the steppings' ECO scripts on the routed A0 database, with their GDS |
| `make signoff` | the whole sign-off: the GDS and both ECOs first, then four groups side by side, a quarter of the machine's cores each (the command on A0 with its rtl check alone; the own checks and the hand-off; A1; C2), each step's output in `build/signoff/steps` |
| `make signoff RELEASE=1` | the same under the release bars (`--release` on every configuration: nothing open, the record compared) |
| `make handoff` | the hand-off of A0, A1 and C2 in `build/handoff`, every view read back, with the mask-layer differences and `SHA256SUMS` |
| `make views` | A0's views (LEF, netlists, SPEF, SDC, Liberty per mode and corner) |
| `make spare-scoap` | SCOAP figures of the spare pins (A0's spare flops, the spares that A1 and C2 use) |
| `make cells` | cells per unit of the synthesized netlist |
| `make scan-shift`, `make signoff-scan` | a shift through every chain of the stitched or the routed netlist |

Make variables: `LANES`, `THREADS` (the flow's, 4 by default; runs repeat
exactly at a fixed count), `SIGNOFF_JOBS` (each group's threads in `make
signoff`), `ALLOW_OVERFLOW` (1 lets a congested global route go on, for a
first pass), `ROUTE_ECO` (1, the default, puts the route ECO stages before
the final stage), `GRT_MAX_WIRE_UM`, `HOLD_MARGIN` and `HOLD_SETUP_FLOOR`
(`18_hold` delays fast-corner endpoints below the first whose slow-corner
setup slack is above the second), `RECORD` (1 writes the main figures to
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
