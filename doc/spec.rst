harwich_sfn specification
=========================

harwich_sfn separates the two transmitters of a DTMB single-frequency network
and equalizes the frame body. Two transmitters send the same PN945 frame body
behind different header sequences. The block takes the frames from the
digital front end, estimates a 256-tap impulse response per transmitter by
correlating the header against the two transmitters' PN sequences, cancels
the previous body's tail from the header and the header's spill from the
body, makes the body's convolution circular, sends the combined response and
the body to the chip's shared FFT engine, and divides the returned body by
the returned response. The output goes to the demapper with an 8-bit channel
state indication (CSI).

The block is one flat level in IHP SG13G2: a core clock ``clk`` at 120 MHz,
an AHB-Lite clock ``hclk`` (port ``ahb_hclk``) at 50 MHz asynchronous to it,
13 SRAM macros and about 57,000 cells at 24 correlator lanes (see "Size").
The base revision A0 carries spare cells, and the A1 stepping adds two
changes in metal and via masks only.

Ports, registers and the outcome of requests that meet are given in the
interface description. This document covers function, arithmetic, schedule,
clocks, floorplan and the derived budgets.

Frame format
------------

A frame is PN945 mode: a 945-sample header followed by a 3,780-sample body at
7.56 Msps, so 4,725 samples and one frame every 75,000 core cycles (one
sample every 15.873 cycles). Samples are 12-bit two's complement I and Q.

PN sequences
~~~~~~~~~~~~

The base sequence ``p`` is the 511-chip maximal-length sequence of the 9-bit
Fibonacci register with feedback polynomial x^9 + x^4 + 1, started from all
ones. Bit ``b[i]`` is the register's output at step ``i`` and the chip is
``p[i] = 1 - 2 b[i]`` (bit 0 is +1). With the register ``r[8:0]`` the output
is ``r[0]``, and the next state is ``{r[0] ^ r[4], r[8:1]}``.

The header of the first transmitter (TX1) is the base sequence with a cyclic
prefix and postfix of 217 chips each:

    c1[n] = p[(n + 294) mod 511],  n = 0 .. 944

The second transmitter (TX2) sends the same sequence delayed cyclically by
256 chips, multiplied by its sign ``s`` (+1 or -1):

    c2[n] = s * p[(n + 38) mod 511],  n = 0 .. 944

Over any 511 consecutive chips the two sequences have periodic
cross-correlation -1 (times ``s``) at every lag except 256, so the
correlator separates the transmitters by lag. Lag 511 of TX2 coincides with
lag 0 of TX1. TX2's tap 255 is therefore never estimated and always written
as zero, so TX2 responses have 255 usable taps.

Chips outside 0 .. 944 are zero wherever a formula below reaches them.

Arithmetic
----------

Every rounding below is "add half, then shift right arithmetically", and
every saturation clips to the two's complement range of the stated width.
``sat_w(x)`` means saturate x to w bits. Complex operations act on I and Q
separately with the same rule.

Correlation
~~~~~~~~~~~

For transmitter t and tap k = 0 .. 255 the estimate is

    acc_t[k] = sum over m = 179 .. 689 of y[m + k] * (c_t[m] - s_t)
    h_t[k]   = sat16((acc_t[k] + 8) >>> 4)

where y is the header as it stands in the sample buffer (raw in iteration 1,
cleaned in iteration 2), s_1 = 1 and s_2 is the TX2 sign. The reference
``c_t[m] - s_t`` is 0 or ``-2 s_t``. Correlating with the chips alone would
leave every tap offset by the sum of all path gains over 16, because the
sequence's periodic autocorrelation is -1 off its peak and its chips sum to
-1. That offset cancels the combined response near DC when both signs are
equal. With the shifted reference the periodic part gives exactly 512 times
the gain, so ``h_t`` is 32 times the channel gain in sample units. The
window holds 511 chips, and m + k never passes sample 944. The accumulator is
28 bits wide for I and for Q. TX2's tap 255 is written as zero.

