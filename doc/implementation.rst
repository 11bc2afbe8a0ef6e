harwich_sfn implementation notes
================================

The block is placed as two macro stacks flush with the west and east core
edges and a middle column of the full core height between them. The west
stack holds the five sample buffer SRAMs with the TX1 pair of the IR store on
top, the east stack the four EQ store SRAMs with the TX2 pair on top. Logic
fills the middle column and the regions beside and below the IR pairs. The
pin channels between facing macros hold only the cells that serve their
SRAMs' pins. The flow's scripts find every macro and
port by query, so a renamed instance keeps its place as long as it stays
inside its unit.

Outline
-------

The core is a 1.4:1 rectangle sized for 56% utilization, where utilization
is the standard-cell area with spares and without filler over the core less
the macro footprints:

    core area = macro area + routed cell area / 0.56

The nine 784.48 x 191.34 um and four 416.64 x 118.78 um macros take
1.549 mm2. The width is rounded to the 0.48 um site and the height to the
3.78 um row. The routed cell area comes from one of three sources, in this
order:

- ``ROUTED_CELL_AREA_UM2``, set once at RTL freeze from the measured area;
- the plan's first cut of 700,000 um2, which gives a core of
  1,979.52 x 1,413.72 um;
- an estimate from the netlist when that is larger: the synthesized area with
  every flop at its scan twin's size, plus 2.5% for spares and 15% for
  repair and the clock tree.

The die adds 10.08 um on the west and east (21 sites) and 11.34 um on the
south and north (3 rows), so the core origin lies on the site, row and track
grids. The margin carries nothing but the pins, which sit on the die edge.

At RTL freeze ``ROUTED_CELL_AREA_UM2`` is 1,115,720 um2, the standard-cell
area of the routed database of run d2 (1,086,550 um2 of logic, 26,889 um2 of
spares and 2,281 um2 in 419 antenna diodes). That sets the frozen outline:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,226.72 x 1,591.38 um (4,639 sites by 421 rows), 1.399:1
   * - die
     - 2,246.88 x 1,614.06 um, 3,626,599 um2
   * - utilization of that area in the core less the macros
     - 55.9%

The rounding to whole sites and rows leaves the utilization just under 56%.

Regions
-------

Sizes for the core of the ``LANES`` = 24 netlist (2,180.64 x 1,557.36 um,
estimated from the netlist). The first-cut core of 1,413.72 um is too low
for the present stacks, which need 1,476 um with channel C at its 40 um
minimum.

.. list-table::
   :header-rows: 1

   * - region
     - box (um from the core origin)
     - free mm2
   * - middle column
     - x 784.48 to 1,396.16, full height
     - 0.953
   * - NW, with channel C
     - x 0 to 367.84 above SB4, and x 367.84 to 784.48 between SB4 and IR1
     - 0.189
   * - NE
     - x 1,396.16 to 2,180.64 above EQ0, less the TX2 pair
     - 0.336
   * - channels A, B (west), D, E (east)
     - 784.48 x 91 (west) and 784.48 x 97.5 (east), capture cells and ties only
     - 0.296
   * - IR channels
     - 416.64 x 60 each, capture cells and ties only
     - 0.050
   * - back-to-back gaps (no cells)
     - 784.48 x 10, three
     - 0.024
   * - total
     -
     - 1.848

Macros
------

Stacks are built away from the core edge that they are flush with: the
sample buffer and EQ store from the south, the IR pairs from the north.
Facing pairs (R0 over MX) share a pin channel, or a 60 um IR channel for an IR
pair. Back-to-back macros keep a 10 um gap, which carries the grid and a hard
placement blockage. No macro is rotated, and every coordinate is a multiple
of the 5 nm manufacturing grid.

The channel heights come from the count of nets that leave a channel through
its mouth (see Pin channels). After the clock tree of run m4, with 91 um
channels in the west and 97.5 um in the east, 188, 297, 232 and 332 nets
left channels A, B, E and D. A channel had about 3.4 east-west tracks per um
in the global route of that time (70% of Metal3's 2.38, and 85% of Metal5's
less the 5 tracks under each strap), so about 310 at 91 um. The four pin channels now
take all of the west stack's height that is left after its macros, the two
back-to-back gaps, the IR pair and its channel, and 110 um for channel C, and
the east channels are made the same. Channel C stays at least 110 um because
the flow counts a taller gap as a logic region, not a pin channel. The height
then steps down by 0.5 um until no macro edge lies under a Metal5 strap,
which the floorplan script also checks. That check was seen to fail with
80 um channels, where the south edge of SB4 falls at 945.36 um.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - SB0 to SB4 (``u_sample_buffer``)
     - MX, R0, MX, R0, MX
     - 0
     - 0, 282.34, 483.68, 766.02, 967.36
   * - IR0, IR1 (``u_ir_store``, TX1)
     - R0, MX
     - 367.84
     - H - 118.78, H - 297.56
   * - EQ3 to EQ0 (``u_eq_store``)
     - MX, R0, MX, MX
     - W - 784.48
     - 0, 288.84, 490.18, 779.02
   * - IR2, IR3 (``u_ir_store``, TX2)
     - R0, MX
     - W - 784.48
     - H - 118.78, H - 297.56

