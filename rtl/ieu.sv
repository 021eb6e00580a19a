module ieu
  import ieu_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,

  // dispatch slots, lane l at [l*W +: W]
  input  logic [LANES-1:0]                 disp_valid,
  input  logic [LANES*OPCODE_BITS-1:0]     disp_opcode,
  input  logic [LANES*IMM_BITS-1:0]        disp_imm,
  input  logic [LANES*TAG_BITS-1:0]        disp_src1_tag,
  input  logic [LANES-1:0]                 disp_src1_ready,
  input  logic [LANES*TAG_BITS-1:0]        disp_src2_tag,
  input  logic [LANES-1:0]                 disp_src2_ready,
  input  logic [LANES-1:0]                 disp_dst_valid,
  input  logic [LANES*TAG_BITS-1:0]        disp_dst_tag,
  input  logic [LANES*ROB_BITS-1:0]        disp_rob,
  output logic [LANES-1:0]                 disp_credit,

  // completion
  output logic [LANES-1:0]                 cmp_valid,
  output logic [LANES*ROB_BITS-1:0]        cmp_rob,
  output logic [LANES-1:0]                 cmp_branch,
  output logic [LANES-1:0]                 cmp_taken,
  output logic [LANES-1:0]                 cmp_mispredict,
  output logic [LANES-1:0]                 cmp_last,

  // wakeup tags toward rename, lanes 0 to 7 then load ports 0 and 1
  output logic [LANES+LOAD_PORTS-1:0]      cmp_wake_valid,
  output logic [(LANES+LOAD_PORTS)*TAG_BITS-1:0] cmp_wake_tag,

  // redirect
  output logic                             redir_valid,
  output logic [ROB_BITS-1:0]              redir_rob,
  output logic                             redir_taken,

  // register file, lane l source s at index 2*l+s
  output logic [2*LANES-1:0]               rf_raddr_valid,
  output logic [2*LANES*TAG_BITS-1:0]      rf_raddr,
  input  logic [2*LANES*DATA_BITS-1:0]     rf_rdata,

  // result buses
  output logic [LANES-1:0]                 res_valid,
  output logic [LANES*TAG_BITS-1:0]        res_tag,
  output logic [LANES*DATA_BITS-1:0]       res_data,

  // load wakeup announcements
  input  logic [LOAD_PORTS-1:0]            ld_wake_valid,
  input  logic [LOAD_PORTS*TAG_BITS-1:0]   ld_wake_tag,
  input  logic [LOAD_PORTS*ROB_BITS-1:0]   ld_wake_rob,

  // load results
  input  logic [LOAD_PORTS-1:0]            ld_valid,
  input  logic [LOAD_PORTS*TAG_BITS-1:0]   ld_tag,
  input  logic [LOAD_PORTS*DATA_BITS-1:0]  ld_data,

  // scan: lane l chains at [l*16 +: 16], top chains from 128
  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int SPINE_LANES = LANES / 2;
  localparam int TAGS = LANES + LOAD_PORTS;
  localparam int OTHER_LANES = LANES - 3;
  localparam int LANE_WAKE = OTHER_LANES + LOAD_PORTS;

  // k-th wake input of a lane: the five other lanes ascending, then the load ports
  function automatic int wake_source(input int lane, input int index);
    int count;
    int source;
    count = 0;
    source = LANES + index - OTHER_LANES;
    for (int m = 0; m < LANES; m++) begin
      if (m != lane && m != (lane ^ 1) && m != (lane ^ 2)) begin
        if (count == index) begin
          source = m;
        end
        count++;
      end
    end
    return source;
  endfunction

  logic                                  base_rst_n;

  logic [LANES-1:0]                      slot_valid;
  logic [LANES-1:0][OPCODE_BITS-1:0]     slot_opcode;
  logic [LANES-1:0][IMM_BITS-1:0]        slot_imm;
  logic [LANES-1:0][TAG_BITS-1:0]        slot_src1_tag;
  logic [LANES-1:0]                      slot_src1_ready;
  logic [LANES-1:0][TAG_BITS-1:0]        slot_src2_tag;
  logic [LANES-1:0]                      slot_src2_ready;
  logic [LANES-1:0]                      slot_dst_valid;
  logic [LANES-1:0][TAG_BITS-1:0]        slot_dst_tag;
  logic [LANES-1:0][ROB_BITS-1:0]        slot_rob;
  logic [LANES-1:0]                      lane_credit;

  logic                                  port_flush_valid;
  logic [ROB_BITS-1:0]                   port_flush_rob;
  logic                                  packet_config_load;
  logic [10:0]                           packet_config_value;
  logic [LANES-1:0]                      config_enable;
  logic [1:0][2:0]                       config_throttle;

  logic [1:0][TAGS-1:0]                  spine_wake_valid;
  logic [1:0][TAGS-1:0][TAG_BITS-1:0]    spine_wake_tag;
  logic [1:0][TAGS-1:0][ROB_BITS-1:0]    spine_wake_rob;

  logic [LANES-1:0]                      issue_valid;
  logic [LANES-1:0][TAG_BITS-1:0]        issue_tag;
  logic [LANES-1:0][ROB_BITS-1:0]        issue_rob;
  logic [LANES-1:0][1:0]                 lane_rf_raddr_valid;
  logic [LANES-1:0][1:0][TAG_BITS-1:0]   lane_rf_raddr;
  logic [LANES-1:0][1:0][DATA_BITS-1:0]  lane_rf_rdata;
  logic [LANES-1:0][1:0]                 bypass_request_valid;
  logic [LANES-1:0][1:0][TAG_BITS-1:0]   bypass_request_tag;
  logic [LANES-1:0][1:0][DATA_BITS-1:0]  bypass_data;
  logic [LANES-1:0]                      lane_res_valid;
  logic [LANES-1:0][TAG_BITS-1:0]        lane_res_tag;
  logic [LANES-1:0][DATA_BITS-1:0]       lane_res_data;
  logic [LANES-1:0]                      lane_cmp_valid;
  logic [LANES-1:0][ROB_BITS-1:0]        lane_cmp_rob;
  logic [LANES-1:0]                      lane_cmp_branch;
  logic [LANES-1:0]                      lane_cmp_taken;
  logic [LANES-1:0]                      lane_cmp_mispredict;
  logic [LANES-1:0]                      lane_cmp_last;
  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_in;
  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_out;

  logic [LANES-1:0][LANE_WAKE-1:0]       lane_wake_valid;
  logic [LANES-1:0][LANE_WAKE-1:0][TAG_BITS-1:0] lane_wake_tag;
  logic [LANES-1:0]                      partner_a_valid;
  logic [LANES-1:0][TAG_BITS-1:0]        partner_a_tag;
  logic [LANES-1:0][DATA_BITS-1:0]       partner_a_result;
  logic [LANES-1:0]                      partner_b_valid;
  logic [LANES-1:0][TAG_BITS-1:0]        partner_b_tag;
  logic [LANES-1:0][DATA_BITS-1:0]       partner_b_result;
  logic [LANES-1:0]                      lane_flush_valid;
  logic [LANES-1:0][ROB_BITS-1:0]        lane_flush_rob;
  logic [LANES-1:0][2:0]                 lane_config_throttle;

  // base reset copy
  always_ff @(posedge core_clk) begin
    base_rst_n <= core_rst_n;
  end

  // Every unit that takes the flush in F+1 registers its own copy from this decode, so that each copy can be placed
  // at its users. Each copy also registers the reset of the flush cycle and masks itself with it in F+1, which
  // keeps the reset port, at the south edge, off the decode. The copies' flush indices load through a clock gate
  // enabled by the decode, so that they are clocked in flush cycles only.
  assign port_flush_valid = disp_valid[0] & (disp_opcode[OPCODE_BITS-1:0] == OPCODE_FLUSH);
  assign port_flush_rob = disp_rob[ROB_BITS-1:0];

  // dispatch, the west copy holds the configuration packet stage
  ieu_dispatch #(
    .PACKET_DECODE(1'b1)
  ) u_dispatch_west (
    .clk(core_clk),
    .port_rst_n(core_rst_n),
    .rst_n(base_rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid[0 +: SPINE_LANES]),
    .disp_opcode(disp_opcode[0 +: SPINE_LANES*OPCODE_BITS]),
    .disp_imm(disp_imm[0 +: SPINE_LANES*IMM_BITS]),
    .disp_src1_tag(disp_src1_tag[0 +: SPINE_LANES*TAG_BITS]),
    .disp_src1_ready(disp_src1_ready[0 +: SPINE_LANES]),
    .disp_src2_tag(disp_src2_tag[0 +: SPINE_LANES*TAG_BITS]),
    .disp_src2_ready(disp_src2_ready[0 +: SPINE_LANES]),
    .disp_dst_valid(disp_dst_valid[0 +: SPINE_LANES]),
    .disp_dst_tag(disp_dst_tag[0 +: SPINE_LANES*TAG_BITS]),
    .disp_rob(disp_rob[0 +: SPINE_LANES*ROB_BITS]),
    .disp_credit(disp_credit[0 +: SPINE_LANES]),
    .wake_valid(spine_wake_valid[0]),
    .wake_tag(spine_wake_tag[0]),
    .wake_rob(spine_wake_rob[0]),
    .slot_valid(slot_valid[0 +: SPINE_LANES]),
    .slot_opcode(slot_opcode[0 +: SPINE_LANES]),
    .slot_imm(slot_imm[0 +: SPINE_LANES]),
    .slot_src1_tag(slot_src1_tag[0 +: SPINE_LANES]),
    .slot_src1_ready(slot_src1_ready[0 +: SPINE_LANES]),
    .slot_src2_tag(slot_src2_tag[0 +: SPINE_LANES]),
    .slot_src2_ready(slot_src2_ready[0 +: SPINE_LANES]),
    .slot_dst_valid(slot_dst_valid[0 +: SPINE_LANES]),
    .slot_dst_tag(slot_dst_tag[0 +: SPINE_LANES]),
    .slot_rob(slot_rob[0 +: SPINE_LANES]),
    .lane_credit(lane_credit[0 +: SPINE_LANES]),
    .lane_cmp_valid(lane_cmp_valid[0 +: SPINE_LANES]),
    .lane_cmp_rob(lane_cmp_rob[0 +: SPINE_LANES]),
    .lane_cmp_branch(lane_cmp_branch[0 +: SPINE_LANES]),
    .lane_cmp_taken(lane_cmp_taken[0 +: SPINE_LANES]),
    .lane_cmp_mispredict(lane_cmp_mispredict[0 +: SPINE_LANES]),
    .lane_cmp_last(lane_cmp_last[0 +: SPINE_LANES]),
    .cmp_valid(cmp_valid[0 +: SPINE_LANES]),
    .cmp_rob(cmp_rob[0 +: SPINE_LANES*ROB_BITS]),
    .cmp_branch(cmp_branch[0 +: SPINE_LANES]),
    .cmp_taken(cmp_taken[0 +: SPINE_LANES]),
    .cmp_mispredict(cmp_mispredict[0 +: SPINE_LANES]),
    .cmp_last(cmp_last[0 +: SPINE_LANES]),
    .port_flush_valid(port_flush_valid),
    .port_flush_rob(port_flush_rob),
    .packet_config_load(packet_config_load),
    .packet_config_value(packet_config_value),
    .config_load(packet_config_load),
    .config_enable_value(packet_config_value[0 +: SPINE_LANES]),
    .config_throttle_value(packet_config_value[10:8]),
    .config_enable(config_enable[0 +: SPINE_LANES]),
    .config_throttle(config_throttle[0])
  );

  ieu_dispatch u_dispatch_east (
    .clk(core_clk),
    .port_rst_n(core_rst_n),
    .rst_n(base_rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid[SPINE_LANES +: SPINE_LANES]),
    .disp_opcode(disp_opcode[SPINE_LANES*OPCODE_BITS +: SPINE_LANES*OPCODE_BITS]),
    .disp_imm(disp_imm[SPINE_LANES*IMM_BITS +: SPINE_LANES*IMM_BITS]),
    .disp_src1_tag(disp_src1_tag[SPINE_LANES*TAG_BITS +: SPINE_LANES*TAG_BITS]),
    .disp_src1_ready(disp_src1_ready[SPINE_LANES +: SPINE_LANES]),
    .disp_src2_tag(disp_src2_tag[SPINE_LANES*TAG_BITS +: SPINE_LANES*TAG_BITS]),
    .disp_src2_ready(disp_src2_ready[SPINE_LANES +: SPINE_LANES]),
    .disp_dst_valid(disp_dst_valid[SPINE_LANES +: SPINE_LANES]),
    .disp_dst_tag(disp_dst_tag[SPINE_LANES*TAG_BITS +: SPINE_LANES*TAG_BITS]),
    .disp_rob(disp_rob[SPINE_LANES*ROB_BITS +: SPINE_LANES*ROB_BITS]),
    .disp_credit(disp_credit[SPINE_LANES +: SPINE_LANES]),
    .wake_valid(spine_wake_valid[1]),
    .wake_tag(spine_wake_tag[1]),
    .wake_rob(spine_wake_rob[1]),
    .slot_valid(slot_valid[SPINE_LANES +: SPINE_LANES]),
    .slot_opcode(slot_opcode[SPINE_LANES +: SPINE_LANES]),
    .slot_imm(slot_imm[SPINE_LANES +: SPINE_LANES]),
    .slot_src1_tag(slot_src1_tag[SPINE_LANES +: SPINE_LANES]),
    .slot_src1_ready(slot_src1_ready[SPINE_LANES +: SPINE_LANES]),
    .slot_src2_tag(slot_src2_tag[SPINE_LANES +: SPINE_LANES]),
    .slot_src2_ready(slot_src2_ready[SPINE_LANES +: SPINE_LANES]),
    .slot_dst_valid(slot_dst_valid[SPINE_LANES +: SPINE_LANES]),
    .slot_dst_tag(slot_dst_tag[SPINE_LANES +: SPINE_LANES]),
    .slot_rob(slot_rob[SPINE_LANES +: SPINE_LANES]),
    .lane_credit(lane_credit[SPINE_LANES +: SPINE_LANES]),
    .lane_cmp_valid(lane_cmp_valid[SPINE_LANES +: SPINE_LANES]),
    .lane_cmp_rob(lane_cmp_rob[SPINE_LANES +: SPINE_LANES]),
    .lane_cmp_branch(lane_cmp_branch[SPINE_LANES +: SPINE_LANES]),
    .lane_cmp_taken(lane_cmp_taken[SPINE_LANES +: SPINE_LANES]),
    .lane_cmp_mispredict(lane_cmp_mispredict[SPINE_LANES +: SPINE_LANES]),
    .lane_cmp_last(lane_cmp_last[SPINE_LANES +: SPINE_LANES]),
    .cmp_valid(cmp_valid[SPINE_LANES +: SPINE_LANES]),
    .cmp_rob(cmp_rob[SPINE_LANES*ROB_BITS +: SPINE_LANES*ROB_BITS]),
    .cmp_branch(cmp_branch[SPINE_LANES +: SPINE_LANES]),
    .cmp_taken(cmp_taken[SPINE_LANES +: SPINE_LANES]),
    .cmp_mispredict(cmp_mispredict[SPINE_LANES +: SPINE_LANES]),
    .cmp_last(cmp_last[SPINE_LANES +: SPINE_LANES]),
    .port_flush_valid(port_flush_valid),
    .port_flush_rob(port_flush_rob),
    .packet_config_load(),
    .packet_config_value(),
    .config_load(packet_config_load),
    .config_enable_value(packet_config_value[SPINE_LANES +: SPINE_LANES]),
    .config_throttle_value(packet_config_value[10:8]),
    .config_enable(config_enable[SPINE_LANES +: SPINE_LANES]),
    .config_throttle(config_throttle[1])
  );

  // tag repeaters, one per spine
  ieu_tag_repeater u_repeater_west (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_rob(issue_rob),
    .load_valid(ld_wake_valid),
    .load_tag(ld_wake_tag),
    .load_rob(ld_wake_rob),
    .port_flush_valid(port_flush_valid),
    .port_flush_rob(port_flush_rob),
    .wake_valid(spine_wake_valid[0]),
    .wake_tag(spine_wake_tag[0]),
    .wake_rob(spine_wake_rob[0])
  );

  ieu_tag_repeater u_repeater_east (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_rob(issue_rob),
    .load_valid(ld_wake_valid),
    .load_tag(ld_wake_tag),
    .load_rob(ld_wake_rob),
    .port_flush_valid(port_flush_valid),
    .port_flush_rob(port_flush_rob),
    .wake_valid(spine_wake_valid[1]),
    .wake_tag(spine_wake_tag[1]),
    .wake_rob(spine_wake_rob[1])
  );

  // cmp_wake_ registers at the north edge
  ieu_tag_repeater #(
    .PORT_KILL(1'b1),
    .ROB_OUTPUT(1'b0)
  ) u_wake_output (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_rob(issue_rob),
    .load_valid(ld_wake_valid),
    .load_tag(ld_wake_tag),
    .load_rob(ld_wake_rob),
    .port_flush_valid(port_flush_valid),
    .port_flush_rob(port_flush_rob),
    .wake_valid(cmp_wake_valid),
    .wake_tag(cmp_wake_tag),
    .wake_rob()
  );

  // late bypass, one copy at the foot of each spine
  ieu_late_bypass u_bypass_west (
    .clk(core_clk),
    .rst_n(base_rst_n),
    .scan_en(scan_en),
    .bus_valid({ld_valid, lane_res_valid}),
    .bus_tag({ld_tag, lane_res_tag}),
    .bus_data({ld_data, lane_res_data}),
    .request_valid(bypass_request_valid[0 +: SPINE_LANES]),
    .request_tag(bypass_request_tag[0 +: SPINE_LANES]),
    .return_data(bypass_data[0 +: SPINE_LANES])
  );

  ieu_late_bypass u_bypass_east (
    .clk(core_clk),
    .rst_n(base_rst_n),
    .scan_en(scan_en),
    .bus_valid({ld_valid, lane_res_valid}),
    .bus_tag({ld_tag, lane_res_tag}),
    .bus_data({ld_data, lane_res_data}),
    .request_valid(bypass_request_valid[SPINE_LANES +: SPINE_LANES]),
    .request_tag(bypass_request_tag[SPINE_LANES +: SPINE_LANES]),
    .return_data(bypass_data[SPINE_LANES +: SPINE_LANES])
  );

  // redirect pick
  ieu_redirect_pick u_redirect_pick (
    .clk(core_clk),
    .port_rst_n(core_rst_n),
    .rst_n(base_rst_n),
    .scan_en(scan_en),
    .event_valid(lane_cmp_valid),
    .event_rob(lane_cmp_rob),
    .event_taken(lane_cmp_taken),
    .event_mispredict(lane_cmp_mispredict),
    .port_flush_valid(port_flush_valid),
    .port_flush_rob(port_flush_rob),
    .redir_valid(redir_valid),
    .redir_rob(redir_rob),
    .redir_taken(redir_taken)
  );

  // lane neighbours: partner A across the spine, partner B above or below
  for (genvar l = 0; l < LANES; l++) begin : g_lane_view
    localparam int SPINE = l / SPINE_LANES;

    assign partner_a_valid[l] = issue_valid[l ^ 1];
    assign partner_a_tag[l] = issue_tag[l ^ 1];
    assign partner_a_result[l] = lane_res_data[l ^ 1];
    assign partner_b_valid[l] = issue_valid[l ^ 2];
    assign partner_b_tag[l] = issue_tag[l ^ 2];
    assign partner_b_result[l] = lane_res_data[l ^ 2];

    for (genvar k = 0; k < LANE_WAKE; k++) begin : g_wake
      localparam int SOURCE = wake_source(l, k);

      assign lane_wake_valid[l][k] = spine_wake_valid[SPINE][SOURCE];
      assign lane_wake_tag[l][k] = spine_wake_tag[SPINE][SOURCE];
    end

    assign lane_config_throttle[l] = config_throttle[SPINE];
  end

  // flush copies, one for each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane_flush
    logic                valid_q;
    logic                rst_q;
    logic [ROB_BITS-1:0] rob_q;
    logic                gated_clk;

    always_ff @(posedge core_clk) begin
      valid_q <= port_flush_valid;
      rst_q <= core_rst_n;
    end

    ieu_clock_gate u_gate (
      .clk(core_clk),
      .enable(port_flush_valid),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      rob_q <= port_flush_rob;
    end

    assign lane_flush_valid[l] = valid_q & rst_q;
    assign lane_flush_rob[l] = rob_q;
  end

  // lane ports to cluster ports
  assign rf_raddr_valid = lane_rf_raddr_valid;
  assign rf_raddr = lane_rf_raddr;
  assign lane_rf_rdata = rf_rdata;
  assign res_valid = lane_res_valid;
  assign res_tag = lane_res_tag;
  assign res_data = lane_res_data;
  assign lane_scan_in = scan_in[0 +: LANES*LANE_SCAN_CHAINS];
  assign scan_out[0 +: LANES*LANE_SCAN_CHAINS] = lane_scan_out;

  // top chains, stitched by the flow
  assign scan_out[LANES*LANE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // lanes, hardened once and placed eight times
  ieu_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[0]),
    .disp_opcode(slot_opcode[0]),
    .disp_imm(slot_imm[0]),
    .disp_src1_tag(slot_src1_tag[0]),
    .disp_src1_ready(slot_src1_ready[0]),
    .disp_src2_tag(slot_src2_tag[0]),
    .disp_src2_ready(slot_src2_ready[0]),
    .disp_dst_valid(slot_dst_valid[0]),
    .disp_dst_tag(slot_dst_tag[0]),
    .disp_rob(slot_rob[0]),
    .disp_credit(lane_credit[0]),
    .cfg_enable(config_enable[0]),
    .cfg_throttle(lane_config_throttle[0]),
    .flush_valid(lane_flush_valid[0]),
    .flush_rob(lane_flush_rob[0]),
    .wake_valid(lane_wake_valid[0]),
    .wake_tag(lane_wake_tag[0]),
    .partner_a_issue_valid(partner_a_valid[0]),
    .partner_a_issue_tag(partner_a_tag[0]),
    .partner_b_issue_valid(partner_b_valid[0]),
    .partner_b_issue_tag(partner_b_tag[0]),
    .issue_valid(issue_valid[0]),
    .issue_tag(issue_tag[0]),
    .issue_rob(issue_rob[0]),
    .rf_raddr_valid(lane_rf_raddr_valid[0]),
    .rf_raddr(lane_rf_raddr[0]),
    .rf_rdata(lane_rf_rdata[0]),
    .partner_a_result(partner_a_result[0]),
    .partner_b_result(partner_b_result[0]),
    .bypass_request_valid(bypass_request_valid[0]),
    .bypass_request_tag(bypass_request_tag[0]),
    .bypass_data(bypass_data[0]),
    .res_valid(lane_res_valid[0]),
    .res_tag(lane_res_tag[0]),
    .res_data(lane_res_data[0]),
    .cmp_valid(lane_cmp_valid[0]),
    .cmp_rob(lane_cmp_rob[0]),
    .cmp_branch(lane_cmp_branch[0]),
    .cmp_taken(lane_cmp_taken[0]),
    .cmp_mispredict(lane_cmp_mispredict[0]),
    .cmp_last(lane_cmp_last[0]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0])
  );

  ieu_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[1]),
    .disp_opcode(slot_opcode[1]),
    .disp_imm(slot_imm[1]),
    .disp_src1_tag(slot_src1_tag[1]),
    .disp_src1_ready(slot_src1_ready[1]),
    .disp_src2_tag(slot_src2_tag[1]),
    .disp_src2_ready(slot_src2_ready[1]),
    .disp_dst_valid(slot_dst_valid[1]),
    .disp_dst_tag(slot_dst_tag[1]),
    .disp_rob(slot_rob[1]),
    .disp_credit(lane_credit[1]),
    .cfg_enable(config_enable[1]),
    .cfg_throttle(lane_config_throttle[1]),
    .flush_valid(lane_flush_valid[1]),
    .flush_rob(lane_flush_rob[1]),
    .wake_valid(lane_wake_valid[1]),
    .wake_tag(lane_wake_tag[1]),
    .partner_a_issue_valid(partner_a_valid[1]),
    .partner_a_issue_tag(partner_a_tag[1]),
    .partner_b_issue_valid(partner_b_valid[1]),
    .partner_b_issue_tag(partner_b_tag[1]),
    .issue_valid(issue_valid[1]),
    .issue_tag(issue_tag[1]),
    .issue_rob(issue_rob[1]),
    .rf_raddr_valid(lane_rf_raddr_valid[1]),
    .rf_raddr(lane_rf_raddr[1]),
    .rf_rdata(lane_rf_rdata[1]),
    .partner_a_result(partner_a_result[1]),
    .partner_b_result(partner_b_result[1]),
    .bypass_request_valid(bypass_request_valid[1]),
    .bypass_request_tag(bypass_request_tag[1]),
    .bypass_data(bypass_data[1]),
    .res_valid(lane_res_valid[1]),
    .res_tag(lane_res_tag[1]),
    .res_data(lane_res_data[1]),
    .cmp_valid(lane_cmp_valid[1]),
    .cmp_rob(lane_cmp_rob[1]),
    .cmp_branch(lane_cmp_branch[1]),
    .cmp_taken(lane_cmp_taken[1]),
    .cmp_mispredict(lane_cmp_mispredict[1]),
    .cmp_last(lane_cmp_last[1]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1])
  );

  ieu_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[2]),
    .disp_opcode(slot_opcode[2]),
    .disp_imm(slot_imm[2]),
    .disp_src1_tag(slot_src1_tag[2]),
    .disp_src1_ready(slot_src1_ready[2]),
    .disp_src2_tag(slot_src2_tag[2]),
    .disp_src2_ready(slot_src2_ready[2]),
    .disp_dst_valid(slot_dst_valid[2]),
    .disp_dst_tag(slot_dst_tag[2]),
    .disp_rob(slot_rob[2]),
    .disp_credit(lane_credit[2]),
    .cfg_enable(config_enable[2]),
    .cfg_throttle(lane_config_throttle[2]),
    .flush_valid(lane_flush_valid[2]),
    .flush_rob(lane_flush_rob[2]),
    .wake_valid(lane_wake_valid[2]),
    .wake_tag(lane_wake_tag[2]),
    .partner_a_issue_valid(partner_a_valid[2]),
    .partner_a_issue_tag(partner_a_tag[2]),
    .partner_b_issue_valid(partner_b_valid[2]),
    .partner_b_issue_tag(partner_b_tag[2]),
    .issue_valid(issue_valid[2]),
    .issue_tag(issue_tag[2]),
    .issue_rob(issue_rob[2]),
    .rf_raddr_valid(lane_rf_raddr_valid[2]),
    .rf_raddr(lane_rf_raddr[2]),
    .rf_rdata(lane_rf_rdata[2]),
    .partner_a_result(partner_a_result[2]),
    .partner_b_result(partner_b_result[2]),
    .bypass_request_valid(bypass_request_valid[2]),
    .bypass_request_tag(bypass_request_tag[2]),
    .bypass_data(bypass_data[2]),
    .res_valid(lane_res_valid[2]),
    .res_tag(lane_res_tag[2]),
    .res_data(lane_res_data[2]),
    .cmp_valid(lane_cmp_valid[2]),
    .cmp_rob(lane_cmp_rob[2]),
    .cmp_branch(lane_cmp_branch[2]),
    .cmp_taken(lane_cmp_taken[2]),
    .cmp_mispredict(lane_cmp_mispredict[2]),
    .cmp_last(lane_cmp_last[2]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2])
  );

  ieu_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[3]),
    .disp_opcode(slot_opcode[3]),
    .disp_imm(slot_imm[3]),
    .disp_src1_tag(slot_src1_tag[3]),
    .disp_src1_ready(slot_src1_ready[3]),
    .disp_src2_tag(slot_src2_tag[3]),
    .disp_src2_ready(slot_src2_ready[3]),
    .disp_dst_valid(slot_dst_valid[3]),
    .disp_dst_tag(slot_dst_tag[3]),
    .disp_rob(slot_rob[3]),
    .disp_credit(lane_credit[3]),
    .cfg_enable(config_enable[3]),
    .cfg_throttle(lane_config_throttle[3]),
    .flush_valid(lane_flush_valid[3]),
    .flush_rob(lane_flush_rob[3]),
    .wake_valid(lane_wake_valid[3]),
    .wake_tag(lane_wake_tag[3]),
    .partner_a_issue_valid(partner_a_valid[3]),
    .partner_a_issue_tag(partner_a_tag[3]),
    .partner_b_issue_valid(partner_b_valid[3]),
    .partner_b_issue_tag(partner_b_tag[3]),
    .issue_valid(issue_valid[3]),
    .issue_tag(issue_tag[3]),
    .issue_rob(issue_rob[3]),
    .rf_raddr_valid(lane_rf_raddr_valid[3]),
    .rf_raddr(lane_rf_raddr[3]),
    .rf_rdata(lane_rf_rdata[3]),
    .partner_a_result(partner_a_result[3]),
    .partner_b_result(partner_b_result[3]),
    .bypass_request_valid(bypass_request_valid[3]),
    .bypass_request_tag(bypass_request_tag[3]),
    .bypass_data(bypass_data[3]),
    .res_valid(lane_res_valid[3]),
    .res_tag(lane_res_tag[3]),
    .res_data(lane_res_data[3]),
    .cmp_valid(lane_cmp_valid[3]),
    .cmp_rob(lane_cmp_rob[3]),
    .cmp_branch(lane_cmp_branch[3]),
    .cmp_taken(lane_cmp_taken[3]),
    .cmp_mispredict(lane_cmp_mispredict[3]),
    .cmp_last(lane_cmp_last[3]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3])
  );

  ieu_lane u_lane4 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[4]),
    .disp_opcode(slot_opcode[4]),
    .disp_imm(slot_imm[4]),
    .disp_src1_tag(slot_src1_tag[4]),
    .disp_src1_ready(slot_src1_ready[4]),
    .disp_src2_tag(slot_src2_tag[4]),
    .disp_src2_ready(slot_src2_ready[4]),
    .disp_dst_valid(slot_dst_valid[4]),
    .disp_dst_tag(slot_dst_tag[4]),
    .disp_rob(slot_rob[4]),
    .disp_credit(lane_credit[4]),
    .cfg_enable(config_enable[4]),
    .cfg_throttle(lane_config_throttle[4]),
    .flush_valid(lane_flush_valid[4]),
    .flush_rob(lane_flush_rob[4]),
    .wake_valid(lane_wake_valid[4]),
    .wake_tag(lane_wake_tag[4]),
    .partner_a_issue_valid(partner_a_valid[4]),
    .partner_a_issue_tag(partner_a_tag[4]),
    .partner_b_issue_valid(partner_b_valid[4]),
    .partner_b_issue_tag(partner_b_tag[4]),
    .issue_valid(issue_valid[4]),
    .issue_tag(issue_tag[4]),
    .issue_rob(issue_rob[4]),
    .rf_raddr_valid(lane_rf_raddr_valid[4]),
    .rf_raddr(lane_rf_raddr[4]),
    .rf_rdata(lane_rf_rdata[4]),
    .partner_a_result(partner_a_result[4]),
    .partner_b_result(partner_b_result[4]),
    .bypass_request_valid(bypass_request_valid[4]),
    .bypass_request_tag(bypass_request_tag[4]),
    .bypass_data(bypass_data[4]),
    .res_valid(lane_res_valid[4]),
    .res_tag(lane_res_tag[4]),
    .res_data(lane_res_data[4]),
    .cmp_valid(lane_cmp_valid[4]),
    .cmp_rob(lane_cmp_rob[4]),
    .cmp_branch(lane_cmp_branch[4]),
    .cmp_taken(lane_cmp_taken[4]),
    .cmp_mispredict(lane_cmp_mispredict[4]),
    .cmp_last(lane_cmp_last[4]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[4]),
    .scan_out(lane_scan_out[4])
  );

  ieu_lane u_lane5 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[5]),
    .disp_opcode(slot_opcode[5]),
    .disp_imm(slot_imm[5]),
    .disp_src1_tag(slot_src1_tag[5]),
    .disp_src1_ready(slot_src1_ready[5]),
    .disp_src2_tag(slot_src2_tag[5]),
    .disp_src2_ready(slot_src2_ready[5]),
    .disp_dst_valid(slot_dst_valid[5]),
    .disp_dst_tag(slot_dst_tag[5]),
    .disp_rob(slot_rob[5]),
    .disp_credit(lane_credit[5]),
    .cfg_enable(config_enable[5]),
    .cfg_throttle(lane_config_throttle[5]),
    .flush_valid(lane_flush_valid[5]),
    .flush_rob(lane_flush_rob[5]),
    .wake_valid(lane_wake_valid[5]),
    .wake_tag(lane_wake_tag[5]),
    .partner_a_issue_valid(partner_a_valid[5]),
    .partner_a_issue_tag(partner_a_tag[5]),
    .partner_b_issue_valid(partner_b_valid[5]),
    .partner_b_issue_tag(partner_b_tag[5]),
    .issue_valid(issue_valid[5]),
    .issue_tag(issue_tag[5]),
    .issue_rob(issue_rob[5]),
    .rf_raddr_valid(lane_rf_raddr_valid[5]),
    .rf_raddr(lane_rf_raddr[5]),
    .rf_rdata(lane_rf_rdata[5]),
    .partner_a_result(partner_a_result[5]),
    .partner_b_result(partner_b_result[5]),
    .bypass_request_valid(bypass_request_valid[5]),
    .bypass_request_tag(bypass_request_tag[5]),
    .bypass_data(bypass_data[5]),
    .res_valid(lane_res_valid[5]),
    .res_tag(lane_res_tag[5]),
    .res_data(lane_res_data[5]),
    .cmp_valid(lane_cmp_valid[5]),
    .cmp_rob(lane_cmp_rob[5]),
    .cmp_branch(lane_cmp_branch[5]),
    .cmp_taken(lane_cmp_taken[5]),
    .cmp_mispredict(lane_cmp_mispredict[5]),
    .cmp_last(lane_cmp_last[5]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[5]),
    .scan_out(lane_scan_out[5])
  );

  ieu_lane u_lane6 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[6]),
    .disp_opcode(slot_opcode[6]),
    .disp_imm(slot_imm[6]),
    .disp_src1_tag(slot_src1_tag[6]),
    .disp_src1_ready(slot_src1_ready[6]),
    .disp_src2_tag(slot_src2_tag[6]),
    .disp_src2_ready(slot_src2_ready[6]),
    .disp_dst_valid(slot_dst_valid[6]),
    .disp_dst_tag(slot_dst_tag[6]),
    .disp_rob(slot_rob[6]),
    .disp_credit(lane_credit[6]),
    .cfg_enable(config_enable[6]),
    .cfg_throttle(lane_config_throttle[6]),
    .flush_valid(lane_flush_valid[6]),
    .flush_rob(lane_flush_rob[6]),
    .wake_valid(lane_wake_valid[6]),
    .wake_tag(lane_wake_tag[6]),
    .partner_a_issue_valid(partner_a_valid[6]),
    .partner_a_issue_tag(partner_a_tag[6]),
    .partner_b_issue_valid(partner_b_valid[6]),
    .partner_b_issue_tag(partner_b_tag[6]),
    .issue_valid(issue_valid[6]),
    .issue_tag(issue_tag[6]),
    .issue_rob(issue_rob[6]),
    .rf_raddr_valid(lane_rf_raddr_valid[6]),
    .rf_raddr(lane_rf_raddr[6]),
    .rf_rdata(lane_rf_rdata[6]),
    .partner_a_result(partner_a_result[6]),
    .partner_b_result(partner_b_result[6]),
    .bypass_request_valid(bypass_request_valid[6]),
    .bypass_request_tag(bypass_request_tag[6]),
    .bypass_data(bypass_data[6]),
    .res_valid(lane_res_valid[6]),
    .res_tag(lane_res_tag[6]),
    .res_data(lane_res_data[6]),
    .cmp_valid(lane_cmp_valid[6]),
    .cmp_rob(lane_cmp_rob[6]),
    .cmp_branch(lane_cmp_branch[6]),
    .cmp_taken(lane_cmp_taken[6]),
    .cmp_mispredict(lane_cmp_mispredict[6]),
    .cmp_last(lane_cmp_last[6]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[6]),
    .scan_out(lane_scan_out[6])
  );

  ieu_lane u_lane7 (
    .core_clk(core_clk),
    .core_rst_n(base_rst_n),
    .disp_valid(slot_valid[7]),
    .disp_opcode(slot_opcode[7]),
    .disp_imm(slot_imm[7]),
    .disp_src1_tag(slot_src1_tag[7]),
    .disp_src1_ready(slot_src1_ready[7]),
    .disp_src2_tag(slot_src2_tag[7]),
    .disp_src2_ready(slot_src2_ready[7]),
    .disp_dst_valid(slot_dst_valid[7]),
    .disp_dst_tag(slot_dst_tag[7]),
    .disp_rob(slot_rob[7]),
    .disp_credit(lane_credit[7]),
    .cfg_enable(config_enable[7]),
    .cfg_throttle(lane_config_throttle[7]),
    .flush_valid(lane_flush_valid[7]),
    .flush_rob(lane_flush_rob[7]),
    .wake_valid(lane_wake_valid[7]),
    .wake_tag(lane_wake_tag[7]),
    .partner_a_issue_valid(partner_a_valid[7]),
    .partner_a_issue_tag(partner_a_tag[7]),
    .partner_b_issue_valid(partner_b_valid[7]),
    .partner_b_issue_tag(partner_b_tag[7]),
    .issue_valid(issue_valid[7]),
    .issue_tag(issue_tag[7]),
    .issue_rob(issue_rob[7]),
    .rf_raddr_valid(lane_rf_raddr_valid[7]),
    .rf_raddr(lane_rf_raddr[7]),
    .rf_rdata(lane_rf_rdata[7]),
    .partner_a_result(partner_a_result[7]),
    .partner_b_result(partner_b_result[7]),
    .bypass_request_valid(bypass_request_valid[7]),
    .bypass_request_tag(bypass_request_tag[7]),
    .bypass_data(bypass_data[7]),
    .res_valid(lane_res_valid[7]),
    .res_tag(lane_res_tag[7]),
    .res_data(lane_res_data[7]),
    .cmp_valid(lane_cmp_valid[7]),
    .cmp_rob(lane_cmp_rob[7]),
    .cmp_branch(lane_cmp_branch[7]),
    .cmp_taken(lane_cmp_taken[7]),
    .cmp_mispredict(lane_cmp_mispredict[7]),
    .cmp_last(lane_cmp_last[7]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[7]),
    .scan_out(lane_scan_out[7])
  );

endmodule