Rebuilding a response
~~~~~~~~~~~~~~~~~~~~~

The three rebuild passes sum known chips against the estimates of both
transmitters. With the per-term value

    q[k, i] = h1[k] * c1[i] + h2[k] * c2[i]

(c2 with the sign of the frame whose header is rebuilt) the sums are
accumulated in 28 bits and scaled back to sample units:

- pass A, the header's own response: ``R[n] = sum over k = 0 .. n of q[k, n - k]``,
  n = 0 .. 254. Header sample n is replaced by ``sat12((R[n] + 16) >>> 5)``.
- pass B, the header's spill into the body: ``S[n] = sum over k = n + 1 .. 255
  of q[k, 945 + n - k]``, n = 0 .. 254. Body sample n becomes
  ``sat12(b[n] - ((S[n] + 16) >>> 5))``.
- pass C, the next header's own response: as pass A, with frame N's final
  estimate and frame N+1's TX2 sign. The result ``sat16((R[n] + 16) >>> 5)``
  is stored in the TX2 memory of frame N+1's IR bank, word n, I in [31:16]
  and Q in [15:0].

Streams to the FFT engine
~~~~~~~~~~~~~~~~~~~~~~~~~

For every frame the block sends two transforms of 3,780 words each, I in
[31:16] and Q in [15:0], with ``fft_out_last`` on the last word of each:

1. the combined response: word k is ``sat16(h1[k] + h2[k])`` for k = 0 .. 255
   and zero for k = 256 .. 3,779;
2. the body made circular: word n is the body sample ``b[n]`` (after pass B),
   sign-extended, and for n = 0 .. 254 it is
   ``sat12(b[n] + y'[n] - R'[n])``, where ``y'[n]`` is the raw sample n of the
   next frame's header and ``R'[n]`` is pass C's result for it.

The FFT engine returns the two transforms in the same order, H first, then
Y, 3,780 words each, with ``fft_in_last`` on the last word of each. The
engine's transform is not part of this block. The reference model and the
testbench use an unnormalized DFT scaled by 2^-6,
``X[k] = sat16(round(2^-6 * sum over n of x[n] exp(-2 pi j n k / 3780)))``,
rounded half away from zero in double precision.

Equalizer
~~~~~~~~~

For subcarrier k with H = H[k] and Y = Y[k] (16-bit complex each):

1. ``P = HI^2 + HQ^2`` (32 bits, unsigned). ``floor_hit = P < FLOOR * 256``,
   with FLOOR from the frame's context.
2. ``Pc = floor_hit ? FLOOR * 256 : P``. If Pc is zero, e = 0 and m = 0.
   Otherwise e is the position of Pc's leading one (0 .. 31) and m is the
   8 bits below it, zero-filled from the right when e < 8.
3. The reciprocal table holds ``RT[m] = floor(2^24 / (65,536 + 256 m + 128))``
   for m = 0 .. 255 (values 128 to 255).
4. ``W = Y * conj(H)`` (complex, 33 bits), ``V = W * RT[m]`` (42 bits).
5. ``Z = sat12(V >>> (e - 1))`` with rounding (add 2^(e-2) first) when
   e >= 2, ``Z = sat12(V)`` when e = 1 and ``Z = sat12(V << 1)`` when e = 0.
   Z is 512 times Y / H within the table's precision.
6. ``CSI = floor_hit ? 0 : min(255, P >> CSI_SHIFT)``.

