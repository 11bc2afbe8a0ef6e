v1: mutants and coverage
========================

``signoff run --only mutants`` and ``--only coverage`` on the RTL and the
twelve bench runs (commit a161bfa).

.. list-table::
   :header-rows: 1

   * - figure
     - before the bench changes
     - after
   * - mutants, all (standard draw)
     - 26 of 30
     - 27 of 30 (bar 26)
   * - mutants, control (standard draw)
     - 17 of 20
     - 19 of 20 (bar 14)
   * - mutants, seed 2, all / control
     - 25 / 17
     - 26 / 18
   * - lines / branches covered
     - 99.21% / 96.37%
     - 99.41% / 97.26%, no exclusion

Survivors of the standard draw, argued from the RTL because the proofs ran
out of time:

- 12, ``term_first`` never reset: it loads with ``term_valid``, which is
  reset, and is used only while that is high.
- 18, an EQ store read granted over a write: H writes and H reads never meet.
- 24, ``rprime`` also loaded by response reads: in the body phase only R'
  reads use the port.
- 97, ``cfg_take`` stuck at 1 in the bridge: the core then captures the
  bundle without its synchronizer, which in simulation only brings FLOOR two
  cycles earlier. No bench sees it. It is an unqualified crossing that only
  a structural crossing check on the netlist can show.

Seed 2 leaves six survivors that were not studied further: the 13-bit clamp
constant of ``mac_lane``, ``h_settle`` without reset, ``cfg_send`` stuck at
1, the ``ahead == 0`` test of ``pos_written`` behind ``fft_link``, the
``cb_done`` match for ``last_corr_done``, and the load condition of
``corr_bank.tx2_neg``. Uncovered: the correlator's I tap clamp, the
equalizer's Z clamp, the ``mac_lane`` clamp, one arm of ``fft_link``'s
saturating add, the ``next_index`` wrap, two case defaults, a wait in
``frame_ctrl`` for ``fft_link``, the ingest capture-move branches and the
``scan_mode`` arm of ``reset_sync``.
