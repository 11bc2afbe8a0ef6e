harwich_sfn revision A1
=======================

A1 is a metal and via stepping of A0. It carries the two late changes of
the specification, each built from the spare clusters that A0 places, so
every layer through Contact stays as in A0. The behaviour seen at the
registers is given in the interface description ("Revision A1").

- Change 1, TX2 sign on alternate frames. The sign that a frame context
  latches is TX2_NEG XOR bit 0 of that frame's number. Every correlator
  lane, pass A, pass B and pass C copy the sign from the context, so one
  gate reaches all of them.
- Change 2, FLOOR_SEEN. A sticky bit in the core is set when
  ``floor_hit`` and its stage's advance (``floor_hit_take``) are both 1,
  and cleared by the status clear pulse, an event winning over the clear.
  It crosses to ``hclk`` through two flops and is read as STATUS bit 18
  under the same clear mask as HOLD and SOF_LOST.

Change 1 follows a network operator's profile that is not yet approved, so
each change is kept as its own RTL patch, bench patch and ECO script, and
change 2 can be delivered alone. A1 applies change 1 and then change 2 to
A0. The stepping C2 applies change 2 alone to A0, and its TX2 sign behaves
as in A0.

Sources
-------

A0's RTL and bench stay as they are, so that make rebuilds the A0
database. ``make a1-rtl`` copies them to ``build/harwich_sfn_a1`` and
applies the four patches below in order. ``make c2-rtl`` copies them to
``build/harwich_sfn_c2`` and applies the two change 2 patches. The change 2
patches apply with ``patch -p1`` to A0 and on top of change 1 alike, with
line offsets only and no fuzz.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``eco/change1.patch``
     - ``frame_ctrl``: ``tx2_sign_load = cfg_tx2_neg ^ load_frame_odd``
   * - ``eco/change1_bench.patch``
     - TX2_NEG written from the sign on air, the run ``alternate``
   * - ``eco/change2.patch``
     - ``equalizer``: the sticky flop, with the ports ``status_clear`` and
       ``floor_seen``. ``cdc_bridge``: input ``c_floor_seen``, a
       ``sync_2ff`` for it, ``h_status`` widened to 19 bits.
       ``ahb_regs``: ``status`` widened to 19 bits, bit 18 read like bits
       16 and 17. ``harwich_sfn``: the new wires.
   * - ``eco/change2_bench.patch``
     - the run ``floor_seen``, and ``floor`` expecting FLOOR_SEEN set

Testbench
---------

The A0 cases give, in each frame, the sign that TX2 sends. With change 1
the testbench therefore writes TX2_NEG as that sign XOR the frame's parity
since the last lock, so every A0 case checks change 1 as well. In
``rst_core`` and ``resets``, which otherwise write no configuration after
the stream starts, CTRL alone is written once a frame for this. Before the
core reset of ``rst_core``, CTRL goes back to the programmed value, because
the frame after the new lock is even again. The frame of that lock is
still latched from the configuration that the core asks for after its
reset. The change 2 bench patch leaves these checks alone, so on C2 the A0
cases check the TX2 sign exactly as on A0.

The cases ``alternate`` and ``floor_seen`` (``scripts/gen_cases_a1.py``)
share one noise-free channel with its null at subcarrier 3,779. FLOOR is 0
in frames 0 and 2 and 1 in frames 1 and 3, which clamps 68 subcarriers in
each of those, 3,772 to 3,779 among them. In ``alternate`` TX2_NEG stays at
1 while TX2 sends -1, +1, -1, +1, -1, so its estimates match the model only
if the block alternates. In ``floor_seen`` TX2 sends +1 in every frame, as
A0 and C2 expect. After the last subcarrier of a frame the equalizer's
pipeline drains with the stale H of subcarrier 3,772 in its first stage,
so ``floor_hit`` stays 1 while it idles after frame 3.

The run ``floor_seen`` checks that FLOOR_SEEN is clear after reset and
after frame 0, set after frame 1, still set after frame 2, clear from the
first read after a STATUS write, set again after frame 3, and clear on 24
reads after the next STATUS write while ``floor_hit`` is held. The bench
has at most twelve runs, so each stepping runs one FLOOR_SEEN run in place
of A0's ``floor``:

