s40 and s41: the release run of release 1.2
===========================================

One clone of the repository beside the locked limits (``/work/r12``), its
build folder a new, empty folder under ``/var/cache``. Run s39 built it from
synthesis at 1eb2189 and stopped at the global route
(``s39_route_trials.rst``). Each later run moved the clone forward with
``git merge --ff-only`` and ran ``make signoff RELEASE=1 THREADS=12`` again,
so that make rebuilt only the stages whose inputs had changed.

s40 (ef71186, from ``12_grt``)
------------------------------

================  ========  ==================================================
stage             ended     note
================  ========  ==================================================
``12_grt``        17:22     no overflow after 13 congestion iterations (1 min 46 s of routing)
``13_drt``        18:40     32 markers after 20 rounds and the antenna rounds
``13_shorts``     18:53
``14_eco``        19:13
``15_eco``        19:24
``16_shorts``     19:31     1 marker, a short between ``_045640_`` and ``net13165``
``17_shorts``     19:31     kept its input, 1 marker
``18_hold``       stopped   round 1: two delay cells, 0 markers, 1 antenna violation
================  ========  ==================================================

``18_hold``'s first round put delay cells before
``u_equalizer.fifo_word[57]_reg/SCD`` (-0.0259 ns) and ``[177]``
(-0.0211 ns). Its detailed route cleared the last short, but the new
input wire of ``eco_hold_buf13487`` left ``scan_in_gated_5`` at a Metal2
antenna ratio of 203.61 against 200::

    Net: scan_in_gated_5
      Pin:   eco_hold_buf13487/A (sg13g2_dlygate4sd1_1)
        Layer: Metal2
          Cumulative area ratio:  203.61
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The stage only reported antennas, and the final stage repairs none, so the
sign-off's antenna check would have failed on A0 and on both steppings.
Run s40 was stopped there. Commit 896e243 repairs antennas after each
round's detailed route as the detailed route stage does (diodes, at most
two rounds) and fails on any that remain.

s41 (896e243, from ``18_hold``)
-------------------------------

Started 19:51:46. ``18_hold``'s first round put the same two delay cells
in, its detailed route left no marker, and the antenna repair took the one
violation to none::

    hold pins: round 1, 0 markers after the detailed route
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.
    hold pins: round 2, 0 found below 0.02 ns, 0 to get a delay cell
    hold pins: worst setup 0.003 ns (slow, func, kit, constraints)
    hold pins: worst hold 0.024 ns (fast, func, kit, constraints)

A0's GDS was written at 20:18. Change 1's ECO on it read at least 0 in
every reading (worst setup +0.003 ns, hold +0.024 ns, both in the kit's
Liberty).

RESULT
