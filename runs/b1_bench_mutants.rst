b1: a better test for every surviving mutant
=============================================

Run v1 left four survivors in the standard draw of the sign-off's mutant
check (27 of 30, 19 of 20 in control logic) and six in the draw of seed 2,
which it did not study. Its coverage left the clamps, a buffer wrap, the
scan bypass of the reset synchronizer and a few waits unreached. The main
bench already holds the twelve runs that the command allows, so the new runs
form a second bench (``[[extra_bench]]`` in the three sign-off
configurations, the same ``tb/harwich_sfn_tb.sv``). The command counts it
for coverage and mutants, but not at a release, and does not run it in the
bench check. No RTL, no existing case and no existing check changed.

- ``clamp`` (case ``clamp``): frames 0 and 1 carry a full-scale constant
  header, I and Q of opposite signs, swapped in frame 1. Every tap of both
  transmitters clamps at 16 bits, the rebuilt responses and spills pass the
  13-bit clamp of both canceller lanes in both directions, the combined
  response saturates, and the boxcar response has near-nulls where Z leaves
  13 bits. After the frames an AHB reset alone must read FRAMES as 0 in
  every read whose address phase ends in the 7 ``hclk`` cycles that the
  bridge settles, and the core's count afterwards. Last, a core reset with
  ``scan_mode`` at 1 must give ``fe_ready`` after the second ``clk`` edge.
- ``burst``: case ``workload`` with a sample offered whenever the last one
  was taken, so ingest waits at the release point, and frame 1's body held
  80,000 cycles at word 300, so frame 2 waits for ``fft_link``.
- ``race`` (case ``race``): the registers hold FLOOR 0x200 and CSI_SHIFT 9.
  Header sample 944 of frame 0 is held while an AHB reset returns the
  registers to their defaults, and then offered so that frame 0 latches its
  context on the second ``clk`` edge after the defaults leave the register
  file. The bridge delivers them on the third, so frame 0 must run on the
  programmed set whole. The timing is written into the interface
  description ("Frame starts and the release point", and a new row of the
  bridge table).
- ``wrap`` (case ``wrap``): 14 frames with one iteration and the burst
  front end. Frame 13 is the first whose header wraps the sample buffer
  (4,725 x 13 mod 5,120 = 5,105), so frame 12's stream reads the next
  header across the end.

The cases come from ``scripts/gen_cases.py`` and the model, and
``tests/test_model.py`` compares them with the generator. The A1 bench
patch writes CTRL once a frame in ``race``, as it does in ``rst_core``, so
that TX2 sends the case's sign on frame 1. Both bench patches were made
again on the new bench and apply in A1's order.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - what became of it
   * - standard, 97
     - ``cfg_take`` stuck at 1 for ``c_cfg_floor`` (``cdc_bridge``)
     - caught by run ``race``: frame 0 gets the defaults' FLOOR with the
       programmed CSI_SHIFT
   * - standard, 12
     - ``term_first`` never reset (``tail_canceller``)
     - equivalent by proof: ``scripts/prove_term_first.py``, SBY with
       ``abc pdr`` (unbounded, from a start of zeros, every input free
       including ``rst_n`` and the gate enable) on the term registers and
       both MAC lanes, the only place ``term_first`` reaches; 77 s. The same
       proof with ``term_first`` stuck at 1 fails at step 11. The sign-off's
       own proof ends on A1 and C2 and sets this mutant aside as equivalent
       there, but runs out of time on A0, where it still counts as a
       survivor
   * - standard, 18
     - EQ store read granted over a write
     - surviving, argued below
   * - standard, 24
     - ``rprime`` also loaded by response reads
     - surviving, argued below
   * - seed 2, 2
     - constant of the 13-bit clamp in ``mac_lane`` (even lane, Q)
     - caught by run ``clamp`` (body words 248 and 252 of frame 0)
   * - seed 2, 5
     - ``h_settle`` never reset
     - caught by run ``clamp``: FRAMES reads 2 five ``hclk`` cycles after
       the AHB reset
   * - seed 2, 12
     - ``ahead == 0`` stuck at 0 in ``pos_written`` for ``body_after``
     - surviving, argued below
   * - seed 2, 28
     - ``cfg_send`` stuck at 1
     - caught by run ``race``: the defaults reach the core before frame 0
       latches
   * - seed 2, 102
     - ``cb_done`` match stuck at 1 for ``last_corr_done``
     - caught by run ``burst``: the release point leaves the header while
       the second correlation still reads it
   * - seed 2, 105
     - ``cmd_take`` inverted as the load condition of ``corr_bank.tx2_neg``
     - survives the sign-off's benches (argued below: no case at the
       block's ports can fail on it); caught by the unit case
       ``corr-command`` (run u1 below)

The arguments for the three that stand, and for 105 at the block's ports.
None was decided by a proof, so each of 18, 24 and seed 2's 12 stays a
survivor.

