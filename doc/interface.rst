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
register has reads zero and ignores writes. Addresses are byte addresses;
``ahb_haddr[1:0]`` are ignored.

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
     - [0] TX2_NEG: TX2 sign is -1; [1] ONE_ITER: one cancellation iteration instead of two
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
     - [15:0] FRAMES: frames sent to the demapper, modulo 2^16;
       [16] HOLD: ingest refused a sample; [17] SOF_LOST: a frame start came
       early, late or not at all; [18] FLOOR_SEEN: reads 0 in revision A0
   * - 0x014
     - IRQ_EN
     - RW
     - 0x0
     - [0] interrupt on HOLD, [1] on SOF_LOST

A write to STATUS, whatever its data, clears HOLD, SOF_LOST and FLOOR_SEEN.
``ahb_irq`` is ``(HOLD & IRQ_EN[0]) | (SOF_LOST & IRQ_EN[1])`` as the
register file sees them.
