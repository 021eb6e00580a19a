package ieu_pkg;

  localparam int TAG_BITS = 8;
  localparam int ROB_BITS = 9;
  localparam int IMM_BITS = 32;
  localparam int OPCODE_BITS = 8;
  localparam int DATA_BITS = 64;
  localparam int LANES = 8;
  localparam int LOAD_PORTS = 2;
  localparam int LANE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // opcode classes
  localparam logic [7:0] OPCODE_CONFIG = 8'hFE;
  localparam logic [7:0] OPCODE_FLUSH = 8'hFF;

  // operand source paths
  localparam logic [2:0] PATH_REGISTER_FILE = 3'd0;
  localparam logic [2:0] PATH_OWN = 3'd1;
  localparam logic [2:0] PATH_PARTNER_A = 3'd2;
  localparam logic [2:0] PATH_PARTNER_B = 3'd3;
  localparam logic [2:0] PATH_LATE_BYPASS = 3'd4;
  localparam logic [2:0] PATH_NONE = 3'd7;

  // an op is killed by a flush at index f when (op - f) mod 512 lies in 1 to 256
  function automatic logic rob_killed(input logic [ROB_BITS-1:0] rob, input logic [ROB_BITS-1:0] flush_rob);
    logic [ROB_BITS-1:0] distance;
    distance = rob - flush_rob;
    return (distance != '0) && (distance <= 9'd256);
  endfunction

  // Same result as rob_killed, written as a magnitude compare of the low bits. Synthesis otherwise builds a ripple
  // subtractor, which the top's flush masks cannot afford behind the late load and lane ports.
  function automatic logic flush_kills(input logic [ROB_BITS-1:0] rob, input logic [ROB_BITS-1:0] flush);
    logic below;
    logic equal_above;
    below = 1'b0;
    equal_above = 1'b1;
    for (int i = ROB_BITS - 2; i >= 0; i--) begin
      below = below | (equal_above & ~rob[i] & flush[i]);
      equal_above = equal_above & (rob[i] == flush[i]);
    end
    return equal_above ? (rob[ROB_BITS-1] != flush[ROB_BITS-1]) : (rob[ROB_BITS-1] == (flush[ROB_BITS-1] ^ below));
  endfunction

  // a is older than b when (b - a) mod 512 lies in 1 to 255. Written as a compare of the low bits and the wrap
  // bits, since the redirect pick's pairs sit behind the lanes' late completion events.
  function automatic logic rob_older(input logic [ROB_BITS-1:0] a, input logic [ROB_BITS-1:0] b);
    logic [ROB_BITS-2:0] a_low;
    logic [ROB_BITS-2:0] b_low;
    a_low = a[ROB_BITS-2:0];
    b_low = b[ROB_BITS-2:0];
    if (b_low > a_low) begin
      return a[ROB_BITS-1] == b[ROB_BITS-1];
    end
    if (b_low < a_low) begin
      return a[ROB_BITS-1] != b[ROB_BITS-1];
    end
    return 1'b0;
  endfunction

endpackage
