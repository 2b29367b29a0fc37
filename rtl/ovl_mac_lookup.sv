module ovl_mac_lookup
  import ovl_pkg::*;
  import ovl_hash_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           destination_read,
  input  logic [BD_W-1:0]                bridge_domain,
  input  logic [MAC_W-1:0]               destination_mac,
  input  logic [MAC_W-1:0]               source_mac,
  input  logic [IP_W-1:0]                source_vtep,
  input  logic [MAC_WAYS-1:0][7:0]       destination_part,
  input  logic [MAC_WAYS-1:0][7:0]       source_part,
  output logic                           source_due,
  input  logic                           port_steal,
  output logic                           source_skipped,
  output logic                           destination_hit,
  output logic [IP_W-1:0]                remote_vtep,
  output logic                           learn_valid,
  output logic [LRN_W-1:0]               learn_data,
  input  logic                           port_enable,
  input  logic                           port_write,
  input  logic [3:0]                     port_table,
  input  logic [7:0]                     port_index,
  input  logic [ROW_W-1:0]               port_data,
  output logic [MAC_WAYS-1:0][ROW_W-1:0] read_data,
  input  logic                           pending_clear,
  input  logic                           pending_write,
  input  logic [2:0]                     pending_index,
  input  logic [89:0]                    pending_row,
  input  logic                           bist_active,
  input  logic                           bist_enable,
  input  logic                           bist_write,
  input  logic [7:0]                     bist_address,
  input  logic                           bist_value,
  input  logic                           bist_expect,
  output logic [MAC_WAYS-1:0]            bist_mismatch
);

  logic [MAC_WAYS-1:0][7:0] bd_part;
  logic [MAC_WAYS-1:0][7:0] destination_index;
  logic [MAC_WAYS-1:0][7:0] source_index;
  logic                     source_read;
  logic                     key_clock;
  logic [BD_W-1:0]          key_bd;
  logic [MAC_W-1:0]         key_destination_mac;
  logic [MAC_W-1:0]         key_source_mac;
  logic [IP_W-1:0]          key_source_vtep;
  logic [MAC_WAYS-1:0]      destination_match;
  logic                     table_destination_hit;
  logic [IP_W-1:0]          table_destination_vtep;
  logic                     pending_destination_hit;
  logic [IP_W-1:0]          pending_destination_vtep;
  logic                     key_pending_hit;
  logic [IP_W-1:0]          key_pending_vtep;
  logic                     source_clock;
  logic                     source_check;
  logic [BD_W-1:0]          source_bd;
  logic [MAC_W-1:0]         checked_source_mac;
  logic [IP_W-1:0]          checked_source_vtep;
  logic [MAC_WAYS-1:0]      source_match;
  logic [MAC_WAYS-1:0]      source_same_vtep;
  logic                     table_source_hit;
  logic                     table_source_same;
  logic                     pending_source_hit;
  logic                     pending_source_same;
  logic                     learn_raise;
  logic                     learn_clock;

  // stage 3: fold the bridge domain into the mac indices
  always_comb begin
    for (int way = 0; way < MAC_WAYS; way++) begin
      for (int b = 0; b < 8; b++) begin
        bd_part[way][b] = ^(bridge_domain & MAC_H3_BD[way][b]);
      end
      destination_index[way] = destination_part[way] ^ bd_part[way];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_due <= 1'b0;
    end else begin
      source_due <= destination_read;
    end
  end

  ovl_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (destination_read),
    .test_enable(test_enable),
    .gclk       (key_clock)
  );

  // the pending shadow is compared at stage 3, the instant of the table read, so an
  // entry cleared after its final write can never be missed by both
  always_ff @(posedge key_clock) begin
    key_pending_hit <= pending_destination_hit;
    key_pending_vtep <= pending_destination_vtep;
    key_bd <= bridge_domain;
    key_destination_mac <= destination_mac;
    key_source_mac <= source_mac;
    key_source_vtep <= source_vtep;
    for (int way = 0; way < MAC_WAYS; way++) begin
      source_index[way] <= source_part[way] ^ bd_part[way];
    end
  end

  // slot A reads the destination key at stage 3, slot B the source key at stage 4
  assign source_read = source_due && !port_steal;
  assign source_skipped = source_due && port_steal;

  for (genvar way = 0; way < MAC_WAYS; way++) begin : g_way
    logic       port_access;
    logic       lookup;
    logic [7:0] address;

    assign port_access = port_enable && port_table == T_MAC0 + 4'(way);
    assign lookup = destination_read || source_read;

    always_comb begin
      if (destination_read) begin
        address = destination_index[way];
      end else if (source_read) begin
        address = source_index[way];
      end else begin
        address = port_index;
      end
    end

    ovl_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (lookup || port_access),
      .write        (!lookup && port_access && port_write),
      .address      (address),
      .write_data   (port_data),
      .read_data    (read_data[way]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_value   (bist_value),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[way])
    );

    assign destination_match[way] = read_data[way][MAC_ROW_VALID] && read_data[way][88:80] == key_bd && read_data[way][79:32] == key_destination_mac;
    assign source_match[way] = read_data[way][MAC_ROW_VALID] && read_data[way][88:80] == source_bd && read_data[way][79:32] == checked_source_mac;
    assign source_same_vtep[way] = read_data[way][31:0] == checked_source_vtep;
  end

  // pending entries, compared with both keys
  ovl_pending_shadow u_pending (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .clear           (pending_clear),
    .write           (pending_write),
    .write_index     (pending_index),
    .write_row       (pending_row),
    .destination_bd  (bridge_domain),
    .destination_mac (destination_mac),
    .destination_hit (pending_destination_hit),
    .destination_vtep(pending_destination_vtep),
    .source_bd       (source_bd),
    .source_mac      (checked_source_mac),
    .source_vtep     (checked_source_vtep),
    .source_hit      (pending_source_hit),
    .source_same     (pending_source_same)
  );

  // stage 4: destination compare, lowest way first, pending entry over all
  always_comb begin
    table_destination_hit = 1'b0;
    table_destination_vtep = '0;
    for (int way = MAC_WAYS - 1; way >= 0; way--) begin
      if (destination_match[way]) begin
        table_destination_hit = 1'b1;
        table_destination_vtep = read_data[way][31:0];
      end
    end
  end

  ovl_clock_gate u_source_gate (
    .clk        (clk),
    .enable     (source_due),
    .test_enable(test_enable),
    .gclk       (source_clock)
  );

  always_ff @(posedge source_clock) begin
    destination_hit <= key_pending_hit || table_destination_hit;
    remote_vtep <= key_pending_hit ? key_pending_vtep : table_destination_vtep;
    source_bd <= key_bd;
    checked_source_mac <= key_source_mac;
    checked_source_vtep <= key_source_vtep;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_check <= 1'b0;
    end else begin
      source_check <= source_read;
    end
  end

  // stage 5: source compare and learn decision
  always_comb begin
    table_source_hit = 1'b0;
    table_source_same = 1'b0;
    for (int way = MAC_WAYS - 1; way >= 0; way--) begin
      if (source_match[way]) begin
        table_source_hit = 1'b1;
        table_source_same = source_same_vtep[way];
      end
    end
  end

  always_comb begin
    if (pending_source_hit) begin
      learn_raise = source_check && !pending_source_same;
    end else if (table_source_hit) begin
      learn_raise = source_check && !table_source_same;
    end else begin
      learn_raise = source_check;
    end
  end

  // the key is loaded on every source check, which keeps the compare off the gate enable
  ovl_clock_gate u_learn_gate (
    .clk        (clk),
    .enable     (source_check || !rst_n),
    .test_enable(test_enable),
    .gclk       (learn_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_valid <= 1'b0;
    end else begin
      learn_valid <= learn_raise;
    end
  end

  always_ff @(posedge learn_clock) begin
    if (!rst_n) begin
      learn_data <= '0;
    end else begin
      learn_data <= {source_bd, checked_source_mac, checked_source_vtep};
    end
  end

  // checks start once reset has been seen, because registers may start at any value
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a stolen slot is only ever a source slot
  steal_source_slot: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) port_steal -> (source_due && !destination_read));

endmodule
