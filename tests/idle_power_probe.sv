`timescale 1ns/1ps

module idle_power_probe (
  input wire core_clk,
  input wire dec_valid,
  input wire dec_ready,
  input wire dec_last
);

  string dump_file;
  real from_ns;
  real to_ns;

  // activity window
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("DUMP ERROR: +dump_from_ns and +dump_to_ns must give a window");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, askeaton_tb.dut);
      $display("DUMP from_ns %0d", longint'($realtime));
      #(to_ns - from_ns);
      $display("DUMP to_ns %0d", longint'($realtime));
    end
  end

  // accepted status beats, sampled on the core clock port
  always @(posedge core_clk)
    if (dec_valid && dec_ready && dec_last)
      $display("MARK status_beat_ns %0d", longint'($realtime));

endmodule

bind askeaton idle_power_probe idle_power_probe (
  .core_clk (core_clk),
  .dec_valid(dec_valid),
  .dec_ready(dec_ready),
  .dec_last (dec_last)
);
