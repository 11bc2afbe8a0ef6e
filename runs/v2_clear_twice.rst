v2: two STATUS writes in quick succession
=========================================

The bench option ``+clear_twice`` (commit 7cbf9f1) holds the bridge to its
bound on a STATUS write: a core event recorded on or after the fourth
rising edge of ``clk`` after the ``hclk`` edge that ends the write's data
phase is kept, however closely writes follow each other. The main bench
already holds the twelve runs that the sign-off command allows, so the
option rides on the run that checks the floor: ``+test=floor +clear_twice``
on A0, ``+test=floor_seen +case=alternate +clear_twice`` on A1 and
``+test=floor_seen +clear_twice`` on C2.

Each trial writes STATUS twice, with data phases that end 1 to 8 ``hclk``
cycles apart (at one cycle the second address phase is the first data
phase). One event is timed so that the core records it on a chosen ``clk``
edge after the second data phase ends. STATUS is read 40 and 80 ``hclk``
cycles later, with IRQ_EN at 2.

- SOF_LOST, on every revision: header samples of frame 0 from sample 100
  on carry ``fe_sof`` and are held until their cycle, with the core
  recording SOF_LOST on edges 1 to 12.
- FLOOR_SEEN, on A1 and C2 (``eco/change2_bench.patch``): frame 1's Y
  words below the floor (68 in both cases, found from the H answers and
  each checked against CSI 0 in the expected output) are held and released
  one at a time, for edges 4 to 10, with the front end held meanwhile.
- From the fourth edge on an event must read set on both reads, with
  ``ahb_irq`` following SOF_LOST. An event kept on one edge must be kept on
  every later one, and a bit set well before the writes must read clear
  after them.
- Each trial starts after 0 to 4 random ``hclk`` cycles, so the first
  ``clk`` edge fell 0.05 to 8.32 ns after the data phase.

The bench does not reach inside the design, so we checked the event timing
once in a probe copy of the bench that read the core's sticky bits (not
committed). SOF_LOST rises on the third edge after the early sample is
taken and FLOOR_SEEN on the fifth after the Y word is taken, both on the
planned edge in every trial, and each trial checks that its sample or word
was taken in the planned cycle. On the mended bridge the core takes the
second write's clear on the third edge, where an event wins.

Before the mend
---------------

We ran the bench on 1e2fbed's ``rtl/cdc_bridge.sv`` and change 2 patch in a
scratch copy, the rest of the tree as at 7cbf9f1. With seed 1 A0 lost 45 of
72 SOF_LOST events from the fourth edge on, and C2 and A1 each lost 83 of
128 (46 SOF_LOST, 37 FLOOR_SEEN). ``signoff run --only design,bench`` on A0
and C2 gave bench 15 of 16 items. Only the clear_twice run failed, with 51
and 89 errors. Over seeds 1 to 20 the events lost of 20, per gap in
``hclk`` cycles and ``clk`` edge, were these, first SOF_LOST on A0 and then
FLOOR_SEEN on C2.

==========  ===  ===  ===  ===  ===  ===  ===  ===  ===
gap / edge  4    5    6    7    8    9    10   11   12
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===
1           20   20   20   20   20   20   20   20   20
2           20   20   20   20   20   20   20   20   20
3           20   20   20   20   20   20   15   12   17
4           20   20   20   20   15   19   14   12   12
5           20   19   18   20   10   10   5    2    1
6           20   14   8    8    6    3    1    0    0
7           20   9    2    1    0    0    0    0    0
8           20   11   0    0    0    0    0    0    0
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===

==========  ===  ===  ===  ===  ===  ===  ===
gap / edge  4    5    6    7    8    9    10
==========  ===  ===  ===  ===  ===  ===  ===
1           20   20   20   20   20   20   20
2           20   20   20   20   20   20   20
3           20   20   20   20   20   20   15
4           20   20   20   20   17   16   10
5           20   19   14   16   9    11   4
6           20   15   9    11   4    3    5
7           20   14   5    7    0    0    0
8           20   9    0    0    0    0    0
==========  ===  ===  ===  ===  ===  ===  ===

At one and two cycles every event up to edge 12 was lost, which is the
second write's clear arriving after the first one's round trip. At seven
and eight cycles the losses stay on edges 4 and 5. That is the single
write's own delay in that bridge, whose toggle left one ``hclk`` cycle
after the data phase, so the old bridge missed the fourth edge even
without a second write. Edges 1 to 3 were lost in every trial. C2 lost
SOF_LOST in nearly the same pattern as A0, and A1 gave the same figures as
C2.

After the mend
--------------

On the Gray-count clear (RTL as at 7cbf9f1) every revision kept SOF_LOST
from edge 3 at every gap, with edges 1 and 2 cleared, and kept FLOOR_SEEN
on every edge from 4 to 10. Seeds 1 to 20 lost 0 of 1,440 events on A0 and
0 of 2,560 on A1 and on C2.

- ``signoff run signoff/harwich_sfn.toml -j 4 --only lock,design,bench``
  on the main checkout: lock, design and bench passed, bench 16 of 16 items
  in 27 s. The run ``floor,clear_twice`` took 1.07 s, where ``floor``
  alone takes about 0.8 s.
- A1 and C2 ran from a scratch clone whose ``build/harwich_sfn_a1`` and
  ``build/harwich_sfn_c2`` we patched as ``patched_copy`` does: design and
  bench passed (bench 16 of 16, 26 s and 24 s). The lock check is not
  applicable in a clone away from the limits.
- The new bench patch applies with offsets alone, on A0's bench and after
  change 1's bench patch. Change 1's patch did not need a refresh.
- The logs of the other sixteen runs of A0 (main and second bench) were
  the same before and after the bench change.
- With the core's clear removed in a scratch copy of the bridge, the check
  on a bit set before the writes failed at every gap.

Not run: coverage, mutants and gate-level simulation with the new bench,
``make a1-bench`` and ``make c2-bench``, and the second bench on A1 and C2
through the sign-off command (run directly in Verilator, all passed). The
sweep has no run of its own, since a thirteenth run would fail the design
check.
