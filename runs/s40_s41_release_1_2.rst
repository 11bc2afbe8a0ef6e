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

Change 2's ECO on A1 then failed its own timing check, and the run stopped
at 20:33 with ``signoff: the build to GDS or a stepping's ECO failed``::

    readings change2_readings: slow   func   kit      constraints    -0.552     -0.552    0.107     0.000
    readings change2_readings: slow   func   flow     constraints    -0.429     -0.429    0.173     0.000
    readings change2_readings: worst setup -0.552 ns (slow, func, kit, constraints)
    end max spare_085_ff/D -0.5520

The endpoint is the sticky FLOOR_SEEN flop, which the script places among
the spares by the bridge at the bottom of the die (1,401, 81 um). Its data
input joins ``u_equalizer.floor_hit_take``, which leaves the equalizer near
(2,100, 1,200 um) and runs 1,468 um through eight spare inverters to the
AND gate and 561 um through two more to the flop's next-state gate.
``floor_hit``'s own loads had 0.537 ns of slack, ``floor_hit_take`` had no
load before the change. Release 1.1's layout had the same arrangement (1,441
and 471 um) and met timing in both readings. Where the extra 0.58 ns comes
from was not traced: the failed database was removed by make, and no path
report was written. C2's ECO, which is the same script, was not reached.

Not run: the sign-off of A1 and C2, the hand-off, the layer comparisons.

s42: A0's sign-off on run s41's database
----------------------------------------

After s41 had stopped, ``make signoff-a0 RELEASE=1 THREADS=12``, then
``make signoff-rtl`` and the own checks that need only A0, in the same
folder (20:38 to 21:03)::

    FAIL  electrical   13 of 19 items passed, 172 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst _091775_/X 10 (at most 8)
    FAIL  clocks       14 of 16 items passed, 304 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.68073 ns (at most 0.5), u_fft_link.capture_data[3]_reg/CLK at 3.988, mean 3.307; 7 of 155 port registers over
            fail port_skew/func/typ_1p20V_25C/clk: 0.50744 ns (at most 0.5), u_fft_link.capture_data[3]_reg/CLK at 2.596, mean 2.088; 7 of 155 port registers over
    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 2324, recorded as 2284 (within 0.02)
            fail wire_length_um: 4.7068e+06, recorded as 4.8417e+06 (within 9.68e+04)
    SIGNOFF FAIL harwich_sfn (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC, LVS, antennas, routing, crossings, IR (0.149%), power (58.32 mW, an
estimate), setup (+0.120 ns) and hold (+0.067 ns) in sign-off's reading
and the rtl comparison (in the whole run and alone, 82 s) passed. The own
checks passed: the scan shift (6,564 flops, 985 cycles at 40 ns), the
floorplan check on ``final.odb`` (utilization 54.6%, spares 2.36% of cell
area, every cell within 109 um of each kind), four-state, ``corr-command``
and ``status-clear``.

- Port skew: seven port registers of ``u_fft_link``'s capture stage are
  clocked up to 0.68 ns after the mean; release 1.1's layout met the 0.5 ns
  bar. Not traced.
- Fanout: ``_091775_`` (``sg13g2_buf_1``) drives ten NOR gates on
  ``_041698_``. Which stage left it was not traced.
- Record: ``runs/signoff.csv`` holds release 1.1's figures, and a release
  compares them; a ``RECORD=1`` run of a layout that passes must write
  release 1.2's.

All three stand in ``signoff/pending`` with the change 2 ECO miss.

Layout
------

``s41_routed.png``: A0 drawn from run s41's GDS by
``scripts/layout_picture.py``.

.. image:: s41_routed.png
   :width: 600