.. list-table::
   :header-rows: 1

   * - stepping
     - run
     - checks
   * - A1
     - ``+test=floor_seen +case=alternate +clear_twice``
     - both changes: the alternating sign and FLOOR_SEEN
   * - C2
     - ``+test=floor_seen +clear_twice``
     - FLOOR_SEEN with a constant TX2 sign

``+clear_twice`` adds the sweep of A0's ``floor`` run (two STATUS writes one
to eight ``hclk`` cycles apart, then an event on each ``clk`` edge from the
fourth after the second write), with a subcarrier below the floor as well
as an early frame start, and requires both bits to read set.

The run ``alternate`` (change 1 alone) and ``floor``, patched to expect
FLOOR_SEEN set, stay available by their plusargs.

Layout
------

Each change is an ECO script on a routed database, and neither creates,
moves or resizes a cell. ``eco/change1_eco.py`` and ``eco/change2_eco.py``
share ``eco/eco_common.py``: the netlist queries, the spare bookkeeping,
the connections, the repeaters of long connections and the routing of the
touched nets. Each script reads ``INPUT``, writes ``OUTPUT`` and the DEF
and Verilog beside it, and lists the spares that it takes in its log and
in ``reports/spares_change1.txt`` or ``spares_change2.txt``. A script that
would take more than 30 spare gates stops with an error and leaves no
output. A spare counts as free only while its inputs sit on tie nets and
its output drives nothing, so change 2 never takes a gate that change 1
took.

.. list-table::
   :header-rows: 1

   * - stepping
     - input
     - scripts
     - output
   * - A1
     - ``build/harwich_sfn/final.odb``
     - ``change1_eco.py``, then ``change2_eco.py``
     - ``build/harwich_sfn_a1/change1.odb``, then ``final.odb``
   * - C2
     - ``build/harwich_sfn/final.odb``
     - ``change2_eco.py``
     - ``build/harwich_sfn_c2/final.odb``

The scripts find their targets by query:

- The hook ``tx2_sign_load`` is a buffer of the polarity register with no
  load in A0; the context loads read the register's net directly. Change 1
  takes the loads of that net whose logic reaches only ``u_frame_ctrl``
  registers and moves them to the hook net, which a spare XOR now drives.
- The hooks ``floor_hit``, ``floor_hit_take`` and ``status_clear_pulse``
  are found by name. A0's kept ``floor_seen_read`` register did not
  survive synthesis (its input was constant), and ``ahb_hrdata[18]`` is a
  buffered tie-low. A spare ``hclk`` flop becomes that register, and the
  port's buffer is moved from the tie to it.
- The read strobe and the STATUS address decode have no names after
  synthesis. Change 2 simulates the cone of the STATUS bit 17 register
  with random words on its leaves and takes the nets whose signatures equal
  those two functions.
- Each spare is the free one of its kind nearest to the pins that it
  joins; flops must be on the right clock and must not end a scan chain.
  Spare flops keep their clock, scan enable and place in their chain; their
  reset pin moves from the tie-high to the nearest net of their domain's
  reset tree that has fewer than eight loads.
- A new gate input more than 300 um from its driver is fed through an
  even number of free spare inverters, the chain that reaches the gate at
  the least cost (each hop's length plus 100 um for each inverter) with
  no hop over 250 um. A synchronizer's first stage keeps its direct
  connection. Run s6's A1, which had no repeaters, left
  ``u_equalizer.floor_hit`` 1.45 mm long into its NAND, with a Metal3
  antenna ratio of 232.75 against 200, and a metal-only change can add no
  diode. With a limit of 500 um, run s8's A1 still left ``floor_hit``
  (479 um from its driver) at 225.27. Until release 1.0 the inverters
  went in pairs at equal steps, the second beside the first, so every
  other inverter drove about 290 um. Single inverters at equal steps, each
  the free one nearest its step, left one input 353 um from the inverter
  before it in a trial on run s30's A0 (the nearest free inverter lay
  211 um off its step), with a Metal3 antenna ratio of 218.34, hence the
  250 um hops.
- A new input on a net whose setup slack at the slow corner is below
  0.5 ns, in the kit's cell Liberty or in sign-off's, gets its first
  inverter beside the driver. Before its edits a script times the tapped
  drivers of its input database (``flow/readings.py``, slow corner, both
  modes and both Liberty revisions).
