h3: bench probes for the interface figures
==========================================

These probes confirm the figures of the interface description and the
specification that the bench does not print. We compiled probe copies of
the bench, and a small bench of the whole block for the bridge, with
Verilator 5.046 (``--timing``, 1 ns/1 ps) on the RTL of 1e10fac, with the
kit's SRAM models and a behavioural model of the clock gate. The probe
benches are not in the repository. Unmodified, the bench's ``workload``
run gave the usual figures (75,000 cycles a frame, equalizer latency 10,
first response words taken at 78,232).

Cycles count ``clk`` edges from the edge that takes frame N's header sample
0. An edge at which a word is offered is the edge that loads its valid
register. A ready engine takes the word on the next edge.

Stream and release point
------------------------

Case ``workload`` at 24 lanes with two iterations, frame 1 unless stated.

- ``fft_out_valid`` rises with the first response word at 78,231 in every
  frame, and the engine takes it at 78,232. Frame 2's samples 1,102, 1,103,
  1,104 and 1,340 are taken at 92,492, 92,507, 92,523 and 96,269.
- The hold of frame 1's response from its first word was released so that
  the word was taken at each edge from 92,493 to 92,498. At 92,493 and
  92,494 HOLD stays clear and no sample is refused. From 92,495 on, HOLD is
  set, and ingest refuses frame 2 position 1,340 at edge 96,271 while
  ``fe_ready`` stays high. Frames 2 and 3, with other ``hclk`` phases, gave
  the same edges (92,494 clear, 92,495 set).
- Frame 1's stream held at a single word for 100,000 cycles, with s the
  stream word on the port (the response is words 0 to 3,779):

  .. list-table::
     :header-rows: 1

     * - word held
       - fft_link's next body read p
       - first refused sample
     * - response word 3,770 or 3,771
       - 0
       - frame 2 position 1,340
     * - response word 3,775
       - 4
       - frame 2 position 1,344
     * - response word 3,779
       - 8
       - frame 2 position 1,348
     * - body word 0, 254, 300, 3,000
       - 9, 263, 309, 3,009
       - frame 2 position 1,349, 1,603, 1,649, 4,349
     * - body word 3,770
       - 3,779
       - frame 3 position 394
     * - body word 3,771, 3,772, 3,779
       - body read whole
       - frame 3 position 1,340 (frame 2 position 945's slot)

- Body word 0 and body word 3,779 taken by a ready engine, frame 1 of cases
  ``workload`` (two iterations) and ``oneiter`` (one), with ``LANES`` set
  on the bench's instance:

  .. list-table::
     :header-rows: 1

     * - lanes
       - iterations
       - first response word offered
       - body word 0
       - body word 3,779
     * - 16
       - 2
       - 100,209
       - 103,992
       - 108,565 (84,280 cycles a frame, refusals)
     * - 16, 24, 32, 40
       - 1
       - 57,003, 49,373, 44,747, 43,317
       - 75,011
       - 82,804
     * - 24
       - 2
       - 78,231
       - 82,014
       - 86,584
     * - 32, 40
       - 2
       - 70,516, 68,169
       - 75,011
       - 82,804

- A ready demapper takes subcarrier k exactly 10 edges after the edge that
  takes Y[k], for every subcarrier of the run.

The schedule model's body stream column now starts at 75,011 where the RTL
does. Its end, 82,568 with one iteration, lies 236 cycles before the RTL's
82,804, and with two iterations at 24 lanes its stream starts later than
the RTL's, as its pass B does.

Bridge
------

The small bench offers a sample every 16 ``clk`` cycles with ``fe_sof`` on
every position 0, answers every FFT word at once, keeps the demapper ready
and reads STATUS in every ``hclk`` cycle. Each trial sets ``fe_sof`` on one
sample away from position 0, waits for SOF_LOST, and writes STATUS. We
counted the ``hclk`` edges from the ``clk`` edge of the event to the edge
that ends the first read that shows it, over 6,000 early starts and about
150 frames for each ``hclk`` period (periods other than 20 ns move the
phase of the two clocks through every value).

.. list-table::
   :header-rows: 1

   * - ``hclk`` period (ns)
     - SOF_LOST, from the edge that takes the sample
     - FRAMES, from the edge that takes subcarrier 3,779
   * - 20.0
     - 6 to 8
     - 5 to 8
   * - 19.9914, 20.0062, 20.0226
     - 5 to 9
     - 4 to 8
   * - 19.5, 20.5, 20.74, 21.0
     - 5 to 10
     - 4 to 9

The bound follows from the snapshot loop. SOF_LOST and HOLD are set on the
third ``clk`` edge after the edge that takes the sample, FRAMES on the
first after the edge that takes subcarrier 3,779. In the worst case a
snapshot is captured on that edge without the bit. Its request crosses two
``hclk`` flops and is taken on the third ``hclk`` edge, the acknowledge
crosses two ``clk`` flops and the next snapshot is captured on the third
``clk`` edge, that request is taken on the third ``hclk`` edge after it,
and the read whose address phase ends on the next edge shows the bit. Over
all phases this ends on the tenth ``hclk`` edge after the event (the ninth
for FRAMES). At exactly 50 and 120 MHz the loop's takes never fall in the
worst phase, which is why the 20 ns row stops earlier.

- ``ahb_irq`` (three ``hclk`` phases): with SOF_LOST set and IRQ_EN[1] set,
  a STATUS write leaves ``ahb_irq`` high after the edge that ends its data
  phase and low after the next edge.
- A CSI write in the first cycle after ``ahb_hresetn`` rises (address phase
  ending on the first edge, landing on the second) reaches the core 17.0 to
  21.9 ns after the eighth edge, 137.0 to 141.9 ns after it landed (six
  phases), and so do writes landing on the third and seventh edges. A write
  landing on the eighth edge misses that bundle and arrives 83.7 to
  104.6 ns later.
- A CSI write followed by ``ahb_hresetn`` 1 to 19 ns after it lands never
  reaches the core, which keeps its previous set until the defaults arrive.
  With 21 ns or more the write arrives before the defaults (two phases).
