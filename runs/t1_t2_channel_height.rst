t1 and t2: stray cells out of the channels, channels to the stacks' height
=========================================================================

These two trials follow run m4, whose global route after the clock tree
ended with 795 overflow markers along channels B and D. Both ran the flow
from synthesis to global route at 4 threads in a scratch copy of the
working tree of commit 0760845 (t2) or its first draft (t1), with
``ROUTED_CELL_AREA_UM2`` set in the environment to the routed area that run
d2 was then expected to give (1,113,439 um2 for t1, 1,115,518 um2 for t2).

Cause
-----

Counting the nets that cross each channel's mouth on the clock-tree
database of m4 showed two groups that need not be there:

- 54 long-wire buffers (``wire*``) of repair, 36 in channel D and 18 in
  channel B, whose nets have no other pin in the channel. Repair places them
  on Steiner trees across a stack and legalization drops them into the
  nearest free row, which is in a channel. Each such buffer brings two nets
  through the mouth.
- Channel D's height was set when only 81 um channels had been tried. The
  stacks leave more height once the outline grows to the routed area.

Fixes
-----

- ``flow/mouths.py`` moves every cell in a pin channel whose nets have no
  other pin there to the middle column, at the median of those pins, before
  it plans the mouth buffers. On the m4 clock-tree database that moved 90
  cells, and the nets leaving channels D, B, E and A fell from 332, 297, 232
  and 188 to 223, 234, 229 and 185.
- ``flow/floorplan.py`` gives the four pin channels all of the west stack's
  height that is left after the macros, the back-to-back gaps, the IR pair
  and channel C, and the east channels the same.

Runs
----

t1 kept channel C at 100 um, which made the pin channels 106 um. The
floorplan script and the floorplan check counted a gap of up to 110 um as a
pin channel, but global placement still took 100 um as its limit, so it set
no keep-outs in the channels and filled them with logic. The global route
ended with 7,480 markers, most of them vertical over SB2, SB3 and all four
EQ macros::

    Metal4          452055        170582           37.73%             2 /  8 / 10235
    Error: grt.tcl, 81 global route left 7480 overflow markers

.. image:: t1_congestion.png
   :width: 600

t2 holds channel C at 110 um, the limit from which a gap counts as a logic
region in all three scripts, so the pin channels are 103.5 um. Global
placement moved 523 capture cells into the 6 channels, as in m4. The mouth
pass after the clock tree moved 79 cells out of channels D and B. After the
tree setup was +0.053 ns and hold -0.004 ns (placement parasitics, both
corners). The global route (25 minutes) ended with 3 markers::

    Metal4          456166        150220           32.93%             0 /  1 /  2
    Metal5          710970        143026           20.12%             1 /  0 /  1
    Total          1791330        654559           36.54%             1 /  1 /  3

Two are Metal4 drops in the top routing cell of EQ1, where the read data nets
``u_eq_store.bank_dout[74]`` and ``[81]`` come over the macro on Metal5 from
flops in the middle column and fall into channel D. The third is one track
over capacity on Metal3 in the middle column.

.. image:: t2_congestion.png
   :width: 600

With 3 markers t2 took the stage's repair branch for the first time, and
the router crashed (signal 11 in ``GlobalRouter::removeNet``) when the
rebuffer chains were removed inside the incremental route. The first setup
pass had already ended at +0.005 ns, so the stage now runs one setup pass
and removes no chains there.

.. list-table::
   :header-rows: 1

   * - run
     - pin channels (um)
     - nets out of D, B (after the tree)
     - overflow markers
   * - m4
     - 91 west, 97.5 east
     - 332, 297
     - 795
   * - t1
     - 106, channels open to placement
     - not counted
     - 7,480
   * - t2
     - 103.5
     - not counted
     - 3

Not done
--------

- The nets leaving each channel were not counted on t2's own database.
- No route of t2 went past the global route stage, and the run of the same
  flow from a clean checkout of the freeze commit was stopped in its global
  route when the session ended.
- The three markers of t2 are not removed. The global route stage now runs
  timing and antenna repair when 50 markers or fewer are left, and the stage
  fails on any marker unless ``ALLOW_OVERFLOW=1``.
