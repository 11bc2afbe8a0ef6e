u2 and b2: the status clear as a Gray count
============================================

Cause
-----

The bridge sent a STATUS write's clear to the core as a toggle, one at a
time. A second write had to wait until a snapshot carrying the first
toggle came back to ``hclk``, and its clear then wiped every event that
the core had recorded in the meantime. Run v2 measured it at the block's
ports (every event lost with writes one or two ``hclk`` cycles apart).

Fix (commits 78c7d96 and 1e10fac)
---------------------------------

- Every STATUS write, and the first ``hclk`` edge after ``ahb_hresetn``,
  steps a four-bit Gray count (``clear_count``). The core synchronizes each
  bit through its own ``sync_2ff`` and takes a clear whenever the value
  changes, so a clear never waits for the one before it. The count steps at
  most once per ``hclk`` cycle, so every sample is one of two neighbouring
  values.
- Each snapshot carries the count that the core has applied (its tag).
  ``clear_wait`` masks HOLD and SOF_LOST (and FLOOR_SEEN in A1 and C2)
  from the write until a snapshot with the current count is taken.
- A snapshot is always captured after the take before last, since a core
  reset can make ``hclk`` take the held snapshot twice. The tag is trusted
  only while each of the last two take intervals holds fewer than seven
  steps, so the steps it can miss stay below the count's period of 16.
  Both step counters reset to 7, so the first two snapshots after
  ``ahb_hresetn`` are never trusted.
- Change 2's ECO script taps ``clear_wait_reg`` through one spare inverter
  in place of the NAND of the old tag match and ``clear_pending``. Its
  logic part ran on a placed database of the new RTL (``ECO_LOGIC_ONLY=1``,
  25 spare gates).

Unit case (u2)
--------------

``make status-clear`` runs ``cdc_bridge`` alone in Icarus
(``tests/status_clear_tb.sv``) with one sticky bit in a model of the core.
It checks that every clear pulse comes within four ``clk`` edges of a
STATUS write's data phase, or of the first ``hclk`` edge after
``ahb_hresetn`` rises, or of a core reset's release, and that ``hclk``
never shows the bit unless an event followed the clear that served the
last write. A directed part puts an event on each of ``clk`` edges 1 to 12
after the second of two writes one to eight ``hclk`` cycles apart; a
random part takes 20,000 steps of writes, events and both resets.

::

    new bridge (1fabdff, 3b15fad):
    STATUS-CLEAR PASS 6006 writes, 6150 clears in the core, each within 3 clk edges

    1e2fbed's bridge (--replace rtl/cdc_bridge.sv=...):
    ERROR clear taken 17 clk edges after the last write
    ERROR writes 1 hclk cycles apart, event on clk edge 4 after the second: lost
    STATUS-CLEAR FAIL 3105 errors

Icarus models no metastability, so each clear came on the third edge at
most. The design's bound is the fourth, which the interface states. The
case takes about 2 s and is a CI step and an own check of ``make
signoff``.

Bench, coverage and mutants on A0 (b2)
--------------------------------------

``signoff run signoff/harwich_sfn.toml -j 4 --only
lock,design,bench,coverage,mutants`` on 3d78a9f (the bench with
``+clear_twice``), in 6 min 11 s:

=====================  =================  ==================
figure                 both benches       main bench alone
=====================  =================  ==================
bench runs             16 of 16 passed
lines                  99.80%             99.4%
branches               99.40%             97.3%
mutants                27 of 30           27 of 30
control mutants        20 of 20           19 of 20
=====================  =================  ==================

::

    note: survivor 18 (all): rtl/eq_store.sv:25: u_eq_store.wr_req stuck at 0 in '!wr_req', in the logic of u_eq_store.rd_gnt
    note: survivor 24 (all): rtl/fft_link.sv:360: 'token_kind[3] == TOKEN_RPRIME' stuck at 1, in the logic of u_fft_link.rprime
    note: survivor 30 (all): rtl/frame_ctrl.sv:143: u_frame_ctrl.slot_base is never reset

The draw changed with the RTL. Survivors 18 and 24 are the ones that
stand with their arguments since run b1. Survivor 30 is new; see run p4.
A1 and C2 were not run here; the release run draws them.