- After routing, each script times its output in every reading of
  ``flow/readings.py`` (both corners, both modes, both Liberty revisions,
  the delivered SDC) and fails on a negative setup or hold slack.

Each script runs ``global_route -start_incremental`` before its edits,
destroys the wires of the nets that it touched, and then runs
``global_route -end_incremental`` and ``detailed_route``, so that its
output is a routed database. A DRC marker of that route is an error, and
so is an antenna violation (``change1_antennas.rpt``,
``change2_antennas.rpt``), because a diode would be a new cell.

Timing in both Liberty readings
-------------------------------

Release 1.0's A1 and C2 passed sign-off (+0.089 and +0.115 ns of setup),
but timed with the kit's own cell Liberty (revision 0.1.4), as a chip
team would, they read -0.137 and -0.111 ns at one endpoint each
(``u_equalizer.s5_recip_digits[10]_reg/D``), and A0 +0.027 ns. Change 2
took ``u_equalizer.floor_hit`` into its hit NAND 475 um from the flop,
and the first inverter of its repeater pair sat in the middle of that
span, so the flop's own output net carried the first 240 um:

.. code-block:: text

   probes on run s28's final databases, slow, func, kit Liberty
   A0   2    0.014    0.114    0.369    4.086 ^ u_equalizer.floor_hit_reg/Q (sg13g2_sdfrbpq_1)
                                         0.206   slack (MET)
   A1   3    0.066    0.426    0.615    4.332 ^ u_equalizer.floor_hit_reg/Q (sg13g2_sdfrbpq_1)
                                        -0.137   slack (VIOLATED)

