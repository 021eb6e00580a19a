module ieu_dispatch
  import ieu_pkg::*;
#(
  parameter int SLOTS = 4,
  parameter bit PACKET_DECODE = 1'b0
) (
  input  logic                                      clk,
  input  logic                                      port_rst_n,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // dispatch port
  input  logic [SLOTS-1:0]                          disp_valid,
  input  logic [SLOTS-1:0][OPCODE_BITS-1:0]         disp_opcode,
  input  logic [SLOTS-1:0][IMM_BITS-1:0]            disp_imm,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]            disp_src1_tag,
  input  logic [SLOTS-1:0]                          disp_src1_ready,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]            disp_src2_tag,
  input  logic [SLOTS-1:0]                          disp_src2_ready,
  input  logic [SLOTS-1:0]                          disp_dst_valid,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]            disp_dst_tag,
  input  logic [SLOTS-1:0][ROB_BITS-1:0]            disp_rob,
  output logic [SLOTS-1:0]                          disp_credit,

  // repeater outputs of this spine
  input  logic [LANES+LOAD_PORTS-1:0]               wake_valid,
  input  logic [LANES+LOAD_PORTS-1:0][TAG_BITS-1:0] wake_tag,
  input  logic [LANES+LOAD_PORTS-1:0][ROB_BITS-1:0] wake_rob,

  // slot registers toward the lanes, C0+1
  output logic [SLOTS-1:0]                          slot_valid,
  output logic [SLOTS-1:0][OPCODE_BITS-1:0]         slot_opcode,
  output logic [SLOTS-1:0][IMM_BITS-1:0]            slot_imm,
  output logic [SLOTS-1:0][TAG_BITS-1:0]            slot_src1_tag,
  output logic [SLOTS-1:0]                          slot_src1_ready,
  output logic [SLOTS-1:0][TAG_BITS-1:0]            slot_src2_tag,
  output logic [SLOTS-1:0]                          slot_src2_ready,
  output logic [SLOTS-1:0]                          slot_dst_valid,
  output logic [SLOTS-1:0][TAG_BITS-1:0]            slot_dst_tag,
  output logic [SLOTS-1:0][ROB_BITS-1:0]            slot_rob,

  // lane credits and completion events, S+5
  input  logic [SLOTS-1:0]                          lane_credit,
  input  logic [SLOTS-1:0]                          lane_cmp_valid,
  input  logic [SLOTS-1:0][ROB_BITS-1:0]            lane_cmp_rob,
  input  logic [SLOTS-1:0]                          lane_cmp_branch,
  input  logic [SLOTS-1:0]                          lane_cmp_taken,
  input  logic [SLOTS-1:0]                          lane_cmp_mispredict,
  input  logic [SLOTS-1:0]                          lane_cmp_last,

  // completion port, S+6
  output logic [SLOTS-1:0]                          cmp_valid,
  output logic [SLOTS-1:0][ROB_BITS-1:0]            cmp_rob,
  output logic [SLOTS-1:0]                          cmp_branch,
  output logic [SLOTS-1:0]                          cmp_taken,
  output logic [SLOTS-1:0]                          cmp_mispredict,
  output logic [SLOTS-1:0]                          cmp_last,

  // flush packet on the port, F
  input  logic                                      port_flush_valid,
  input  logic [ROB_BITS-1:0]                       port_flush_rob,

  // configuration packet stage, decoded only with PACKET_DECODE
  output logic                                      packet_config_load,
  output logic [10:0]                               packet_config_value,

  // configuration of this spine's lanes, loaded from the packet stage
  input  logic                                      config_load,
  input  logic [SLOTS-1:0]                          config_enable_value,
  input  logic [2:0]                                config_throttle_value,
  output logic [SLOTS-1:0]                          config_enable,
  output logic [2:0]                                config_throttle
);

  localparam int TAGS = LANES + LOAD_PORTS;

  logic [SLOTS-1:0]                  is_packet;
  logic [SLOTS-1:0]                  slot_load;
  logic [SLOTS-1:0]                  port_hit1;
  logic [SLOTS-1:0]                  port_hit2;
  logic [SLOTS-1:0]                  slot_hit1;
  logic [SLOTS-1:0]                  slot_hit2;
  logic [SLOTS-1:0]                  src1_ready_q;
  logic [SLOTS-1:0]                  src2_ready_q;
  logic [SLOTS-1:0]                  cmp_kill;
  logic [SLOTS-1:0]                  slot_load_q;
  logic                              slot_rst_q;
  logic                              wake_flush_raw_q;
  logic                              wake_flush_rst_q;
  logic                              wake_flush_valid;
  logic                              wake_flush_clk;
  logic [ROB_BITS-1:0]               wake_flush_rob_q;
  logic [TAGS-1:0]                   wake_live;
  logic [TAGS-1:0]                   port_wake_live_q;
  logic [TAGS-1:0][TAG_BITS-1:0]     port_wake_tag_q;
  logic                              cmp_flush_raw_q;
  logic                              cmp_flush_rst_q;
  logic                              cmp_flush_valid;
  logic                              cmp_flush_clk;
  logic [ROB_BITS-1:0]               cmp_flush_rob_q;
  logic [SLOTS-1:0]                  cmp_valid_q;
  logic                              cmp_kill_valid_q;
  logic                              cmp_kill_clk;
  logic [ROB_BITS-1:0]               cmp_kill_rob_q;
  logic                              config_clk;

  function automatic logic tag_seen(
    input logic [TAGS-1:0]               valid,
    input logic [TAGS-1:0][TAG_BITS-1:0] tags,
    input logic [TAG_BITS-1:0]           tag
  );
    logic hit;
    hit = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      hit = hit | (valid[t] & (tags[t] == tag));
    end
    return hit;
  endfunction

  // packets never reach lane 0 as ops
  for (genvar s = 0; s < SLOTS; s++) begin : g_packet_slot
    if (PACKET_DECODE && s == 0) begin : g_decode
      assign is_packet[s] = (disp_opcode[s] == OPCODE_CONFIG) | (disp_opcode[s] == OPCODE_FLUSH);
    end else begin : g_op
      assign is_packet[s] = 1'b0;
    end
  end

  assign slot_load = disp_valid & ~is_packet;

  // own flush copies, F+1, each masked with the reset of the flush cycle
  always_ff @(posedge clk) begin
    wake_flush_raw_q <= port_flush_valid;
    wake_flush_rst_q <= port_rst_n;
    cmp_flush_raw_q <= port_flush_valid;
    cmp_flush_rst_q <= port_rst_n;
  end

  assign wake_flush_valid = wake_flush_raw_q & wake_flush_rst_q;
  assign cmp_flush_valid = cmp_flush_raw_q & cmp_flush_rst_q;

  // flush indices, clocked in flush cycles only
  ieu_clock_gate u_wake_flush_gate (
    .clk(clk),
    .enable(port_flush_valid),
    .test_enable(scan_en),
    .gated_clk(wake_flush_clk)
  );

  always_ff @(posedge wake_flush_clk) begin
    wake_flush_rob_q <= port_flush_rob;
  end

  ieu_clock_gate u_cmp_flush_gate (
    .clk(clk),
    .enable(port_flush_valid),
    .test_enable(scan_en),
    .gated_clk(cmp_flush_clk)
  );

  always_ff @(posedge cmp_flush_clk) begin
    cmp_flush_rob_q <= port_flush_rob;
  end

  // Repeater outputs in F+1 still carry tags killed by the flush of F, which rename may already reuse. They are
  // masked here with registered values only, to keep the mask off the port arrival.
  for (genvar t = 0; t < TAGS; t++) begin : g_wake_live
    assign wake_live[t] = wake_valid[t] & ~(wake_flush_valid & flush_kills(wake_rob[t], wake_flush_rob_q));
  end

  // The port compare of C0 is made in C0+1, between the slot register and a copy of the repeater outputs of C0,
  // which keeps the compare off the dispatch pins' paths. An op that stays in a slot register is never read, and
  // the copy is read only in the cycle after a slot loads. It serves every slot of this copy, so it loads when any
  // of them loads: a lone op on any slot must see a tag that the repeaters drive only in its dispatch cycle.
  logic port_wake_gated_clk;

  ieu_clock_gate u_port_wake_gate (
    .clk(clk),
    .enable(|slot_load),
    .test_enable(scan_en),
    .gated_clk(port_wake_gated_clk)
  );

  always_ff @(posedge port_wake_gated_clk) begin
    port_wake_live_q <= wake_live;
    port_wake_tag_q <= wake_tag;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_port_compare
    assign port_hit1[s] = tag_seen(port_wake_live_q, port_wake_tag_q, slot_src1_tag[s]);
    assign port_hit2[s] = tag_seen(port_wake_live_q, port_wake_tag_q, slot_src2_tag[s]);
  end

  // Slot valid bits, which take reset from the port. The reset is registered beside them and applied at their
  // output, because the reset pin stands at the south edge, a spine's length from the slot registers.
  always_ff @(posedge clk) begin
    slot_load_q <= slot_load;
    slot_rst_q <= port_rst_n;
  end

  assign slot_valid = slot_load_q & {SLOTS{slot_rst_q}};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                   gated_clk;
    logic [OPCODE_BITS-1:0] opcode_q;
    logic [IMM_BITS-1:0]    imm_q;
    logic [TAG_BITS-1:0]    src1_tag_q;
    logic [TAG_BITS-1:0]    src2_tag_q;
    logic                   ready1_q;
    logic                   ready2_q;
    logic                   dst_valid_q;
    logic [TAG_BITS-1:0]    dst_tag_q;
    logic [ROB_BITS-1:0]    rob_q;

    ieu_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      opcode_q <= disp_opcode[s];
      imm_q <= disp_imm[s];
      src1_tag_q <= disp_src1_tag[s];
      src2_tag_q <= disp_src2_tag[s];
      ready1_q <= disp_src1_ready[s];
      ready2_q <= disp_src2_ready[s];
      dst_valid_q <= disp_dst_valid[s];
      dst_tag_q <= disp_dst_tag[s];
      rob_q <= disp_rob[s];
    end

    assign slot_opcode[s] = opcode_q;
    assign slot_imm[s] = imm_q;
    assign slot_src1_tag[s] = src1_tag_q;
    assign slot_src2_tag[s] = src2_tag_q;
    assign src1_ready_q[s] = ready1_q;
    assign src2_ready_q[s] = ready2_q;
    assign slot_dst_valid[s] = dst_valid_q;
    assign slot_dst_tag[s] = dst_tag_q;
    assign slot_rob[s] = rob_q;
  end

  // slot register compare, one cycle later
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_compare
    assign slot_hit1[s] = tag_seen(wake_live, wake_tag, slot_src1_tag[s]);
    assign slot_hit2[s] = tag_seen(wake_live, wake_tag, slot_src2_tag[s]);
  end

  assign slot_src1_ready = src1_ready_q | port_hit1 | slot_hit1;
  assign slot_src2_ready = src2_ready_q | port_hit2 | slot_hit2;

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_credit <= '0;
    end else begin
      disp_credit <= lane_credit;
    end
  end

  // Completion registers. An event of S+5 is killed by a flush of S+4, and the kill is applied at the registers'
  // output in S+6 against a second copy of that flush, because the lanes' events arrive late and the registers
  // stand at the north pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid_q <= '0;
    end else begin
      cmp_valid_q <= lane_cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_kill_valid_q <= cmp_flush_valid;
  end

  ieu_clock_gate u_cmp_kill_gate (
    .clk(clk),
    .enable(cmp_flush_valid),
    .test_enable(scan_en),
    .gated_clk(cmp_kill_clk)
  );

  always_ff @(posedge cmp_kill_clk) begin
    cmp_kill_rob_q <= cmp_flush_rob_q;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_cmp_kill
    assign cmp_kill[s] = cmp_kill_valid_q & flush_kills(cmp_rob[s], cmp_kill_rob_q);
  end

  assign cmp_valid = cmp_valid_q & ~cmp_kill;

  for (genvar s = 0; s < SLOTS; s++) begin : g_cmp
    logic                gated_clk;
    logic [ROB_BITS-1:0] rob_q;
    logic                branch_q;
    logic                taken_q;
    logic                mispredict_q;
    logic                last_q;

    ieu_clock_gate u_gate (
      .clk(clk),
      .enable(lane_cmp_valid[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      rob_q <= lane_cmp_rob[s];
      branch_q <= lane_cmp_branch[s];
      taken_q <= lane_cmp_taken[s];
      mispredict_q <= lane_cmp_mispredict[s];
      last_q <= lane_cmp_last[s];
    end

    // the flags read low without a completion
    assign cmp_rob[s] = rob_q;
    assign cmp_branch[s] = branch_q & cmp_valid[s];
    assign cmp_taken[s] = taken_q & cmp_valid[s];
    assign cmp_mispredict[s] = mispredict_q & cmp_valid[s];
    assign cmp_last[s] = last_q & cmp_valid[s];
  end

  // configuration packet stage
  if (PACKET_DECODE) begin : g_packet
    logic config_packet;
    logic config_packet_q;
    logic config_rst_q;
    logic packet_clk;

    assign config_packet = disp_valid[0] & (disp_opcode[0] == OPCODE_CONFIG);

    // reset applied after the register, as for the slots
    always_ff @(posedge clk) begin
      config_packet_q <= config_packet;
      config_rst_q <= port_rst_n;
    end

    assign packet_config_load = config_packet_q & config_rst_q;

    ieu_clock_gate u_packet_gate (
      .clk(clk),
      .enable(config_packet),
      .test_enable(scan_en),
      .gated_clk(packet_clk)
    );

    always_ff @(posedge packet_clk) begin
      packet_config_value <= disp_imm[0][10:0];
    end
  end else begin : g_no_packet
    assign packet_config_load = 1'b0;
    assign packet_config_value = '0;
  end

  // lane enables and throttle of this spine, seen from E+2
  ieu_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_enable <= '1;
      config_throttle <= '0;
    end else begin
      config_enable <= config_enable_value;
      config_throttle <= config_throttle_value;
    end
  end

endmodule
