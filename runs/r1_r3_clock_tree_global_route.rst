r1 to r3: clock tree and global route
=====================================

These are the first runs of the stages after detailed placement
(``flow/cts.tcl`` and ``flow/grt.tcl``, timed at the slow and the fast
corner in one session). r1 ran on the p2 placement. r2 and r3 ran on two
later placements of the working tree after p3, with the floorplan script
under change between them, each built from synthesis by make in a scratch
folder. All three stop at global route with overflow, so no detailed
route, fill or GDS exists yet.

Clock tree
----------

The tree builder balances the registers with the SRAM clock pins taken
off the net. The pins then get a branch of their own from the ``clk`` port.
It has a root buffer at the port, a trunk buffer in the middle column for
the northern and for the southern macros, and a leaf buffer for each macro
at the mouth of its pin channel. Buffers ahead of each trunk set the lead
on the registers' mean arrival between 0.6 and 0.8 ns at the slow corner.
The bounds come from the SRAM Liberty tables. Clock to ``A_DOUT`` is up to
6.56 ns, so the read capture keeps 1.09 ns plus the lead. ``A_DIN`` holds for
up to 1.05 ns at the slow corner (0.41 ns fast) against a clock-to-Q of
about 0.3 ns (0.1 ns), so below about 0.75 ns of lead the write data needs
hold buffers.

Two faults of the stock tree were mended in the script. A second
``clock_tree_synthesis`` call for the SRAM branch stopped with CTS-0065,
so the branch is built by OpenDB calls. The small ``hclk`` tree came out with
16 loads on its root (``clkbuf_0_ahb_hclk``, against the fanout limit of 8),
so the script splits any tree buffer with more than 8 loads.

In r1 the leaf buffers sat beside the SRAM clock pins. The global route
then took the trunk ``clk_sram_south`` straight over the west and east
stacks (62 overflow cells). In r2 and r3 the leaves sit at the channel mouths, so
that the trunks stay in the middle column.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
     - r3
   * - ``clk`` registers, mean arrival slow / fast (ns)
     - 2.600 / 1.283
     - 2.803 / 1.377
     - 3.025 / 1.491
   * - register arrivals at the slow corner (ns)
     - 2.274 to 3.016
     - not measured
     - not measured
   * - SRAM lead slow (ns)
     - 0.717 to 0.790
     - 0.695 to 0.758
     - 0.687 to 0.780
   * - SRAM lead fast (ns)
     - 0.280 to 0.382
     - 0.323 to 0.435
     - 0.342 to 0.472
   * - setup WNS slow, all endpoints (ns)
     - -2.550
     - -0.103
     - +0.065
   * - setup WNS slow, functional paths (ns)
     - +0.04
     - -0.103
     - +0.065
   * - setup WNS fast (ns)
     - -1.87
     - +1.90
     - +1.83
   * - hold WNS slow / fast (ns)
     - 0.00 / -0.109
     - +0.06 / -0.037
     - +0.09 / -0.005
   * - setup TNS, hold TNS (ns)
     - -30.97, -0.121
     - -0.408, -0.037
     - 0.000, -0.005
   * - hold buffers
     - 2,182
     - 1,645
     - 2,171
   * - design area with macros (um2)
     - 2,725,568 (77%)
     - 2,647,070 (78%)
     - 2,648,966 (78%)

In r1 the only setup failures were the 14 scan-port paths of p2 (scan
outputs at -2.55 ns, ``scan_in`` to the first SCD at -2.56 ns), which the
scan gates of p3 remove. The worst functional path was
``u_fft_link.fft_in_ready_reg`` at +0.04 ns, and the SRAM read capture had
1.55 ns. In r2 the worst path starts at ``u_ingest.locked_reg`` and runs
through its fanout buffers. Hold misses left are a few ps on ``A_DIN`` and a
first chain flop behind ``scan_in``, where RSZ-0064 reported that the 0.05 ns
margin could not be met.

In r2 the legalizer first failed on one register in the SB2/SB3 channel
(DPL-0036, ``u_sample_buffer.u_sb2.dout[1]_reg``). A channel's rows are
closed in by macros, so the search now reaches 800 um across.