The path lost 0.342 ns in either Liberty. Sign-off's reading started it
at +0.431 ns, so A1 still passed there. The implementation notes ("Two
Liberty readings") give the whole account, and the hold miss at the head
of scan chain 6, which A0 shares.

Since then the tapped driver gets its first inverter beside it, and
each script times its result in both readings (Layout above). The first
trial (run s30) put a pair beside the ``floor_hit`` driver and kept the
pairs elsewhere. Its A1 then failed at the sticky flop
(``spare_085_ff/D``, -0.104 ns with the kit's Liberty, +0.101 ns in run
s28): the ``floor_hit_take`` chain's second inverters each drove about
0.13 pF (0.66 to 0.74 ns), and the route of its first segment came out
0.011 pF longer than in run s28. The inverters are therefore single,
on the least-cost chain described under Layout.

Spare gates
-----------

The table gives the spares that the scripts took on the signed-off A0
database of release 1.1 (runs s31 and s32). Far pin is the Manhattan
distance to the farthest pin that the cell joins. C2 and the change 2 step
of A1 took the same spares.

.. list-table::
   :header-rows: 1

   * - change
     - spare
     - function
     - far pin (um)
   * - 1
     - ``spare_133_xor``
     - ``tx2_sign_load``
     - 189
   * - 2
     - ``spare_085_ff``
     - sticky bit, ``clk``
     - 118
   * - 2
     - ``spare_074_nand``
     - ``floor_hit`` and its advance
     - 1,441
   * - 2
     - ``spare_085_inv``, ``spare_085_nand``, ``spare_011_nand``
     - clear inverted, hold unless cleared, next state
     - 52, 6, 471
   * - 2
     - ``spare_011_ff``, ``spare_019_ff``
     - synchronizer, ``hclk``
     - 116, 108
   * - 2
     - ``spare_110_ff``
     - FLOOR_SEEN read register, ``hclk``
     - 99
   * - 2
     - ``spare_019_nand``, ``spare_110_nor``, ``spare_110_nand``,
       ``spare_019_nor``, ``spare_110_mux``
     - clear mask, STATUS read outside a STATUS write, read value, read
       load
     - 154, 98, 113, 111, 89
   * - 2
     - four ``_inv`` (``spare_006``, ``152``, ``176``, ``107``)
     - repeaters of ``floor_hit`` (475 um), the first beside its flop
     - 56 to 137
   * - 2
     - eight ``_inv`` (``spare_150``, ``025``, ``057``, ``120``,
       ``047``, ``044``, ``168``, ``161``)
     - repeaters of ``floor_hit_take`` (1,441 um)
     - 59 to 243
   * - 2
     - ``spare_130_inv``, ``spare_062_inv``
     - repeaters of ``floor_event_n`` (471 um)
     - 135, 166

For a repeater, far pin is the distance from the driver or the repeater
before it. Change 1 takes one gate. Change 2 takes 27 (4 ff, 15 inv,
1 mux, 5 nand, 2 nor): four flops and nine gates for the logic, and
fourteen inverters as repeaters (release 1.0: 25, with twelve). The
scripts touched 4 nets for change 1 and 67 for change 2. The longest new
connection is ``floor_hit_take`` (1,441 um): its A0 gate has no load, so the placer
left it beside the equalizer's valid flops at the east edge.

Spare cells under scan
----------------------

Logic built from spares in a metal change must stay testable through
scan. ``scripts/spare_scoap.py`` computes the SCOAP controllability (CC0,
CC1) and observability (CO) of the method in "Testability Measures"
(sections "SCOAP Measures" and "D Flip-Flop Examples") on the netlist that
openroad writes from each final database. ``make spare-scoap`` runs it on
every spare flop of A0 and on every spare that a stepping connects, and
``make signoff`` runs it with the own checks. It fails when such a pin has
an infinite figure, because that pin can then not be set to both values
from the scan flops and inputs, or not be seen at a scan flop or output.

The model is full scan in the test mode:

- Every scan flop (a cell with a Liberty ``test_cell``) is a pseudo-input
  (CC0 = CC1 = 1 at its state) and a pseudo-output (CO = 0 at its data
  node, after the scan mux). Its clock and reset pins are observed with
  the D flip-flop formulas.
- ``scan_mode`` is an input held at 1 (CC1 = 1, CC0 infinite). A tie cell
  gives its value at 1 and never the other one. Every other input has
  CC0 = CC1 = 1 and every output CO = 0.
- The clock gates' latches are not scanned, so they take the D flip-flop
  formulas with their enable as the clock.
- The SRAM macros are not scanned and have no model here, so their outputs
  are uncontrollable and their inputs unobservable. No spare pin depends
  on them.
- Gate figures come from the prime implicants of each cell's Liberty
  function, which give the reference's formulas for the simple gates. To
  observe an input, every other input that the output still depends on
  is set, as the reference does for the XOR.

A spare counts as connected when an input leaves its ties or its output
reaches more than the scan chain. On A1 this rule finds exactly the 26
spares that the two ECO scripts report, and on C2 the 25 of change 2.

Two points of the rule needed a decision:

- A free spare flop of A0 holds D on its cluster's tie-low and RESET_B on
  its tie-high, so in A0 its D cannot be set to 1 and its RESET_B neither
  set to 0 nor observed. Under the plain rule all 186 spare flops fail on
  these 372 pins by construction. ``make spare-scoap`` therefore runs A0
  with ``--allow-tied``: a tied pin of a free spare is judged by its
  observability as the free input that a metal change makes it. A
  connected spare, in A0 or a stepping, gets no such allowance.
- The first ECO for change 2 built the sticky flop's next state with a
  spare mux whose A0 input sat on the cluster's tie-high, so that pin was
  never 0 and its stuck-at-1 fault could not be tested. The script failed
  A1 on ``spare_085_mux/A0`` (CC0 infinite). The next state is now two
  levels of NAND with an inverted clear (``floor_hit & take | sticky &
  !clear``), which takes the same number of spares and leaves no input on
  a tie.

.. list-table:: SCOAP figures of the spare pins (run s32)
   :header-rows: 1

   * - design
     - pins judged
     - worst CC0
     - worst CC1
     - worst CO
   * - A0, 186 spare flops, tied pins judged by CO
     - 1,116
     - 24 (``spare_004_ff/CLK``)
     - 24 (``spare_004_ff/CLK``)
     - 55 (``spare_138_ff/CLK``)
   * - A1, 28 connected spares
     - 78 in run s28 (26 spares)
     - 38 (``spare_019_nor/B``)
     - 44 (``spare_019_nor/Y``)
     - 71 (``spare_085_ff/CLK``)
   * - C2, 27 connected spares
     - 75 in run s28 (25 spares)
     - 38 (``spare_019_nor/B``)
     - 44 (``spare_019_nor/Y``)
     - 71 (``spare_085_ff/CLK``)

Away from the clock pins the worst A0 figures are 12 (CC0 and CC1, at
``spare_076_ff/SCE``) and 13 (CO, at ``spare_145_ff/Q``), and the tied
pins read 12 (D, ``spare_184_ff/D``) and 26 (RESET_B,
``spare_183_ff/RESET_B``) by observability.

The test ``tests/test_spare_scoap.py`` checks the reference's figures for
an AND, an XOR and a D flip-flop, and shows the script failing on a
connected spare gate whose output feeds nothing and on one with an input
on a tie.

Build and checks
----------------

.. list-table::
   :header-rows: 1

   * - A1 target
     - C2 target
     - does
   * - ``a1-rtl``
     - ``c2-rtl``
     - the patched copy of RTL and bench
   * - ``a1-synth``
     - ``c2-synth``
     - ``flow/synth.tcl`` on the copy, ``1_synth.v``; only the reference
       for equivalence
   * - ``a1-eco``
     - ``c2-eco``
     - the ECO scripts on ``build/harwich_sfn/final.odb``, then the DEF to
       GDS
   * - ``a1-bench``
     - ``c2-bench``
     - the stepping's bench runs through sign-off
   * - ``a1-xor``
     - ``c2-xor``
     - ``eco/gds_xor.py``: every layer but Metal1 and above must be equal
       in the A0 GDS and the stepping's
   * - ``a1-xor-fault``
     - ``c2-xor-fault``
     - the same comparison against a copy of the A0 GDS with one Activ
       shape moved by one site, which must report that difference
   * - ``a1-signoff``
     - ``c2-signoff``
     - ``signoff run`` on ``signoff/harwich_sfn_a1.toml`` or
       ``signoff/harwich_sfn_c2.toml``
   * - ``a1-signoff-rtl``
     - ``c2-signoff-rtl``
     - the rtl check alone on the stepping's database

Both configurations include the locked A0 limits and have the A0 modes,
macros, scan and crossings, one more synchronizer entry for
``u_equalizer.floor_seen`` (the name that change 2 gives the sticky flop's
output net), and a ``[frozen]`` table that starts from the routed A0
database and keeps ports, placement, base layers, clock tree, pins, pin
order and outline.

Sign-off results
----------------

Release 1.0 was signed off by ``make signoff RELEASE=1`` in run s28, a
fresh clone, with the release bars on every configuration.

.. list-table::
   :header-rows: 1

   * - item
     - A1
     - C2
   * - spare gates, change 1
     - 1 (xor), 4 nets
     - none
   * - spare gates, change 2
     - 25 (4 ff, 13 inv, 1 mux, 5 nand, 2 nor), 62 nets
     - 25, the same cells
   * - ECO detailed route, DRC markers; ``check_antennas``
     - 0 and 0 after each change
     - 0 and 0
   * - layer comparison through Contact; planted fault
     - EQUAL, 10 layers; 3 Activ differences found
     - EQUAL, 10 layers; 3 Activ differences found
   * - masks that differ from A0 (hand-off, every layer of the map)
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - sign-off, release bars
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup, slow; hold, fast (ns)
     - +0.089; +0.057
     - +0.115; +0.057
   * - SCOAP, every used spare pin finite
     - PASS
     - PASS

The checks of the split were seen to fail on wrong inputs (trial on run
s26's database):

- The C2 bench on A0's RTL fails ``floor_seen`` (FLOOR_SEEN never set,
  14 errors) and passes ``changes``.
- The C2 bench on the A1 RTL fails ``changes`` (1,528 errors) and
  ``floor_seen`` (1,018 errors), since A1 inverts the sign of odd frames.
- The A1 bench on the C2 RTL fails ``floor_seen`` on the case
  ``alternate`` (1,018 errors) and ``changes`` (1,528 errors).
- With the limit lowered to 0 for change 1 and to 24 for change 2 in a
  copy of the scripts, each script stopped with exit code 1 and left no
  database or DEF (logic part on the placed A0 database,
  ``ECO_LOGIC_ONLY=1``).
