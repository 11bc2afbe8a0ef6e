# harwich_sfn

harwich_sfn is the dual-transmitter SFN separator and one-tap equalizer of a
DTMB demodulator, for IHP SG13G2 at 120 MHz. It takes PN945 frames from the
front end, estimates a 256-tap impulse response for each of the two
transmitters by correlating the header, cancels the previous body's tail and
the header's spill with two iterations, makes the body's convolution circular,
exchanges the response and the body with the chip's shared FFT engine, and
sends Y conj(H) / |H|^2 with an 8-bit CSI to the demapper. It is one flat
level with 13 SRAMs, a 120 MHz core clock and a 50 MHz AHB-Lite register
file.

![placed layout](doc/layout_small.png)

The current flow's database (run s24) is signed off: `make signoff
THREADS=6 ALLOW_OVERFLOW=1 RECORD=1` ended `signoff: 11 passed, 0 failed`,
and the sign-off command gave **SIGNOFF PASS** on A0 (29 checks) and on the
A1 stepping (30 checks). A0: setup +0.164 ns slow and hold +0.057 ns fast
in every mode and corner, every slew, capacitance and fanout limit,
routing, LVS, DRC (3,549 s), antennas, IR drop, equivalence, the rtl
comparison, clocks, gate-level simulation and mutants. The A1 stepping
(26 spares, 66 nets, no layer differences, the planted fault found) has
setup +0.132 ns and hold +0.057 ns. The own checks pass: the floorplan
check (mouths at most 28% filled), four-state, views and the shift
through every chain. RTL is frozen (commit b1023ce) and the outline is
fixed from the routed cell area of run d2.

From a fresh clone, `make gds THREADS=4` and then `make signoff
THREADS=6 RECORD=1` (run s26, `ALLOW_OVERFLOW` left at 0) built every stage
database equal (md5) to run s24's in 2 h 15 min and signed off the same
way in 78 minutes, with the same sign-off record. Still listed in `signoff/pending`: the cell count (1.8 times the
plan's estimate) and the sign-off command's rtl comparison, which failed
in the whole run and passed alone on run s19h's database again with
signoff 1.6d (run s23), as `tool:` rows.

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, two iterations | one frame per 75,000 cycles | 75,000 (`FIGURE frame_cycles`) | bench `workload`, LANES 24 |
| equalizer latency | at most 12 cycles | 10 | bench `workload` |
| core clock, slow corner with OCV | 8.333 ns, WNS >= 0 at sign-off | +0.164 ns at sign-off (A1 +0.132 ns); placed WNS -0.246 ns (ideal clocks, placement parasitics, run f1) | runs/s24, f1 |
| placed bar for the trial netlist | WNS no worse than -0.42 ns | -0.246 ns | runs/f1 |
| utilization, routed | 56% | 54.6% (run s24, floorplan check on final.odb; 54.7% in runs s14 to s19h) on the frozen core (sized for 55.9% from run d2's 1,115,720 um2) | runs/s24, s19h |
| outline | 1.4:1 | frozen: core 2,226.72 x 1,591.38 um (1.399), die 2,246.88 x 1,614.06 um | runs/d2, t2 |
| spare cells | 2 to 3% of cell area, within 150 um | 2.35%, 112 um (routed) | runs/s24, s19h, s14 |
| scan | full scan, 8 chains, domains apart | 6,544 flops, 7 x 918 or 919 on clk, 112 on hclk; all chains shift in the routed netlist (983 cycles) | runs/s24, s19h, s19, `make signoff-scan` |
| clock tree, slow / fast | setup and hold met | setup +0.06 ns slow, hold 0.00 ns slow and +0.01 ns fast, after the tree (placement parasitics) | runs/m4 |
| SRAM clock lead | about 0.5 to 0.8 ns | 0.70 to 0.77 ns slow | runs/m4 |
| global route | no overflow | none after the first route and at the global route stage's end (run s24); 1 marker after the first route in runs s9 to s19 | runs/s24, s19 |
| static IR drop | 3% per rail | passes in the sign-off of runs s24, s19h, s19, s18 and s14; 0.11% in run s13, 0.10% VDD, 0.15% VSS in run s9 | runs/s24, s13, s9 |
| setup and hold, every mode and corner | no violation | met on A0 and A1: setup +0.164 ns slow (A1 +0.132), hold +0.057 ns fast (run s24 sign-off); run s19h +0.099 and +0.063 ns; run s16 hold -0.004 ns fast, run s13 setup -0.478 ns, run s9 -2.884 ns | runs/s24, s19h, s16, s13, s9 |
| DRC, LVS, antennas | clean | DRC, routing, LVS and antennas clean on A0 and A1 (runs s24, s19h, s19, s18); run s14: 1 Metal5 short at SB4's north edge and its LVS short (run s13: 3) | runs/s24, s19h, s14 |
| cell count | about 32,000 | 56,892 after synthesis at LANES 24 | `make cells` |

Figures from placement use ideal clocks and estimated wires. The bench
figures come from RTL simulation with the kit's SRAM models.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact reference model
and its tests, the full RTL, the self-checking testbench (twelve runs, all
passing under `signoff run ... --only lock,design,bench`; mutants 27 of 30
and 19 of 20 in control logic; 99.4% of lines and 97.3% of branches
covered), constraints for `func` and `shift`, the flow from synthesis to
GDS with the floorplan check, the A1 stepping, and sign-off of run s24's
database (A0 and A1 SIGNOFF PASS, every own check passing).

How the layout closed:

- routing: no net can cross a macro stack north to south, so every pin
  channel opens only into the middle column. Mouth buffers, the router's
  Metal5 over the macros, taller channels and moving stray repair buffers
  out of them took the overflow after the tree from 7,228 (run r3) to 1
  marker after the first route (runs s9 to s19), and the smaller mouth
  buffers of the pass after the tree to none (run s24). Metal5 shorts at
  SB4's north edge came out of the detailed routes of runs s12 to s14;
  SB4 stands mirrored, so its north edge (1,195.04 um) carries its 348
  signal pins. The shorts stages reroute the nets of the last shorts, the
  last of them in an openroad session of its own (why that session
  matters is not known); runs s18, s19, s19h and s24 end with no short.
- timing after routing: with wire values fitted to sign-off's extraction
  (run s12) the global route's repair sees the routed loads. The route
  ECO (`ROUTE_ECO=1`, the default) buffers the drivers of nets over the
  limits on the extracted routing, extracts again and repairs setup by
  sizing and hold. The flow's own timing reads both corners in one
  session and misjudges hold (-0.112 ns where sign-off read -0.004 ns on
  run s16), so `18_hold` times the routed database again one corner and
  mode a session, and puts a delay cell beside each endpoint under 0 ns
  at the fast corner that has setup slack to spare, and beside each pin
  listed by hand in `flow/hold_pins.txt`.
- the east channel's mouth was 31% filled against the floorplan check's
  30% in runs s14 to s19h (77 `sg13g2_buf_4` mouth buffers, 27% of it).
  Holding every mouth empty (run s17) and spreading the mouth buffers
  (runs s21, s22) broke timing or the global route and were taken out.
  The pass after the clock tree now puts `sg13g2_buf_2` at the mouths,
  since no mouth buffer had under 0.77 ns of setup slack or over 0.47 ns
  of slew: the fullest mouth is 28% in run s24. The same buffer in both
  passes (trial s25) congested the first route.
- A1: its RTL and bench patches, ECO script, layer comparison and
  sign-off configuration are in `eco/` and `signoff/harwich_sfn_a1.toml`.
  On run s24's database the ECO takes 1 spare for change 1 and 25 for
  change 2 (13 for the logic, 12 inverters that split its long wires), 66
  nets; the layer comparison finds no difference and its planted fault.

Open, each with its figure in `signoff/pending`:

- the cell count is 1.8 times the specification's estimate (the correlator
  lanes and the equalizer are larger than planned);
- the sign-off command's rtl comparison is not steady: in the whole run it
  failed on runs s12, s13, s18, s19h and s23 (`ahb_hrdata[22]`, `[27]`,
  `[30]` and 1,076 registers, after 2,600 to 3,500 s) and passed on runs
  s19 (686 s), s24 (864 s) and s26 (848 s); run s23 was run s19h's database again, with
  signoff 1.6d. Each failing whole run still on disk holds a second,
  optimised reading of the RTL and reports 111 RTL registers without a
  partner; the passing ones hold only the first reading. Alone on the
  same databases (`make signoff-rtl`, `make a1-signoff-rtl`) it passed
  every time (54 to 81 s). This stands as a `tool:` row for A0 and for
  A1, with the alone run as the stand-in.

The block is one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make, Python 3 with numpy and pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs what is missing from the
package registries.

## Test command

    make ci

This runs the model tests, the four-state check, `signoff run
signoff/harwich_sfn.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
check, and ends with `ci: N passed, N failed`.