Global route
------------

With layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5, the global route does not converge. In r1 fifty congestion
iterations took 25 minutes and left more overflow than two did:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          185629        127690           68.79%             1 /  6 / 9891
    Metal3          320372        215084           67.14%             8 /  2 / 7649
    Metal4          459304        142631           31.05%             1 /  6 / 10128
    Metal5          478934        129822           27.11%             6 /  1 / 972
    Total          1444239        615227           42.60%            16 / 15 / 28640

.. list-table::
   :header-rows: 1

   * - run
     - iterations
     - overflow
     - wire length (um)
     - setup / hold WNS at global route (ns)
   * - r1
     - 2
     - 27,955
     - 5,051,455
     - not timed
   * - r1
     - 50
     - 28,640
     - 6,096,592
     - -6.15 / -3.52
   * - r2
     - 2
     - 12,951 (in the congestion report)
     - not printed
     - -0.48 / -0.15
   * - r2, CUGR router
     - one pass
     - 13,070
     - 6,354,475
     - not timed
   * - r3
     - 50
     - 7,228
     - 6,270,350
     - -4.22 / -1.60

In r1 after fifty iterations 94% of the overflow lies over the macros and
two thirds of it is vertical. Metal2 and Metal4 have no capacity there, so
these are routes that cross a stack from one pin channel to the next instead
of turning into the middle column. In r2 the nets with most overflow are the
sample buffer's shared request bus (``u_sample_buffer.req_wdata``, about 100
overflow cells each), the EQ store's buses and the gated clock nets of the
stores, whose flops sit in several channels. Counting the nets that leave
each 50 um channel of r1 for a pin elsewhere in the same stack gives 165
(SB0/SB1), 342 (SB2/SB3), 199 (EQ3/EQ2) and 405 (EQ1/EQ0), against roughly
150 horizontal tracks at a channel's mouth (an estimate from the track pitch
and the layer adjustments). In r2 the channels are 81 um high and the counts
fall to 84, 156, 88 and 178, but the stacks are still crossed (11,946 of the
12,951 overflow). The CUGR router gives the same overflow, so this does not
depend on the router.

r3 is the first run of the global route stage under make. Fifty
iterations took 26 minutes and left 7,228 overflow (Metal2 1,653, Metal3
1,749, Metal4 3,154, Metal5 672), 92% of it in routing cells with no
capacity. The picture below shows where. The sample buffer's channels are
higher than in r1, yet the overflow now lies over the IR pair and SB4 at
the top of the west stack, and along the EQ stack's side on the middle
column. The nets with most overflow there are gated clock nets of the tail
canceller and the sample buffer request registers. On these detoured
routes setup reads -4.22 ns and hold -1.60 ns, against +0.065 and -0.005 ns
after the tree.

In r3 one ``sg13g2_buf_1`` (``_053614_``) drives 10 loads after the
repairs, over the fanout limit of 8. A second ``repair_design`` after the
setup repair reported that violation and inserted nothing, so it was taken
out again. The miss stands.

The timing repair and antenna repair of ``flow/grt.tcl`` did not run on
these routes. On detoured routes they would only mislead, so the stage now
writes its timing report and the congested database (``10_grt.odb.congested``)
and fails.

.. image:: r1_r3_clock_tree_global_route.png
   :width: 600

The picture shows the overflow cells of r3 after fifty iterations over
the macro outlines, from yellow (1) to red (6 or more). It was drawn by
``scripts/congestion_map.py`` from the global router's congestion report.

Not done and not checked
------------------------

- Detailed route, fill, the final reports and the GDS: none ran, since no
  global route was free of overflow. ``flow/final.tcl`` and ``flow/gds.py``
  were run once on an unrouted database to test them (fill, supply
  connections, DEF, stream with pins on datatype 2 and labels on datatype
  25). Extraction there had no wires to extract.
- The register arrival spread of r2 and r3, and the port-register skew check.
- Antennas, and the SRAM pins' missing antenna values.
- The shift mode was not timed in its own session. Hold was repaired with
  ``scan_en`` and ``scan_mode`` released in the functional constraints.