- 18: the equalizer asks for H only between ``h_done`` (all of the frame's
  H written) and the frame's last Y, and ``fft_link`` writes the next
  frame's H only after the next stream has started, which waits for that
  last Y (interface, "Demapper stalling"). A write and a read never meet.
- 24: in the body phase ``fft_link`` reads the IR store for R' alone, and
  each use of ``rprime`` follows the return of its own R' read, so the extra
  loads by response reads are always overwritten before a use. A PDR proof
  on ``fft_link`` with a shadow of the mutated register, under the IR
  store's rule that data return four cycles after a grant and only for a
  request, passed in 305 s. It does not count as a decision: the same proof
  on a copy that loads the shadow on every returning word, a real fault,
  had not found its counterexample after 20 minutes (one needs the 3,780
  response words first), so the proof was never seen to fail.
- seed 2, 12: ``body_after`` differs only while ingest is in the stream's
  own frame and the next body sample is not written. Body samples 0 to 254
  are written before pass B starts, and the stream moves past word 254 only
  after it has read the next header's sample 254, so ingest is then in the
  next frame.
- seed 2, 105: with the load inverted, ``tx2_neg`` keeps the previous sign
  in the first cycle of a command and then follows ``cmd_tx2_neg``.
  ``frame_ctrl`` changes ``cb_cmd_tx2_neg`` only when it issues a command
  to an idle correlator (pass C ends before the stream command, and the
  next frame's first correlation waits for that stream), and the first
  cycle of a command is a preload that uses no TX2 chip. TX2's sign is
  therefore the same in every cycle that uses it, in A0 and in A1, where
  pass C and the context take the same ``tx2_sign_load``. This mutant
  touches the sign that change 1 alters, so a failing case was wanted; we
  found none, and the argument says that none exists at the ports. Applied
  by hand to A1's RTL, it passes all sixteen runs of the A1 bench. The
  unit case ``corr-command`` (run u1 below) tests the port itself.

Hand runs
---------

Each killed mutant was applied by hand to a copy of ``rtl/`` outside the
repository and run with the new check (``+verilator+seed+1``, the bench of
this commit):

::

    97 race:   MISMATCH dm frame 0 subcarrier 1: expected 0f38e4700 got 0f2ce2df1
               BENCH FAIL 2208 errors, first: dm mismatch, frame 0 subcarrier 1
    28 race:   MISMATCH dm frame 0 subcarrier 0: expected 00931e1ff got 00931e123
               BENCH FAIL 3780 errors, first: dm mismatch, frame 0 subcarrier 0
    2 clamp:   MISMATCH fft_out frame 0 body word 248: expected 0f80007ff got 0f80007eb
               BENCH FAIL 9 errors, first: fft_out mismatch, frame 0 word 4028
    5 clamp:   BENCH FAIL 2 errors, first: FRAMES after an AHB reset alone: STATUS read
               0x00000002 5 hclk cycles after AHB reset, FRAMES 0 expected
    102 burst: MISMATCH fft_out frame 0 response word 0: expected 03ac51560 got 03972163d
               BENCH FAIL 1533 errors, first: fft_out mismatch, frame 0 word 0
    scan_mode arm of reset_sync removed, clamp:
               BENCH FAIL 1 errors, first: fe_ready low at the second clk edge after a
               core reset in scan mode

For mutant 2 the sign-off names "bit 0 of a constant inverted ... pin B,
bit 0 of 2" of the clamp's multiplexer. The hand copy reads that as the
negative clamp giving 0x1FFF instead of 0x1000 in the even lane's Q sum.
The sign-off's own mutated builds catch every mutant that the table lists
as caught, in the runs named there (run b1 below). The bench's seed sets
the ``hclk`` phase; with ``+seed=1`` to ``+seed=10``, ``race`` and ``clamp``
pass on the RTL and catch 97, 28 and 5 in every one.

Figures of run b1
-----------------

With no mutant on, all sixteen runs pass on A0, A1 and C2 (coverage and
the mutants check run them there). A1 and C2 keep two survivors of their
standard draws, 18 and 24, the same mutants with the same arguments.

``signoff run CONFIG -j 3 --only bench,coverage,mutants`` on commit
1a4e0e3 (run in a working clone before the commit was brought to main;
its bench, RTL, cases and sign-off configurations are those of 1a4e0e3,
whose other change, the flow's, touches none of these checks), one
configuration at a time, and ``--only mutants --seed 2`` on A0. "All runs" counts the second bench; "own bench" is what binds at a
release.

.. list-table::
   :header-rows: 1

   * - figure
     - v1 (A0)
     - b1 A0
     - b1 A1
     - b1 C2
   * - mutants, all: all runs (own bench)
     - 27 of 30
     - 27 of 30 (27)
     - 28 of 30 (28)
     - 28 of 30 (28)
   * - mutants, control: all runs (own bench)
     - 19 of 20
     - 20 of 20 (19)
     - 20 of 20 (19)
     - 20 of 20 (19)
   * - mutants, seed 2, all / control
     - 26 of 30 / 18 of 20
     - 29 of 30 (26) / 19 of 20 (18)
     - not run
     - not run
   * - lines / branches, all runs
     - 99.41% / 97.26%
     - 99.80% / 99.39% (own bench 99.41% / 97.26%)
     - 99.80% / 99.40%
     - 99.80% / 99.40%

Coverage left four points unreached, none of which a case can reach:

- ``corr_bank.sv:414``, the unload waiting for room: the correlator has the
  first priority at both IR banks, so its four-entry output queue never
  fills.
- ``ingest.sv:129``, the skid registers with neither a move nor a pop:
  their clock gate is enabled only by one of the two.
- the ``default`` arms of ``fft_link``'s and ``frame_ctrl``'s state
  machines, whose unused encodings no input reaches from reset.

Time
----

The four new runs simulate in about 4.2 s together in run b1's coverage
build (wrap 2.0 s, burst 1.2 s, race 0.5 s, clamp 0.5 s), against 7.8 s for
the twelve runs of the main bench. CI's bench step (``--only
lock,design,bench,coverage,mutants`` on A0 at 3 threads) took 4 min 5 s on
the base commit and 4 min 23 s in run b1 (bench, coverage and mutants),
18 s more. CI runs it at 8 threads, well inside its 20 minutes.

Not run
-------

- The sign-off's ``gatesim`` check. By hand, the four new runs passed on
  the synthesized netlist of run s28 (the frozen RTL), built as that run's
  ``gatesim`` built it, from all ones and from one random start, in 1.9 s
  (clamp), 4.1 s (burst), 2.1 s (race) and 9.0 s (wrap) each. The final
  netlist was not tried.
- The seed-2 draw on A1 and C2.
- Proofs for 18 and seed 2's 12: each depends on how other units
  sequence their requests, and no proof of that scope was tried. The proof
  for 24 is described above; its script is not in the repository.

u1: a unit case for mutant 105
------------------------------

The block's bench drives only the ports, so a check on ``corr_bank``'s
command port cannot sit inside the main bench. ``tests/corr_command_tb.sv``
runs ``corr_bank`` alone, in Icarus with the kit's SRAM and cell models
(``scripts/corr_command.py``, the runner ``scripts/unit_bench.py`` that the
four-state check now also uses). Two instances run the same four commands
(``{passc, bank, tx2_neg, base}`` = (0, 0, 0, 160), (0, 1, 1, 4904),
(1, 0, 0, 2602), (1, 1, 1, 40)) against stateless memories (a grant with
every request, data four cycles later, a function of the address). Unit 0
presents each next command in the cycle after the handshake, so it waits
at the port while the current one runs; unit 1 presents it five cycles
after ``done``, as ``frame_ctrl`` does. The command port is a valid/ready
link inside the block and takes its fields at the handshake, by the rule
that the block's own links follow (interface description, "Valid/ready
links"), so each command's signature of reads, writes, write data and
``done``, cycle for cycle from its handshake, must be the same in both.
The TX2 sign alternates, so every waiting command carries the other sign.
The case is a make target (``make corr-command``), a CI step and one of
``make signoff``'s own checks. It is not part of the sign-off command's
mutant count, which runs only the block's benches; the figures of run b1
stay as they are.

Hand run on commit 67eb770's RTL with the mutant applied to a copy of
``rtl/corr_bank.sv`` outside the repository (``--replace``):

::

    $ python3 scripts/corr_command.py --replace rtl/corr_bank.sv=COPY
    command 0: unit 0 9237 cycles, signature 9286d394; unit 1 9237 cycles, signature 09e1691c
    MISMATCH command 0: a waiting command changed the running one
    ...
    command 3: unit 0 4660 cycles, signature b3d3473c; unit 1 4660 cycles, signature b3d3473c
    CORR-COMMAND FAIL 3 errors in 4 commands
    corr_command: FAIL: the bench reported a failure

On the RTL: ``CORR-COMMAND PASS 4 commands, each the same with and without
a waiting command``, in 14 s. CI (``.ci/run`` in a fresh clone of f335f42,
empty ``HOME``, 8 threads) ended ``ci: 7 passed, 0 failed`` in 5 min 37 s;
the new step adds its 14 s. Command 3 matches under the mutant because
no command waits behind it. ``corr_bank`` is the same in A1 and C2 (metal
changes of A0), so the case applies to all three revisions.

The four-state check, moved onto the shared runner, was run again: it
passes on the RTL (0.7 s) and fails on a copy of ``ingest.sv`` whose
``fe_ready`` register loads X (``FOUR-STATE FAIL at 154.2 ns:
fe_ready=x``).
