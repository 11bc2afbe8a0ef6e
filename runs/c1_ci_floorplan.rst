c1: CI's floorplan check on 8_mouths
====================================

CI built the flow to ``5_gplace`` and ran the floorplan check there, where
it printed ``not judged at stage 5: cells in keep-outs, scan chains,
spares`` and passed. A change to the stitching or the spare placement could
land with CI green. ``ci-flow`` now builds through ``8_mouths``, the first
stage with spares, chains and legal cells, and ``ci-floorplan`` checks
``8_mouths.odb`` (commit f034dc6). ``ci-early`` still judges ``5_gplace.odb``.

Times
-----

Both builds ran in a build folder of their own with ``THREADS=4``, each from
synthesis, on a machine shared with other jobs. The first is ``make mouths``
at 1e2fbed, the second ``make ci-flow ci-floorplan`` with the new targets on
the RTL of 1e10fac. Seconds are from the file dates of each stage's stamp
and database.

===============  ===========  =====================
stage            first build  ``ci-flow`` (1e10fac)
===============  ===========  =====================
``1_synth``      42           48
``2_floorplan``  5            4
``3_scan``       2            2
``4_pdn``        10           11
``5_gplace``     29           31
``6_spares``     19           20
``7_stitch``     2            2
``8_mouths``     8            7
whole make       117          128
===============  ===========  =====================

The check took 3.8 s on the first build's ``5_gplace.odb`` (run directly)
and 9.0 s on ``8_mouths.odb`` (``make ci-floorplan``). The three stages and
the longer check add about 35 s, so CI, 5 min 37 s with 8 threads in run
u1, should take about 6 min 15 s. That total is an estimate, since ``make
ci`` was not run here: its bench and early steps would have emptied the
shared sign-off folders.

On the new RTL the check passed with ``6564 scan flops in chains of [920,
921, 920, 921, 920, 921, 921, 120], spares 2.77% of cell area with 4 hclk
flops, every cell within 109 um of each kind``, and printed no ``not
judged`` line.

Faults
------

Each bad database is a copy of the first build's ``8_mouths.odb`` with one
edit made by a throwaway OpenDB script, written as ``8_mouths.odb`` into a
scratch folder of its own, and judged by the CI step itself::

    make BUILD_DIR=<scratch>/<fault> THREADS=4 ci-floorplan

The unchanged database passed the same check. Every fault failed the step (make's exit 2):

- ``off_chain``: the 401st flop of chain 3,
  ``u_corr_bank.g_lane[1].u_lane.acc_i[8]_reg``, left its chain. Its
  successor's SCD took its scan input and its own SCD its Q, as a spare
  flop's does. ``FAIL scan: 1 of 6554 flops in no chain``.
- ``sync_tail``: ``u_cdc_bridge.u_cfg_ack_sync.stage1_reg`` was taken out of
  chain 7 and put at its tail before ``scan_out_gate_7``. ``FAIL scan: chain
  7 ends on a synchronizer's first stage
  u_cdc_bridge.u_cfg_ack_sync.stage1_reg``.
- ``no_hclk_spares``: the four hclk spare flops were bypassed in chain 7 and
  removed. ``FAIL spares: a cell lies 190.8 um from the nearest spare ff``
  and ``FAIL spares: 0 hclk flops, at least 2 needed``.
- ``far_spare``: the five gates of cluster ``spare_000``, whose cells lie
  farthest from the next cluster, were removed. ``FAIL spares: a cell lies
  297.6 um from the nearest spare inv``, and the same for nand, nor, xor and
  mux.
- ``halo_cell``: one ``sg13g2_nand2_1`` (``_049777_``) was moved 1 um above
  the top edge of ``u_eq_store.g_bank[0].u_sram.u_macro``. ``FAIL keep-out:
  1 cells in the halo of u_eq_store.g_bank\[0\].u_sram.u_macro, first
  _049777_``.

The databases and the script were not committed.

What CI still leaves out
------------------------

``8_mouths.odb`` has no signal routing, and repair, the clock tree and the
route stages add cells after it. The routed layers of signal wires, the
routed utilization against 56%, the reach and keep-outs of those later
cells, and chains traced through hold delay cells are judged only by ``make
signoff-floorplan`` on ``final.odb``, an own check of ``make signoff``.

Noticed
-------

The check judges spares from ``6_spares`` on, but in the first build it
failed their reach on ``6_spares.odb`` and ``7_stitch.odb`` (a cell 233.1
um from the nearest spare inverter, 236.3 um from a spare flop). Global
placement leaves cells over the SRAMs, which legalization in ``8_mouths``
moves out. In the second build's ``6_spares.odb``, 179 cells have their
centre over a macro, and these include all 13 cells beyond 150 um of a spare
inverter. CI does not read those stages, and the check's stage rule was not
changed.
