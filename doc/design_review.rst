Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second round of cases
came in against the same plan later. The table keeps each finding, what we
changed, and the test or run that covers it. Bench runs are named by their
``+test`` argument, model tests by their pytest name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The throughput figure was measured with a sample offered every
       cycle, so frames overlapped and a header was overwritten before its
       second correlation ended. Power activity came out 1.5 times too high.
     - serious
     - The workload offers samples at exactly 7.56 Msps and holds a refused
       sample, so ``frame_cycles`` exceeds 75,000 whenever the block holds
       the front end.
     - bench ``workload`` and the ``bench_frame_cycles`` goal; the schedule
       table in the specification
   * - DR-2
     - TX2 sign, configuration and IR bank were loaded at each arriving
       frame start while the previous frame's spill pass still ran, so body
       samples got the next frame's sign.
     - serious
     - Two frame-context slots, latched when the first pass that uses a
       frame's PN starts. Each unit copies its settings at the start of its
       pass.
     - bench ``changes`` (polarity, thresholds and iteration count change
       every frame)
   * - DR-3
     - Nothing added the body's own tail back, so the body sent to the FFT
       engine was not a circular convolution (about 15.8 dB SIR on a 0 dB
       echo at 200 samples).
     - serious
     - Pass C rebuilds the next header's own response on the idle
       correlator lanes, and the body stream adds the next header less that
       response to body samples 0 to 254.
     - model test ``test_dr3_two_path_equalized_error``; bench ``twopath``
   * - DR-4
     - The previous body's tail was rebuilt from received samples, so with a
       0 dB echo the second iteration gained nothing.
     - serious
     - The tail is the received head less the header's own rebuilt
       response, so the cleaned header holds that response in samples 0 to
       254 and no decided data is used.
     - model test ``test_dr4_second_iteration_improves_estimate``; bench ``twopath``
   * - DR-5
     - A correlation pass was counted as 1,016 cycles at 32 lanes instead of
       1,017.
     - minor
     - The schedule figures are computed from the pass formulas by the
       schedule model. Our passes stream only the 511 + L - 1 samples that
       the lanes use.
     - schedule table in the specification
   * - DR-6
     - A toggle handshake carries changes only, so a pulse on ``rst_n``
       alone after an even number of writes left the core on reset values.
     - serious
     - After every release of ``rst_n`` the core requests the whole
       configuration. Register writes never wait for the core.
     - bench ``rst_core``
   * - DR-7
     - With ``ahb_hresetn`` released through a synchronizer, a write in the
       first cycle after reset got OKAY and was dropped.
     - serious
     - ``ahb_hresetn`` resets the ``hclk`` domain directly and is timed as
       an input against ``hclk``.
     - bench ``ahb_first``
   * - DR-8
     - ``floor_hit`` holds while the equalizer idles, so a cleared sticky
       bit set itself again, and without a reset it could power up set.
     - serious (A1)
     - The sticky flop is set by ``floor_hit`` and its stage's
       valid-and-advance (``floor_hit_take``), both kept by name in A0, and
       ``floor_hit`` has a reset.
     - A0: synthesis stops if ``floor_hit`` or ``floor_hit_take`` is
       lost; the four-state run checks the outputs after reset. The A1
       bench run is open until A1 is built.
   * - DR-9
     - sg13g2 has no enable flop, so an XOR at the context flop's D input
       would invert the sign every cycle while the frame bit is 1.
     - minor
     - The XOR goes on the recirculating mux's load input
       (``tx2_sign_load``), which is kept through synthesis.
     - synthesis stops if ``tx2_sign_load`` or ``load_frame_odd`` is lost;
       A1 equivalence and the A1 bench run are open until A1 is built
   * - DR-10
     - ``eq_latency_cycles`` counted demapper stalls.
     - minor
     - It is printed only by runs whose demapper is always ready.
     - bench ``workload`` and the ``bench_max_eq_latency_cycles`` goal
   * - DR-11
     - At one height three macros took 1,985.6 of the 2,000 um width and
       over 300 north-south nets had 60 tracks.
     - serious
     - IR store moved to the top of both stacks, split by transmitter. A
       middle column of the full core height has no macro, and every
       channel opens into it.
     - floorplan check (middle column, channel mouths); global-route
       overflow at the first full pass
   * - DR-12
     - The drawn core gave 53.4% instead of 56%, and regions did not close
       after tree and repair growth with spares.
     - serious
     - The outline is derived at RTL freeze from the measured routed area.
       Regions are budgeted at post-repair area with spares.
     - floorplan check (utilization); the ``die_area_um2`` goal at freeze
   * - DR-13
     - The A1 sticky bit was to be captured by a single ``hclk`` flop with
       the status bundle.
     - serious (A1)
     - Two spare ``hclk`` flops form its synchronizer.
     - crossings check on the A1 configuration, open until A1 is built
   * - DR-14
     - ``fft_in`` pins were drawn on the north edge over a macro, which
       blocks Metal2 and Metal4 there.
     - minor
     - Pins only on edge segments that no macro touches.
     - floorplan check (pin sides and segments)
   * - DR-15
     - A long FFT hold let frame N+1's first TX2 unload and its pass A
       overwrite R' and the next header's samples 0 to 254 while frame N's
       body stream still needed them.
     - serious
     - Frame N+1's first correlation waits until frame N's stream has read
       body sample 254. A long hold delays the next frame, and ingest
       refuses samples once the buffer is full.
     - bench ``fft_hold`` (hold beyond the limit, every word checked)
   * - DR-16
     - A core reset between H and Y let the shared FFT engine return the old
       Y, which was then stored as H, and every later frame swapped H and Y.
     - serious
     - The stream has no marker beyond ``last``, so the FFT engine must be
       reset with ``rst_n``. This is an integration requirement in the
       interface description. The block drops ``fft_in`` words in reset and
       expects H first after it.
     - bench ``rst_core`` and ``resets`` (the FFT stand-in is reset with
       ``rst_n``)
   * - DR-17
     - With every port registered and no logic before the flop, valid/ready
       outputs could duplicate or drop a word, and AHB-Lite read data and
       wait states could not be produced in time.
     - serious
     - Ready inputs drive the output registers' enables, and the AHB
       select, transfer and ready inputs are decoded before the first flop,
       within the port budgets.
     - bench ``dm_stall`` and ``fft_hold`` (valid/ready checks on every
       port); bench ``ahb_first``
   * - DR-18
     - A toggle that resets to zero made the core's configuration after an
       AHB reset alone depend on the number of earlier transfers, or mix old
       and default bits.
     - serious
     - The default bundle is sent after every release of ``ahb_hresetn``,
       and the held bundle has no reset, so an AHB reset never changes it
       while the core may capture it.
     - bench ``resets`` (AHB reset alone at every phase of a transfer)
   * - DR-19
     - With 40 lanes the body stream read next-header samples before they
       arrived, and a front-end pause early in a header did the same at 32
       lanes.
     - serious
     - Body sample n is read only after it is written and, for n < 255,
       after the next header's sample n is written.
     - bench ``workload`` (LANES at its final value) and ``fft_hold``; the
       schedule table
   * - DR-20
     - Found by the model tests, not the review: correlating with the chips
       alone left every tap offset by the sum of all path gains over 16,
       because the sequence's off-peak correlation is -1. At equal TX
       signs this cancelled the combined response near DC (twopath EVM
       -15.8 dB), and the second iteration gained nothing.
     - serious
     - The correlation uses the reference c - s (0 or -2s), which gives
       exactly 512 times the gain in the periodic part.
     - model tests ``test_dr3_two_path_equalized_error`` and
       ``test_dr4_second_iteration_improves_estimate``; every bench run
       compares the response words
   * - DR-21
     - Found in the correlator's unit tests: pass C as first written lost
       the terms of lane j for taps k < j, because the chip chain was empty
       when the first tap arrived (247 of 255 words wrong).
     - serious
     - The chain is preloaded with the chips of the first taps, and the
       empty cycles between the transmitters load TX2's chips.
     - every bench run (the body words 0 to 254 use pass C's result)
   * - DR-22
     - Pass B of frame N, pass C for frame N+1 and frame N's stream all
       read frame N's IR bank, whose memories are single-port, and the
       plan ran them side by side. At 16 lanes pass B waits for pass C's
       tap reads, and the workload reads 84,280 cycles a frame.
     - serious
     - Each bank grants one access a cycle by fixed priority: correlator,
       tail canceller, fft_link. The correlator is never refused, so pass
       C keeps its pace, and pass B loses 512 cycles in each of pass C's
       ceil(255 / L) passes, which the schedule model adds to pass B
       (8,192 cycles at 16 lanes, 5,632 at 24). The stream starts only
       after pass B and pass C have ended, and the next frame's first
       correlation waits until the stream has read body sample 254. No
       other client asks for either bank while fft_link reads the response
       and R', so fft_link is never refused. ``LANES`` is 24.
     - bench ``workload`` (75,000 cycles a frame at 24 lanes in the
       sign-off record of run s24, 84,280 at 16 lanes); the schedule
       table in the specification. Every bench run fails when two
       response words are more than one cycle apart while the engine is
       ready, which a grant to fft_link withheld one cycle in four
       showed on a scratch copy of the RTL.
   * - DR-23
     - Found by a testbench probe at 24 lanes, not the review: the
       interface let the engine hold a stream for 96,270 cycles less the
       end of pass B (about 18,040 cycles) before a sample is refused.
       Body sample 0 keeps the release point until fft_link reads it
       behind the 3,780 response words, so a first response word taken
       on ``clk`` edge 92,495 or later, counted from the edge that takes
       frame N's header sample 0, sets HOLD (a hold of 14,263 cycles). The
       schedule model also sent the response right after the last
       correlation, so its FFT hold column read 16,258 at 24 lanes.
     - serious
     - The RTL stays as it is, since the specification sets no figure
       for the hold. The interface gives the allowance from the first
       response word on that count: taken by edge 92,494, 14,262 cycles
       after a ready engine takes it at 78,232 at 24 lanes. The schedule
       model sends the response after pass B and pass C and counts the
       3,780 words, so its column reads 12,478 at 24 lanes, an estimate.
     - run h3 (the bound); bench ``fft_hold`` (frame 2 held from its
       first response word to frame 3 sample 1,102 with no refusal and
       HOLD clear, frame 3 to frame 4 sample 1,103 with HOLD set); bench
       ``workload`` (first response word taken at 78,232);
       ``test_schedule.py``
