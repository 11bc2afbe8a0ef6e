harwich_sfn implementation notes
================================

The block is placed as two macro stacks flush with the west and east core
edges and a middle column of the full core height between them. The west
stack holds the five sample buffer SRAMs with the TX1 pair of the IR store on
top, the east stack the four EQ store SRAMs with the TX2 pair on top. Logic
fills the middle column, the regions beside and below the IR pairs, and the
pin channels between facing macros. The flow's scripts find every macro and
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

The netlist synthesized with ``LANES`` = 32 has 946,556 um2 of cells with the
scan twins, so its estimate of 1,115,753 um2 sets a core of
2,226.72 x 1,591.38 um and a die of 2,246.88 x 1,614.06 um. The estimate
is 59% above the first cut, and the outline must be settled at RTL freeze.

Regions
-------

Sizes for the first-cut core. With a larger core the middle column widens,
and the extra height goes to channel C and the NE region.

.. list-table::
   :header-rows: 1

   * - region
     - box (um from the core origin)
     - free mm2
   * - middle column
     - x 784.48 to 1,195.04, full height
     - 0.580
   * - NW, with channel C
     - x 0 to 367.84 above SB4, and x 367.84 to 784.48 between SB4 and IR1
     - 0.149
   * - NE
     - x 1,195.04 to 1,979.52 above EQ0, less the TX2 pair
     - 0.307
   * - channels A, B (west), D, E (east)
     - 784.48 x 50 each
     - 0.157
   * - IR channels
     - 416.64 x 40 each
     - 0.033
   * - back-to-back gaps (no cells)
     - 784.48 x 10, three
     - 0.024
   * - total
     -
     - 1.250

Macros
------

Stacks are built away from the core edge that they are flush with: the
sample buffer and EQ store from the south, the IR pairs from the north.
Facing pairs (R0 over MX) share a 50 um pin channel, or 40 um for an IR pair.
Back-to-back macros keep a 10 um gap, which carries the grid and a hard
placement blockage. No macro is rotated, and every coordinate is a multiple
of the 5 nm manufacturing grid.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - SB0 to SB4 (``u_sample_buffer``)
     - MX, R0, MX, R0, MX
     - 0
     - 0, 241.34, 442.68, 684.02, 885.36
   * - IR0, IR1 (``u_ir_store``, TX1)
     - R0, MX
     - 367.84
     - H - 118.78, H - 277.56
   * - EQ3 to EQ0 (``u_eq_store``)
     - MX, R0, MX, MX
     - W - 784.48
     - 0, 241.34, 442.68, 684.02
   * - IR2, IR3 (``u_ir_store``, TX2)
     - R0, MX
     - W - 784.48
     - H - 118.78, H - 277.56

W and H are the core width and height. The units are found by the instance
names of ``sample_buffer``, ``ir_store`` and ``eq_store`` in the top RTL, and
the memories within a unit are ordered by the numbers in their path
(``u_sb0`` to ``u_sb4``, ``u_ir0`` to ``u_ir3``, ``g_bank[0]`` to
``g_bank[3]``).

Every macro has a 2 um halo in which rows are cut. Each pin channel of less
than 100 um has a soft placement blockage 40 um deep at its mouth on the
middle column. Channel C becomes part of the NW region once it is that
tall.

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

Checks
------

``flow/check_floorplan.py`` reads a stage database and fails with one line
for each miss. It holds:

- the core at 1.4:1 within 1%, and a placed utilization between 45% and
  56% (the specification's 56% binds the routed database);
- macros in R0 or MX, fixed, on the manufacturing grid, flush with each core
  edge closer than 20 um, at least 40 um of channel in front of their pins
  and 10 um behind them;
- no macro in the middle column;
- no row in a halo or hard blockage, and from ``8_dplace`` on no cell either;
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

The first placement of the netlist synthesized with ``LANES`` = 32, through
the stages from floorplan to detailed placement, timed at the slow corner with
``constraints/func.sdc``, ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,226.72 x 1,591.38 um (estimated from the netlist)
   * - utilization after detailed placement
     - 53.8%
   * - scan flops, chains
     - 7,046 in 7 x 990 or 991 (``clk``) and 113 (``hclk``)
   * - spares
     - 210 clusters, 2.70% of cell area, every cell within 125 um of each kind
   * - fullest channel mouth
     - 25%
   * - WNS, TNS (setup)
     - -3.074 ns, -215.8 ns

The worst paths end on ``scan_out`` ports, whose 9 ns output delay exceeds
the 8.333 ns core period in the functional mode, and on the tail canceller's
write data behind a chain of fanout buffers from ``u_ingest.locked_reg``.
Timing repair comes after the clock tree and is not part of these stages.

A global route of this placement, with layer adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 on Metal4 and Metal5, ended with 23,813 overflows.
Of these 93% lie over the macro stacks, most of them vertical, about 1,250
in the channels and 120 in the middle column. Logic that the placer puts in
the channels and the NW and NE regions is wired north to south across the
stacks instead of through the middle column. Keeping the channels to the
stores' own capture logic is the next floorplan step, and it is not done.
