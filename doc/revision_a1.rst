harwich_sfn revision A1
=======================

A1 is a metal and via stepping of A0. It carries the two late changes of
the specification, each built from the spare clusters that A0 places, so
every layer through Contact stays as in A0. The behaviour seen at the
registers is given in the interface description ("Revision A1").

- TX2 sign on alternate frames. The sign that a frame context latches is
  TX2_NEG XOR bit 0 of that frame's number. Every correlator lane, pass A,
  pass B and pass C copy the sign from the context, so one gate reaches
  all of them.
- FLOOR_SEEN. A sticky bit in the core is set when ``floor_hit`` and its
  stage's advance (``floor_hit_take``) are both 1, and cleared by the
  status clear pulse, an event winning over the clear. It crosses to
  ``hclk`` through two flops and is read as STATUS bit 18 under the same
  clear mask as HOLD and SOF_LOST.

Sources
-------

A0's RTL and bench stay as they are, so that make rebuilds the A0
database. ``make a1-rtl`` copies them to ``build/harwich_sfn_a1`` and
applies two patches:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``eco/a1.patch``
     - ``frame_ctrl``: ``tx2_sign_load = cfg_tx2_neg ^ load_frame_odd``.
       ``equalizer``: the sticky flop, with the ports ``status_clear`` and
       ``floor_seen``. ``cdc_bridge``: input ``c_floor_seen``, a
       ``sync_2ff`` for it, ``h_status`` widened to 19 bits.
       ``ahb_regs``: ``status`` widened to 19 bits, bit 18 read like bits
       16 and 17. ``harwich_sfn``: the new wires.
   * - ``eco/a1_bench.patch``
     - the run ``alternate`` and the changes below

The A0 cases give, in each frame, the sign that TX2 sends. On A1 the
testbench therefore writes TX2_NEG as that sign XOR the frame's parity
since the last lock, so every A0 case checks A1 as well. In ``rst_core``
and ``resets``, which otherwise write no configuration after the stream
starts, CTRL alone is written once a frame for this. Before the core reset
of ``rst_core``, CTRL goes back to the programmed value, because the frame
after the new lock is even again; the frame of that lock is still latched
from the configuration that the core asks for after its reset.

The case ``alternate`` (``scripts/gen_cases_a1.py``) holds TX2_NEG at 1 in
every frame while TX2 sends -1, +1, -1, +1, -1, so its estimates match the
model only if the block alternates. Its noise-free channel has its null at
subcarrier 3,779, and FLOOR is 0 in frames 0 and 2 and 1 in frames 1 and
3, which clamps 68 subcarriers in each of those, 3,772 to 3,779 among
them. After the last subcarrier of a frame the equalizer's pipeline drains
with the stale H of subcarrier 3,772 in its first stage, so ``floor_hit``
stays 1 while it idles after frame 3. The run checks that FLOOR_SEEN is
clear after reset and after frame 0, set after frame 1, still set after
frame 2, clear from the first read after a STATUS write, set again after
frame 3, and clear on 24 reads after the next STATUS write while
``floor_hit`` is held. The bench has at most twelve runs, so the A1 list
runs ``alternate`` in place of ``floor``; ``alternate`` clamps subcarriers
too, and the ``floor`` run, patched to expect FLOOR_SEEN set, stays
available by its plusarg.

Layout
------

``eco/a1_eco.py`` works on the routed A0 database. It finds its targets by
query and never creates, moves or resizes a cell:

- The hook ``tx2_sign_load`` is a buffer of the polarity register with no
  load in A0; the context loads read the register's net directly. The
  script takes the loads of that net whose logic reaches only
  ``u_frame_ctrl`` registers and moves them to the hook net, which a spare
  XOR now drives.
- The hooks ``floor_hit``, ``floor_hit_take`` and ``status_clear_pulse``
  are found by name. A0's kept ``floor_seen_read`` register did not
  survive synthesis (its input was constant), and ``ahb_hrdata[18]`` is a
  buffered tie-low. A spare ``hclk`` flop becomes that register, and the
  port's buffer is moved from the tie to it.