W and H are the core width and height. The units are found by the instance
names of ``sample_buffer``, ``ir_store`` and ``eq_store`` in the top RTL, and
the memories within a unit are ordered by the numbers in their path
(``u_sb0`` to ``u_sb4``, ``u_ir0`` to ``u_ir3``, ``g_bank[0]`` to
``g_bank[3]``).

Rows are cut 2 um from a macro's west and east edges and 2.5 um from its
north and south edges, because the SRAMs' N-well reaches 0.225 um past those
edges and a row's N-well 0.39 um past its VDD side, and the P-well between
them must keep 1.8 um. A 0.3 um Metal1 obstruction round each macro keeps
wires off the 2 um Metal1 bar along the SRAMs' edges, which their abstract
does not show. Each pin channel (a gap
of 40 to 110 um between facing macros) has a soft placement blockage 40 um
deep at its mouth on the middle column. Channel C is at least 110 um tall and
belongs to the NW region.

Pin channels
------------

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no net
can cross a stack from north to south. Each pin channel is a dead end that
opens into the middle column, and two pins in different channels of one
stack are joined only out of one channel's mouth, along the column and into
the other's.

With Metal5 as its top layer, the global router also takes Metal5 away over
the macros (541,445 Metal5 resources, against 833,878 with a layer above
it). The global route stage therefore gives the router TopMetal1 with no
capacity. Metal5 then carries routes over the macros, no guide lands on
TopMetal1 (the stage fails if one does), and detailed routing stops at
Metal5.

Global placement keeps every cell out of the channels by hard blockages,
which are removed after it. The cells are sorted as follows:

- A cell on a pin net (at most 16 pins) of the macros that face one channel
  is a capture cell. After global placement it moves into its channel, to the
  mean position of its SRAM pins but clear of the mouth's soft blockage, and
  detailed placement legalizes it there. The tie repair puts each new tie
  beside its SRAM pin, inside the channel.
- A cell on the pin nets of two channels, or of a channel and a macro that
  faces a logic region (SB4 or EQ0), stays outside. Channel D serves only
  EQ1, since EQ0 turns its back to it.

The shared buses of both stores (write data, address, read data) still have
pins in several channels of one stack. Placement and the router's Steiner
trees draw such a net straight across the macros between them, and these
nets left most of the overflow of the first global routes. After stitching,
``flow/mouths.py`` gives each such net a buffer at the mouth of every
channel that it enters other than its driver's. The driver's net then runs
along the middle column and each channel's pins hang on their own buffer.
The bands are the gaps between the macros that reach the column, as wide as
the macros on either side. The regions beside the IR pairs belong to no
band, since they are open to their surroundings. On the placement of run m1
this gave 354 buffers on 171 nets.
The first pass puts ``sg13g2_buf_4`` at the mouths and the pass after the
clock tree ``sg13g2_buf_2`` (9.1 um2 against 14.5). With ``sg13g2_buf_4``
in both, the east mouth of band 1 held 77 of them, 27% of its area, and
ended 31% filled (run s19h), while no mouth buffer had under 0.77 ns of
setup slack or over 0.47 ns of slew at the slow corner, and repair resized
none. With the smaller buffer in the second pass the fullest mouth was 27%
after the global route stage (run s24), whose first route also ended with
no overflow (run s19: 1 marker). Trial s25, with the smaller buffer in
both passes, ended its first route congested, and its setup repair's
incremental route stopped (GRT-0228).

Repair buffers on long wires also land in the channels, because repair
places them on Steiner trees across a stack and legalization finds the
nearest free row there. After the clock tree of run m4, 36 such buffers
stood in channel D and 18 in channel B with no other pin of their nets in
the channel, so that each of their nets left the mouth twice. The mouth
script first moves any cell in a pin channel whose nets have no other pin in
it to the middle column, at the median of those pins. On the clock-tree
database of run m4 that moved 90 cells and cut the nets leaving channels D,
B, E and A from 332, 297, 232 and 188 to 223, 234, 229 and 185.

The soft blockages at the mouths steer global placement alone. Each later
legalization takes the nearest free sites, and the middle column beside a
mouth is full, so mouth buffers, repair buffers, clock cells and antenna
diodes went into the mouths: in run s14 the mouth of channel D was 15%
filled after the clock tree, 27% after the second mouth pass and 31% after
the global route stage's repairs, against the floorplan's 30%. Run s17
held a hard copy of each mouth blockage in every legalization after global
placement (commit 6b336bd). Every mouth stayed empty, but the global route
stage's setup repair started from -2.189 ns (run s13: -2.234 ns), its
incremental route stopped (GRT-0228), the hold repair started from 579
endpoints (run s13: 228) and added 788 buffers (run s13: 209), and the
stage ended at
-2.013 ns, on a path through nine of those delay cells. Its detailed
route left 75 markers (run s13: 3), 50 of them Metal4 shorts at x 1,500 to
1,600 um and y 600 to 700 um, inside channel D behind its mouth, where the
legalizer had put what the mouth no longer took. The timing cause was not
traced. The change was taken out again. The smaller buffers of the pass
after the clock tree (above) closed the mouth: 28% at the end of run s24.

Pins
----

