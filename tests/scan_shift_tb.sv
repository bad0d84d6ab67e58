`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 65536;
  localparam int REPORTED_ERRORS = 20;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  askeaton dut (
    .core_clk      (clock),
    .cfg_clk       (clock),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .smp_valid     (1'b0),
    .smp_data      (16'd0),
    .smp_last      (1'b0),
    .dec_ready     (1'b0),
    .s_axi_awaddr  (8'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [CHAINS-1:0] history [MAX_CYCLES];
  int margin;
  int seed;
  int value;
  int cycles;
  int errors;
  logic [31:0] state;
  logic expected;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    errors = 0;

    // chain lengths and run length
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN ERROR no +length%0d", chain);
        errors++;
      end
      length[chain] = value;
      if (length[chain] < 1) begin
        $display("SCAN ERROR chain %0d has length %0d", chain, length[chain]);
        errors++;
      end
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + margin > cycles) begin
        cycles = length[chain] + margin;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      errors++;
    end
    if (errors > 0) begin
      $display("SCAN FAIL");
      $finish;
    end

    // shift, with scan_in driven and scan_out checked on the falling edge
    state = 32'h9e3779b9 ^ seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = xorshift(state);
      scan_in = state[CHAINS-1:0];
      history[cycle] = scan_in;
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = history[cycle - length[chain] + 1][chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && errors < REPORTED_ERRORS) begin
            $display("SCAN ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     expected);
          end
          if (scan_out[chain] !== expected) begin
            errors++;
          end
        end
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits compared, %0d mismatches, %0d unknown", chain, length[chain],
               compared[chain], mismatches[chain], unknowns[chain]);
    end
    $display("%0d cycles shifted, %0d errors", cycles, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
