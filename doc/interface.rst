harwich_sfn interface
=====================

This is what is seen at the ports and registers of harwich_sfn, fully enough
to verify the block from. Every port is registered on the block side. Where
a handshake needs it, the ready or select input is decoded ahead of the
first flop, within the port's budget.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``fe_valid``
     - in
     - 1
     - clk
     - front-end sample valid
   * - ``fe_ready``
     - out
     - 1
     - clk
     - block takes the sample
   * - ``fe_data``
     - in
     - 24
     - clk
     - I in [23:12], Q in [11:0], two's complement
   * - ``fe_sof``
     - in
     - 1
     - clk
     - the sample is a frame's first header sample
   * - ``fft_out_valid``
     - out
     - 1
     - clk
     - word to the FFT engine valid
   * - ``fft_out_ready``
     - in
     - 1
     - clk
     - engine takes the word
   * - ``fft_out_data``
     - out
     - 32
     - clk
     - I in [31:16], Q in [15:0]
   * - ``fft_out_last``
     - out
     - 1
     - clk
     - last word of a transform
   * - ``fft_in_valid``
     - in
     - 1
     - clk
     - word from the FFT engine valid
   * - ``fft_in_ready``
     - out
     - 1
     - clk
     - block takes the word
   * - ``fft_in_data``
     - in
     - 32
     - clk
     - I in [31:16], Q in [15:0]
   * - ``fft_in_last``
     - in
     - 1
     - clk
     - last word of a transform
   * - ``dm_valid``
     - out
     - 1
     - clk
     - subcarrier to the demapper valid
   * - ``dm_ready``
     - in
     - 1
     - clk
     - demapper takes it
   * - ``dm_data``
     - out
     - 32
     - clk
     - Z_I in [31:20], Z_Q in [19:8], CSI in [7:0]
   * - ``dm_last``
     - out
     - 1
     - clk
     - subcarrier 3,779
   * - ``ahb_hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - clk or hclk
     - scan shift enable, scan mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - clk or hclk
     - chain inputs; chain 7 is on hclk
   * - ``scan_out[7:0]``
     - out
     - 8
     - clk or hclk
     - chain outputs

Valid/ready links
-----------------

A word moves in every cycle in which valid and ready are both high at the
rising edge of ``clk``. Once valid is high, the sender holds the word and
valid until it is taken. The block's own valid outputs follow this rule, and
a ready output may fall at any time.

Registers
---------

The register file answers 32-bit accesses with zero wait states and the
OKAY response. ``ahb_hreadyout`` is always high and ``ahb_hresp`` always
low. Byte and halfword accesses act as word accesses. An address that no
register has reads zero and ignores writes. Bits outside the fields read 0
and ignore writes. Addresses are byte addresses; ``ahb_haddr[1:0]`` are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x48534631
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [0] TX2_NEG: TX2 sign is -1 (in A1, on frames with an even number;
       see "Revision A1"); [1] ONE_ITER: one cancellation iteration instead of two
   * - 0x008
     - FLOOR
     - RW
     - 0x0010
     - [15:0] \|H\|^2 floor, in units of 256
   * - 0x00C
     - CSI
     - RW
     - 0x0C
     - [4:0] CSI_SHIFT
   * - 0x010
     - STATUS
     - RO, write clears
     - 0x0
     - [15:0] FRAMES: frames whose subcarrier 3,779 the demapper has taken,
       modulo 2^16;
       [16] HOLD: ingest refused a sample; [17] SOF_LOST: a frame start came
       early, late or not at all; [18] FLOOR_SEEN: a subcarrier's \|H\|^2 was
       below the floor (A1; reads 0 in A0)
   * - 0x014
     - IRQ_EN
     - RW
     - 0x0
     - [0] interrupt on HOLD, [1] on SOF_LOST

A write to STATUS, whatever its data, clears HOLD, SOF_LOST and FLOOR_SEEN.
``ahb_irq`` is ``(HOLD & IRQ_EN[0]) | (SOF_LOST & IRQ_EN[1])`` as the
register file sees them.

