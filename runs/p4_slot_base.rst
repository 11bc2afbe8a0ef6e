p4: survivor 30, ``slot_base`` never reset
==========================================

Run b2 left a new survivor in the standard draw on A0, mutant 30 at
``rtl/frame_ctrl.sv:143``, ``u_frame_ctrl.slot_base`` never reset. In the
sign-off's mutated netlist the mutant holds the reset pin of slot 0's 13
bits inactive, so slot 0 becomes a plain register with the same load, and
slot 1 keeps its reset. We found no way for a slot's value from before its
first load to reach an output, and proved it with
``scripts/prove_slot_base.py``. No RTL, bench, draw or check changed.

Where ``slot_base`` goes
------------------------

- ``slot_base[cur]`` is read in four statements and nowhere else: into
  ``cb_cmd_base`` (both correlations), ``tc_cmd_base`` (pass A and pass B)
  and ``fl_cmd_base`` (the stream command).
- After a core reset the scheduler waits in ``WAIT_HEADER`` at frame 0 with
  ``first_frame`` set, so ``cur`` is 0. It leaves ``WAIT_HEADER`` on the
  same condition that, with ``first_frame``, loads slot 0. Slot 0 is
  therefore loaded on the edge that enters the first correlation, before
  any read.
- Slot 1 is loaded in the first cycle of ``FINISH`` (pass C), because
  ``passc_issued`` is clear whenever ``FINISH`` is entered. ``FINISH`` is
  the only way to ``STREAM_ISSUE``, where alone the frame number advances,
  and a frame with one iteration (ONE_ITER) also passes through it. Slot 1
  is thus loaded before the first frame that reads it, and every later
  load of either slot comes from pass C of the frame before.
- ``first_frame`` is set only by the reset. Losing lock and locking again
  (SOF_LOST) does not reset ``frame_ctrl``: ``locked`` only holds
  ``WAIT_HEADER``, and both slots keep what they loaded since the reset.
- A core reset in mid-traffic leaves the mutant's slot 0 with a stale
  value, and the same order then applies from that reset.

In the design the first load after a reset writes ``frame_base``, which the
reset has just set to 0, the slot's reset value. A fault that drops this
load is therefore invisible while the reset is in place, so the faults below
are applied to copies without the reset.

The proof
---------

The script runs ``abc pdr`` (SBY, unbounded) on two forms of the question.

- whole: ``frame_ctrl`` against a copy of itself whose slots have no
  reset, every output compared in every cycle, with the asynchronous
  resets made synchronous (SBY's ``async2sync``). Run for slot 0, the
  sign-off's mutant.
- shadow: one ``frame_ctrl`` with a second ``slot_base`` and second
  command bases beside the real ones, loaded by the same statements and
  compared with them, with the asynchronous resets modelled exactly
  (``multiclock on``). The script stops unless every line that names
  ``slot_base`` is its declaration, its reset, its load or one of the four
  reads, so the other outputs cannot differ. Run for slot 0, slot 1 and
  both. This check was seen to stop the script on a copy of
  ``rtl/frame_ctrl.sv`` that loads ``fl_cmd_frame`` from ``slot_base``.

The whole form with the asynchronous resets modelled exactly was tried
first, for both slots, and was still undecided at its 600 s time-out, so
the exact model runs in the shadow form.

Every register of both sides starts arbitrary, and ``rst_n`` is low in the
first step, as at power-up, so a slot without reset keeps its arbitrary
value through that reset. After the first step every input is free,
``rst_n``, ``locked``, ``cfg_one_iter`` and the handshakes included, so
the proof covers resets in mid-traffic, lock loss and relock, ONE_ITER and
pass C. The reading of a reset-less register that holds its value while
``rst_n`` is low (the reset line deleted from the RTL) was not run; the
argument above covers it.

Figures
-------

Three runs of the script on the RTL of 0f90a0b (``frame_ctrl`` unchanged
since 327a7b7), one thread, on a machine shared with a release run. The whole proof takes one step per ``clk`` cycle from
the power-up reset at step 0, the shadow proof two.

.. list-table::
   :header-rows: 1

   * - proof
     - copy
     - result
     - time (s)
   * - shadow
     - slot 0, slot 1, both without reset
     - PASS
     - 12 to 14, 7 to 9, 16 to 23
   * - whole
     - slot 0 without reset
     - PASS
     - 128 to 283
   * - shadow
     - first frame's load dropped
     - FAIL at step 5
     - 2
   * - shadow
     - pass C's loads dropped
     - FAIL at step 25
     - 8 to 12
   * - shadow
     - pass C loads this frame's base into the next frame's slot
     - FAIL at step 25, then 23
     - 9 to 11
   * - whole
     - first frame's load dropped
     - FAIL at step 3
     - 4
   * - whole
     - pass C's loads dropped
     - FAIL at step 12
     - 9 to 12
   * - whole
     - pass C loads this frame's base into the next frame's slot
     - FAIL at step 12
     - 10 to 13

The faults are applied to both slots of the copy without reset. With the
first load dropped, frame 0's first correlation command carries the
power-up value (64 against 0 in the shadow proof's trace, at the third
``clk`` edge). With pass C's loads dropped, frame 1's first correlation,
after a frame 0 with one iteration, carries slot 1's power-up value (8 and
0 in two runs' traces) against 4,725, and with the wrong base it carries
frame 0's base 0. The script took 6 min 9 s, 4 min 54 s and 3 min 42 s.
Its time-out is 600 s for each proof, and a time-out fails the script.

The sign-off's own proof, which starts from zeros on the whole design and
gives up after about a minute, did not set 30 aside, so the sign-off still
counts it as a survivor (27 of 30 on A0 in run b2, bar 26). The script was
not run on A1's or C2's RTL. Change 1 alters only ``tx2_sign_load`` in
``frame_ctrl`` and change 2 does not touch the module, so the argument
holds there as written.
