`timescale 1ns/1ps

// cdc_bridge alone, with one sticky status bit in a model of the core that is set by an event and cleared
// by c_status_clear, the event winning in the same cycle. Every clear pulse must come within four clk edges
// of a STATUS write's data phase (or of a reset), and the hclk side may show the bit only when an event
// followed the clear that served the last write. Directed runs put an event at each clk edge after the
// second of two writes one to eight hclk cycles apart; random runs mix writes, events and both resets.
module status_clear_tb;

  localparam int KEPT_EDGE = 4;        // first clk edge after the data phase whose event is always kept
  localparam int STEPS     = 20000;    // random steps

  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  always #(8.333ns / 2) clk = !clk;

  initial begin
    #3.1ns;
    forever #10ns ahb_hclk = !ahb_hclk;
  end

  // BRIDGE
  logic        status_clear = 1'b0;    // high for one hclk cycle, the write's data phase
  logic [17:0] h_status;
  logic [17:0] c_status;
  logic        c_status_clear;
  logic        c_tx2_neg;
  logic        c_one_iter;
  logic [15:0] c_floor;
  logic [4:0]  c_csi_shift;

  cdc_bridge u_bridge (
    .clk             (clk),
    .rst_n           (rst_n),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .h_cfg_tx2_neg   (1'b0),
    .h_cfg_one_iter  (1'b0),
    .h_cfg_floor     (16'h0010),
    .h_cfg_csi_shift (5'h0c),
    .h_cfg_write     (1'b0),
    .h_status_clear  (status_clear),
    .h_status        (h_status),
    .c_cfg_tx2_neg   (c_tx2_neg),
    .c_cfg_one_iter  (c_one_iter),
    .c_cfg_floor     (c_floor),
    .c_cfg_csi_shift (c_csi_shift),
    .c_status        (c_status),
    .c_status_clear  (c_status_clear)
  );

  // CORE MODEL
  logic core_event = 1'b0;
  logic sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sticky <= 1'b0;
    else if (core_event)
      sticky <= 1'b1;
    else if (c_status_clear)
      sticky <= 1'b0;
  end

  assign c_status = {sticky, 17'd0};

  // BOOKKEEPING
  // A reset's window covers the clears that it makes: the core follows the count of a reset hclk side, and
  // synchronizes it again after rst_n. Both must be over by the fourth clk edge after the release.
  int      errors = 0;
  int      writes = 0;
  int      pulses = 0;
  int      edges_since_write = 1000;
  int      worst_edges = 0;
  bit      reset_window = 1'b1;
  bit      waiting = 1'b0;
  realtime last_write = -2.0e9;
  realtime served = -1.0e9;
  realtime last_event = -3.0e9;

  task automatic error(input string message);
    errors++;
    if (errors <= 10)
      $display("%t ERROR %s", $realtime, message);
  endtask

  always @(posedge ahb_hclk) begin
    if (status_clear) begin
      writes++;
      last_write = $realtime;
      edges_since_write <= 0;
      waiting = 1'b1;
    end
  end

  always @(posedge clk) begin
    edges_since_write <= edges_since_write + 1;
    if (core_event)
      last_event = $realtime;
    if (c_status_clear) begin
      pulses++;
      if (served < last_write)
        served = $realtime;
      if (!reset_window && edges_since_write + 1 > KEPT_EDGE)
        error($sformatf("clear taken %0d clk edges after the last write", edges_since_write + 1));
      if (waiting && !reset_window && edges_since_write + 1 > worst_edges)
        worst_edges = edges_since_write + 1;
      waiting = 1'b0;
    end
  end

  // The bit may read set only after the clear that served the last write, and only for an event at or
  // after that clear.
  always @(posedge ahb_hclk) begin
    if (ahb_hresetn && !reset_window && !status_clear && h_status[17])
      if (!(served > last_write && last_event >= served))
        error("STATUS shows a bit that the last write cleared");
  end

  // STIMULUS
  task automatic write_status();
    @(negedge ahb_hclk);
    status_clear = 1'b1;
    @(negedge ahb_hclk);
    status_clear = 1'b0;
  endtask

  task automatic event_after(input int edges);
    repeat (edges) @(negedge clk);
    core_event = 1'b1;
    @(negedge clk);
    core_event = 1'b0;
  endtask

  task automatic reset_core();
    reset_window = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4 + $urandom % 10) @(negedge clk);
    rst_n = 1'b1;
    repeat (KEPT_EDGE) @(posedge clk);
    #0.1ns;
    reset_window = 1'b0;
  endtask

  // ahb_hresetn clears like a write in the data phase that ends on the first hclk edge after its release.
  task automatic reset_ahb();
    reset_window = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b0;
    repeat (1 + $urandom % 3) @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    @(posedge ahb_hclk);
    last_write = $realtime;
    edges_since_write = 0;
    waiting = 1'b1;
    reset_window = 1'b0;
  endtask

  int gap;
  int edge_index;
  int step;

  initial begin
    #100ns;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    last_write = $realtime;
    repeat (60) @(posedge ahb_hclk);
    reset_window = 1'b0;

    // DIRECTED
    for (gap = 1; gap <= 8; gap++) begin
      for (edge_index = 1; edge_index <= 12; edge_index++) begin
        event_after(1);
        repeat (20) @(posedge ahb_hclk);
        write_status();
        repeat (gap - 1) @(negedge ahb_hclk);
        status_clear = 1'b1;
        @(posedge ahb_hclk);
        #0.5ns;
        status_clear = 1'b0;
        repeat (edge_index - 1) @(posedge clk);
        #0.2ns;
        core_event = 1'b1;
        @(posedge clk);
        #0.2ns;
        core_event = 1'b0;
        repeat (40) @(posedge ahb_hclk);
        if (edge_index >= KEPT_EDGE && !h_status[17])
          error($sformatf("writes %0d hclk cycles apart, event on clk edge %0d after the second: lost", gap,
                          edge_index));
        write_status();
        repeat (30) @(posedge ahb_hclk);
        if (h_status[17])
          error("a lone write left the bit set");
      end
    end

    // RANDOM
    for (step = 0; step < STEPS; step++) begin
      case ($urandom % 7)
        0, 1: write_status();
        2:    event_after($urandom % 5);
        3:    repeat ($urandom % 8) @(negedge ahb_hclk);
        4:    repeat ($urandom % 30) @(negedge clk);
        5:    if ($urandom % 40 == 0) reset_core();
        6:    if ($urandom % 40 == 0) reset_ahb();
      endcase
    end

    if (writes < 4000 || pulses < writes / 2)
      error($sformatf("too little traffic: %0d writes, %0d clears", writes, pulses));
    if (errors == 0)
      $display("STATUS-CLEAR PASS %0d writes, %0d clears in the core, each within %0d clk edges", writes, pulses,
               worst_edges);
    else
      $display("STATUS-CLEAR FAIL %0d errors", errors);
    $finish;
  end

endmodule