HOLD, SOF_LOST and FRAMES reach the register file in the bridge's status
snapshots. Once both sides of the bridge have settled after their resets,
and three snapshots have arrived after an ``ahb_hresetn``, an event shows
in every STATUS read whose address phase ends on or after the tenth rising
edge of ``hclk`` after the ``clk`` edge of the event. That edge is the one
that takes the sample that sets SOF_LOST or HOLD (for HOLD the first sample
that ingest cannot write), or the one at which the demapper takes
subcarrier 3,779 (FRAMES). A STATUS write masks HOLD and SOF_LOST until a
snapshot taken after the core has applied its clear arrives, so the bound
holds for every event that the clear keeps (see "Register access and the
bridge") unless another STATUS write follows.

Revision A1
-----------

The A1 stepping changes two things that are seen at the registers. Ports,
addresses, reset values and timing stay as in A0.

- TX2 sign. A frame's number counts from 0 at the frame start that the
  block locked to (see "Frame starts and the release point") and restarts
  at every lock. In A1, frames with an even number take TX2's sign from
  TX2_NEG as in A0, and frames with an odd number take the opposite sign.
  A frame's sign is fixed when its context is latched, as every other
  setting is, and pass C for frame N+1 uses frame N+1's sign. The block
  reports no frame number or parity, and a wrong phase gives every frame's
  TX2 estimate the wrong sign. Software therefore takes the network's
  parity of the locked frame from outside the block, and after every lock
  its TX2_NEG write must reach the core before the first frame after the
  lock latches its context (the third ``clk`` edge after that frame's
  header sample 944 is taken).
- FLOOR_SEEN. The bit is set when a subcarrier with ``HI^2 + HQ^2 <
  FLOOR * 256`` (FLOOR of that frame's context) passes the equalizer's
  floor stage, which is the same event that forces its CSI to 0. It
  crosses to ``hclk`` through its own two-flop synchronizer, so a STATUS
  read whose address phase ends on or after the third rising edge of
  ``hclk`` after the ``clk`` edge at which that subcarrier's word is first
  offered on ``dm_`` reads it set. It stays set
  until a STATUS write, a ``rst_n`` or an ``ahb_hresetn``. It reads clear
  from the first read after a STATUS write, as HOLD and SOF_LOST do, and a
  subcarrier below the floor in the cycle in which the core takes the
  clear wins. The equalizer holds its last floor comparison while it
  idles, and that held value never sets the bit again. FLOOR_SEEN has no
  interrupt enable.

Streams and arbitration
-----------------------

This section gives the outcome wherever two requests, a stall or a reset
meet one of the block's streams or memories. Positions and frame numbers are
counted from the frame start that the block locked to, as in the
specification ("Sample buffer").

Sample buffer
~~~~~~~~~~~~~

The sample buffer grants one access per cycle by fixed priority. The grant
is given in the cycle of the request, and a client keeps its request until
it is granted.

.. list-table::
   :header-rows: 1

   * - priority
     - client
     - accesses
     - what the client sees
   * - 1
     - ingest
     - one write per sample, with a half mask
     - always granted, so a sample never waits for the buffer, only for the
       release point
   * - 2
     - tail canceller
     - reads and writes of header samples 0 to 254 (pass A) and body
       samples 0 to 254 (pass B)
     - waits only in a cycle with an ingest write: one cycle in about 16 at
       7.56 Msps, and at most three cycles in a row while ingest drains the
       samples it held
   * - 3
     - fft_link
     - body reads, and reads of the next header's samples 0 to 254
     - waits for ingest and the tail canceller
   * - 4
     - correlator
     - header reads
     - waits for every other client

Read data returns on the shared read bus exactly four cycles after the grant
cycle, with the requester's own valid. Other clients must ignore the bus in
that cycle. Accesses to one word take effect in grant order: a read granted
after a write returns the written half and the unchanged other half. A write
and a read are never granted in the same cycle.

Ingest never overwrites a sample that an unfinished frame still needs. This
is enforced by the release point, not by the arbiter (see "Frame starts and
the release point" below).

IR store
~~~~~~~~

Each IR bank (the TX1 and TX2 memories of one bank) grants one access per
cycle by fixed priority: correlator, tail canceller, fft_link. The two banks
are independent, so two clients on different banks are both granted in one
cycle. A correlator access to one memory takes its whole bank for that
cycle. Read data returns four cycles after the grant, both transmitters'
words together for the tail canceller and fft_link. Accesses to one word take
effect in grant order.

Frame starts and the release point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the block is unlocked. It takes every offered sample and
drops it until a sample with ``fe_sof`` arrives, which becomes frame 0,
position 0. From then on positions count modulo 4,725 and the frame number
increments at every wrap, whatever ``fe_sof`` does.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``fe_sof`` at position 0
     - normal operation
   * - early start: ``fe_sof`` at position p other than 0
     - SOF_LOST is set. The sample is stored as position p, and the timing
       does not move.
   * - missing start: no ``fe_sof`` at position 0
     - SOF_LOST is set. The sample is still position 0 of the next frame.
   * - late start
     - seen as a missing start at position 0 and an early start at the
       real position, each of which sets SOF_LOST
   * - ``fe_sof`` before lock
     - the first one locks, and earlier samples are dropped without status

The first frame after lock latches its context on the third ``clk`` edge
after its header sample 944 is taken. Every later frame latches its context
when pass C for it starts.

The block never re-locks by itself. After a lost frame start it keeps its own
timing, and software must pulse ``rst_n`` to lock again.

Sample g (frame F, position p) is stored at buffer index g mod 5,120, so it
reuses the slot of sample g - 5,120. Ingest writes sample g only when sample
g - 5,120 lies before the release point. The release point is set by the
oldest frame N that has not been fully streamed:

- frame N, position 0, until frame N's last correlation ends,
- then frame N, position 945 + p, where p is the next body sample that
  fft_link will read for frame N (p = 0 until the body stream starts).

A refused sample is held at the head of ingest. The capture register and
two skid entries hold three samples, so ``fe_ready`` falls in the cycle after
the third held sample is taken, and no sample is lost or taken twice. The
sample is written within two cycles after the release point passes its slot. HOLD is set once per episode, which ends when ingest has written every sample
it held.

FFT engine holding a stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fft_out_valid``, ``fft_out_data`` and ``fft_out_last`` are registers whose
enable is ``!fft_out_valid || fft_out_ready``. While the engine holds ready
low the word stays on the port, and no word is dropped or repeated. fft_link
reads ahead of the port by at most eight words.

A hold has two effects:

- The next frame's first correlation waits until fft_link has read body
  sample 254 of the held frame, because that correlation overwrites R' and
  the next header's samples 0 to 254, which the held stream still reads. The
  whole schedule slips by the hold.
- The release point stays at frame N position 945 + p, where p is
  fft_link's next body read. That read runs up to nine words past the word
  held on the port. With body word w held, p lies from w + 1 to w + 9
  (w + 9 once fft_link's queue is full). With a response word held, p is 0,
  or up to 8 within the response's last nine words. Ingest refuses frame
  N+1's sample at position 1,340 + p, or frame N+2's at p - 3,385 when p is
  3,385 or more, so the first refusal lies from 1,341 + w to 1,349 + w.
  Once fft_link has read the whole body (a hold within its last nine
  words), frame N no longer holds the release point, which moves to frame
  N+1.

The cycles below count ``clk`` edges from the edge that takes frame N's
header sample 0, with samples at 7.56 Msps as the bench offers them. On
that count frame N+1 sample 1,102 arrives at 92,492, sample 1,103 at
92,507, and sample 1,340, which reuses body sample 0's slot, at 96,269. At
24 lanes and two iterations ``fft_out_valid`` rises with the first response
word at 78,231, so a ready engine takes it at 78,232. A first response word
taken at 92,494 or earlier (3,775 cycles before sample 1,340 arrives)
leaves HOLD clear, and one taken at 92,495 or later sets HOLD, although the
capture register and skid entries still keep ``fe_ready`` high. The engine
may therefore hold a stream for 14,262 cycles from its first response word,
and a hold of 14,263 cycles sets HOLD. A longer hold refuses samples, and
the throughput figure exceeds 75,000 cycles by the excess. The bound, the
arrivals and the release point under a hold come from run h3, which
releases a hold of frame 1's response in the bench on each edge from
92,493 to 92,498 and holds its stream at single words. Run ``fft_hold``
holds two streams from their first response words until samples 1,102 and
1,103 and checks HOLD, and run ``workload`` gives the response start.

The specification ("Frame schedule") estimates the allowance per lane
count in its FFT hold column as 96,270 cycles less 3,780 less the planned
response start. Its model ends pass B later than the RTL, so it gives
12,478 cycles at 24 lanes.

The engine's words into the block are taken with ``fft_in_ready``, a
register. The first 3,780 words after each stream are H, the next 3,780 are
Y. The block counts words and does not use ``fft_in_last``. While the engine holds
``fft_in_valid`` low, nothing moves and nothing times out.

Demapper stalling
~~~~~~~~~~~~~~~~~

When the demapper holds ``dm_ready`` low, the equalizer stops taking Y, and
fft_link stops taking words from the engine: ``fft_in_ready`` is low in the
cycle after the equalizer stops, and at most two accepted Y words wait inside
fft_link. No word is lost. fft_link also takes a Y word from the engine only
in a cycle after the equalizer was ready to take one, so that the first Y
words of a frame do not wait for the equalizer's H prefetch. The latency
bound of the specification ("Equalizer"), from the edge that takes Y[k] to
subcarrier k on ``dm_``, then holds whenever the demapper is ready (one
cycle of capture in fft_link and the equalizer's pipeline).

The next frame's stream starts only after the current frame's Y has been
taken by the equalizer. A long demapper stall therefore holds the next
frame's stream at its start, with the same outcome as an FFT hold of that
stream (p = 0 above).

Resets
~~~~~~

``rst_n`` acts on every stream as follows.

.. list-table::
   :header-rows: 1

   * - when
     - ``fe_``
     - ``fft_out_``, ``fft_in_``
     - ``dm_``
   * - ``rst_n`` low, and until it is released through the synchronizer
     - ``fe_ready`` low, nothing taken
     - ``fft_out_valid`` and ``fft_in_ready`` low, and a transform in
       progress is cut off
     - ``dm_valid`` low, and subcarriers in flight are lost
   * - first cycles after release
     - ``fe_ready`` rises after the third rising edge of ``clk`` after
       ``rst_n`` rises, and samples are dropped until the next ``fe_sof``
     - ``fft_in_ready`` rises with ``fe_ready``, and the next 3,780 words
       taken are H of the next stream
     - idle until the first frame after lock is equalized
   * - after lock
     - frame 0 is the frame of that ``fe_sof``
     - the first stream is frame 0's, once its pass B and pass C are done
     - frames follow their streams

With ``scan_mode`` at 1, ``rst_n`` bypasses the synchronizer, and
``fe_ready`` is already high after the second rising edge of ``clk`` after
``rst_n`` rises.

The core forgets every frame in flight, the frame lock and its status (FRAMES,
HOLD and SOF_LOST return to zero). A word offered by the front end or the
engine in the cycle in which ``rst_n`` falls is not taken. A valid held by
the sender through the reset is taken once ready rises, but the block treats
it as new traffic.

The FFT engine must be reset with ``rst_n``. This is an integration
requirement: its streams carry no frame marker beyond ``fft_in_last`` and
``fft_out_last``, which the block does not use to resynchronize. An engine
that kept a partial transform, or an answer to one, would shift every later
transform by that many words.

``ahb_hresetn`` alone does not touch the streams. The core keeps its frame
contexts, so a frame already latched keeps its settings, and the default
configuration that follows the AHB reset applies from the first context that
is latched after it reaches the core (see "Register access and the bridge").

Register access and the bridge
------------------------------

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high at the end of its address phase, including the first cycle after
``ahb_hresetn`` rises. A write lands at the end of its data phase. Read data
is registered at the end of the address phase.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a read whose address phase is the data phase of a write to the same
       register
     - the read returns the value after the write (``ahb_hwdata`` is
       forwarded); a STATUS read there shows HOLD, SOF_LOST and FLOOR_SEEN
       cleared
   * - a write to CTRL, FLOOR or CSI while a frame is in progress
     - the register changes at once and never waits for the core; the core
       receives the whole set within 16 ``clk`` cycles, and each frame takes
       the values present when its context is latched; a write that lands
       before the eighth ``hclk`` edge after ``ahb_hresetn`` rises leaves
       with the first bundle on that edge and reaches the core on the third
       ``clk`` edge after it (at most 145 ns after a write that landed on
       the second edge)
   * - two writes closer together than the bridge's round trip
     - the core receives the later set; an intermediate set may be skipped
   * - a status event in the core in the same cycle as the clear from a
       STATUS write
     - the event wins, and the bit reads set again after the next snapshot
   * - a STATUS write
     - the sticky bits read clear from the first read after the write and
       ``ahb_irq`` falls at the first ``hclk`` edge after the edge that ends
       the data phase; FRAMES is not cleared; the core takes the clear by
       the fourth rising edge of ``clk`` after the edge that ends the data
       phase and keeps every event from that edge on, however closely
       STATUS writes follow each other
   * - ``rst_n`` released alone
     - the core asks for the whole configuration and runs on it from the
       next context that is latched; the registers keep their values
   * - ``ahb_hresetn`` alone
     - the registers return to their defaults, which are then sent to the
       core; a write whose set has not reached the core when ``ahb_hresetn``
       falls may never reach it, and until the defaults arrive the core
       keeps the last set that it received whole; HOLD, SOF_LOST and
       FLOOR_SEEN are cleared in the core too, as by a STATUS write whose
       data phase ends on the first ``hclk`` edge after ``ahb_hresetn``
       rises, and FRAMES reads 0 until the next snapshot arrives
   * - ``ahb_hresetn`` alone while a context is latched
     - the defaults leave the register file on the eighth ``hclk`` edge after
       ``ahb_hresetn`` rises and reach the core on the third ``clk`` edge after
       that; a context latched before then takes the previous set, and no
       context ever takes fields of both sets
   * - both resets together, in either order
     - the core runs on the defaults after both are released

The minimum reset lengths are four ``clk`` cycles for ``rst_n`` and one
``hclk`` cycle for ``ahb_hresetn``. After its own reset each side of the
bridge waits for the other side to settle (15 ``clk`` or 7 ``hclk`` cycles)
before it answers a toggle, so a handshake that a reset cut short never
mixes two sets.
