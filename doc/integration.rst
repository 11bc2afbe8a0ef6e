harwich_sfn integration notes
=============================

harwich_sfn is one flat hard block with 13 SRAMs, a 120 MHz core clock
(``clk``), a 50 MHz AHB-Lite clock (``ahb_hclk``) and one supply pair. Every
port is registered on the block side. The base revision A0 carries spare
cell clusters, and the steppings change only metal and via masks on top of
it. What is seen at the ports and registers is given in the interface
description, and the two late changes in the revision A1 notes.

These notes describe release 1.1. Its hand-off differs from release 1.0's
in three delay cells of A0 and two more spare inverters in change 2;
figures that these move come from run s32, release 1.1's sign-off with
record, and the others from run s28, the release run of release 1.0 (a
fresh clone, ``make signoff RELEASE=1`` with SIGNOFF PASS on A0, A1 and
C2). Each figure names its run. Release 1.1's own release run, s37 (a
fresh clone of f335f42, ``make signoff RELEASE=1``, SIGNOFF PASS on A0,
A1 and C2), gave the same sign-off figures and the same read-back as run
s32.

Hand-off files
--------------

``make handoff`` writes the hand-off of A0 and of each stepping to
``build/handoff``, one folder per revision (``harwich_sfn``,
``harwich_sfn_a1``, ``harwich_sfn_c2``). A stepping's views are written by
``flow/views.tcl`` from the stepping's own final database, as ``make views``
writes A0's, one corner and one mode per openroad session. Every file is
then read back once by the tool that takes it (``flow/handoff_read.tcl``),
and ``build/handoff/SHA256SUMS`` is written only when every read has
passed. A read that ends with an error or prints a warning fails the
hand-off, and so does a missing file. The cell is ``harwich_sfn`` in every
revision.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``harwich_sfn.gds``
     - layout, streamed by KLayout from the final DEF with the kit's cell
       views
     - KLayout, in ``eco/mask_diff.py``
   * - ``harwich_sfn.lef``
     - abstract (``write_abstract_lef``), supply pins on TopMetal1
     - OpenROAD with the kit's technology LEF: class BLOCK, size equal to
       the die, pins equal to the database's ports
   * - ``harwich_sfn.v``
     - netlist without filler cells
     - OpenSTA with the kit's cell and SRAM Liberty of the corner
   * - ``harwich_sfn_pg.v``
     - netlist with supply connections and filler cells, for the chip's LVS
     - OpenROAD with the kit's LEF: every supply pin on VDD or VSS, the
       instance count equal to the database's
   * - ``harwich_sfn_slow.spef``, ``harwich_sfn_fast.spef``
     - routed parasitics at the slow and the fast corner
     - OpenSTA: every driver with a load is annotated
   * - ``harwich_sfn_func.sdc``, ``harwich_sfn_shift.sdc``
     - the mode's constraints as OpenSTA reads them, with propagated
       clocks (``write_sdc``)
     - OpenSTA: ``report_checks`` finds setup and hold paths in each mode
       at each corner
   * - ``harwich_sfn_MODE_CORNER.lib``
     - timing model of each mode (func, shift) at the slow and the fast
       corner (``write_timing_model``)
     - Yosys, ``read_liberty -lib``: cell ``harwich_sfn`` with its inputs
       and outputs
   * - ``eco/`` (steppings)
     - the stepping's ECO scripts and its RTL and bench patches (A1:
       change 1, then change 2; C2: change 2 alone)
     - not read, copies of the repository's files
   * - ``mask_diff.txt`` (steppings)
     - every layer of the kit's layer map compared with A0
     - written by ``eco/mask_diff.py``

