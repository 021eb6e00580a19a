module ieu_redirect_pick
  import ieu_pkg::*;
(
  input  logic                            clk,
  input  logic                            port_rst_n,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // lane events, S+5
  input  logic [LANES-1:0]                event_valid,
  input  logic [LANES-1:0][ROB_BITS-1:0]  event_rob,
  input  logic [LANES-1:0]                event_taken,
  input  logic [LANES-1:0]                event_mispredict,

  // flush packet on the port, F
  input  logic                            port_flush_valid,
  input  logic [ROB_BITS-1:0]             port_flush_rob,

  // redirect, S+6
  output logic                            redir_valid,
  output logic [ROB_BITS-1:0]             redir_rob,
  output logic                            redir_taken
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic                        flush_raw_q;
  logic                        flush_rst_q;
  logic                        flush_valid;
  logic                        flush_clk;
  logic [ROB_BITS-1:0]         flush_rob_q;
  logic [LANES-1:0]            candidate;
  logic [PAIRS-1:0]            upper_older;
  logic [LANES-1:0][LANES-1:0] beats;
  logic [LANES-1:0]            oldest;
  logic [LANES-1:0]            older_than_record;
  logic                        record_valid_q;
  logic [ROB_BITS-1:0]         record_rob_q;
  logic                        record_flushed;
  logic                        record_kept;
  logic                        send;
  logic [ROB_BITS-1:0]         pick_rob;
  logic                        pick_taken;

  function automatic int pair_index(input int lower, input int upper);
    return lower * LANES - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // own flush copy, F+1, masked with the reset of the flush cycle
  always_ff @(posedge clk) begin
    flush_raw_q <= port_flush_valid;
    flush_rst_q <= port_rst_n;
  end

  assign flush_valid = flush_raw_q & flush_rst_q;

  ieu_clock_gate u_flush_gate (
    .clk(clk),
    .enable(port_flush_valid),
    .test_enable(scan_en),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_rob_q <= port_flush_rob;
  end

  // candidates, less those the flush kills
  for (genvar i = 0; i < LANES; i++) begin : g_candidate
    assign candidate[i] = event_valid[i]
                        & event_mispredict[i]
                        & ~(flush_valid & flush_kills(event_rob[i], flush_rob_q));
  end

  // One age compare per pair, all in parallel. The lower lane wins a pair unless the other is strictly older, which
  // leaves exactly one winner even on equal indices.
  for (genvar i = 0; i < LANES; i++) begin : g_pair_row
    for (genvar j = i + 1; j < LANES; j++) begin : g_pair
      assign upper_older[pair_index(i, j)] = rob_older(event_rob[j], event_rob[i]);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_column
      if (i == j) begin : g_self
        assign beats[i][j] = 1'b1;
      end else if (i < j) begin : g_lower
        assign beats[i][j] = ~candidate[j] | ~upper_older[pair_index(i, j)];
      end else begin : g_upper
        assign beats[i][j] = ~candidate[j] | upper_older[pair_index(j, i)];
      end
    end
    assign oldest[i] = candidate[i] & (&beats[i]);
  end

  // record and flush
  for (genvar i = 0; i < LANES; i++) begin : g_record_compare
    assign older_than_record[i] = rob_older(event_rob[i], record_rob_q);
  end

  assign record_flushed = flush_valid & ((record_rob_q == flush_rob_q) | flush_kills(record_rob_q, flush_rob_q));
  assign record_kept = record_valid_q & ~record_flushed;
  assign send = |(oldest & (older_than_record | {LANES{~record_kept}}));

  logic                event_clk;
  logic [ROB_BITS-1:0] redirect_rob_q;
  logic                redirect_taken_q;

  always_comb begin
    pick_rob = '0;
    pick_taken = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      pick_rob = pick_rob | ({ROB_BITS{oldest[i]}} & event_rob[i]);
      pick_taken = pick_taken | (oldest[i] & event_taken[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      redir_valid <= 1'b0;
    end else begin
      record_valid_q <= send | record_kept;
      redir_valid <= send;
    end
  end

  // The record and the redirect are clocked only in a cycle with a mispredict event. That enable comes ahead of the
  // age compares that make send, and the record keeps send as its load condition.
  ieu_clock_gate u_event_gate (
    .clk(clk),
    .enable(|(event_valid & event_mispredict)),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (send) begin
      record_rob_q <= pick_rob;
    end
  end

  always_ff @(posedge event_clk) begin
    redirect_rob_q <= pick_rob;
    redirect_taken_q <= pick_taken;
  end

  // index and direction read low without a redirect
  assign redir_rob = redirect_rob_q & {ROB_BITS{redir_valid}};
  assign redir_taken = redirect_taken_q & redir_valid;

endmodule
