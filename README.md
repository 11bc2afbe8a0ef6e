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

The design is **not signed off** as a whole: the own floorplan check fails
on one channel mouth, and the sign-off command's rtl comparison is not
steady. RTL is frozen (commit b1023ce) and the outline is fixed from the
routed cell area of run d2.

From a fresh clone at 6024fdb, `make signoff THREADS=8 ALLOW_OVERFLOW=1
RECORD=1` ran from synthesis through every sign-off step in one command
(run s19: 2 h 43 min to GDS, then the three sign-off groups side by side).
Every stage database came out bit for bit equal to run s18's (itself built
from runs s13, s14 and s16 with the same inputs). The sign-off command
gave A0 **SIGNOFF PASS** (29 checks, the rtl comparison included, DRC
3,933 s): setup +0.099 ns slow and hold +0.028 ns fast in every mode and
corner, every slew, capacitance and fanout limit, routing, LVS, DRC,
antennas, IR drop, equivalence, clocks, gate-level simulation and
mutants. Its A1 stepping (26 spares, 66 nets, no layer differences, the
planted fault found) gave A1 **SIGNOFF PASS** as well (30 checks, DRC
3,785 s). The whole command took 3 h 59 min and ended 10 passed, 1 failed:
the own floorplan check below.

The current flow (`18_hold` now finds its hold pins from per-corner timing
in sessions of their own) ran as run s19h on run s18's stages up to
`17_shorts`: `make signoff` ended 10 passed, 1 failed. A0 and A1 meet setup
(+0.099 ns) and hold (+0.063 ns fast), and pass DRC, LVS, routing and the
rest (28 and 29 checks); their rtl comparison failed in the whole run and
passed alone (`make signoff-rtl`, 65 s; `make a1-signoff-rtl`, 79 s), as
on runs s12, s13 and s18, under `tool:` rows. The failed step is the
floorplan check: the east channel's mouth is 31% filled against the
floorplan's 30% (an own check; runs s14 to s19h). Every miss stands in
`signoff/pending`.

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, two iterations | one frame per 75,000 cycles | 75,000 (`FIGURE frame_cycles`) | bench `workload`, LANES 24 |
| equalizer latency | at most 12 cycles | 10 | bench `workload` |
| core clock, slow corner with OCV | 8.333 ns, WNS >= 0 at sign-off | placed WNS -0.246 ns, TNS -0.246 ns (ideal clocks, placement parasitics) | runs/f1 |
| placed bar for the trial netlist | WNS no worse than -0.42 ns | -0.246 ns | runs/f1 |
| utilization, routed | 56% | 54.7% (runs s14, s18, s19 and s19h, floorplan check on final.odb) on the frozen core (sized for 55.9% from run d2's 1,115,720 um2) | runs/s14, s18, s19, s19h |
| outline | 1.4:1 | frozen: core 2,226.72 x 1,591.38 um (1.399), die 2,246.88 x 1,614.06 um | runs/d2, t2 |
| spare cells | 2 to 3% of cell area, within 150 um | 2.35%, 112 um (routed) | runs/s14, s18, s19h |
| scan | full scan, 8 chains, domains apart | 6,544 flops, 7 x 918 or 919 on clk, 112 on hclk; all chains shift in the routed netlist (983 cycles) | runs/s14, s18, s19, s19h, `make signoff-scan` |
| clock tree, slow / fast | setup and hold met | setup +0.06 ns slow, hold 0.00 ns slow and +0.01 ns fast, after the tree (placement parasitics) | runs/m4 |
| SRAM clock lead | about 0.5 to 0.8 ns | 0.70 to 0.77 ns slow | runs/m4 |
| global route | no overflow | 1 overflow marker after the first route (runs s9, s12, s13 and s19), 4 (run s8), at macro pin rows | runs/s8, s9, s12, s19 |
| static IR drop | 3% per rail | passes in the sign-off of runs s14, s18, s19 and s19h; 0.11% in run s13, 0.10% VDD, 0.15% VSS in run s9 | runs/s9, s13, s14, s18 |
| setup and hold, every mode and corner | no violation | met on A0 and A1: setup +0.099 ns slow, hold +0.063 ns fast (run s19h sign-off); +0.028 ns (runs s18 and s19); run s16 hold -0.004 ns fast, run s14 +0.003 ns (A1 -0.001), run s13 setup -0.478 ns, run s9 -2.884 ns | runs/s19h, s19, s18, s16, s14, s13, s9 |
| DRC, LVS, antennas | clean | DRC, routing, LVS and antennas clean on A0 and A1 (runs s18, s19h; A0 of run s19); run s14: 1 Metal5 short at SB4's north edge and its LVS short (run s13: 3) | runs/s19h, s19, s18, s14 |
| cell count | about 32,000 | 56,892 after synthesis at LANES 24 | `make cells` |

Figures from placement use ideal clocks and estimated wires. The bench
figures come from RTL simulation with the kit's SRAM models.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact reference model
and its tests, the full RTL, the self-checking testbench (twelve runs, all
passing under `signoff run ... --only lock,design,bench`; mutants 27 of 30
and 19 of 20 in control logic; 99.4% of lines and 97.3% of branches
covered), constraints for
`func` and `shift`, and the flow from synthesis through scan stitching,
detailed placement and the clock tree, with the floorplan check.

Open, each with its figure in `signoff/pending`:

- routing: no net can cross a macro stack north to south, so every pin
  channel opens only into the middle column. Mouth buffers, the router's
  Metal5 over the macros, taller channels and moving stray repair buffers
  out of them took the overflow after the tree from 7,228 (run r3) to 1
  marker after the first route (runs s9 to s13). Metal5 shorts at SB4's
  north edge came out of every detailed route (4 in run s12, 3 in run
  s13, 1 in run s14 after the route ECO). SB4 stands mirrored, so its
  north edge (1,195.04 um) carries its 348 signal pins, and the shorts lie
  in that crowded pin row; an obstruction over the strip above the edge
  blocked the pins (trial s20, 2,953 detailed route violations, taken
  out). Run s16's `17_shorts` (the last short's nets rerouted in a session
  of their own) cleared run s14's last short, and runs s18, s19 and s19h
  have no short; why the round needs a session of its own is not known;
