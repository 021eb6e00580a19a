module ieu_tag_repeater
  import ieu_pkg::*;
#(
  parameter bit PORT_KILL = 1'b0,
  parameter bit ROB_OUTPUT = 1'b1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // issued tags of every lane, S+1
  input  logic [LANES-1:0]                       issue_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]         issue_tag,
  input  logic [LANES-1:0][ROB_BITS-1:0]         issue_rob,

  // load announcements
  input  logic [LOAD_PORTS-1:0]                  load_valid,
  input  logic [LOAD_PORTS-1:0][TAG_BITS-1:0]    load_tag,
  input  logic [LOAD_PORTS-1:0][ROB_BITS-1:0]    load_rob,

  // flush packet on the port, F
  input  logic                                   port_flush_valid,
  input  logic [ROB_BITS-1:0]                    port_flush_rob,

  // repeated tags, lanes 0 to 7 then load ports 0 and 1
  output logic [LANES+LOAD_PORTS-1:0]            wake_valid,
  output logic [LANES+LOAD_PORTS-1:0][TAG_BITS-1:0] wake_tag,
  output logic [LANES+LOAD_PORTS-1:0][ROB_BITS-1:0] wake_rob
);

  localparam int TAGS = LANES + LOAD_PORTS;
  localparam int GROUPS = 2;

  logic [GROUPS-1:0]               flush_live;
  logic [GROUPS-1:0][ROB_BITS-1:0] flush_rob_q;
  logic [TAGS-1:0]                 in_valid;
  logic [TAGS-1:0][TAG_BITS-1:0]   in_tag;
  logic [TAGS-1:0][ROB_BITS-1:0]   in_rob;
  logic [TAGS-1:0]                 registered_kill;
  logic [TAGS-1:0]                 valid_q;
  logic [TAGS-1:0][TAG_BITS-1:0]   tag_q;
  logic [TAGS-1:0][ROB_BITS-1:0]   rob_q;

  // Own flush copies, F+1, one for the lanes' tags and one for the load announcements, so that each can stand
  // beside the tags that it kills. The port's decode leaves reset out, and each copy applies the reset of the
  // flush cycle from a register of its own.
  for (genvar g = 0; g < GROUPS; g++) begin : g_flush
    logic raw_q;
    logic rst_q;
    logic gated_clk;

    always_ff @(posedge clk) begin
      raw_q <= port_flush_valid;
      rst_q <= rst_n;
    end

    ieu_clock_gate u_gate (
      .clk(clk),
      .enable(port_flush_valid),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flush_rob_q[g] <= port_flush_rob;
    end

    assign flush_live[g] = raw_q & rst_q;
  end

  assign in_valid = {load_valid, issue_valid};
  assign in_tag = {load_tag, issue_tag};
  assign in_rob = {load_rob, issue_rob};

  // kill in F+1 with the registered flush
  for (genvar i = 0; i < TAGS; i++) begin : g_registered_kill
    localparam int GROUP = i < LANES ? 0 : 1;

    assign registered_kill[i] = flush_live[GROUP] & flush_kills(in_rob[i], flush_rob_q[GROUP]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= in_valid & ~registered_kill;
    end
  end

  // tags, gated while idle
  for (genvar i = 0; i < TAGS; i++) begin : g_entry
    logic                gated_clk;
    logic [TAG_BITS-1:0] entry_tag_q;

    ieu_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_tag_q <= in_tag[i];
    end

    assign tag_q[i] = entry_tag_q;

    if (ROB_OUTPUT || PORT_KILL) begin : g_rob
      logic [ROB_BITS-1:0] entry_rob_q;

      always_ff @(posedge gated_clk) begin
        entry_rob_q <= in_rob[i];
      end

      assign rob_q[i] = entry_rob_q;
    end else begin : g_no_rob
      assign rob_q[i] = '0;
    end
  end

  // Without the port kill the outputs of F+1 still carry tags killed by the flush of F, and their users must mask
  // them in F+1. The cmp_wake_ copy masks them at its output with its own flush register, which holds the port's
  // flush of F, so the port is free of them from F+1 on. The compare stands after the registers to keep it off the
  // dispatch pins' paths.
  if (PORT_KILL) begin : g_port_kill
    for (genvar i = 0; i < TAGS; i++) begin : g_tag
      localparam int GROUP = i < LANES ? 0 : 1;

      assign wake_valid[i] = valid_q[i] & ~(flush_live[GROUP] & flush_kills(rob_q[i], flush_rob_q[GROUP]));
    end
  end else begin : g_no_port_kill
    assign wake_valid = valid_q;
  end

  assign wake_tag = tag_q;
  assign wake_rob = ROB_OUTPUT ? rob_q : '0;

endmodule