Ports are placed by script on the free stretches of their edge. A stretch
ends 10 um before any segment that a macro touches. West and east pins are on
Metal3 with a 0.42 um step, north and south pins on Metal2 with a 0.48 um
step, at most ten tracks apart and centred on the stretch.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch
   * - ``fe_*``
     - west
     - the last, above SB4
   * - ``fft_out_*``
     - north
     - the first, west of IR0
   * - ``clk``, ``rst_n``
     - north
     - the one over the middle column
   * - ``fft_in_*``
     - north
     - the last, east of IR2
   * - ``dm_*``
     - east
     - the last, above EQ0
   * - ``ahb_*``, ``scan_*``
     - south
     - the one over the middle column

Power grid
----------

The grid has Metal1 follow-pin rails of 0.44 um, Metal5 straps of 1.6 um and
TopMetal1 straps of 2.2 um. The TopMetal1 straps run north to south, 75.6 um
apart for each net (VDD at x = 37.8 um, VSS at 75.6 um, then every 75.6 um),
and are the block's supply pins. Nothing is drawn on TopMetal2.

Each Metal5 pair lies over a VSS rail and the VDD rail above it, at every
eighth row boundary from the second, so the pitch is 30.24 um. A Metal5
track (0.2 um wide, 0.42 um step) is lost where it comes within 0.24 um of a
strap, which takes 5 tracks per strap. That is 10 of the 72 tracks in each
30.24 um, or 13.9% of Metal5, over the macros and elsewhere. The straps
cross every SRAM's Metal4 supply pins, and ``VDDARRAY!`` is tied to ``VDD``.
With this start no strap straddles a macro's south or north edge, where its
vias to the Metal4 pins would fail.

The rails reach TopMetal1 through stacked vias at every crossing. pdngen
also wants a Metal1 to Metal5 connection where a strap lies over its rail.
We limit that to one two-cut stack per overlap, because an unlimited one
draws Metal2 and Metal4 bars along the whole strap, which would cut every
vertical track on those layers each 30 um.

Test
----