- the cell count is 1.8 times the specification's estimate (the correlator
  lanes and the equalizer are larger than planned);
- the A1 stepping: its RTL and bench patches, ECO script, layer comparison
  and sign-off configuration are in `eco/` and `signoff/harwich_sfn_a1.toml`.
  On the routed database of runs s18 and s19h the ECO takes 1 spare for change 1 and 25
  for change 2 (13 for the logic, 12 inverters that split its long wires),
  66 nets; the layer comparison and its planted fault pass, and A1 meets
  setup and hold and passes routing, LVS and DRC; its rtl comparison
  fails in the whole run and passes alone (a `tool:` row).
- timing after routing: with wire values fitted to sign-off's extraction
  (run s12) the global route's repair sees the routed loads, and setup
  went from -2.884 ns on 364 endpoints (run s9) to -0.478 ns on 5 (run
  s13). The detailed route still took some nets on long detours (up to
  2.2 mm for 0.55 mm of spread) behind weak drivers. The route ECO
  (`ROUTE_ECO=1`, the default) buffers the drivers of nets over the limits
  on the extracted routing, extracts again and repairs setup by sizing and
  hold; on run s14 it left no timing or electrical miss on A0. The
  flow's own timing reads both corners in one session and misjudges hold
  (-0.112 ns where sign-off read -0.004 ns on run s16), so `18_hold`
  times the routed database again one corner and mode a session, and
  puts a delay cell beside each endpoint under 0 ns at the fast corner
  that has setup slack to spare, and beside each pin listed by hand in
  `flow/hold_pins.txt`.
- the rtl comparison is not steady: in the whole sign-off run it failed on
  runs s12, s13, s18 and s19h (`ahb_hrdata[22]`, `[27]`, `[30]` and 1,076
  registers, after about 3,000 to 3,500 s, with 111 RTL registers reported
  without a partner) and passed on runs s14 (2,860 s) and s19 (686 s, at
  `-j 8`, on a database equal to run s18's); on A1 it failed in the whole
  run of runs s13, s14 and s19h. Alone on the same databases (`make
  signoff-rtl`, `make a1-signoff-rtl`) it passed in 67 to 81 s each time.
  The alone run stands in, as a `tool:` row for A0 and for A1.
- the east channel's mouth: 31% filled against the floorplan check's 30%
  (runs s14 to s19h; 77 mouth buffers, 9 antenna diodes, 3 clock
  buffers). Holding every mouth empty in each legalization (run s17) moved
  those cells deeper into channel D: 75 detailed route markers there
  against 3, and 788 hold buffers at the global route against 209.
  Spreading the mouth buffers along the column's edge (run s21) kept
  every mouth at 18%, but the global route stage's incremental route
  broke down (GRT-0228) and the stage ended with hold -0.267 ns and 7
  overflow markers; with the setup repair's buffer removal off as well
  (run s22) the incremental route held and setup came out as before, but
  the hold repair put in 6 buffers for 311 endpoints and 10 overflow
  markers were left. These changes were taken out.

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
`runs/signoff.csv`, which is then committed) are make variables. While the global route leaves any overflow, `make signoff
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
