// Co-simulation of the cluster's RTL against a released version of it (every module renamed with the prefix rel_),
// from reset on, with the same random stimulus at the ports. Every output port must be equal in every cycle. The
// stimulus keeps the rules of the interface that the cluster relies on (Interface, "Dispatch and credits",
// "Flush", "Configuration"): an op is sent to a lane only while rename holds a credit for it, packets go on slot 0
// only, and a load's data follows its announcement 4 cycles later with the same tag. Tags, ROB indices and ready
// bits are drawn at random, so that ops wait, wake from every source, are flushed and are selected out of order.
module release_compare_tb;
  import ieu_pkg::*;

`ifndef COMPARE_CYCLES
  `define COMPARE_CYCLES 200000
`endif
`ifndef COMPARE_SEED
  `define COMPARE_SEED 1
`endif

  localparam int CYCLES = `COMPARE_CYCLES;
  localparam int DEPTH = 32;

  logic                                core_clk = 1'b0;
  logic                                core_rst_n = 1'b0;
  logic [LANES-1:0]                    disp_valid = '0;
  logic [LANES*OPCODE_BITS-1:0]        disp_opcode = '0;
  logic [LANES*IMM_BITS-1:0]           disp_imm = '0;
  logic [LANES*TAG_BITS-1:0]           disp_src1_tag = '0;
  logic [LANES-1:0]                    disp_src1_ready = '0;
  logic [LANES*TAG_BITS-1:0]           disp_src2_tag = '0;
  logic [LANES-1:0]                    disp_src2_ready = '0;
  logic [LANES-1:0]                    disp_dst_valid = '0;
  logic [LANES*TAG_BITS-1:0]           disp_dst_tag = '0;
  logic [LANES*ROB_BITS-1:0]           disp_rob = '0;
  logic [2*LANES*DATA_BITS-1:0]        rf_rdata = '0;
  logic [LOAD_PORTS-1:0]               ld_wake_valid = '0;
  logic [LOAD_PORTS*TAG_BITS-1:0]      ld_wake_tag = '0;
  logic [LOAD_PORTS*ROB_BITS-1:0]      ld_wake_rob = '0;
  logic [LOAD_PORTS-1:0]               ld_valid = '0;
  logic [LOAD_PORTS*TAG_BITS-1:0]      ld_tag = '0;
  logic [LOAD_PORTS*DATA_BITS-1:0]     ld_data = '0;
  logic                                scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]              scan_in = '0;

  // the outputs of each side, in port order
  typedef struct packed {
    logic [LANES-1:0]                       disp_credit;
    logic [LANES-1:0]                       cmp_valid;
    logic [LANES*ROB_BITS-1:0]              cmp_rob;
    logic [LANES-1:0]                       cmp_branch;
    logic [LANES-1:0]                       cmp_taken;
    logic [LANES-1:0]                       cmp_mispredict;
    logic [LANES-1:0]                       cmp_last;
    logic [LANES+LOAD_PORTS-1:0]            cmp_wake_valid;
    logic [(LANES+LOAD_PORTS)*TAG_BITS-1:0] cmp_wake_tag;
    logic                                   redir_valid;
    logic [ROB_BITS-1:0]                    redir_rob;
    logic                                   redir_taken;
    logic [2*LANES-1:0]                     rf_raddr_valid;
    logic [2*LANES*TAG_BITS-1:0]            rf_raddr;
    logic [LANES-1:0]                       res_valid;
    logic [LANES*TAG_BITS-1:0]              res_tag;
    logic [LANES*DATA_BITS-1:0]             res_data;
    logic [SCAN_CHAINS-1:0]                 scan_out;
  } outputs_t;

  outputs_t now;
  outputs_t released;

`define IEU_PORTS(side) \
    .core_clk, .core_rst_n, .disp_valid, .disp_opcode, .disp_imm, .disp_src1_tag, .disp_src1_ready, .disp_src2_tag, \
    .disp_src2_ready, .disp_dst_valid, .disp_dst_tag, .disp_rob, .disp_credit(side.disp_credit), \
    .cmp_valid(side.cmp_valid), .cmp_rob(side.cmp_rob), .cmp_branch(side.cmp_branch), .cmp_taken(side.cmp_taken), \
    .cmp_mispredict(side.cmp_mispredict), .cmp_last(side.cmp_last), .cmp_wake_valid(side.cmp_wake_valid), \
    .cmp_wake_tag(side.cmp_wake_tag), .redir_valid(side.redir_valid), .redir_rob(side.redir_rob), \
    .redir_taken(side.redir_taken), .rf_raddr_valid(side.rf_raddr_valid), .rf_raddr(side.rf_raddr), .rf_rdata, \
    .res_valid(side.res_valid), .res_tag(side.res_tag), .res_data(side.res_data), .ld_wake_valid, .ld_wake_tag, \
    .ld_wake_rob, .ld_valid, .ld_tag, .ld_data, .scan_en, .scan_in, .scan_out(side.scan_out)

  ieu     u_now      (`IEU_PORTS(now));
  rel_ieu u_released (`IEU_PORTS(released));

  always #500 core_clk = ~core_clk;

  int seed = `COMPARE_SEED;
  int credits [LANES];
  logic [LANES-1:0] seen_credit = '0;
  logic [LOAD_PORTS-1:0][3:0][TAG_BITS-1:0] load_tags;
  logic [LOAD_PORTS-1:0][3:0]               load_pending;
  longint differences = 0;
  longint ops = 0;
  longint completions = 0;
  longint redirects = 0;

  function automatic int unsigned draw(input int unsigned bound);
    return $unsigned($random(seed)) % bound;
  endfunction

  // one cycle of rename and the load-store unit, from the credits seen so far
  task automatic drive(input int cycle);
    logic flush;
    flush = 1'b0;
    disp_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [OPCODE_BITS-1:0] opcode;
      int kind;
      if (l == 0 && draw(200) == 0) begin
        // a flush or configuration packet on slot 0, which uses no credit
        disp_valid[0] = 1'b1;
        flush = draw(3) != 0;
        disp_opcode[0 +: OPCODE_BITS] = flush ? 8'hFF : 8'hFE;
        disp_imm[0 +: IMM_BITS] = flush ? $random(seed) : {21'b0, 3'(draw(8)), draw(16) == 0 ? 8'(draw(256)) : 8'hFF};
        disp_rob[0 +: ROB_BITS] = ROB_BITS'(draw(512));
        if (flush) break;  // nothing on slots 1 to 7 in a flush cycle
        continue;
      end
      if (credits[l] == 0 || draw(10) < 3) continue;
      kind = draw(10);
      opcode = kind < 4 ? {4'b0000, 4'(draw(10))} :            // register-register
               kind < 7 ? {2'b01, 1'(draw(2)), 1'b0, 4'(draw(11))} : // register-immediate
               kind < 9 ? {5'b10000, 3'(draw(8))} :             // branch
                          {3'b000, 1'b1, 4'(draw(2))};          // 32-bit add or subtract
      disp_valid[l] = 1'b1;
      disp_opcode[l*OPCODE_BITS +: OPCODE_BITS] = opcode;
      disp_imm[l*IMM_BITS +: IMM_BITS] = $random(seed);
      disp_src1_tag[l*TAG_BITS +: TAG_BITS] = TAG_BITS'(draw(256));
      disp_src1_ready[l] = draw(3) != 0;
      disp_src2_tag[l*TAG_BITS +: TAG_BITS] = TAG_BITS'(draw(256));
      disp_src2_ready[l] = draw(3) != 0 || opcode[6];
      disp_dst_valid[l] = !opcode[7];
      disp_dst_tag[l*TAG_BITS +: TAG_BITS] = TAG_BITS'(draw(256));
      disp_rob[l*ROB_BITS +: ROB_BITS] = ROB_BITS'(draw(512));
      credits[l]--;
      ops++;
    end
    // load announcements, their data 4 cycles later
    for (int p = 0; p < LOAD_PORTS; p++) begin
      ld_valid[p] = load_pending[p][3];
      ld_tag[p*TAG_BITS +: TAG_BITS] = load_tags[p][3];
      ld_data[p*DATA_BITS +: DATA_BITS] = {$random(seed), $random(seed)};
      load_pending[p] = {load_pending[p][2:0], 1'b0};
      load_tags[p] = {load_tags[p][2:0], TAG_BITS'(0)};
      ld_wake_valid[p] = draw(4) == 0;
      ld_wake_tag[p*TAG_BITS +: TAG_BITS] = TAG_BITS'(draw(256));
      ld_wake_rob[p*ROB_BITS +: ROB_BITS] = ROB_BITS'(draw(512));
      if (ld_wake_valid[p]) begin
        load_pending[p][0] = 1'b1;
        load_tags[p][0] = ld_wake_tag[p*TAG_BITS +: TAG_BITS];
      end
    end
    for (int w = 0; w < 2 * LANES * DATA_BITS / 32; w++) rf_rdata[w*32 +: 32] = $random(seed);
  endtask

  initial begin
    load_tags = '0;
    load_pending = '0;
    for (int l = 0; l < LANES; l++) credits[l] = 0;
    repeat (5) @(posedge core_clk);
    #100 core_rst_n = 1'b1;
    for (int l = 0; l < LANES; l++) credits[l] = DEPTH;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive(cycle);
      // a credit seen in t can be spent from t+1
      for (int l = 0; l < LANES; l++) if (seen_credit[l]) credits[l]++;
      @(posedge core_clk);
      #100;
      seen_credit = now.disp_credit;
      completions += $countones(now.cmp_valid);
      redirects += now.redir_valid;
      if (now !== released) begin
        if (differences < 5) begin
          $display("release compare: cycle %0d: outputs differ in bits %h", cycle, now ^ released);
        end
        differences++;
      end
    end
    if (differences == 0 && completions > 0 && redirects > 0) begin
      $display("RELEASE COMPARE PASS: %0d cycles, %0d ops, %0d completions, %0d redirects, outputs equal in every cycle",
               CYCLES, ops, completions, redirects);
    end else begin
      $error("RELEASE COMPARE FAIL: %0d of %0d cycles differ (%0d ops, %0d completions, %0d redirects)",
             differences, CYCLES, ops, completions, redirects);
    end
    $finish;
  end
endmodule
