p1: first placement, LANES = 32
================================

The first netlist through every stage to detailed placement, synthesized at
``LANES`` = 32 before the lane count was set. The flow sized the outline from
the netlist (946,556 um2 of cells with scan twins) because the plan's first
cut of 700,000 um2 left global placement no room: core 2,226.72 x 1,591.38
um, 53.8% after detailed placement.

::

    worst slack max -3.074
    tns max -215.829
    [INFO GPL-1002] Placed Cell Area            1033332.1565
    [INFO RSZ-0042] Inserted 5855 tie sg13g2_tiehi instances.

The worst paths ended on ``scan_out``. The specification gives the scan ports
a 9 ns outside delay in both modes, more than the 8.333 ns period, and in the
functional mode the chain ends were plain ``clk`` flops, so no placement could
meet them. The next paths ran from ``u_ingest.locked_reg`` through long
fanout chains.

A trial global route on this placement (outside the flow, 19.5 minutes)
finished with congestion:

::

    Metal2          185629        121752           65.59%             1 /  5 / 8362
    Metal3          320372        205495           64.14%             6 /  2 / 5737
    Metal4          459304        133965           29.17%             1 /  4 / 8862
    Metal5          478934        119943           25.04%             5 /  1 / 852
    Total          1444239        581155           40.24%            13 / 12 / 23813

Most of the overflow is vertical, over the macro stacks, where Metal1 to
Metal4 are blocked. Logic placed in the pin channels and beside the IR pairs
is wired north and south across the stacks instead of through the middle
column. This is open: the channels must be kept for the stores' own capture
logic, and the congestion judged again at global route.

Fixes that followed: ``LANES`` = 24 (run p2), and gated scan ports (run p3).

.. image:: placed_lanes24.png
   :width: 600

(The picture is of run p3, the current placement.)
