f1: global-route congestion of the LANES = 24 placement
=======================================================

The p3 placement timed well, but a global route of it overflowed badly. We
judged every floorplan change at global route, on the database after
detailed placement, with the layer adjustments of the routing flow (0.65 on
Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), the 0.48 and 0.42 um
tracks, congestion allowed and 30 congestion iterations. This trial route is
run by hand and is not a flow stage.

Cause
-----

The router gives an SRAM no capacity on any signal layer. With Metal5 as
the top routing layer it also removes Metal5 over the macros, although the
SRAMs have no Metal5 obstruction:

::

    top routing layer   Metal5 resources (p3 placement)
    Metal5              541,506
    Metal5, no grid     623,665
    TopMetal1           832,796
    Metal4              1,143,344  (Metal5 not routed, so not reduced)

So nothing crosses a stack, and each pin channel is a dead end that opens
only into the middle column. The placer does not know this. It spread logic
of every unit through the channels and beside the stacks, so that many nets
joined cells on both sides of a macro. Summed over the congestion report's
16,476 markers, 95% of the overflow lay over the macros and two thirds was
vertical, and 96% of the markers were on edges of zero capacity.

Counted from pin positions, about 650 nets joined two channels of one stack,
or a channel and the region beyond the next macro. Another 93 joined the
pins of EQ0, which face the NE region, to cells in channel D. In the trial
placements with the channels kept, the write data of both stores was the
largest group left: bit i has its pin at the same x on every macro, and the
placer puts the driver level with the pins beside the stack
(``u_sample_buffer.req_wdata[12]`` was driven from x = 155 um in channel C to
pins in channels A and B).

Fixes
-----

- Pin channels 81 um (from 50) and IR channels 60 um (from 40), sized from
  the nets leaving through the mouth and placed so that no macro edge lies
  under a Metal5 strap. The floorplan script now checks the straps.
- Global placement runs with the channels under hard blockages. Afterwards
  the capture cells (the cells on a pin net of the macros that face one
  channel) move into their channel at the mean position of their pins, clear
  of the mouth. A cell that also serves another channel, or SB4 or EQ0 (which
  face logic regions), stays outside. The tie repair then puts each tie
  beside its pin.

Two further changes were tried and taken out again, because the full route
got worse although the route without congestion iterations improved:

- EQ0 turned to R0, to share channel D with EQ1 (no full route of its own).
- A buffer at each channel's mouth for every net whose SRAM input pins lie in
  two channels (372 ``sg13g2_buf_2``), held there through global placement.
  With both, placed WNS improved to -0.147 ns, but the full route ended with
  9,228 overflows.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - WNS (ns)
     - TNS (ns)
   * - p3 placement
     - 11,948
     - 7,629
     - 10,284
     - 1,213
     - 31,074
     - -0.278
     - -0.334
   * - f1
     - 1,415
     - 1,091
     - 1,777
     - 611
     - 4,894
     - -0.246
     - -0.246
   * - f1 with EQ0 R0 and mouth buffers (taken out)
     - 2,306
     - 2,420
     - 3,707
     - 795
     - 9,228
     - -0.147
     - -0.147

WNS and TNS are placed timing from the detailed placement report (slow
corner, ideal clocks). f1 has 54.2% utilization after detailed placement,
523 capture cells in the channels, and the fullest channel mouth 18% filled.
The floorplan check passes on its ``8_dplace.odb``. The f1 flow was run a
second time from the synthesized netlist with the scripts as they now stand,
and gave the same timing report and the same 4,894 overflows. Without congestion
iterations the three routes gave 41,324, 23,834 and 21,589 overflows, so
that quick count did not rank the last two correctly.

Of the overflow left in f1 (4,597 markers), 1,385 lies over SB4, 1,207 over
EQ0 and 697 over EQ1, on the sample buffer's write data, the EQ store's read
data, and unnamed logic and repair nets. The middle column has 17.

Nets leaving a channel, counted from pin positions:

.. list-table::
   :header-rows: 1

   * - channel
     - p3
     - f1
   * - A
     - 185
     - 180
   * - B
     - 451
     - 229
   * - D
     - 579
     - 308
   * - E
     - 267
     - 232

.. image:: f1_congestion.png
   :width: 600

The picture is the router's congestion map of the f1 placement without
congestion iterations. The macros show as full because they have no
capacity.

Not done or not checked
-----------------------

- The route is a trial on the placed database with ideal clocks, so the
  ``clk`` net (1,949 pins) is routed as one signal net across every stack.
  After the tree it is not.
- Channel D still has 308 leaving nets, against about 230 horizontal tracks
  in an 81 um channel (half of Metal3, 85% of Metal5 less its straps).
- Write data and read data still join cells on both sides of SB4, EQ0 and
  EQ1. The mouth buffers aimed at this made the full route worse, and the
  reason was not found in the time.
- The scan chains are stitched along a Hilbert curve over the die, so a
  chain can step from one channel to the next across a macro.
- Metal5 over the stacks is lost to the router's treatment of the macros. A
  routing setup that keeps it (for example TopMetal1 as top routing layer at
  zero capacity) was not tried, because the layer settings belong to the
  routing flow and the specification keeps signal routing on Metal1 to
  Metal5.
- The placer's exclusive regions stopped with GPL-0301 on a channel fence,
  so nothing but the placement order keeps other logic out of the channels.
- No detailed route, hold or fast-corner timing was run, and IR drop with
  the new macro positions was not analysed.
