s39, g1 to g8 and t3: the new netlist's first global route
==========================================================

Run s39 was the release run of the Gray-count status clear: one ``make
signoff RELEASE=1 THREADS=12`` from a fresh clone of 1eb2189 beside the
locked limits, with an empty build folder. It stopped in ``12_grt`` after
54 min::

    [INFO GRT-0096] Final congestion report:
    Metal2          182025        109718           60.28%             0 /  0 /  0
    Metal3          438108        260012           59.35%             1 /  0 /  1
    Metal4          450520        159814           35.47%             0 /  1 / 85
    Metal5          710992        151379           21.29%             1 /  1 /  4
    Total          1781645        680923           38.22%             2 /  2 / 90
    Error: grt.tcl, 70 global route left 90 overflow markers

Stages 1 to 11 took 30 min. ``5_gplace.odb`` at 12 threads has the md5 of
the same stage at 4 threads. The clock tree stage started its setup repair
at -1.007 ns and left -0.454 ns on ``u_equalizer.s2_w_q[26]``; release 1.1's
netlist, built to the same stage for comparison (trial t3), left -0.457 ns.

Cause
-----

.. image:: s39_congestion.png
   :width: 600

All 90 markers lie on the macro edges beside channels B and D (SB2 and SB3,
EQ1), 85 of them Metal4 steps into gcells that the macro leaves with no
vertical capacity. Each is a net of the pin channel that left it over the
macro on Metal5 instead of along the channel to its mouth. The nets are long
wire buffers of repair in channel B (``wire*``, 33 markers, driving mouth
buffers of the NW band), the read data of EQ1's capture registers (29) and
a few fanout, hold and logic nets. Release 1.1's netlist needed 31 of the 50
congestion iterations to reach no overflow (t3), so both stand close to the
channels' capacity, and the small change of the netlist moved the placement
enough to miss.

Trials
------

Each trial ran ``make grt THREADS=4`` on a copy of s39's build folder
(``11_mouths.odb`` unchanged) with one change to ``flow/grt.tcl``:

====  ====================================  ========  ==========  =========
run   change                                markers   iterations  route
====  ====================================  ========  ==========  =========
s39   none (Metal4 and Metal5 at 0.15)      90        50          29 min
g3    Metal3 0.2 (from 0.3)                 200       50          27 min
g6    Metal5 0.0, Metal4 0.15               73        50          28 min
g5    Metal5 0.05, Metal4 0.15              71        50          30 min
g1    Metal4 and Metal5 0.05                1         50          10 min
g7    Metal4 and Metal5 0.0                 0         13          2 min
t3    release 1.1's netlist, no change      0         31          12 min
====  ====================================  ========  ==========  =========

g8 (0.05 with 100 iterations) was stopped unfinished once g7 had passed. g1's
one marker is a hold buffer beside EQ2 whose load is a flop in channel D.
Metal4 decides it: with every Metal5 track and 85% of Metal4's, 73 markers
stayed. Why the router needs the vertical tracks in and beside the channels
was not traced further. The flow now keeps every Metal4 and Metal5 track in the global route stage and in
the incremental routes of ``14_eco``, ``15_eco``, ``17_shorts``,
``18_hold`` and the ECO scripts (commit ef71186).

The release run continued as run s40 in the same folder, moved forward with
``git merge --ff-only`` to ef71186, whose stages 1 to 11 have the same inputs;
make kept them and started at ``12_grt``.

Not run: a detailed route of g7's database alone. Whether the detailed router
realizes the extra Metal4 and Metal5 tracks is judged by run s40.
