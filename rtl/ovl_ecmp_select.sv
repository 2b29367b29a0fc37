module ovl_ecmp_select
  import ovl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               group_read,
  input  logic [GROUP_W-1:0] group,
  input  logic               group_load,
  input  logic [15:0]        flow_hash,
  output logic               group_empty,
  input  logic               offset_load,
  input  logic               member_read,
  input  logic               next_hop_load,
  output logic [NH_W-1:0]    next_hop,
  input  logic               port_enable,
  input  logic               port_write,
  input  logic [3:0]         port_table,
  input  logic [7:0]         port_index,
  input  logic [63:0]        port_data,
  output logic [31:0]        group_read_data,
  output logic [63:0]        member_read_data,
  input  logic               bist_active,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [7:0]         bist_address,
  input  logic               bist_value,
  input  logic               bist_expect,
  output logic [1:0]         bist_mismatch
);

  localparam int PRODUCT_W = 16 + COUNT_W;

  logic                 group_access;
  logic                 member_access;
  logic                 group_clock;
  logic [7:0]           base;
  logic [COUNT_W-1:0]   count;
  logic [15:0]          member_hash;
  logic [19:0]          low_product;
  logic [COUNT_W-1:0]   offset;
  logic                 offset_clock;
  logic [7:0]           offset_base;
  logic [7:0]           member_offset;
  logic [7:0]           member_address;
  logic                 next_hop_clock;

  // stage 6: the endpoint compare addresses the group macro in the same cycle
  assign group_access = port_enable && port_table == T_GROUP;

  ovl_sram_256x32 u_group_sram (
    .clk          (clk),
    .enable       (group_read || group_access),
    .write        (!group_read && group_access && port_write),
    .address      (group_read ? group : port_index),
    .write_data   (port_data[31:0]),
    .read_data    (group_read_data),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[0])
  );

  // stage 7: base and count
  // the low four count bits are multiplied here, because the group read leaves time in this cycle
  ovl_clock_gate u_group_gate (
    .clk        (clk),
    .enable     (group_load),
    .test_enable(test_enable),
    .gclk       (group_clock)
  );

  always_ff @(posedge group_clock) begin
    base <= group_read_data[7:0];
    count <= group_read_data[16:8];
    member_hash <= flow_hash;
    low_product <= 20'(flow_hash) * 20'(group_read_data[11:8]);
  end

  assign group_empty = count == '0;

  // stage 8: member offset, below count for any hash
  assign offset = COUNT_W'((PRODUCT_W'(low_product) + (PRODUCT_W'(member_hash) * PRODUCT_W'(count[COUNT_W-1:4]) << 4)) >> 16);

  ovl_clock_gate u_offset_gate (
    .clk        (clk),
    .enable     (offset_load),
    .test_enable(test_enable),
    .gclk       (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset_base <= base;
    member_offset <= offset[7:0];
  end

  // stage 9: member address wraps at 256
  assign member_access = port_enable && port_table == T_MEMBER;
  assign member_address = offset_base + member_offset;

  ovl_sram_256x64 u_member_sram (
    .clk          (clk),
    .enable       (member_read || member_access),
    .write        (!member_read && member_access && port_write),
    .address      (member_read ? member_address : port_index),
    .write_data   (port_data),
    .read_data    (member_read_data),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[1])
  );

  // stage 10: next hop
  ovl_clock_gate u_next_hop_gate (
    .clk        (clk),
    .enable     (next_hop_load),
    .test_enable(test_enable),
    .gclk       (next_hop_clock)
  );

  always_ff @(posedge next_hop_clock) begin
    next_hop <= member_read_data[NH_W-1:0];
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

  // only a descriptor that read its group row has a count; others carry whatever the register holds
  offset_below_count: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (offset_load && $past(group_read, 2) && count != '0) -> offset < count);

endmodule