The demapper word is ``{Z_I[11:0], Z_Q[11:0], CSI[7:0]}``, with ``dm_last``
on subcarrier 3,779. The latency counts from the ``clk`` edge that takes Y[k]
on ``fft_in`` to the first edge at which ``dm_valid`` is high with
subcarrier k on ``dm_data``. It is at most 12 cycles when the demapper is
ready, and 10 in the RTL (bench run ``workload``).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ingest``
     - Accepts ``fe_`` samples, locks the frame timing, writes the sample
       buffer, refuses a sample whose slot is still needed.
   * - ``sample_buffer``
     - Five 512x64 SRAMs as one circular store of 2,560 words (5,120
       samples), with a fixed-priority arbiter.
   * - ``pn_gen``
     - Chips of both transmitters for a chip index, with the TX2 sign.
   * - ``corr_bank``
     - ``LANES`` correlator lanes: correlation passes and pass C.
   * - ``ir_store``
     - Four 256x32 SRAMs: TX1 and TX2 estimates in two banks that alternate
       by frame.
   * - ``tail_canceller``
     - Two multiply-accumulate lanes with pre-adders: passes A and B.
   * - ``fft_link``
     - Streams the combined response and the body out, takes H and Y back,
       writes H into the EQ store and passes Y to the equalizer.
   * - ``eq_store``
     - Four 512x64 SRAMs: H of 3,780 subcarriers, two per word.
   * - ``equalizer``
     - Y times conj(H) times the reciprocal of \|H\|^2, CSI, floor clamp.
   * - ``frame_ctrl``
     - Frame schedule, two frame-context slots, frame counter.
   * - ``ahb_regs``, ``cdc_bridge``
     - Register file in the ``hclk`` domain, and the handshakes to and from
       the core.

Sample buffer
~~~~~~~~~~~~~

Sample positions are counted from the first ``fe_sof`` that the block locks
to: frame F, position p (0 .. 4,724) has the global index
``g = 4,725 F + p`` and lives at buffer index ``g mod 5,120``. Buffer index i
is word ``i >> 1``, half ``i[0]``: the even sample in word bits [23:0] and
the odd one in [47:24], each I in the upper 12 bits. Word w is bank
``w >> 9`` (0 .. 4) and row ``w & 511``. Bits [63:48] are unused and never
written.

One access is granted per cycle, by fixed priority: ingest (write), tail
canceller (read or write), fft_link (read), correlator (read). A write
carries a two-bit half mask. Read data is returned exactly four cycles after
the cycle of the grant.

The buffer holds 395 samples more than a frame, so frame F+1's position p
reuses the slot of frame F's position p - 395 (or frame F-1's position
p + 4,330 when p < 395). Ingest refuses a sample (holds ``fe_ready`` low)
while that older sample is at or after the release point. The release point
is the oldest sample that any unfinished frame still needs: the start of
frame N's header until its last correlation ends, then frame N's next body
sample to be streamed.

IR store
~~~~~~~~

Frame N uses IR bank ``N mod 2``. Bank b holds TX1's estimate in memory
``IR(b)`` and TX2's in ``IR(2 + b)``, 256 words, tap k at word k, I in
[31:16] and Q in [15:0]. Iteration 2 overwrites iteration 1 in the same
bank. Pass C for frame N+1 parks R' in the TX2 memory of bank (N+1) mod 2,
where frame N+1's first TX2 unload will later overwrite it.

