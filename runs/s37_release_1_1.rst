s37: the release run of release 1.1
===================================

One ``make signoff RELEASE=1 THREADS=4`` in a fresh clone of f335f42 with
an empty build folder (a link to a new folder under ``/var/cache``), the
machine otherwise idle. It built synthesis to GDS, both steppings, the
sign-off of A0, A1 and C2 under the release bars in the staggered order,
the own checks and the hand-off with its read-back.

Times (from the run's log and file dates)
-----------------------------------------

=====================================  ========
step                                   ended at
=====================================  ========
start                                  0:00
``12_grt``, detailed routing starts    0:36
``14_eco``                             1:55
``18_hold``                            3:09
A0 GDS                                 3:11
A1 and C2 ECO with their GDS           4:01
A0 whole run, SIGNOFF PASS             4:17
A1 whole run, SIGNOFF PASS             4:27
C2 whole run, SIGNOFF PASS             4:37
own checks and hand-off                5:01
=====================================  ========

The run took 5 h 01 min (03:49:57 to 08:50:52 by the machine's clock),
against 4 h 07 min for release 1.0's single invocation from a fresh clone
(on another machine of the same kind). Here the build to A0's GDS took
3 h 11 min, of which detailed routing and its repair stages (``13_drt`` to
``18_hold``) 2 h 33 min; the sign-off, the own checks and the hand-off
took 1 h 00 min. Plan on five hours.

Result
------

::

    signoff: four groups, staggered, 12 threads each, on 15 cores
    ...
    === signoff-a0 passed 08:06:40
    === a1-signoff passed 08:17:13
    === c2-signoff passed 08:27:02
    ...
    === handoff-mask-fault passed 08:50:52
    signoff: 21 passed, 0 failed

    SIGNOFF PASS harwich_sfn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS harwich_sfn_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS harwich_sfn_c2: 30 passed; not applicable: lock, rebuilt, levels, faults

The rtl comparison passed in all three whole runs (522, 641 and 555 s),
and again alone in the rtl steps.

The lock check was not applicable in this run: the clone was not beside a
folder holding the locked limits, so the command found nothing to compare.
Run right after on the main checkout, whose sign-off configurations and
limit copies are those of f335f42 (no change in ``signoff/``, ``tb/``,
``rtl/`` or ``constraints/`` since), ``signoff run CONFIG --only lock``
passed on A0 (2 of 2 items), A1 and C2 (1 of 1 each). A release run
whose lock check applies must be cloned beside the limits; release 1.0's
run s28 counted 30 checks on A0 with it.

Figures (sign-off, ``figures:`` lines)
--------------------------------------

=========  ==============  ===========  ==========  ==============
revision   setup (ns)      hold (ns)    power (mW)  wire (um)
=========  ==============  ===========  ==========  ==============
A0         +0.1644         +0.0660      57.92       4,841,700
A1         +0.1644         +0.0660      57.918      4,846,100
C2         +0.1644         +0.0660      57.92       4,845,900
=========  ==============  ===========  ==========  ==============

Power is the typical corner on the workload's activity, an estimate.
Floorplan check: utilization 54.6%, spares 2.35% of cell area, every cell
within 112 um of each kind. Scan: 983 shift cycles in the routed netlist.
Change 2: 27 spare gates (4 ff, 15 inv, 1 mux, 5 nand, 2 nor), limit 30.
The figures equal run s32's, the record of release 1.1.

The mutant check at the release bars counts the main bench alone, so its
survivors on A0 are 12, 18, 24 and 97, and on A1 and C2 18, 24 and 97, as
the README's targets table says for the main bench.

Read-back with the kit's cell Liberty (0.1.4)
---------------------------------------------

::

    handoff: harwich_sfn      func  slow setup    0.027  hold    0.052
    handoff: harwich_sfn      func  fast setup    2.472  hold    0.024
    handoff: harwich_sfn      shift slow setup   27.058  hold    0.052
    handoff: harwich_sfn      shift fast setup   29.336  hold    0.024
    handoff: harwich_sfn_a1   func  slow setup    0.027  hold    0.052
    handoff: harwich_sfn_a1   func  fast setup    2.472  hold    0.024
    handoff: harwich_sfn_a1   shift slow setup   26.906  hold    0.052
    handoff: harwich_sfn_a1   shift fast setup   29.315  hold    0.024
    handoff: harwich_sfn_c2   func  slow setup    0.027  hold    0.052
    handoff: harwich_sfn_c2   func  fast setup    2.472  hold    0.024
    handoff: harwich_sfn_c2   shift slow setup   26.907  hold    0.052
    handoff: harwich_sfn_c2   shift fast setup   29.316  hold    0.024

Every revision, mode and corner reads at least 0.

Layout
------

``s37_routed.png``: A0 drawn from the run's GDS by
``scripts/layout_picture.py``.
