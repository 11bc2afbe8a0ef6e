p2 and p3: placement at LANES = 24
==================================

``LANES`` = 24 is the fewest lanes that keep one frame per 75,000 cycles
with two iterations (bench workload: 75,000 at 24 lanes, 84,280 at 16).
Synthesis gives 56,892 cells (corr_bank 22,498, equalizer 18,883). Detailed
placement now also runs a setup repair.

p2 still missed by 2 ns, this time on ``scan_in``:

::

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_ir_store.fl_read_bank[2]_reg
                            9.000    9.000 v input external delay
                   0.266    0.137    9.685 v u_ir_store.fl_read_bank[2]_reg/SCD (sg13g2_sdfrbpq_1)
                                    -2.034   slack (VIOLATED)

The flop's SCD setup check holds whatever ``scan_en`` is, so the case
analysis of the functional mode does not remove it. The second failure,
``fft_in_valid`` to ``u_fft_link.fft_in_ready_reg`` at -1.276 ns, was logic
between the pin and the ready register: nine levels after the handshake
term.

Fixes for p3:

- Each chain now starts at an AND of ``scan_in[i]`` with ``scan_mode`` and
  ends at an AND of its last flop with ``scan_mode``. In the functional mode
  the ports carry no ``clk`` path, and ``scan_out`` is 0 as in the RTL. In
  shift the AND is open. The scan shift check passes through the gates on
  all eight chains.
- ``fft_link`` prepares the ready register's next value for both outcomes
  of the handshake from flops, and ``fft_in_valid`` only selects between
  them.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - p2
     - -2.034
     - -14.28
     - ``scan_in[2]`` to a flop's SCD
   * - p3
     - -0.278
     - -0.334
     - ``u_fft_link.out_count`` to ``u_fft_link.credits_used``

p3 is within the placed bar of -0.42 ns (5% of the period), with ideal
clocks and placement parasitics at the slow corner. Utilization by the
specification's definition is 54.1% in a 2,180.64 x 1,557.36 um core (ratio
1.400). Scan: 6,553 flops in chains of 920 (seven on ``clk``) and 113 (on
``hclk``), every chain shifted in simulation (``make scan-shift``). Spares:
2.69% of cell area, every cell within 131 um of each spare type. The early
sign-off run on ``5_gplace.odb`` passed lock, sdc, constrained and
exceptions.

Not checked here: hold (no tree yet), the fast corner, global-route
congestion of this placement, and IR drop.

.. image:: placed_lanes24.png
   :width: 600
