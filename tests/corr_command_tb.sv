`timescale 1ns/1ps

// Two correlators run the same four commands against the same stateless memories. Unit 0 presents each
// next command in the cycle after the handshake, so it waits while the current one runs; unit 1 presents
// it some cycles after done, as frame_ctrl does. A valid/ready port takes a command's fields at the
// handshake, so each command's reads, writes and done must be the same in both, cycle for cycle from its
// handshake. The TX2 sign and the bank alternate from command to command, so every waiting command
// carries the other sign.
module corr_command_tb;

  localparam int COMMANDS = 4;
  localparam int GAP      = 5;         // unit 1: cycles from done to its next command
  localparam int LIMIT    = 200000;    // watchdog, cycles

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(8.333ns / 2) clk = !clk;

  // COMMANDS
  function automatic logic [15:0] command(input int k);
    // {passc, bank, tx2_neg, base}
    case (k)
      0:       command = {1'b0, 1'b0, 1'b0, 13'd160};
      1:       command = {1'b0, 1'b1, 1'b1, 13'd4904};
      2:       command = {1'b1, 1'b0, 1'b0, 13'd2602};
      default: command = {1'b1, 1'b1, 1'b1, 13'd40};
    endcase
  endfunction

  // MEMORY DATA
  function automatic logic [31:0] mix(input logic [31:0] x);
    logic [31:0] y;
    y = x * 32'h9e3779b1;
    mix = y ^ (y >> 15) ^ 32'h5bd1e995;
  endfunction

  function automatic logic [31:0] fold(input logic [31:0] sig, input logic [31:0] value);
    fold = mix({sig[26:0], sig[31:27]} ^ value);
  endfunction

  logic [31:0] signature [2][COMMANDS];
  int          length    [2][COMMANDS];
  int          finished  [2];
  int          errors = 0;

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic        cmd_valid;
    logic        cmd_ready;
    logic        cmd_passc;
    logic [12:0] cmd_base;
    logic        cmd_bank;
    logic        cmd_tx2_neg;
    logic        done;
    logic        sb_req;
    logic [11:0] sb_addr;
    logic        sb_rvalid;
    logic [47:0] sb_rdata;
    logic        ir_req;
    logic        ir_we;
    logic        ir_tx;
    logic        ir_bank;
    logic [7:0]  ir_addr;
    logic [31:0] ir_wdata;
    logic        ir_rvalid;
    logic [31:0] ir_rdata;

    corr_bank u_corr_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .cmd_valid   (cmd_valid),
      .cmd_ready   (cmd_ready),
      .cmd_passc   (cmd_passc),
      .cmd_base    (cmd_base),
      .cmd_bank    (cmd_bank),
      .cmd_tx2_neg (cmd_tx2_neg),
      .done        (done),
      .sb_req      (sb_req),
      .sb_addr     (sb_addr),
      .sb_gnt      (sb_req),
      .sb_rvalid   (sb_rvalid),
      .sb_rdata    (sb_rdata),
      .ir_req      (ir_req),
      .ir_we       (ir_we),
      .ir_tx       (ir_tx),
      .ir_bank     (ir_bank),
      .ir_addr     (ir_addr),
      .ir_wdata    (ir_wdata),
      .ir_gnt      (ir_req),
      .ir_rvalid   (ir_rvalid),
      .ir_rdata    (ir_rdata)
    );

    // memories: every request granted, read data four cycles after the grant, as in the sample buffer
    // and the IR store, and a function of the address alone
    logic [3:0]  sb_read;
    logic [11:0] sb_read_addr [4];
    logic [3:0]  ir_read;
    logic [9:0]  ir_read_addr [4];

    always_ff @(posedge clk) begin
      sb_read         <= {sb_read[2:0], sb_req};
      sb_read_addr[0] <= sb_addr;
      ir_read         <= {ir_read[2:0], ir_req && !ir_we};
      ir_read_addr[0] <= {ir_tx, ir_bank, ir_addr};
      for (int i = 1; i < 4; i++) begin
        sb_read_addr[i] <= sb_read_addr[i - 1];
        ir_read_addr[i] <= ir_read_addr[i - 1];
      end
    end

    logic [31:0] sb_word_hi;
    logic [31:0] sb_word_lo;

    assign sb_rvalid  = rst_n && sb_read[3];
    assign sb_word_hi = mix({20'h5b000, sb_read_addr[3]});
    assign sb_word_lo = mix({20'ha7000, sb_read_addr[3]});
    assign sb_rdata   = sb_rvalid ? {sb_word_hi[23:0], sb_word_lo[23:0]} : 48'd0;
    assign ir_rvalid  = rst_n && ir_read[3];
    assign ir_rdata   = ir_rvalid ? mix({22'h2c000, ir_read_addr[3]}) : 32'd0;

    // commands
    initial begin
      cmd_valid   = 1'b0;
      cmd_passc   = 1'b0;
      cmd_base    = '0;
      cmd_bank    = 1'b0;
      cmd_tx2_neg = 1'b0;
      @(posedge rst_n);
      for (int k = 0; k < COMMANDS; k++) begin
        @(negedge clk);
        {cmd_passc, cmd_bank, cmd_tx2_neg, cmd_base} = command(k);
        cmd_valid = 1'b1;
        while (!cmd_ready)
          @(negedge clk);
        @(posedge clk);
        // handshake taken at this edge
        if (u == 0) begin
          if (k == COMMANDS - 1) begin
            @(negedge clk);
            cmd_valid = 1'b0;
          end
        end else begin
          @(negedge clk);
          cmd_valid = 1'b0;
          while (!done)
            @(negedge clk);
          repeat (GAP)
            @(negedge clk);
        end
      end
    end

    // signatures: each command's outputs, cycle by cycle from its handshake to its done
    int          current;
    int          taken;
    int          offset;
    logic        active;
    logic [31:0] running;

    initial begin
      current = 0;
      taken   = 0;
      offset  = 0;
      active  = 1'b0;
      running = '0;
      finished[u] = 0;
    end

    always @(posedge clk) begin
      if (rst_n) begin
        if (active) begin
          offset = offset + 1;
          if (sb_req)
            running = fold(running, {4'h1, 16'(offset), sb_addr});
          if (ir_req)
            running = fold(running, {4'h2, 15'(offset), ir_we, ir_tx, ir_bank, ir_addr});
          if (ir_req && ir_we)
            running = fold(running, ir_wdata);
          if (done) begin
            running = fold(running, {4'h3, 28'(offset)});
            signature[u][current] = running;
            length[u][current]    = offset;
            finished[u]           = finished[u] + 1;
            active                = 1'b0;
          end
        end else if (done) begin
          $display("ERROR unit %0d: done without a command", u);
          errors++;
        end
        if (cmd_valid && cmd_ready) begin
          if (active) begin
            $display("ERROR unit %0d: command %0d taken while command %0d runs", u, taken, current);
            errors++;
          end
          current = taken;
          taken   = taken + 1;
          active  = 1'b1;
          offset  = 0;
          running = fold(32'h0, {cmd_passc, cmd_bank, cmd_tx2_neg, 16'd0, cmd_base});
        end
      end
    end
  end

  // RUN
  initial begin
    repeat (5)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (finished[0] == COMMANDS && finished[1] == COMMANDS);
      end
      begin
        repeat (LIMIT)
          @(posedge clk);
        $display("CORR-COMMAND FAIL watchdog: units finished %0d and %0d of %0d commands", finished[0],
                 finished[1], COMMANDS);
        $finish;
      end
    join_any
    for (int k = 0; k < COMMANDS; k++) begin
      $display("command %0d: unit 0 %0d cycles, signature %08h; unit 1 %0d cycles, signature %08h", k,
               length[0][k], signature[0][k], length[1][k], signature[1][k]);
      if ($isunknown(signature[0][k]) || $isunknown(signature[1][k])) begin
        $display("MISMATCH command %0d: unknown outputs", k);
        errors++;
      end else if (signature[0][k] !== signature[1][k] || length[0][k] != length[1][k]) begin
        $display("MISMATCH command %0d: a waiting command changed the running one", k);
        errors++;
      end
    end
    if (errors == 0)
      $display("CORR-COMMAND PASS %0d commands, each the same with and without a waiting command", COMMANDS);
    else
      $display("CORR-COMMAND FAIL %0d errors in %0d commands", errors, COMMANDS);
    $finish;
  end

endmodule