The scan swap replaces every ``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` (a
flop that uses ``Q_N`` takes ``sg13g2_sdfrbp_1``) under the same instance
name, with SE on ``scan_en`` and the scan input on the flop's own output
until stitching. A sequential cell without a scan twin stops the flow.

Spare clusters of ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``, ``xor2_1``,
``mux2_1`` and ``sdfrbpq_1`` are placed after global placement, spread by
k-means over the rows. Their count gives 2.8% of the cell area before
repair, which the tree and repair should bring down to about 2.4%. More
clusters are added until every row site lies within 135 um of a cluster
centre, which leaves 15 um of the 150 um reach for legalization. Gate
inputs and the spare flop's data input are tied low, its reset high. The
spare flop is clocked by ``clk``, or by ``hclk`` where most of its twenty
nearest flops are, and at least four of them near the register file take
``hclk``. Gates and ties are
dont_touch, flops are not.

Stitching sorts each domain's flops along a Hilbert curve over the die and
cuts the ``clk`` flops into chains 0 to 6 of equal length (within one flop),
and the ``hclk`` flops into chain 7. Each chain starts at the end nearer its
``scan_in`` pin. A chain never ends on a synchronizer's first stage, which is
a flop named ``stage1``, one fed straight from the other domain, or one with
tied data.

Routing stages
--------------

Tie cells: ``repair_tie_fanout`` gives each tied pin its own tie. Loads in
one 40 um square then share one tie, eight at most (Liberty's fanout limit),
placed at their mean. On run s10's placement that removed 5,760 ties
(41,803 um2); run s12 routed with 1,335 ``tiehi`` and 658 ``tielo`` cells
against 5,570 and 2,210 in run s10.

Wire values: the stages from the clock tree on time the routing layers with
resistance and capacitance fitted by least squares to sign-off's extraction
of run s10 (``scripts/fit_layer_rc.py``, which writes
``flow/layer_rc.tcl``; 26,665 nets over 20 um, capacitance within 0.9% in
total). Metal5 came out at 0.186 fF/um against the kit's 0.086, the other
layers within 12% of the kit's, and each cut at 20 ohm against 2. The slow
and fast corners scale capacitance by the extraction's own factors (1.12 and
0.88). With these values the global route's estimate on run s10's database
read -1.816 ns against sign-off's -1.897 ns; the stage itself had read
-0.43 ns, and its repair had left ``sg13g2_buf_1`` fanout buffers on nets
of 0.3 pF. These figures rest on the nominal extraction rules that sign-off
uses and are estimates of the routed result.

Layer adjustments: the global route keeps 35% of Metal2's tracks and 70%
of Metal3's, for pin access, and every track of Metal4 and Metal5. With 85%
of Metal4 and Metal5 the first route of run s39 ended with 90 overflow
markers, 85 of them Metal4 drops over the macro edges beside channels B and
D, where nets of the pin channels escaped onto Metal5 over the macros. On
the same database all of Metal4 and Metal5 gave none (trial g7), 95% gave
one, and all of Metal5 with 85% of Metal4 gave 71. The incremental routes of
the later stages and of the ECO scripts keep every Metal4 and Metal5 track too.

Clock tree: a register that hangs on a clock node more than 150 um away
gets a ``sg13g2_buf_4`` with the other such registers of its region within
100 um (run s12: 36 buffers). The SRAM branch is left alone.

Global route repair: the electrical and setup repair, then the electrical
and hold repair, each in an incremental route of its own; a route that
stops falls back to a full route of the repaired placement, and the next
repair still runs.

Shorts: after the detailed route, the nets of the shorts still reported
are routed again alone with their guides, once (``flow/shorts.tcl``). On
run s10's routed database that took 18 markers to 3; on run s12 it left
its 4 markers.

Route ECO (``flow/eco.tcl``, on by default with ``ROUTE_ECO=1``): the
routed database is extracted with the kit's rules in sessions of their own,
one per corner (slow and fast, scaled as sign-off scales them), and
repaired on those values in two passes, each with an incremental global
route of the nets it changed (pins moved, added or removed; their wires are
destroyed), a detailed route and an antenna round:

- ``14_eco``: each net with a pin over the slew or capacitance limit gets
  one ``sg13g2_buf_8`` beside its driver that takes every load. The
  detailed route takes some nets on long detours at the macro edges (run
  s13: a ``nor2_1`` on 1.2 mm routed for 0.6 mm of distance, register
  outputs on up to 2.2 mm), and ``repair_design`` on the extracted values
  put ``sg13g2_buf_1`` fanout buffers on such nets instead (run s12's
  trial, -2.471 ns at sign-off). Fanout is left alone: its misses counted
  antenna diodes, which sign-off sets aside.
- ``15_eco``: the result is extracted again, since a buffered net keeps
  its old values in the session that buffered it (in run s14's first try
  the hold repair so missed an SRAM input by 0.026 ns); setup is repaired
  by cell sizing alone, so that every net keeps its route, and hold with
  the global route stage's margin of 0.05 ns.
- ``16_shorts``: the shorts stage once more, on the ECO's last markers
  (``flow/shorts_eco.tcl``).
- ``17_shorts``: the nets of the shorts left, rerouted once more in an
  openroad session of their own (``flow/shorts_session.tcl``): in name
  order, an incremental global route (each net marked by reconnecting one
  load), their wires destroyed, and the detailed route. The output keeps
  the round only when it leaves fewer markers.
- ``18_hold``: one ``sg13g2_dlygate4sd1_1`` beside each load pin listed in
  ``flow/hold_pins.txt`` (with the run that showed its miss) and beside
  each endpoint that any reading of ``flow/readings.py`` finds below
  ``HOLD_MARGIN`` (0.02 ns), when its slow-corner setup slack stays above
  ``HOLD_SETUP_FLOOR`` (0.5 ns) in every reading; only the new cells
  legalized, guides from an incremental global route and a detailed route
  with no wire destroyed (``flow/hold_pins.tcl``). The readings are those
  of "Two Liberty readings" below, and the stage fails when its result
  reads below 0 ns in any of them. ``reports/hold_pins.rpt`` lists each
  pin found with its figures, and ``reports/hold_before`` and
  ``reports/hold_after`` hold the tables. Until release 1.0 the finder
  read the kit's Liberty with the constraints' SDC alone, with a margin of
  0. The final stage's own report put run s16's last hold miss at -0.112
  ns where sign-off read -0.004 ns; on the corner's own extraction the
  flow read -0.053 ns there. A reading fails when more than 5,000 drivers
  lack parasitics (run s16's routed database leaves 1,535: unread SRAM
  outputs and ports, spare cells); an extraction holding one net made the
  finder of that time fail with 70,316.

On run s14's ECO result ``16_shorts`` took 2 markers to 1: ``net11805``
(the net of hold buffer ``hold11814``) with ``u_tail_canceller.result[36]``,
on Metal5 at 592.04, 1188.18 um, over SB4 just below its north edge
(1,195.04 um), where no other net had a wire within 2 um. Two and three
further rounds on those two nets inside the stage's session (run s16's
first tries) made 1, 1 and 4 markers; the same round read from the
stage's database in a session of its own made 0, at 4 and at 6 threads.
The incremental global route gave back the same guides, so the session is
what differed; why was not found. The short lies in the global route
cell row from 1,188.0 to 1,195.2 um, which straddles SB4's north edge.
SB4 stands mirrored (MX), as do IR1 and IR3, so that edge carries its 348
signal pins, and the Metal2 to Metal4 guides in that row (run s13: 253,
264 and 365) are their access, where ``net11805``'s guide runs along the
pin row on Metal5 and steps on Metal4 at x 590.4 to 604.8 um. An
obstruction on Metal2 to Metal4 over the strip above such edges (trial
s20) blocked that access: 2,953 detailed route violations after the fifth
iteration, against 212, and was taken out. What remains is a crowded pin
row, not a wrong guide.

Buffers and nets take different prefixes (``eco_drive_buf*``,
``eco_drive_net*``): with one prefix for both, sign-off's reading of the
exported netlist stopped on ``eco_drive13370`` ("failed to detect width")
and every netlist check with it (run s14's first try).

Global route timing against sign-off
------------------------------------

The global route stage's last report read -2.442 ns of setup slack on run
s24, where sign-off read +0.164 ns on the finished database of the same run.
Run s26 built the same databases (every stage md5-equal), and we timed them
again both ways in scratch sessions, kept outside the repository:

- the flow's way: global-route parasitics with ``flow/layer_rc.tcl``, or an
  extraction, both corners in one session, the Liberty files of
  ``flow/corners.tcl``;
- sign-off's way: its timing script by hand, on an extraction made as
  sign-off makes it (the kit's rules, 20 ohm per cut, capacitance scaled by
  1.12 at slow and 0.88 at fast), one corner per session, with sign-off's own
  Liberty files.

Both ways were checked against the runs. The flow's way read the stage's
-2.442 ns on ``12_grt.odb``, and sign-off's way read +0.164 ns (setup) and
+0.114 ns (hold at slow) on ``final.odb``, as sign-off did. ``13_shorts.odb``
holds the global route stage's netlist, its stored guides and the first
detailed route, so it carries both kinds of parasitics on one database.

.. list-table:: Setup at the slow corner in func (probes on run s26's databases unless named)
   :header-rows: 1

   * - reading
     - database
     - parasitics
     - Liberty
     - corners per session
     - worst slack (ns)
     - worst path
   * - global route stage's last report (run s24)
     - ``12_grt``
     - global route
     - kit
     - 2
     - -2.442
     - ``u_ingest.free_now_reg`` to ``sb_wdata[12]_reg`` through ``_094108_``
   * - probe
     - ``12_grt``
     - global route
     - kit
     - 1
     - -2.442
     - the same
   * - probe
     - ``13_shorts``
     - global route
     - kit
     - 2
     - -2.444
     - the same
   * - probe
     - ``13_shorts``
     - extraction
     - kit
     - 2, or 1
     - -0.390
     - ``u_ingest.locked_reg`` to ``u_tail_canceller.sb_req_reg``
   * - probe, sign-off's script
     - ``13_shorts``
     - extraction
     - sign-off's
     - 1
     - -0.213
     - ``u_corr_bank.fetch_rd[0]_reg`` to ``root_x_i[6]_reg``
   * - final stage's own report (run s26)
     - ``final``
     - one unscaled extraction for both corners
     - kit
     - 2
     - +0.351
     - ``u_ingest.locked_reg`` to ``u_tail_canceller.sb_wdata[23]_reg``
   * - probe
     - ``final``
     - sign-off's extraction
     - kit
     - 2
     - +0.027
     - ``u_corr_bank.fetch_rd[1]_reg`` to ``root_x_i[5]_reg``
   * - sign-off (run s26, equal to run s24)
     - ``final``
     - extraction per corner
     - sign-off's
     - 1
     - +0.164
     - ``u_corr_bank.fetch_rd[1]_reg`` to ``root_x_i[5]_reg``

Three causes make up the 2.606 ns between -2.442 and +0.164. Two corners
in one session is not among them: with the slow corner alone, every probe
read the same figures to the picosecond, on global-route parasitics and on
an extraction alike.

- Parasitics, 2.054 ns (-2.444 to -0.390 on ``13_shorts.odb``). The
  stage's worst paths all pass ``_044268_``, the net of ``_094108_`` (an
  ``sg13g2_inv_2``), whose far load ``_094110_`` sits at the die's west
  edge, 1.7 mm from the driver. On the global route the net carries
  0.99 pF against a limit of 0.60 pF, and the nand2 behind it sees 3.9 ns
  of slew. On the global route 184 endpoints missed setup (TNS -129.7 ns;
  the stage reported -129.8 ns), 128 of them through one of the 24 nets
  that ``14_eco`` buffers, and all 53 below -1 ns through ``_044268_``. On
  the extraction of the same database 51 missed (TNS -10.1 ns), 48 of them
  through those nets.
- The Liberty revision, 0.177 ns (-0.390 to -0.213, and 0.137 ns on
  ``final.odb``). The flow reads the kit's ``libs.ref`` cell views
  (revision 0.1.4), sign-off the copy that the OpenROAD flow installation
  carries (revision 0.1.3). The delay tables of the cells that we compared
  (``sg13g2_buf_1``, ``inv_2``, ``nand2_1``, ``a22oi_1``, ``buf_16``) are
  equal, but 0.1.4 gives each input pin a capacitance range
  (``sg13g2_buf_1`` A on a rise: 1.96 to 2.29 fF, against 2.15 fF), and the
  flow's readings came out lower for setup and for hold. Stage by stage the
  loads were about 2% higher, and the launch and capture clocks moved apart
  by 0.08 ns on the path to ``root_x_i[5]``.
- The route ECO, 0.377 ns (-0.213 to +0.164, both in sign-off's terms).
  ``14_eco`` gave ``_094108_`` an ``sg13g2_buf_8`` (``eco_drive_buf13345``)
  and 23 other drivers the same, and ``15_eco`` sized 5 cells up and added
  31 hold buffers.

The path that the stage reports, read three ways:

.. code-block:: text

   global route, 13_shorts.odb (probe; the stage's report on 12_grt reads the same)
        7    0.190    0.163    0.236    6.943 ^ _094107_/X (sg13g2_buf_8)
        6    0.989    2.371    1.165    8.154 v _094108_/Y (sg13g2_inv_2)
                      3.894    1.705    9.859 v _094110_/A (sg13g2_nand2_1)
        8    0.043    1.047    1.349   11.208 ^ _094110_/Y (sg13g2_nand2_1)
                                       -2.444   slack (VIOLATED)
   extraction, flow's session, 13_shorts.odb (probe)
        6    0.656    1.581    0.799    7.220 v _094108_/Y (sg13g2_inv_2)
                      2.525    1.085    8.306 v _094110_/A (sg13g2_nand2_1)
        8    0.040    0.759    1.009    9.315 ^ _094110_/Y (sg13g2_nand2_1)
                                       -0.245   slack (VIOLATED)
   sign-off's script, final.odb (probe)
        1    0.011    0.061    0.095    6.442 v _094108_/Y (sg13g2_inv_2)
        6    0.275    0.168    0.205    6.648 v eco_drive_buf13345/X (sg13g2_buf_8)
                      0.316    0.141    6.788 v _094110_/A (sg13g2_nand2_1)
        8    0.038    0.285    0.374    7.162 ^ _094110_/Y (sg13g2_nand2_1)
                                        2.108   slack (MET)

The same path also loses 0.35 ns at ``wire9857`` (``sg13g2_buf_8``), which
drives 0.42 pF on the global route and 0.25 pF extracted.

The net's long route comes from the stage's own antenna repair. A scratch
run of ``flow/grt.tcl`` on run s26's ``11_mouths.odb`` (2 threads, with
reports added after each step) ended at the stage's -2.442 ns and read:

.. list-table::
   :header-rows: 1

   * - point in the stage
     - worst setup (ns)
     - ``_044268_``, global route
     - ``sb_wdata[12]_reg/D`` (ns)
   * - first route, before any repair
     - -2.431
     - 2,016 um, 0.410 pF
     - +0.327
   * - after the setup round
     - -0.235
     - 2,016 um, 0.410 pF
     - +0.196
   * - after the hold round
     - -0.235
     - 2,002 um, 0.409 pF
     - +0.200
   * - after the antenna repair (last report)
     - -2.442
     - 5,400 um, 0.990 pF
     - -2.442

The antenna repair put ``ANTENNA_29`` beside ``_094110_`` and routed the
net again, on a detour of 2.7 times its length, after the last electrical
repair had run. The detailed route followed it (4,379 um, 0.656 pF
extracted, still over the limit), and ``14_eco`` buffered it.

Hold
~~~~

Hold at the fast corner follows the same causes, with the clock tree in
place of a data net:

.. list-table::
   :header-rows: 1

   * - reading
     - database
     - worst hold, fast (ns)
   * - global route stage's last report (run s24), and probe with fast alone
     - ``12_grt``
     - -0.160 (``u_sb4.dout[24]_reg`` to ``req_wdata[41]_reg/SCD``)
   * - probe, extraction, flow's session
     - ``13_shorts``
     - -0.032 (eq bank 1 ``A_DIN[9]``), ``req_wdata[41]`` +0.001
   * - probe, sign-off's script
     - ``13_shorts``
     - +0.008 (eq bank 1 ``A_DIN[9]``), ``req_wdata[41]`` +0.054
   * - final stage's own report (run s26)
     - ``final``
     - +0.005 (``req_wdata[47]_reg/SCD``)
   * - probe, scaled extraction, kit Liberty, both corners or fast alone
     - ``final``
     - +0.049
   * - sign-off (run s26)
     - ``final``
     - +0.066 in func, +0.057 in shift

On the global route the capture clock of ``req_wdata[41]_reg`` arrives at
2.484 ns against 2.270 ns extracted, because the long nets of the
``u_sample_buffer.req_clk`` branch read heavier (0.47 and 0.49 pF against
0.42 and 0.40 pF on the outputs of ``clkbuf_1_0_1_u_sample_buffer.req_clk``
and ``clkbuf_4_6_0_u_sample_buffer.req_clk``), while the launch clock
moves by 0.05 ns. The Liberty revision costs the flow 0.05
ns on that endpoint and 0.017 ns on the final database's worst.

The final stage's own report reads its nominal extraction at both corners
(no 1.12 or 0.88), which gives the fast corner 14% more capacitance than
sign-off and the slow corner 11% less: +0.005 ns of hold and +0.351 ns of
setup, against +0.049 and +0.027 with the corner scales. Run s16's -0.112
ns, which the 18_hold notes put down to both corners in one session, was
that report. With the corner's own extraction the flow read -0.053 ns, and
sign-off -0.004 ns. We estimate that the unscaled extraction made about
0.06 ns and the Liberty revision about 0.05 ns of that 0.108 ns. Run s16's
database is not kept, so this split is an estimate from the two readings
above and run s26's figures.

Decisions at the global route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stage's last figure is read after the antenna repair. The repairs
  took their decisions on -0.235 ns (setup) and +0.051 ns (hold), and a
  net that the antenna repair reroutes is not repaired again in the stage. The
  -2.442 ns is a true warning of such a net, whose detour the detailed
  route keeps, but its size is the global route's: 0.99 pF where the
  extraction gives 0.66 pF.
- The endpoints that pass a net over the capacitance limit should be read
  apart. Without them, the global route read -0.465 ns (the ``u_equalizer``
  clock gate's enable) and the extraction -0.318 ns (probes on run s26's
  ``13_shorts.odb``).
- Every flow reading from the clock tree on reads the kit's Liberty
  revision, so it lies 0.14 to 0.18 ns of setup and up to 0.05 ns of hold
  below sign-off's. The flow's margins (setup 0, hold 0.05 ns) carry that
  much more in practice.
- Two corners in one session cost nothing in these probes. The final
  stage's report is not a sign-off estimate, because of its unscaled
  extraction.

Not probed: the shift mode, the typical corner, and why the antenna
repair's reroute takes the detour. The net lengths in the table are the
global router's own report inside the scratch run. Read back from the
guides stored in a database, it reported some nets longer (``net9848``:
3,578 against 2,095 um), so those figures are not used.

Two Liberty readings
--------------------

The flow's stages read the kit's own cell Liberty (revision 0.1.4), and
sign-off reads the copy in the OpenROAD flow installation (revision 0.1.3).
Their delay tables are equal, but 0.1.4 gives each input pin a
capacitance range, so a late path sees the top of the range and an early
path the bottom. Release 1.0 was closed in sign-off's reading. Its hand-off
read-back, which times the delivered netlist, SPEF and SDC with the kit's
Liberty as a chip team would, found a setup miss on each stepping and a
hold miss on every revision.

We timed run s28's final databases both ways, one session per corner,
mode and Liberty, on sign-off's own extraction and on the hand-off's.
Both extractions gave the same slacks to the picosecond. Sign-off's
reading reproduces the sign-off figures exactly.

.. list-table::
   :header-rows: 1

   * - revision
     - setup, slow, func, 0.1.3
     - setup, 0.1.4
     - endpoints below 0, TNS (0.1.4)
     - hold, fast, shift, 0.1.3
     - hold, 0.1.4, constraints
     - hold, 0.1.4, delivered SDC
   * - A0
     - +0.164
     - +0.027
     - none
     - +0.057
     - +0.006
     - -0.003
   * - A1
     - +0.089
     - -0.137
     - 1, -0.137
     - +0.057
     - +0.006
     - -0.005
   * - C2
     - +0.115
     - -0.111
     - 1, -0.111
     - +0.057
     - +0.012
     - -0.005

Setup
~~~~~

Both steppings fail at one endpoint, ``u_equalizer.s5_recip_digits[10]_reg/D``,
on a path from ``u_equalizer.floor_hit_reg``. Change 2 takes
``u_equalizer.floor_hit`` into its hit NAND (``spare_074_nand``), 475 um
from the flop. The repeater rule of the ECO scripts put the first inverter
of its pair (``spare_078_inv``) in the middle of that span, so the flop's
own output net gained about 240 um of wire:

.. code-block:: text

   A0, 0.1.4 (probe on run s28's final.odb)
        2    0.014    0.114    0.369    4.086 ^ u_equalizer.floor_hit_reg/Q (sg13g2_sdfrbpq_1)
        5    0.046    0.300    0.338    4.425 ^ _074011_/X (sg13g2_buf_1)
                                        0.206   slack (MET)
   A1, 0.1.4
        3    0.066    0.426    0.615    4.332 ^ u_equalizer.floor_hit_reg/Q (sg13g2_sdfrbpq_1)
        5    0.046    0.301    0.434    4.767 ^ _074011_/X (sg13g2_buf_1)
                                       -0.137   slack (VIOLATED)

The path loses 0.342 ns to the tap in either reading (0.066 pF in A1,
0.062 pF in C2). In A0 it reads +0.431 ns in sign-off's reading, so it is
not A0's worst, and the 0.075 ns between A0's +0.164 ns (at
``u_corr_bank.root_x_i[5]_reg``) and A1's +0.089 ns compares two different
paths. With 0.1.4 the same path starts from +0.206 ns, and the tap takes
it below 0.

The Liberty revision costs this path 0.225 ns. The arrival grows by 0.233
ns (the launch clock by 0.038 ns, the 21 data stages by 0.195 ns on 2 to 3%
more load) and the required time by 0.007 ns (the capture clock 0.041 ns
earlier, and 0.050 ns more clock reconvergence pessimism). The late launch
clock reads the top of each pin's range and the early capture clock the
bottom, so the gap grows with the part of the tree that the two do not
share. A0's worst loses 0.137 ns the same way.

Hold
~~~~

The one endpoint below 0 ns is the head of scan chain 6,
``u_eq_store.g_bank[3].u_sram.dout[51]_reg/SCD``, fed from ``scan_in[6]``
(minimum input delay 0) through ``scan_in_gate_6``, an ``sg13g2_and2_1``
driving 0.133 pF to the far side of EQ bank 3. The capture clock arrives
0.39 ns after the register that the port delays count from.

The ``18_hold`` finder of release 1.0 passed it. Its extraction and scale
were sign-off's, it read the kit's revision (the worse one), and it timed
shift as well as func. It read the SDC from the constraints after the fast
corner's extraction, so the port delays counted from the register nearest
the mean arrival at the fast corner, and the endpoint read +0.006 ns
against its margin of 0. The delivered SDC is written from the slow
corner's extraction, and its register (``u_fft_link.capture_data[2]_reg``)
arrives 0.011 ns earlier at the fast corner:

.. code-block:: text

   A1, fast, shift, 0.1.4 (probe on run s28's final.odb)
   delivered SDC   1.401   1.401   clock network delay (propagated)
                                   -0.005   slack (VIOLATED)
   constraints     1.412   1.412   clock network delay (propagated)
                                    0.006   slack (MET)

``15_eco`` had repaired hold to a margin of 0.05 ns in its own session,
which reads both corners and the SDC ahead of the extraction. We did not
probe how it read this endpoint.

Stages that judge both readings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/readings.py`` times a routed database in every reading, each in an
openroad session of its own (``flow/reading.tcl``): both corners, both
modes, both Liberty revisions, and at the fast corner the SDC from the
constraints and as delivered. It extracts each corner with the hand-off's
script (sign-off's scales), writes a table of the worst slacks and TNS and
the endpoints below a margin, and with ``--check`` fails on any negative
slack. It takes about 2 minutes at 8 threads on the final database.

.. list-table::
   :header-rows: 1

   * - stage
     - judges on
   * - ``18_hold``
     - every reading: a delay cell for each endpoint below ``HOLD_MARGIN``
       (0.02 ns) in any of them whose setup stays above 0.5 ns in all, and
       the stage fails when its result reads below 0 in any reading
   * - ``change1_eco.py``, ``change2_eco.py``
     - before the change, the setup slack of each tapped driver at the slow
       corner in both revisions; after routing, every reading, and the
       script fails on a negative slack
   * - ``make handoff``
     - the chip team's reading (kit Liberty, delivered views), failing on a
       negative slack (the read-back)
   * - ``14_eco``, ``15_eco``
     - unchanged: the kit's revision alone, both corners in one session.
       It was the worse reading in every probe above, and ``18_hold``
       judges their result

The ECO scripts' repeaters changed with it (revision A1 notes, Layout).
A new input on a net whose setup slack is below 0.5 ns in either revision
gets its first inverter beside the driver. A long connection runs through
the least-cost chain of single free inverters with no hop over 250 um,
instead of pairs at equal steps, and an antenna violation fails the
script.

Checks
------

``flow/check_floorplan.py`` reads a stage database and fails with one line
for each miss. It holds:

- the core at 1.4:1 within 1%, and a placed utilization between 40% and
  56% (the specification's 56% binds the routed database; with shared tie
  cells the placed figure is 44.5%, run s12);
- macros in R0 or MX, fixed, on the manufacturing grid, flush with each core
  edge closer than 20 um, at least 40 um of channel in front of their pins
  and 10 um behind them;
- no macro in the middle column;
- no row in a halo or hard blockage, and from ``8_mouths`` on no cell either;
- six or seven channels open into the middle column, each with one soft
  blockage at its mouth that is at most 30% filled;
- every port on its edge, stretch and layer, never beside a macro, and the
  supply pins on TopMetal1;
- no signal shape above Metal5, nothing on TopMetal2, and the flow's layer
  settings;
- from ``6_spares`` on, the spares' share, reach, ties and clocks;
- from ``7_stitch`` on, eight chains traced from ``scan_in`` to
  ``scan_out`` through buffers, every scan flop in exactly one, chains 0 to 6
  on ``clk`` within one flop of each other, chain 7 on ``hclk``, no chain
  ending on a synchronizer's first stage, and SE on ``scan_en``.

The check was seen to fail on two databases made from the placed one below,
which passes. With IR1 moved 100 um east it reported the macro in the middle
column, 33 rows and 527 cells in its halo, and 5 channels instead of 6. With
the ``fe_data[0]`` pin moved onto the west edge beside SB0 and the scan input
of one spare flop disconnected, it reported the pin on a macro segment and
outside the upper part of its edge, the broken chain 4, 342 flops in no
chain, the unbalanced chains and the twelve spare flops cut off. Those
databases are made by hand in a scratch folder and are not kept.

Placed results
--------------

The placement of the netlist synthesized with ``LANES`` = 24, through the
stages from floorplan to detailed placement, timed at the slow corner with
``constraints/func.sdc``, ideal clocks and placement parasitics (run f1 in
the run records):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,180.64 x 1,557.36 um (estimated from the netlist)
   * - utilization after detailed placement
     - 54.2%
   * - scan flops, chains
     - 6,553 in 7 x 920 or 921 (``clk``) and 112 (``hclk``)
   * - spares
     - 2.68% of cell area, every cell within 106 um of each kind
   * - capture cells moved into the channels
     - 523
   * - fullest channel mouth
     - 18%
   * - WNS, TNS (setup)
     - -0.246 ns, -0.246 ns

A trial global route of this placement, with the routing flow's layer
adjustments of that time (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5) and
30 congestion iterations, ended with 4,894 overflows, against 31,074 before
the channels were kept for the capture cells. Two thirds of the rest lie
over SB4, EQ0 and EQ1, on the sample buffer's write data, the EQ store's read
data and unnamed logic and repair nets.

The first placement with ``LANES`` = 32 (run p1) had a core of
2,226.72 x 1,591.38 um, 53.8% utilization and a WNS of -3.074 ns, and its
global route ended with 23,813 overflows, 93% of them over the stacks.
