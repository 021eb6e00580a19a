module ieu_flush_clock_count (
  input logic core_clk,
  input logic flush
);

  longint cycles = 0;
  longint flushes = 0;

  always @(posedge core_clk) begin
    cycles++;
    if (flush) flushes++;
  end

  final $display("FLUSH CLOCK port cycles=%0d flushes=%0d", cycles, flushes);

endmodule

module ieu_gate_clock_count (
  input logic gated_clk
);

  longint edges = 0;

  always @(posedge gated_clk) begin
    if ($time > 0) edges++;
  end

  final $display("FLUSH CLOCK gate %m edges=%0d", edges);

endmodule

bind ieu ieu_flush_clock_count u_flush_clock_count (
  .core_clk(core_clk),
  .flush(port_flush_valid)
);

bind ieu_clock_gate ieu_gate_clock_count u_gate_clock_count (
  .gated_clk(gated_clk)
);
