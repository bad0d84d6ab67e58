`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 7.3;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 200;
  localparam int SAMPLES = 24;
  localparam int BEATS = 33;
  localparam int LIMIT_CYCLES = 8000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [15:0] smp_data = '0;
  logic smp_last = 1'b0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [15:0] dec_data;
  logic dec_last;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic irq;
  logic [7:0] scan_out;

  askeaton dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // both clocks from one process, so that aligned edges fall in the same step
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // unknown control outputs, checked between the edges
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_count = 0;
  int checked_cycles = 0;

  task automatic unknown(string name, logic [31:0] value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("FOURSTATE ERROR cycle %0d: %s is unknown (%0b)", cycle, name, value);
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (checking) begin
      checked_cycles++;
      if ($isunknown(smp_ready)) unknown("smp_ready", smp_ready);
      if ($isunknown(dec_valid)) unknown("dec_valid", dec_valid);
      if ($isunknown(dec_last)) unknown("dec_last", dec_last);
      if ($isunknown(s_axi_awready)) unknown("s_axi_awready", s_axi_awready);
      if ($isunknown(s_axi_wready)) unknown("s_axi_wready", s_axi_wready);
      if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", s_axi_bvalid);
      if ($isunknown(s_axi_arready)) unknown("s_axi_arready", s_axi_arready);
      if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid", s_axi_rvalid);
      if ($isunknown(irq)) unknown("irq", irq);
      if (dec_valid === 1'b1 && $isunknown(dec_data)) unknown("dec_data with dec_valid", dec_data);
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) unknown("s_axi_rdata with s_axi_rvalid", s_axi_rdata);
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) unknown("s_axi_rresp with s_axi_rvalid", s_axi_rresp);
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp with s_axi_bvalid", s_axi_bresp);
    end
  end

  // register accesses on cfg_clk
  int reads_done = 0;
  int writes_done = 0;

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge cfg_clk); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycle < LIMIT_CYCLES);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge cfg_clk); while (s_axi_bvalid !== 1'b1 && cycle < LIMIT_CYCLES);
    if (s_axi_bvalid === 1'b1) writes_done++;
  endtask

  task automatic cfg_read(logic [7:0] address);
    @(posedge cfg_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (s_axi_arready !== 1'b1 && cycle < LIMIT_CYCLES);
    #1;
    s_axi_arvalid = 1'b0;
    do @(posedge cfg_clk); while (s_axi_rvalid !== 1'b1 && cycle < LIMIT_CYCLES);
    if (s_axi_rvalid === 1'b1) reads_done++;
  endtask

  // decoded beats
  int beats = 0;
  int status_beats = 0;

  always @(posedge core_clk) begin
    if (checking && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      beats++;
      if (dec_last === 1'b1) status_beats++;
    end
  end

  // samples from a shift register, taken on smp_valid and smp_ready
  int taken = 0;
  logic [15:0] pattern = 16'hace1;

  task automatic send_samples();
    @(posedge core_clk);
    #1;
    smp_valid = 1'b1;
    smp_data = pattern;
    smp_last = SAMPLES == 1;
    while (taken < SAMPLES && cycle < LIMIT_CYCLES) begin
      @(posedge core_clk);
      if (smp_ready === 1'b1) begin
        taken++;
        pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
        #1;
        smp_data = pattern;
        smp_last = taken == SAMPLES - 1;
        smp_valid = taken < SAMPLES;
      end
    end
    #1;
    smp_valid = 1'b0;
    smp_last = 1'b0;
  endtask

  initial begin
    bit complete;
    repeat (3) @(posedge core_clk);

    // both resets for their minimum length, 6 cfg cycles
    @(posedge cfg_clk);
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // idle, with every register read once
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    for (int address = 0; address <= 8'h28; address += 4) cfg_read(8'(address));
    cfg_write(8'h14, 32'h7);
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    // one short burst, decoded and sent
    send_samples();
    while (status_beats == 0 && cycle < LIMIT_CYCLES) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    cfg_read(8'h0c);
    cfg_read(8'h18);
    cfg_write(8'h10, 32'h7);
    repeat (20) @(posedge core_clk);
    checking = 1'b0;

    $display("checked %0d core cycles: %0d samples taken, %0d beats, %0d register reads, %0d writes",
             checked_cycles, taken, beats, reads_done, writes_done);
    complete = taken == SAMPLES && beats == BEATS && status_beats == 1 && reads_done == 13 && writes_done == 2;
    if (!complete) $display("FOURSTATE ERROR: the traffic did not complete (limit %0d cycles)", LIMIT_CYCLES);
    if (unknown_count > 0) $display("FOURSTATE ERROR: %0d unknown values on control outputs", unknown_count);
    if (complete && unknown_count == 0) $display("FOURSTATE PASS");
    $finish;
  end

endmodule