- The read strobe and the STATUS address decode have no names after
  synthesis. The script simulates the cone of the STATUS bit 17 register
  with random words on its leaves and takes the nets whose signatures equal
  those two functions.
- Each spare is the free one of its kind nearest to the pins that it
  joins; flops must be on the right clock and must not end a scan chain.
  Spare flops keep their clock, scan enable and place in their chain; their
  reset pin moves from the tie-high to the nearest net of their domain's
  reset tree.

- A new gate input more than 300 um from its driver is fed through a pair
  of spare inverters near the middle of the span, so that no new wire is
  longer than about half of it. A synchronizer's first stage keeps its
  direct connection. Run s6's A1, which had no such pair, left
  ``u_equalizer.floor_hit`` 1.45 mm long into its NAND, with a Metal3
  antenna ratio of 232.75 against 200, and a metal-only change can add no
  diode. With a limit of 500 um, run s8's A1 still left ``floor_hit``
  (479 um from its driver) at 225.27.

With a routed input it runs ``global_route -start_incremental`` before the
edits, destroys the wires of every touched net, and then runs
``global_route -end_incremental`` and ``detailed_route``. Antenna
violations are only reported (``eco_antennas.rpt``), because a diode is a
new cell.

The table gives the spares from the trial on the placed A0 database
(``9_dplace.odb``, logic part only). Far pin is the Manhattan distance to
the farthest pin that the cell joins.

.. list-table::
   :header-rows: 1

   * - change
     - spare
     - function
     - far pin (um)
   * - 1
     - ``spare_106_xor``
     - ``tx2_sign_load``
     - 133
   * - 2
     - ``spare_163_ff``
     - sticky bit, ``clk``
     - 130
   * - 2
     - ``spare_141_nand``
     - ``floor_hit`` and its advance
     - 1,286
   * - 2
     - ``spare_163_inv``, ``_nor``, ``_mux``
     - sticky hold, clear, next state
     - 12, 138, 456
   * - 2
     - ``spare_191_ff``, ``spare_074_ff``
     - synchronizer, ``hclk``
     - 111, 106
   * - 2
     - ``spare_194_ff``
     - FLOOR_SEEN read register, ``hclk``
     - 123
   * - 2
     - ``spare_191_nand``, ``spare_194_nor``, ``spare_074_nand``,
       ``spare_191_nor``, ``spare_074_mux``
     - clear mask, STATUS decode, read value, read load
     - 88, 93, 106, 99, 141

Change 1 takes one cell and change 2 takes 13 (four flops and nine
gates). The table predates the repeaters, which add two inverters for
each long connection. The long net is ``floor_hit_take``: its A0 gate has no load, so
the placer left it beside the equalizer's valid flops at the east edge,
about 1,000 um from ``floor_hit``.

Build and checks
----------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``a1-rtl``
     - the patched copy of RTL and bench
   * - ``a1-synth``
     - ``flow/synth.tcl`` on the copy, ``build/harwich_sfn_a1/1_synth.v``;
       only the reference for equivalence
   * - ``a1-eco``
     - the ECO on ``build/harwich_sfn/final.odb``, then its DEF to GDS
   * - ``a1-bench``
     - the A1 bench runs through sign-off
   * - ``a1-xor``
     - ``eco/gds_xor.py``: every layer but Metal1 and above must be equal
       in the A0 and A1 GDS
   * - ``a1-xor-fault``
     - the same comparison against a copy of the A0 GDS with one Activ
       shape moved by one site, which must report that difference
   * - ``a1-signoff``
     - ``signoff run signoff/harwich_sfn_a1.toml``

``signoff/harwich_sfn_a1.toml`` has the A0 limits, modes, macros, scan and
crossings, one more synchronizer entry for ``u_equalizer.floor_seen`` (the
name that the ECO gives the sticky flop's output net), and a ``[frozen]``
table that starts from the routed A0 database and keeps ports, placement,
base layers, clock tree, pins, pin order and outline.
