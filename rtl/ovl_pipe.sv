module ovl_pipe
  import ovl_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   pipe_rst_n,
  input  logic                   desc_valid,
  input  logic [255:0]           desc_data,
  output logic                   res_valid,
  output logic [63:0]            res_data,
  input  logic                   bc_valid,
  input  logic [BC_W-1:0]        bc_data,
  output logic                   bc_credit,
  output logic                   lrn_valid,
  output logic [LRN_W-1:0]       lrn_data,
  output logic                   rb_valid,
  output logic [ROW_W-1:0]       rb_data,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [MACROS-1:0]      mbist_fail,
  output logic                   pipe_ready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FLOW_W = 16;

  logic                          rst_n;
  logic                          test_enable;
  logic                          message_valid;
  logic [BC_W-1:0]               message;
  logic                          bist_start;

  logic                          stage0_valid;
  logic [IP_W-1:0]               source_ip;
  logic [IP_W-1:0]               destination_ip;
  logic [15:0]                   udp_port;
  logic [VNI_W-1:0]              vni;
  logic [MAC_W-1:0]              destination_mac;
  logic [MAC_W-1:0]              source_mac;
  logic [FLOW_W-1:0]             flow_hash;

  logic                          in_service;
  logic                          accept;
  logic                          drop_back_to_back;
  logic                          drop_out_of_service;
  logic                          tunnel_hit;
  logic                          port_hit;
  logic [1:0][7:0]               vni_index;
  logic [MAC_WAYS-1:0][7:0]      destination_part;
  logic [MAC_WAYS-1:0][7:0]      source_part;

  logic                          stage1_valid;
  logic                          stage1_clock;
  logic [2:0]                    stage1_code;
  logic [VNI_W-1:0]              stage1_vni;
  logic [MAC_W-1:0]              stage1_destination_mac;
  logic [MAC_W-1:0]              stage1_source_mac;
  logic [IP_W-1:0]               stage1_source_ip;
  logic [FLOW_W-1:0]             stage1_flow;
  logic [MAC_WAYS-1:0][7:0]      stage1_destination_part;
  logic [MAC_WAYS-1:0][7:0]      stage1_source_part;

  logic                          vni_hit;
  logic [BD_W-1:0]               vni_bd;
  logic                          stage2_valid;
  logic                          stage2_clock;
  logic [2:0]                    stage2_code;
  logic [BD_W-1:0]               stage2_bd;
  logic [MAC_W-1:0]              stage2_destination_mac;
  logic [MAC_W-1:0]              stage2_source_mac;
  logic [IP_W-1:0]               stage2_source_ip;
  logic [FLOW_W-1:0]             stage2_flow;
  logic [MAC_WAYS-1:0][7:0]      stage2_destination_part;
  logic [MAC_WAYS-1:0][7:0]      stage2_source_part;

  logic                          mac_destination_read;
  logic                          mac_source_due;
  logic                          source_skipped;
  logic                          mac_destination_hit;
  logic [IP_W-1:0]               remote_vtep;
  logic                          stage3_valid;
  logic                          stage3_clock;
  logic [2:0]                    stage3_code;
  logic [BD_W-1:0]               stage3_bd;
  logic [FLOW_W-1:0]             stage3_flow;
  logic                          stage4_valid;
  logic                          stage4_clock;
  logic [2:0]                    stage4_code;
  logic [BD_W-1:0]               stage4_bd;
  logic [FLOW_W-1:0]             stage4_flow;

  logic                          endpoint_read;
  logic                          endpoint_hit;
  logic [GROUP_W-1:0]            endpoint_group;
  logic                          stage5_valid;
  logic                          stage5_clock;
  logic [2:0]                    stage5_code;
  logic [BD_W-1:0]               stage5_bd;
  logic [FLOW_W-1:0]             stage5_flow;

  logic                          group_read;
  logic                          group_empty;
  logic                          member_read;
  logic [NH_W-1:0]               next_hop;
  logic                          stage6_valid;
  logic                          stage6_clock;
  logic [2:0]                    stage6_code;
  logic [BD_W-1:0]               stage6_bd;
  logic [FLOW_W-1:0]             stage6_flow;
  logic                          stage6_learn;
  logic                          stage7_valid;
  logic                          stage7_clock;
  logic [2:0]                    stage7_code;
  logic [BD_W-1:0]               stage7_bd;
  logic                          stage7_learn;
  logic                          stage8_valid;
  logic                          stage8_clock;
  logic [2:0]                    stage8_code;
  logic [BD_W-1:0]               stage8_bd;
  logic                          stage8_learn;
  logic                          stage9_valid;
  logic                          stage9_clock;
  logic [2:0]                    stage9_code;
  logic [BD_W-1:0]               stage9_bd;
  logic                          stage9_learn;
  logic                          stage10_valid;
  logic                          stage10_clock;
  logic [2:0]                    stage10_code;
  logic [BD_W-1:0]               stage10_bd;
  logic                          stage10_learn;
  logic                          result_clock;
  logic                          pipeline_busy;

  logic                          port_enable;
  logic                          port_write;
  logic [3:0]                    port_table;
  logic [7:0]                    port_index;
  logic [ROW_W-1:0]              port_data;
  logic                          port_steal;
  logic                          config_write;
  logic                          pending_write;
  logic [1:0][33:0]              vni_read_data;
  logic [MAC_WAYS-1:0][ROW_W-1:0] mac_read_data;
  logic [1:0][63:0]              endpoint_read_data;
  logic [31:0]                   group_read_data;
  logic [63:0]                   member_read_data;
  logic [7:0]                    status_index;
  logic [31:0]                   status_value;
  logic [STATS-1:0]              statistic;

  logic                          bist_active;
  logic                          bist_enable;
  logic                          bist_write;
  logic [7:0]                    bist_address;
  logic                          bist_value;
  logic                          bist_expect;
  logic [MACROS-1:0]             bist_mismatch;

  // local reset and test enable
  always_ff @(posedge core_clk) begin
    rst_n <= pipe_rst_n;
  end

  assign test_enable = scan_en || test_mode;

  // spine inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      message_valid <= bc_valid;
      bist_start <= mbist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    message <= bc_data;
  end

  // stage 0: descriptor register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= desc_valid;
    end
  end

  // loaded every cycle, so that no gate enable has to meet the pin's input budget
  always_ff @(posedge core_clk) begin
    source_ip <= desc_data[D_SIP_LO+:IP_W];
    destination_ip <= desc_data[D_DIP_LO+:IP_W];
    udp_port <= desc_data[D_PORT_LO+:16];
    vni <= desc_data[D_VNI_LO+:VNI_W];
    destination_mac <= desc_data[D_DMAC_LO+:MAC_W];
    source_mac <= desc_data[D_SMAC_LO+:MAC_W];
    flow_hash <= desc_data[D_HASH_LO+16+:FLOW_W];
  end

  // stage 1: acceptance, tunnel and port checks, hashes
  assign accept = stage0_valid && in_service && !stage1_valid;
  assign drop_back_to_back = stage0_valid && in_service && stage1_valid;
  assign drop_out_of_service = stage0_valid && !in_service;

  ovl_tunnel_lookup u_tunnel (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .config_write  (config_write),
    .config_index  (port_index),
    .config_data   (port_data[31:0]),
    .destination_ip(destination_ip),
    .udp_port      (udp_port),
    .tunnel_hit    (tunnel_hit),
    .port_hit      (port_hit)
  );

  ovl_pipe_hash u_hash (
    .vni             (vni),
    .destination_mac (destination_mac),
    .source_mac      (source_mac),
    .vni_index       (vni_index),
    .destination_part(destination_part),
    .source_part     (source_part)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  ovl_clock_gate u_stage1_gate (
    .clk        (core_clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gclk       (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    if (!tunnel_hit) begin
      stage1_code <= MISS_TUNNEL[2:0];
    end else if (!port_hit) begin
      stage1_code <= MISS_PORT[2:0];
    end else begin
      stage1_code <= MISS_NONE[2:0];
    end
    stage1_vni <= vni;
    stage1_destination_mac <= destination_mac;
    stage1_source_mac <= source_mac;
    stage1_source_ip <= source_ip;
    stage1_flow <= flow_hash;
    stage1_destination_part <= destination_part;
    stage1_source_part <= source_part;
  end

  // stage 2: vni read and compare
  ovl_vni_lookup u_vni (
    .clk          (core_clk),
    .lookup_read  (accept),
    .lookup_index (vni_index),
    .key_vni      (stage1_vni),
    .hit          (vni_hit),
    .bridge_domain(vni_bd),
    .port_enable  (port_enable),
    .port_write   (port_write),
    .port_table   (port_table),
    .port_index   (port_index),
    .port_data    (port_data[33:0]),
    .read_data    (vni_read_data),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[1:0])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  ovl_clock_gate u_stage2_gate (
    .clk        (core_clk),
    .enable     (stage1_valid),
    .test_enable(test_enable),
    .gclk       (stage2_clock)
  );

  // the bridge domain is reported only once steps 1 to 3 have passed
  always_ff @(posedge stage2_clock) begin
    if (stage1_code != MISS_NONE[2:0]) begin
      stage2_code <= stage1_code;
      stage2_bd <= '0;
    end else if (!vni_hit) begin
      stage2_code <= MISS_VNI[2:0];
      stage2_bd <= '0;
    end else begin
      stage2_code <= MISS_NONE[2:0];
      stage2_bd <= vni_bd;
    end
    stage2_destination_mac <= stage1_destination_mac;
    stage2_source_mac <= stage1_source_mac;
    stage2_source_ip <= stage1_source_ip;
    stage2_flow <= stage1_flow;
    stage2_destination_part <= stage1_destination_part;
    stage2_source_part <= stage1_source_part;
  end

  // stages 3 to 5: mac reads in slot A and slot B
  assign mac_destination_read = stage2_valid && stage2_code == MISS_NONE[2:0];

  ovl_mac_lookup u_mac (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .destination_read(mac_destination_read),
    .bridge_domain   (stage2_bd),
    .destination_mac (stage2_destination_mac),
    .source_mac      (stage2_source_mac),
    .source_vtep     (stage2_source_ip),
    .destination_part(stage2_destination_part),
    .source_part     (stage2_source_part),
    .source_due      (mac_source_due),
    .port_steal      (port_steal),
    .source_skipped  (source_skipped),
    .destination_hit (mac_destination_hit),
    .remote_vtep     (remote_vtep),
    .learn_valid     (lrn_valid),
    .learn_data      (lrn_data),
    .port_enable     (port_enable),
    .port_write      (port_write),
    .port_table      (port_table),
    .port_index      (port_index),
    .port_data       (port_data),
    .read_data       (mac_read_data),
    .pending_clear   (bist_start),
    .pending_write   (pending_write),
    .pending_index   (port_index[2:0]),
    .pending_row     (port_data[89:0]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_value      (bist_value),
    .bist_expect     (bist_expect),
    .bist_mismatch   (bist_mismatch[2+:MAC_WAYS])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  ovl_clock_gate u_stage3_gate (
    .clk        (core_clk),
    .enable     (stage2_valid),
    .test_enable(test_enable),
    .gclk       (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_code <= stage2_code;
    stage3_bd <= stage2_bd;
    stage3_flow <= stage2_flow;
  end

  ovl_clock_gate u_stage4_gate (
    .clk        (core_clk),
    .enable     (stage3_valid),
    .test_enable(test_enable),
    .gclk       (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_code <= stage3_code;
    stage4_bd <= stage3_bd;
    stage4_flow <= stage3_flow;
  end

  ovl_clock_gate u_stage5_gate (
    .clk        (core_clk),
    .enable     (stage4_valid),
    .test_enable(test_enable),
    .gclk       (stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    if (stage4_code == MISS_NONE[2:0] && !mac_destination_hit) begin
      stage5_code <= MISS_MAC[2:0];
    end else begin
      stage5_code <= stage4_code;
    end
    stage5_bd <= stage4_bd;
    stage5_flow <= stage4_flow;
  end

  // stages 5 and 6: endpoint hash, read and compare
  assign endpoint_read = stage4_valid && stage4_code == MISS_NONE[2:0] && mac_destination_hit;

  ovl_endpoint_lookup u_endpoint (
    .clk          (core_clk),
    .test_enable  (test_enable),
    .lookup_read  (endpoint_read),
    .vtep         (remote_vtep),
    .hit          (endpoint_hit),
    .group        (endpoint_group),
    .port_enable  (port_enable),
    .port_write   (port_write),
    .port_table   (port_table),
    .port_index   (port_index[6:0]),
    .port_data    (port_data[63:0]),
    .read_data    (endpoint_read_data),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[2+MAC_WAYS+:2])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  ovl_clock_gate u_stage6_gate (
    .clk        (core_clk),
    .enable     (stage5_valid),
    .test_enable(test_enable),
    .gclk       (stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    if (stage5_code == MISS_NONE[2:0] && !endpoint_hit) begin
      stage6_code <= MISS_ENDPOINT[2:0];
    end else begin
      stage6_code <= stage5_code;
    end
    stage6_bd <= stage5_bd;
    stage6_flow <= stage5_flow;
    stage6_learn <= lrn_valid;
  end

  // stages 6 to 10: group read, member offset and address, member read
  assign group_read = stage5_valid && stage5_code == MISS_NONE[2:0];
  assign member_read = stage8_valid && stage8_code == MISS_NONE[2:0];

  ovl_ecmp_select u_ecmp (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .group_read      (group_read),
    .group           (endpoint_group),
    .group_load      (stage6_valid),
    .flow_hash       (stage6_flow),
    .group_empty     (group_empty),
    .offset_load     (stage7_valid),
    .member_read     (member_read),
    .next_hop_load   (stage9_valid),
    .next_hop        (next_hop),
    .port_enable     (port_enable),
    .port_write      (port_write),
    .port_table      (port_table),
    .port_index      (port_index),
    .port_data       (port_data[63:0]),
    .group_read_data (group_read_data),
    .member_read_data(member_read_data),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_value      (bist_value),
    .bist_expect     (bist_expect),
    .bist_mismatch   (bist_mismatch[4+MAC_WAYS+:2])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
    end
  end

  ovl_clock_gate u_stage7_gate (
    .clk        (core_clk),
    .enable     (stage6_valid),
    .test_enable(test_enable),
    .gclk       (stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    stage7_code <= stage6_code;
    stage7_bd <= stage6_bd;
    stage7_learn <= stage6_learn;
  end

  ovl_clock_gate u_stage8_gate (
    .clk        (core_clk),
    .enable     (stage7_valid),
    .test_enable(test_enable),
    .gclk       (stage8_clock)
  );

  always_ff @(posedge stage8_clock) begin
    if (stage7_code == MISS_NONE[2:0] && group_empty) begin
      stage8_code <= MISS_GROUP[2:0];
    end else begin
      stage8_code <= stage7_code;
    end
    stage8_bd <= stage7_bd;
    stage8_learn <= stage7_learn;
  end

  ovl_clock_gate u_stage9_gate (
    .clk        (core_clk),
    .enable     (stage8_valid),
    .test_enable(test_enable),
    .gclk       (stage9_clock)
  );

  always_ff @(posedge stage9_clock) begin
    stage9_code <= stage8_code;
    stage9_bd <= stage8_bd;
    stage9_learn <= stage8_learn;
  end

  ovl_clock_gate u_stage10_gate (
    .clk        (core_clk),
    .enable     (stage9_valid),
    .test_enable(test_enable),
    .gclk       (stage10_clock)
  );

  always_ff @(posedge stage10_clock) begin
    stage10_code <= stage9_code;
    stage10_bd <= stage9_bd;
    stage10_learn <= stage9_learn;
  end

  // stage 11: result register
  ovl_clock_gate u_result_gate (
    .clk        (core_clk),
    .enable     (stage10_valid || !rst_n),
    .test_enable(test_enable),
    .gclk       (result_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage10_valid;
    end
  end

  always_ff @(posedge result_clock) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data[R_MISS_LO+:5] <= 5'(stage10_code);
      res_data[R_LEARN] <= stage10_learn;
      res_data[R_HIT] <= stage10_code == MISS_NONE[2:0];
      res_data[R_BD_LO+:BD_W] <= stage10_bd;
      res_data[R_NH_LO+:NH_W] <= stage10_code == MISS_NONE[2:0] ? next_hop : '0;
    end
  end

  // table port
  assign pipeline_busy = accept || stage1_valid || stage2_valid || stage3_valid || stage4_valid || stage5_valid || stage6_valid || stage7_valid || stage8_valid || stage9_valid || stage10_valid || res_valid;

  ovl_table_port u_table_port (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .message_valid       (message_valid),
    .message             (message),
    .credit              (bc_credit),
    .ready               (pipe_ready),
    .bist_start          (bist_start),
    .in_service          (in_service),
    .accept              (accept),
    .pipeline_busy       (pipeline_busy),
    .vni_busy            (accept),
    .mac_destination_busy(mac_destination_read),
    .mac_source_due      (mac_source_due),
    .endpoint_busy       (endpoint_read),
    .group_busy          (group_read),
    .member_busy         (member_read),
    .port_enable         (port_enable),
    .port_write          (port_write),
    .port_table          (port_table),
    .port_index          (port_index),
    .port_data           (port_data),
    .port_steal          (port_steal),
    .config_write        (config_write),
    .pending_write       (pending_write),
    .vni_read_data       (vni_read_data),
    .mac_read_data       (mac_read_data),
    .endpoint_read_data  (endpoint_read_data),
    .group_read_data     (group_read_data),
    .member_read_data    (member_read_data),
    .status_index        (status_index),
    .status_value        (status_value),
    .read_valid          (rb_valid),
    .read_data           (rb_data)
  );

  // status counters
  always_comb begin
    statistic = '0;
    statistic[STAT_ACCEPTED] = accept;
    statistic[STAT_BACK_TO_BACK] = drop_back_to_back;
    statistic[STAT_OUT_OF_SERVICE] = drop_out_of_service;
    statistic[STAT_SOURCE_SKIPPED] = source_skipped;
    statistic[STAT_LEARN_RAISED] = lrn_valid;
  end

  ovl_pipe_stats u_stats (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .increment  (statistic),
    .index      (status_index),
    .value      (status_value)
  );

  // memory test and the clear after reset
  ovl_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .active      (bist_active),
    .enable      (bist_enable),
    .write       (bist_write),
    .address     (bist_address),
    .value       (bist_value),
    .expect_value(bist_expect),
    .mismatch    (bist_mismatch),
    .ready       (pipe_ready),
    .done        (mbist_done),
    .fail        (mbist_fail)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
