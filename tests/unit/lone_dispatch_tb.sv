// A lone op on each dispatch slot after idle cycles, whose source is a load announced one cycle before the op's
// dispatch cycle. The announcement is at the top's comparators only in the dispatch cycle (Interface, "Wakeup"), so
// the op wakes only through the registered copy of the repeater outputs that its dispatch copy compares in the next
// cycle. The sustained workload keeps every slot busy and cannot see which slot loads that copy; here every other
// slot is idle. Each op is a register-immediate add on the load's data, and must give its completion and its result
// on its own lane within a bound.
module lone_dispatch_tb;
  import ieu_pkg::*;

  localparam int ROUNDS = 2;
  localparam int IDLE = 6;
  localparam int BOUND = 16;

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
  logic [LANES-1:0]                    disp_credit;
  logic [LANES-1:0]                    cmp_valid;
  logic [LANES*ROB_BITS-1:0]           cmp_rob;
  logic [LANES-1:0]                    cmp_branch;
  logic [LANES-1:0]                    cmp_taken;
  logic [LANES-1:0]                    cmp_mispredict;
  logic [LANES-1:0]                    cmp_last;
  logic [LANES+LOAD_PORTS-1:0]         cmp_wake_valid;
  logic [(LANES+LOAD_PORTS)*TAG_BITS-1:0] cmp_wake_tag;
  logic                                redir_valid;
  logic [ROB_BITS-1:0]                 redir_rob;
  logic                                redir_taken;
  logic [2*LANES-1:0]                  rf_raddr_valid;
  logic [2*LANES*TAG_BITS-1:0]         rf_raddr;
  logic [2*LANES*DATA_BITS-1:0]        rf_rdata;
  logic [LANES-1:0]                    res_valid;
  logic [LANES*TAG_BITS-1:0]           res_tag;
  logic [LANES*DATA_BITS-1:0]          res_data;
  logic [LOAD_PORTS-1:0]               ld_wake_valid = '0;
  logic [LOAD_PORTS*TAG_BITS-1:0]      ld_wake_tag = '0;
  logic [LOAD_PORTS*ROB_BITS-1:0]      ld_wake_rob = '0;
  logic [LOAD_PORTS-1:0]               ld_valid = '0;
  logic [LOAD_PORTS*TAG_BITS-1:0]      ld_tag = '0;
  logic [LOAD_PORTS*DATA_BITS-1:0]     ld_data = '0;
  logic                                scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]              scan_in = '0;
  logic [SCAN_CHAINS-1:0]              scan_out;

  ieu dut (.*);

  always #500 core_clk = ~core_clk;

  // register file: a read requested in D-2 returns in D the value after every write presented in D-2 or earlier
  // (Interface, "Register file")
  logic [DATA_BITS-1:0] registers [2**TAG_BITS];
  logic [2*LANES-1:0][DATA_BITS-1:0] read_first;
  logic [2*LANES-1:0][DATA_BITS-1:0] read_second;

  initial begin
    for (int t = 0; t < 2**TAG_BITS; t++) registers[t] = '0;
    read_first = '0;
    read_second = '0;
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < LOAD_PORTS; p++) begin
      if (ld_valid[p]) registers[ld_tag[p*TAG_BITS +: TAG_BITS]] = ld_data[p*DATA_BITS +: DATA_BITS];
    end
    for (int l = 0; l < LANES; l++) begin
      if (res_valid[l]) registers[res_tag[l*TAG_BITS +: TAG_BITS]] = res_data[l*DATA_BITS +: DATA_BITS];
    end
    read_second <= read_first;
    for (int r = 0; r < 2 * LANES; r++) begin
      read_first[r] <= registers[rf_raddr[r*TAG_BITS +: TAG_BITS]];
    end
  end

  assign rf_rdata = read_second;

  int misses = 0;
  int ops = 0;

  task automatic step();
    @(posedge core_clk);
    #100;
  endtask

  // one lone op on lane `lane`: the load is announced on port `port` in A, the op dispatched in A+1, the load's
  // data arrives in A+4; the completion and the result must follow within BOUND cycles of the dispatch
  task automatic lone_op(input int lane, input int port, input int round);
    logic [TAG_BITS-1:0]  load_tag;
    logic [TAG_BITS-1:0]  dst_tag;
    logic [ROB_BITS-1:0]  rob;
    logic [ROB_BITS-1:0]  load_rob;
    logic [IMM_BITS-1:0]  imm;
    logic [DATA_BITS-1:0] data;
    logic [DATA_BITS-1:0] expected;
    bit                   completed;
    bit                   written;

    load_tag = TAG_BITS'(16 + 32 * round + 2 * lane + port);
    dst_tag = TAG_BITS'(128 + 32 * round + lane);
    load_rob = ROB_BITS'(20 * round + 2 * lane);
    rob = ROB_BITS'(20 * round + 2 * lane + 1);
    imm = IMM_BITS'(32'h100 * (lane + 1) + round);
    data = {32'h0000_1000 + 32'(lane), 32'h0000_0100 * 32'(round + 1)};
    expected = data + {{32{imm[31]}}, imm};
    completed = 1'b0;
    written = 1'b0;

    // idle cycles: no dispatch, no announcement, nothing in flight
    repeat (IDLE) step();

    // A: the announcement
    ld_wake_valid[port] = 1'b1;
    ld_wake_tag[port*TAG_BITS +: TAG_BITS] = load_tag;
    ld_wake_rob[port*ROB_BITS +: ROB_BITS] = load_rob;
    step();
    ld_wake_valid = '0;

    // A+1: the lone op, its source not ready at rename
    disp_valid[lane] = 1'b1;
    disp_opcode[lane*OPCODE_BITS +: OPCODE_BITS] = 8'h40;
    disp_imm[lane*IMM_BITS +: IMM_BITS] = imm;
    disp_src1_tag[lane*TAG_BITS +: TAG_BITS] = load_tag;
    disp_src1_ready[lane] = 1'b0;
    disp_src2_tag[lane*TAG_BITS +: TAG_BITS] = '0;
    disp_src2_ready[lane] = 1'b1;
    disp_dst_valid[lane] = 1'b1;
    disp_dst_tag[lane*TAG_BITS +: TAG_BITS] = dst_tag;
    disp_rob[lane*ROB_BITS +: ROB_BITS] = rob;
    step();
    disp_valid = '0;

    for (int cycle = 2; cycle <= BOUND; cycle++) begin
      // A+4: the load's data
      ld_valid[port] = (cycle == 4);
      ld_tag[port*TAG_BITS +: TAG_BITS] = load_tag;
      ld_data[port*DATA_BITS +: DATA_BITS] = (cycle == 4) ? data : '0;
      if (cmp_valid[lane] && cmp_rob[lane*ROB_BITS +: ROB_BITS] == rob) completed = 1'b1;
      if (res_valid[lane] && res_tag[lane*TAG_BITS +: TAG_BITS] == dst_tag) begin
        written = 1'b1;
        if (res_data[lane*DATA_BITS +: DATA_BITS] !== expected) begin
          $display("lone dispatch: lane %0d round %0d result %h, expected %h", lane, round,
                   res_data[lane*DATA_BITS +: DATA_BITS], expected);
          misses++;
        end
      end
      step();
    end
    ld_valid = '0;

    ops++;
    if (!completed || !written) begin
      $display("lone dispatch: lane %0d (slot %0d of its dispatch copy), round %0d, load port %0d: %s%s within %0d cycles",
               lane, lane % (LANES / 2), round, port, completed ? "" : "no completion ", written ? "" : "no result ",
               BOUND);
      misses++;
    end
  endtask

  initial begin
    repeat (6) step();
    core_rst_n = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lone_op(lane, (lane + round) % LOAD_PORTS, round);
      end
    end
    if (misses == 0 && ops == ROUNDS * LANES) begin
      $display("LONE DISPATCH PASS: %0d lone ops, each on its own slot after %0d idle cycles", ops, IDLE);
    end else begin
      $error("LONE DISPATCH FAIL: %0d misses in %0d lone ops", misses, ops);
    end
    $finish;
  end
endmodule
