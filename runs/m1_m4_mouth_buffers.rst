m1 to m4: nets across a stack, the router's Metal5, channel height
==================================================================

These runs follow r3, whose global route after the clock tree ended with
7,228 overflows. They were made on the commit of these notes' first landing
(7c6c511) and its working tree, in the make build (``make grt``) and in
scratch copies of its databases for the trial routes.

Cause
-----

Two faults were found on the r3 clock-tree database.

First, with Metal5 as its top routing layer the global router takes Metal5
away over the macros as well as Metal2 to Metal4. On the same database, with
no congestion iterations::

    layers to Metal5:     Metal5  Horizontal  541445 original  442559 derated
    layers to TopMetal1:  Metal5  Horizontal  833878 original  676927 derated

Second, 444 nets had Metal2 or Metal4 guides inside a macro after the first
routing pass, 20,545 routing cells in all. They were the shared buses of
both stores (``u_eq_store.write_data`` 3,556 cells, ``u_sample_buffer.req_wdata``
3,300, the read data ``bank_dout`` of both stores 3,406), the repair buffers
on them (``wire*`` and ``fanout*`` nets, 4,896) and the gated clock nets of the
stores. Each has pins in more than one channel of a stack, and the Steiner
trees of placement, repair and the router draw the link straight across the
macros between the channels. The only real path runs out of one channel's
mouth, along the middle column and into the other's.

Fixes
-----

- ``flow/grt.tcl`` gives the router TopMetal1 with an adjustment of 1.0, so
  that Metal5 keeps its tracks over the macros. No guide landed on TopMetal1
  in any run, and the stage fails if one does.
- ``flow/mouths.py`` buffers each net that enters more than one channel of a
  stack at the mouth of every such channel other than its driver's. It runs
  after stitching (``8_mouths``) and again after the clock tree
  (``11_mouths``).
- ``flow/repair.tcl`` takes out in-line rebuffer chains between setup repair
  passes.

Runs
----

m1 counted every point of a stack in the band of the channel beside it, the
regions beside the IR pairs too. That gave 793 buffers on 587 nets, many of
them on nets inside the NW and NE regions, and after the clock tree the worst
path (``u_ir_store.fl_rdata_tx2[1]_reg`` to ``u_fft_link.queue_data[141]_reg``,
-1.605 ns) ran through a mouth buffer and a chain of 29 ``sg13g2_buf_1``
rebuffers.

m2 left the regions beside the IR pairs out of every band: 354 buffers on
171 nets. A trial global route of its placement (30 iterations) ended with
21 overflows. After the clock tree, setup repair left -0.499 ns; removing the
69 in-line rebuffers and repairing again gave +0.039 ns on a trial and
-0.087 ns in the flow. Its global route after the tree then ended with 840
overflow markers, 763 of them vertical in routing cells of no capacity:
repair buffers placed on Steiner trees across EQ0 and SB3, and logic in
channel D driven from the NE region, which the m2 bands had left unmarked.

m3 counts a stack's bands between the macros that span its full width, so
the IR pairs and their regions form one band, and runs the pass again after
the clock tree (236 more buffers on 215 nets). The global route still ended
with 1,063 markers (933 vertical, 854 of them in cells of no capacity), now
all at channels B and D and at the middle column between them.

.. image:: m3_congestion.png
   :width: 600

The nets that leave each channel after the tree explain it: A 176, B 290,
E 230, D 335, against about 230 east-west tracks in an 81 um channel with
Metal3 at 50%. The router then sends the rest over the macros' edges.

.. list-table::
   :header-rows: 1

   * - run
     - mouth buffers
     - trial route of the placement
     - setup WNS after the tree (ns)
     - global route after the tree
   * - r3
     - none
     - 4,894 (f1, Metal5 on top)
     - +0.065
     - 7,228 overflows
   * - m1
     - 793
     - 13,509 markers with Metal5 on top, 2,399 with TopMetal1 empty
     - -1.605
     - not run
   * - m2
     - 354
     - 21 overflows
     - -0.087
     - 840 markers
   * - m3
     - 354 and 236
     - not run
     - -0.087
     - 1,063 markers

m4 makes the channels taller (91 um in the west stack, the most that leaves
channel C 100 um, and 97.5 um in the east) and keeps 70% of Metal3's tracks
in the global route instead of 50%. After the tree setup is +0.06 ns and hold
0.00 ns at the slow corner and +0.01 ns at the fast one (placement
parasitics, 26 in-line rebuffers removed). The mouth passes add 371 and 228
buffers. The global route (50 iterations, 40 minutes) still ends with 795
markers, 719 of them vertical and 628 in cells of no capacity::

    Error: grt.tcl, 63 global route left 795 overflow markers

.. image:: m4_congestion.png
   :width: 600

The markers now lie along one line across the die at the height of
channels B and D: at the pin edges of SB2, SB3, EQ1 and EQ0, and in the
middle column between the two mouths. The nets there are the read data of
both stores (``bank_dout``) on their way to the read multiplexers, which
placement put in the middle column at the same height, and repair buffers
(``wire*``) that repair placed inside channel D on straight lines from the
NE region. Channel D still has 332 nets leaving it (92 mouth-buffer nets, 85
repair-buffer nets, 67 read data), channel B 297. The channel mouths and the
strip of the column beside them carry more than they can, and the router
then sends the rest over the macro edges.

The overflow is not closed. Next steps, each from this finding:

- keep repair's long-wire buffers out of the pin channels (their nets pass
  through a channel only because repair's Steiner tree crosses the stack);
- merge the read data of the two macros that share a channel inside the
  channel, which halves the read-data nets leaving A, B and E;
- spread the read multiplexers and mouth buffers along the column edge.

To have every sign-off figure of a routed database, the first pass goes on
from this global route (``make ... ALLOW_OVERFLOW=1``), without timing or
antenna repair at global route, and detailed routing is bounded at 30
rounds. The first attempt did repair antennas at global route: 263
violations, 246 diodes, and the reroute of 1,538 nets through the
congestion iterations had not ended after 40 minutes, so it was stopped and
the stage now leaves antennas to detailed routing when it goes on with
overflow. To save the 40 minutes of global route, ``12_grt.odb`` of that run
was taken from the stage's ``12_grt.odb.congested``, which is the database
that the stage writes unchanged at its end in that case (no guide on
TopMetal1: checked by hand, none found).

.. list-table::
   :header-rows: 1

   * - run
     - channels (um)
     - Metal3 kept
     - overflow markers after the tree
   * - m3
     - 81, 81
     - 50%
     - 1,063
   * - m4
     - 91 west, 97.5 east
     - 70%
     - 795

Not done
--------

- The markers of a congestion report count routing cells, the overflow of
  r3 counts tracks, so the two columns compare only roughly.
- The region adjustments of the global router would have lowered the
  adjustment in the channels alone, but with them its resource count
  overflows (Metal2 36,406,825 resources against 173,210), so they are not
  used.
