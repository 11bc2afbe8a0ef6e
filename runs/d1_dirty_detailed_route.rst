d1: detailed route of the congested m4 global route (stopped)
=============================================================

The first pass to a routed database went on from the m4 global route
(795 overflow markers) with ``ALLOW_OVERFLOW=1``, at 12 threads, with the
router bounded at 30 rounds. It was stopped during round 9, at the end of
the session's time, so no ``13_drt.odb``, fill, GDS or sign-off run exists.

.. list-table::
   :header-rows: 1

   * - round
     - markers after it
     - elapsed (min)
   * - 0
     - 28,161
     - 8.6
   * - 1
     - 7,565
     - 7.5
   * - 2
     - 7,063
     - 11.0
   * - 3
     - 1,659
     - 5.9
   * - 4
     - 1,455
     - 1.9
   * - 5
     - 1,403
     - 0.9
   * - 6
     - 1,367
     - 1.0
   * - 7
     - 1,336
     - 1.2
   * - 8
     - 1,306
     - 3.4
   * - 9
     - stopped after more than 10 minutes
     -

The marker report after round 5 holds 1,266 shorts, 127 metal spacing and
10 cut spacing markers, 802 of them on Metal5 and 564 on Metal4. They lie
along the same line as the global route's overflow, at the height of
channels B and D (y 600 to 800 um), and 463 of the shorts touch VDD or VSS:
routes pushed onto the Metal5 straps and the SRAMs' Metal4 supply pins at
the channel edges. The router does not converge there, and its rounds get
slower from round 8 on, so the dirty pass is bounded at 10 rounds
(``flow/drt.tcl``), about 55 minutes at 12 threads.

An earlier attempt of the same pass was stopped while it repaired antennas
on the congested global route (see the m1 to m4 record), and a second one
after round 8 to bound the antenna rounds. Both reached the same markers
round by round.

Not done: fill, extraction, GDS, ``make views``, every sign-off check that
reads the final layout, the A1 ECO on a routed database.