Corners are ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` of the kit (SRAMs
at their fast model, -55 C). The SPEF comes from the kit's nominal
extraction rules with every capacitance scaled by 1.12 (slow) and 0.88
(fast), as sign-off scales them. The Liberty models are written without the
SDC's driving cell, so the top's own drivers set the input transitions.
Their arcs include the block's clock insertion delay, so a top-level STA
with the models needs no latency of its own for the block.

Two revisions of the kit's cell Liberty are in use. Sign-off times the
block with the copy that the OpenROAD flow installation carries (revision
0.1.3); the read-back, the flow's stages and a chip team read the kit's
own (revision 0.1.4). Their delay tables are equal, but 0.1.4 gives each
input pin a range of capacitance, so late paths read more load and early
paths less. Every setup and hold figure here names its revision. Since
release 1.1 a negative slack in the read-back fails the hand-off, and
``SHA256SUMS`` is written only when every revision, mode and corner reads
at least 0 ns (table under "Open items").

Die and pins
------------

The die is 2,246.88 x 1,614.06 um (3,626,599 um2, run s28). The core is
2,226.72 x 1,591.38 um with its origin at (10.08, 11.34) um, so the ring
between core and die edge is 10.08 um on the west and east and 11.34 um on
the south and north. The ring carries nothing but the signal pins. The
outline has been fixed since RTL freeze, and the steppings keep it, with
every pin and its order.

Signal pins are 0.2 x 1.0 um on the die edge, in natural name order within
each group, ten routing tracks apart. Positions are pin centres in um from
the die's lower left corner (run s28 abstract).

=====================  =====  =====  ======  =====================  ====
ports                  count  edge   layer   position (um)          step
=====================  =====  =====  ======  =====================  ====
``fe_*``               27     west   Metal3  y 1,349.46 - 1,458.66  4.20
``fft_out_*``          35     north  Metal2  x 107.52 - 270.72      4.80
``clk``, ``rst_n``     2      north  Metal2  x 1,120.80, 1,125.60   4.80
``fft_in_*``           35     north  Metal2  x 1,976.16 - 2,139.36  4.80
``dm_*``               35     east   Metal3  y 1,231.86 - 1,374.66  4.20
``ahb_*``, ``scan_*``  107    south  Metal2  x 869.28 - 1,378.08    4.80
=====================  =====  =====  ======  =====================  ====

The abstract obstructs Metal1 to TopMetal1 over the whole die, apart from
the pins. The block routes signals on Metal1 to Metal5 only, and TopMetal1
carries only its supply straps. Nothing of the block is drawn on TopMetal2,
which belongs to the chip. The chip may route signals and its own supply
over the block on TopMetal2, and must not use TopMetal1 or any layer below
it there. Sign-off found no net above Metal5 and no wire on TopMetal1 or
TopMetal2 (run s28).

The keep-outs inside the block need nothing from the chip. They are a halo
of 2 um (east and west) and 2.5 um (north and south) round each SRAM, a
0.3 um Metal1 obstruction round each SRAM, hard blockages in the three
10 um gaps between back-to-back SRAMs, and soft blockages at the six
channel mouths on the middle column.

Note that the GDS contains filler cells but no metal fill, and sign-off ran
DRC without the density rules (run s28). The chip's fill and density check
must therefore cover the block's area. The SRAM insides were checked as
black boxes, as the kit supplies them.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' ``VDDARRAY!`` is tied to ``VDD`` inside the block. The supply pins
are the grid's TopMetal1 straps, 29 for each net, 2.2 um wide and running
north to south over the core height (run s28 abstract). Each net's straps
are 75.6 um apart, and the two nets alternate every 37.8 um, with the first
``VDD`` strap centred at x = 47.88 um and the first ``VSS`` strap at
85.68 um. A chip TopMetal2 strap that crosses them joins every strap of its
net through TopVia2.

Below the pins, the grid has Metal1 follow-pin rails of 0.44 um and Metal5
strap pairs of 1.6 um at a 30.24 um pitch, joined by stacked vias at every
crossing. The Metal5 straps also cross every SRAM's Metal4 supply pins.

Sign-off computes the static drop inside the block at the workload's power
below, with ideal supplies on the TopMetal1 pins. It does not judge current
density. The chip's own drop up to those pins adds to the block's. If the
sum is held to the same 3% of 1.2 V (36 mV) per rail, the chip may drop up
to 34.8 mV on ``VDD`` and 34.7 mV on ``VSS`` at the block's pins at this
power (run s28).

=======  ================  =====  ===================================
rail     drop (run s28)    limit  worst point (um from die origin)
=======  ================  =====  ===================================
``VDD``  0.098% (1.17 mV)  3%     ``clkbuf_7_38_0_clk_regs``,
                                  (855.6, 1,195.0)
``VSS``  0.108% (1.30 mV)  3%     ``hold12569``, (25.6, 1,364.4)
=======  ================  =====  ===================================

The power comes from the testbench's ``workload`` run (one frame per 75,000
cycles with two cancellation iterations, 2.63 ms simulated) at the typical
corner in the functional mode. Its activity comes from a simulation without
cell delays, so glitch power is left out. The figures are therefore
estimates.

==================================  =====
power (run s28, ``typ_1p20V_25C``)  mW
==================================  =====
total                               57.92
clock network                       28.45
registers                           17.17
combinational logic                 5.49
SRAMs                               6.82
leakage, within the groups above    0.02
==================================  =====

That is a mean supply current of about 48 mA (run s28, an estimate). A1
reads 57.92 mW and the same drop on both rails (run s28).

Clocks and resets
-----------------

========  ============  ========  =====  ===========================
clock     port          func      shift  insertion delay, slow / typ
                                         / fast (run s28)
========  ============  ========  =====  ===========================
``clk``   ``clk``       8.333 ns  40 ns  3.56 / 2.25 / 1.52 ns
``hclk``  ``ahb_hclk``  20 ns     40 ns  0.58 / 0.36 / 0.24 ns
========  ============  ========  =====  ===========================

The two clocks are asynchronous. Every crossing is handled inside the block
by two-flop synchronizers and held bundles, so the chip needs no phase
relation between them. The insertion delay is the mean clock arrival at the
block's registers. The port registers of ``clk`` lie within 0.41 ns of that
mean at the slow corner (sign-off's limit 0.5 ns), and those of ``hclk``
within 0.003 ns (run s28).

===============  ============  ===========================  ==============
reset            assertion     release                      minimum length
===============  ============  ===========================  ==============
``rst_n``        asynchronous  at any time, synchronized    four ``clk``
                               inside by two ``clk`` flops  cycles
``ahb_hresetn``  asynchronous  synchronous to ``hclk``      one ``hclk``
                                                            cycle
===============  ============  ===========================  ==============

Both resets may be asserted together, in either order. While the core is in
reset, ``fe_ready``, ``fft_in_ready``, ``fft_out_valid`` and ``dm_valid``
are low, and ``fe_ready`` and ``fft_in_ready`` rise after the third rising
edge of ``clk`` after ``rst_n`` rises. The block's SDC bounds the paths from
``rst_n`` to one core period. ``ahb_hresetn`` is timed as an AHB-Lite input
with the budget below.

The chip's shared FFT engine must be reset with ``rst_n``. The streams
between the block and the engine carry no frame marker that the block uses
to resynchronize, and after a core reset the block takes the next 3,780
words as H. An engine that kept a partial transform would shift every later
transform by that many words.

Port budgets
------------

The port delays below are the timing contract. Each counts from the clock's
mean arrival at the block's registers, so the chip must meet them at its
neighbours' registers with the block's insertion delay taken into account.
Minimum delays are 0 ns on every port. The inside column is what the block
keeps for itself in the functional mode: the period, less the 0.25 ns setup
uncertainty and the outside delay.

==========  ==========  ==============  ===============  ===============
interface   ports       clock           outside, in and  inside (ns)
                                        out (ns)
==========  ==========  ==============  ===============  ===============
front end   ``fe_*``    ``clk``         3.3              4.78
FFT engine  ``fft_*``   ``clk``         4.2              3.88
demapper    ``dm_*``    ``clk``         3.5              4.58
AHB-Lite    ``ahb_*``   ``hclk``        9.0              10.75
scan        ``scan_*``  ``clk``, chain  9.0              30.75 in shift
                        7 on ``hclk``
==========  ==========  ==============  ===============  ===============

The budgets assume that every input is driven by ``sg13g2_buf_2`` and every
output drives 20 fF, clocks included, with 5% on-chip variation on cells
and wires and a hold uncertainty of 0.05 ns. The same budgets hold in both
modes. The 9 ns outside delay of the scan ports exceeds the core period, so
``scan_in`` and ``scan_out`` pass through an AND with ``scan_mode`` and
carry no functional path. ``scan_out`` reads 0 in the functional mode.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbp_1``
where ``Q_N`` is used) on one of eight chains, stitched by location after
placement. Chains never mix clock domains, and no chain ends on a
synchronizer's first stage. The spare flops are on the chains too.

======  ============  ================
chains  clock         length (run s28)
======  ============  ================
0       ``clk``       918
1 to 6  ``clk``       919 each
7       ``ahb_hclk``  112
======  ============  ================

The shift mode holds ``scan_en`` and ``scan_mode`` at 1 and runs both
clocks at 40 ns (25 MHz). ``scan_en`` selects every flop's scan input and
opens every clock gate through its ``SCE``. ``scan_mode`` opens the chain
ports and bypasses the reset synchronizer, so ``rst_n`` reaches the
registers directly and the tester must hold it high while shifting. A shift
through every chain of the routed netlist passed in 983 cycles at 40 ns
(run s28).

The signed-off modes are func (both controls at 0) and shift (both at 1).
Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is not timed as a mode
of its own.

Spare clusters
--------------

A0 places 186 spare clusters, ``spare_000`` to ``spare_185``, spread over
the core so that every cell lies within 112 um of a spare of each kind.
They take 2.35% of the routed cell area (run s28).

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - connections in A0
   * - ``spare_NNN_inv``, ``_nand``, ``_nor``, ``_xor``, ``_mux``
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - inputs on ``spare_NNN_low_a`` or ``spare_NNN_low_b``, output open
   * - ``spare_NNN_ff``
     - ``sg13g2_sdfrbpq_1``
     - ``D`` on ``spare_NNN_low_b``, reset on ``spare_NNN_high``, clocked
       and on a scan chain
   * - ``spare_NNN_tie_lo_a``, ``_tie_lo_b``, ``_tie_hi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - drive the cluster's tie nets

The spare flop is clocked by ``ahb_hclk`` in 4 clusters near the register
file and by ``clk`` in the other 182 (run s28). Gates and ties are marked
dont_touch.

The ECO scripts find a spare by its name (``spare_NNN_KIND``) and take it
as free while every input other than clock, scan and reset sits on a net
driven by a tie cell and its output drives nothing but a scan input. A flop
must also be on the wanted clock and must not end a chain. The scripts take
the free spare of the wanted kind nearest to the pins that it joins, so a
later metal change on A1 finds the remaining spares the same way. A1 uses
28 spares (run s32), which leaves 171 inverters, 181 NAND and 184 NOR
gates, 185 XOR gates, 185 muxes and 182 flops free. Only one of those flops
is on ``ahb_hclk``.

Steppings
---------

A1 carries both late changes of the specification, built by ECO scripts on
the routed A0 database: the TX2 sign alternating with the frame number
(change 1, ``eco/change1_eco.py``) and the sticky FLOOR_SEEN status bit
(change 2, ``eco/change2_eco.py``), applied in that order. C2 carries
change 2 alone. Change 1 follows a revised MISO profile that still awaits
approval, so change 2 must be deliverable without it. Each change also has
its RTL patch and bench patch in ``eco/``, and each stepping has its own
sign-off configuration with the locked limits and a ``[frozen]`` table.
No cell is added, moved or resized.

Change 1 takes one spare (an XOR) and change 2 takes 27 (4 flops, 9 gates
and 14 inverters on its long wires), the same cells in A1 and C2 (run
s32). Release 1.0's change 2 took 25.

The hand-off compares every layer of the kit's layer map with A0
(``mask_diff.txt``). Both steppings differ on the same nine masks, and on
no other layer (run s32):

========  ==========================  =====================  =====================
stepping  masks that differ           shapes differing (A1)  shapes differing (C2)
========  ==========================  =====================  =====================
A1, C2    Metal1 to Metal5,           Metal1 17, Via1 90,    Metal1 16, Via1 87,
          Via1 to Via4                Metal2 333, Via2 359,  Metal2 301, Via2 329,
                                      Metal3 200, Via3 73,   Metal3 177, Via3 63,
                                      Metal4 54, Via4 38,    Metal4 48, Via4 36,
                                      Metal5 19              Metal5 18
========  ==========================  =====================  =====================

Activ, GatPoly, Cont, NWell, pSD and the other base layers with shapes are
equal, and so are TopVia1 and TopMetal1. The comparison through Contact
also found its planted fault (one Activ shape moved by one site) for each
stepping.

Open items
----------

Nothing stands in ``signoff/pending``. The sign-off command's RTL
comparison failed in whole runs whose other checks held the machine (runs
s27 and s32) and passed when each configuration's early checks ran alone
(runs s28, s34 to s36 and s37). ``make signoff`` therefore starts each
configuration once the one before has its RTL verdict, and should not
share the machine.

The read-back of release 1.1's hand-off (runs s32 and s37, the same to
the ps) times the delivered
netlist, SPEF and SDC with the kit's cell Liberty (revision 0.1.4). Every
revision reads at least 0 ns in both modes at both corners:

========  ======  ======  ===========  ==========
revision  mode    corner  setup (ns)   hold (ns)
========  ======  ======  ===========  ==========
A0        func    slow    +0.027       +0.052
A0        func    fast    +2.472       +0.024
A0        shift   slow    +27.058      +0.052
A0        shift   fast    +29.336      +0.024
A1        func    slow    +0.027       +0.052
A1        func    fast    +2.472       +0.024
A1        shift   slow    +26.906      +0.052
A1        shift   fast    +29.315      +0.024
C2        func    slow    +0.027       +0.052
C2        func    fast    +2.472       +0.024
C2        shift   slow    +26.907      +0.052
C2        shift   fast    +29.316      +0.024
========  ======  ======  ===========  ==========

Release 1.0's read-back (run s28) read setup -0.137 ns on A1 and -0.111
ns on C2 (func, slow) and hold -0.003 ns on A0 and -0.005 ns on A1 and C2
(shift, fast). The implementation notes ("Two Liberty readings") give the
causes.

Not covered by the block's sign-off, as noted above: metal fill and
density, current density, glitch power and the capture mode.