Clients: the correlator (writes taps and R', reads taps for pass C), the
tail canceller (reads both transmitters at one address), fft_link (reads
both transmitters, or R'). Each bank grants one access per cycle by fixed
priority: correlator, tail canceller, fft_link. Read data returns four
cycles after the grant.

EQ store
~~~~~~~~

Subcarrier k of H lives in word ``k >> 1``, the even one in [31:0] and the
odd one in [63:32]. Word w is memory ``w >> 9``, row ``w & 511``; 1,890 of
the 2,048 words are used. fft_link writes H as it arrives; the equalizer
reads it while Y arrives. Read data returns four cycles after the grant.

Correlator
~~~~~~~~~~

``LANES`` (a multiple of 8, 16 to 40) lanes each hold one 28-bit complex
accumulator with two operations: accumulate ``acc += d * x``
(d in {-1, 0, +1}, x the broadcast value) and shift (take the previous
lane's accumulator). There is no clear. At the start of a command L shifts
bring the rounding offset (8 in correlation, 16 in pass C) into every lane,
and each unload shifts the same offset in behind the results, so the
rounding needs no adder. The 28-bit add is split into two 14-bit halves with
the carry between them registered. One cycle with a zero operand before each
unload settles the last carry. In correlation the broadcast value is twice the sample
and d is ``-s_t`` where the base chip is -1 and 0 elsewhere, which gives the
shifted reference. In pass C the broadcast value is the tap and d is the
chip. The broadcast value (a sample in correlation, a tap in
pass C) reaches the lanes through a registered two-level tree: one root
register, then one register per group of eight lanes. The chip ``d`` enters
lane 0 and moves one lane per broadcast value.

A correlation pass serves one transmitter and L consecutive taps
k0 .. k0 + L - 1. It streams header samples n = k0 + 179 .. k0 + L - 1 + 689
(511 + L - 1 values); lane j adds ``y[n] * (c_t[n - k0 - j] - s_t)`` when
``179 <= n - k0 - j <= 689``. The accumulators are then shifted out, lane
L-1 first, rounded and written to the IR store. Taps beyond 255 are not
written. An iteration is ``2 ceil(256 / L)`` passes, TX1's first.

Pass C computes L outputs n0 .. n0 + L - 1 a pass. It streams h1[0 .. 255],
then L empty cycles, then h2[0 .. 255]; lane j adds
``h_t[k] * c_t[n0 + j - k]``. The chips enter lane 0 in descending index
order. Lane j needs the chips n0 + 1 .. n0 + j for the first taps, so the
chain is loaded with chips n0 + L - 1 .. n0 before h1[0] arrives (during the
previous pass's unload, or a preload at the start of the command), and the
L empty cycles load TX2's chips the same way before h2[0].
``ceil(255 / L)`` passes make the 255 outputs. A correlation pass takes
511 + 2L cycles (510 + L values, one settling cycle, L shifts) and a pass C
pass 513 + 2L, when the buffer and the IR store grant freely.

Tail canceller
~~~~~~~~~~~~~~

Two multiply-accumulate lanes share the tap address k and compute outputs n
and n + 1 together. Each lane forms ``q`` with a pre-adder (each tap is
selected by its chip's sign, or zero), and accumulates it in 28 bits. Pass A
writes header samples 0 .. 254, and pass B reads, corrects and writes body
samples 0 .. 254, both through the sample buffer with half masks.

Frame contexts
~~~~~~~~~~~~~~

A context holds the frame number (16 bits), the TX2 sign, the iteration
count, FLOOR, CSI_SHIFT, the IR bank and the header's buffer index. It is
latched from the current configuration when the first pass that uses the
frame's PN starts: pass C of the previous frame, or the frame's first
correlation when no pass C ran (the first frame after lock). Two slots hold
the frame in progress and the next. Each unit takes its working copy from
the slot of the frame that its pass serves, at the start of that pass, so
pass B of frame N and pass C for frame N+1 run together with different TX2
signs.

The TX2 sign is loaded into the slot through the net ``tx2_sign_load``, which
is kept through synthesis. In A0 it carries the configured polarity.

Frame schedule
--------------

Times count from the frame's first header sample; its header is complete at
15,000 cycles. Steps of frame N:

1. correlation, iteration 1, once the header is complete, the correlator is
   free, and fft_link has read everything of frame N-1's stream that comes
   from frame N's header or from pass C (body samples 0 .. 254);
2. pass A, then correlation iteration 2 (two iterations only);
3. pass B, once body sample 254 is written, together with pass C for
   frame N+1 on the correlator;
4. the stream: the combined response, then the body. Body sample n is sent
   only after it is written and, for n < 255, after the next header's
   sample n is written. H and Y return, and the equalizer sends the frame to
   the demapper.

Step 1's condition resolves the overwrite hazard of a long FFT hold: frame
N+1's first TX2 unload and its pass A overwrite R' and the next header's
samples 0 .. 254, which frame N's body stream reads. A long hold therefore
delays the next frame, and ingest refuses samples once the buffer is full.

The cycle figures per lane count are estimates of the schedule model
``scripts/schedule.py``, which follows the formulas above and generates the
table below (``tests/test_schedule.py`` fails when the committed table
differs from its output). The response goes out once pass B and pass C have
ended. Body word n follows the 3,780 response words and, for n < 255, comes
11 cycles after the next header's sample n, as in the RTL, which sends body
word 0 at 75,011 whenever its response has ended by then (run h3, 16 to 40
lanes). The FFT hold column is the time by which the first response word
can be late before ingest refuses a sample: 96,270 cycles (frame N+1
position 1,340, which reuses body sample 0's slot) less 3,780 less the
response start. The model's pass B ends about 1,780
cycles after the RTL's at 24 lanes (80,012 against the first response word
taken at 78,232 cycles in the bench's workload run), so its 12,478 cycles
are below the 14,262 that the RTL allows (see the interface description,
"FFT engine holding a stream").

.. include:: schedule_table.rst

``LANES`` is 24. It is the fewest lanes that hold one frame per 75,000
cycles with two iterations: the bench's workload run reads 75,000 cycles at
24 lanes and 84,280 at 16, where pass B waits for pass C's reads of the same
IR bank. More lanes only add cells, about 730 each (see "Size").

Size
----

The planned size is that of the synthesized netlist at ``LANES`` = 24. The
first estimate was about 32,000 cells (28,400 at 32 lanes, counted unit by
unit), and the first synthesis at 24 lanes (run p2) gave 56,892. The
correlator lanes and the equalizer make up most of the difference. No
accepted lane count comes near the estimate: ``make cells`` on the frozen
RTL counts 50,978 cells at 16 lanes, 57,026 at 24 and 62,643 at 32, and 16
lanes do not hold the frame rate with two iterations. Nothing is cut or
padded to move the count.

The table gives the cells of each unit from ``make cells`` on the frozen
RTL at 24 lanes, which is the synthesis of runs s24 and s26. The script
reads the statistics that synthesis takes per unit before it flattens the
netlist. The flattened netlist holds 56,946 standard cells (``synth_cells``
in the sign-off record of run s24).

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - planned at 24 lanes
     - reason
   * - ``ingest``
     - 600
     - 1,214
     - frame lock, position counters, the release point comparison and a
       three-sample skid
   * - ``sample_buffer``
     - 1,200
     - 956
     - within the estimate
   * - ``corr_bank``
     - 13,300 at 32 lanes, about 10,000 at 24
     - 22,498
     - 723 cells a lane (a 28-bit complex accumulator with its adds split
       into 14-bit halves and a registered carry, operand select and
       unload shift, 60 flops) against about 415 a lane in the estimate,
       and 5,146 for the broadcast tree, the prefetch FIFO, the sequencer
       and the chip generator
   * - ``ir_store``
     - 400
     - 1,177
     - request registers, read tracking and captured read data for three
       clients (366 flops)
   * - ``tail_canceller``
     - 2,500
     - 4,457
     - two lanes of 1,106 cells with their pre-adders, and a chip
       generator of its own (418)
   * - ``fft_link``
     - 600
     - 4,680
     - the eight-word output queue, the spill correction adders, the
       checks against ingest's position, and the inbound capture and skid
       (600 flops)
   * - ``eq_store``
     - 500
     - 806
     - read data captured at each of the four SRAMs (256 flops)
   * - ``equalizer``
     - 7,000
     - 18,883
     - six 16 x 16 products (\|H\|^2 and Y conj(H)) and two products of
       W by the reciprocal, as Booth rows with carry-save trees, the
       normalizing shift and rounding, and eight pipeline stages with the
       H prefetch (1,276 flops, 1,252 buffers)
   * - ``frame_ctrl``
     - 600
     - 1,618
     - two frame-context slots, the schedule and the release point
   * - ``ahb_regs``, ``cdc_bridge``
     - 1,500
     - 721
     - within the estimate
   * - ``reset_sync`` and the top level
     -
     - 16
     -
   * - total
     - 28,400 at 32 lanes
     - 57,026
     -

The chip generators (``pn_gen``, 200 in the estimate) are counted in
``corr_bank`` and ``tail_canceller``.

The locked ``cells`` figure is 64,000, twice the first estimate. The
sign-off command's size check holds the synthesized netlist to at most 1.5
times that figure, buffers and ties aside: 53,520 cells against at most
96,000 in run s24.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - clocks
   * - ``clk``
     - ``clk``
     - 8.333 ns
     - everything but the register file; a separate early branch for the 13
       SRAM clock pins
   * - ``hclk``
     - ``ahb_hclk``
     - 20 ns
     - ``ahb_regs`` and the ``hclk`` half of ``cdc_bridge``

In scan shift both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` at 1.

``rst_n`` is asserted asynchronously and released through a two-flop
``reset_sync``, bypassed when ``scan_mode`` is 1. Its minimum length is four
``clk`` cycles. While the core is in reset ``fe_ready``, ``fft_in_ready``,
``fft_out_valid`` and ``dm_valid`` are low (and stay low for the first three
``clk`` edges after release, while the synchronizer releases), the core
forgets every frame in
flight and the frame lock, and the FFT engine must be reset with it (see the
interface description). ``fe_ready`` and ``fft_in_ready`` are high again from
the fourth edge. After release the core asks the register file for
the whole configuration, so a core reset alone never leaves the core on
defaults while the registers hold other values.

``ahb_hresetn`` resets the ``hclk`` domain directly. AMBA releases it
synchronously to ``hclk``, so the register file takes a transfer in the
first cycle after reset. Its minimum length is one ``hclk`` cycle. An AHB
reset alone returns the registers to their defaults and then sends the
default configuration to the core. The core keeps running on its last
configuration until then. The held bundle has no reset, so an AHB reset
never changes it while the core may be capturing it; only the request
toggle returns to zero, and the core then captures the unchanged bundle once
more before the defaults follow.

Both resets may be asserted together in any order and at any time.

Crossings
~~~~~~~~~

- Configuration, ``hclk`` to ``clk``: a held bundle with a request toggle
  through ``sync_2ff``. The ``hclk`` side sends a new bundle after every
  configuration write, after every core load request and after
  ``ahb_hresetn`` is released, and never changes the bundle before the core
  acknowledges the previous one. Writes never wait for the core.
- Status, ``clk`` to ``hclk``: the same scheme in the other direction, with
  a new snapshot as soon as the previous one is acknowledged. The interface
  description ("Registers") gives the bound on when an event shows in
  STATUS.
- Status clear, ``hclk`` to ``clk``: a four-bit Gray count of STATUS
  writes, one ``sync_2ff`` per bit, so a clear never waits for the one
  before it. Each snapshot carries the count that the core has applied,
  and the ``hclk`` side masks the sticky bits until a snapshot with its
  own count arrives.
- Core load request, ``clk`` to ``hclk``: a toggle through ``sync_2ff``.

Floorplan
---------

The floorplan follows the data flow: the sample buffer stack on the west,
the EQ store stack on the east, the IR store split by transmitter at the
top of both stacks, and a middle column of the full core height with no
macro, which carries the correlator lanes, the tail canceller (at the top,
between the IR pairs), the register file and the bridge (at the bottom).
The flow's floorplan script derives the outline and places the macros and
pins by query; the derived sizes and the check that holds the layout to them
are in the implementation notes.

Test
----

Full scan with ``sg13g2_sdfrbpq_1`` in eight chains: 0 to 6 on ``clk``, 7
on ``hclk``, balanced by length and stitched by location. Clock gates are
``sg13g2_slgcp_1`` with ``SCE`` from ``scan_en``, so they are transparent in
shift.