Other targets: `make dplace` (flow to detailed placement), `make grt`, `make shorts`, `make route-eco` (the route ECO through `18_hold`),
`make gds`, `make cells` (cells per unit), `make scan-shift` (shift through
every chain of the stitched netlist), `make views` (hand-off views: LEF,
netlists, SPEF, SDC, Liberty per mode and corner) and `make signoff` (the
whole sign-off: the GDS first, then three groups side by side, each step's
output in `build/signoff/steps`: the command on A0 and the rtl check alone
(`make signoff-rtl`); the views and the own checks on the final database;
the A1 stepping through `eco/eco.mk` with the command and its rtl check
alone (`make a1-signoff-rtl`)). `LANES`, `THREADS`,
`ALLOW_OVERFLOW` (1 lets a congested global route go on, for a first pass),
`ROUTE_ECO` (1, the default, puts the route ECO stages, `make route-eco`, before the final stage),
`GRT_MAX_WIRE_UM` (splits longer wires in the global route stage's repair; empty by default),
`HOLD_MARGIN` and `HOLD_SETUP_FLOOR` (0 and 0.5 ns: `18_hold` delays fast-corner endpoints below the
first whose slow-corner setup slack is above the second)
and `RECORD` (1 has the sign-off command write its main figures to
`runs/signoff.csv`, which is then committed) are make variables. The current flow's global route leaves no overflow (runs s24, s26), so
`make signoff` needs no `ALLOW_OVERFLOW`; with overflow left, `make signoff
ALLOW_OVERFLOW=1` is the way to reach a GDS and every sign-off figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact Python reference model |
| `tests/` | model tests, own-check benches, `cases/` (vectors generated by `scripts/gen_cases.py`) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis and OpenROAD stages, floorplan check |
| `signoff/` | sign-off configurations (A0, A1), locked limits, pending list |
| `eco/` | A1 stepping: RTL and bench patches, ECO script, layer comparison, make targets |
| `doc/` | specification, interface, review table, implementation notes |
| `runs/` | run table and records |
