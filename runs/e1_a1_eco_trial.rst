e1: A1 metal change, trial on the placed A0 database
====================================================

No routed A0 database existed yet, so the logic part of ``eco/a1_eco.py``
ran on a copy of ``9_dplace.odb`` (``ECO_LOGIC_ONLY=1``), and sign-off's
logic checks judged the result against ``build/harwich_sfn_a1/1_synth.v``,
the A0 synthesis script on the patched RTL. The routing part has not run.

The first attempts stopped in the script itself. The kit's Liberty quotes
``direction : "output"``, which the function reader missed. The search for
the STATUS decode then failed with unbiased draws: the decode is 1 for one
address in 1,024, so 256 draws rarely hit it, and a depth limit in the
simulation cached a random value for a net that a longer path reached
first. The draws are now 2,048 wide with the upper address bits mostly 0,
and the simulation runs to ports and flops.

::

    a1_eco: TX2 polarity cfg_tx2_neg from u_cdc_bridge.c_cfg_tx2_neg_reg, 3 context loads moved to u_frame_ctrl.tx2_sign_load
    a1_eco: STATUS decode _000065_ (inverted), read strobe _000070_
    a1_eco: change 1 uses 1 spare, change 2 uses 13; 43 nets touched

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``equiv`` against the A1 synthesis
     - ECO on ``9_dplace.odb``
     - pass, 6 of 6 items; the only note is scan, compared with
       ``scan_en`` = 0
   * - ``equiv`` against the A0 synthesis (must fail)
     - the same
     - fails on ``ahb_hrdata[18]``, ``u_frame_ctrl.cb_cmd_tx2_neg_reg`` and
       ``u_frame_ctrl.slot_tx2_neg[1]_reg``; slot 0 always holds an even
       frame, so its register does not change
   * - ``crossings``
     - the same
     - pass, 8 of 8, with the new synchronizer from
       ``u_equalizer.floor_seen``
   * - ``frozen`` (start: the placed A0 copy)
     - the same
     - pass, 7 of 7
   * - ``structure``
     - the same
     - pass, 7 of 7, after the 11 constant outputs and 23 unread inputs of
       the register file were listed; A0 has the same ports and
       ``ahb_hrdata[18]`` as a twelfth constant output
   * - scan shift (``scripts/scan_shift.py``)
     - netlist written by the ECO
     - pass, 985 shift cycles at 40 ns through the eight chains
   * - ``eco/gds_xor.py``
     - GDS of both placed databases (``flow/gds.py``)
     - equal on the 9 layers below Metal1 in the files (Activ, GatPoly,
       Cont, pSD, DigiBnd, SRAM, NWell, prBoundary, and TEXT, which is
       empty), in about 35 s
   * - ``eco/gds_xor.py --move-one Activ`` (must fail)
     - the A0 GDS against itself
     - 3 differences on Activ, within (1098.920, 1327.350) to
       (1100.810, 1328.090) um, exit 1

The bench side ran through sign-off on the patched RTL
(``--only lock,design,bench``): 12 runs, 16 items passed, frame_cycles
75,000 and eq_latency_cycles 10. The same bench on the A0 RTL fails 11 of
its 12 runs (``ahb_first`` passes), with fft_out mismatches from the first
body word, which is where pass C's sign first shows.

Four hand-made faults of the A1 RTL, each run with ``+test=alternate``
alone, show what that run sees. The first version of the case (noise 4,
FLOOR 4) missed the first one: its stale H after the last subcarrier was
not below the floor, so ``floor_hit`` was 0 while the equalizer idled. The
case is now noise-free with FLOOR 1, and all four fail.

.. list-table::
   :header-rows: 1

   * - fault
     - first error
   * - sticky set by ``floor_hit`` alone
     - FLOOR_SEEN while the equalizer idles after subcarrier 3,779 below the
       floor: STATUS read 0x00040004
   * - no clear
     - FLOOR_SEEN after STATUS clear: STATUS read 0x00040003
   * - no clear mask on bit 18
     - first read after STATUS clear: STATUS read 0x00040003
   * - never set
     - FLOOR_SEEN after a frame below the floor: STATUS read 0x00000002
       after 40 reads

Sign-off's ``coverage`` and ``mutants`` on the A1 RTL and bench pass
(standard draw); the survivors are A0's 18, 24 and 97, and no mutant of the
draw lies in the A1 logic.

Not run: the routing part, timing, antennas, DRC and LVS of A1, and gate
simulation of the A1 netlists.
