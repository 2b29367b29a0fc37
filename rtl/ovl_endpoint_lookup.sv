module ovl_endpoint_lookup
  import ovl_pkg::*;
  import ovl_hash_pkg::*;
(
  input  logic               clk,
  input  logic               test_enable,
  input  logic               lookup_read,
  input  logic [IP_W-1:0]    vtep,
  output logic               hit,
  output logic [GROUP_W-1:0] group,
  input  logic               port_enable,
  input  logic               port_write,
  input  logic [3:0]         port_table,
  input  logic [6:0]         port_index,
  input  logic [63:0]        port_data,
  output logic [1:0][63:0]   read_data,
  input  logic               bist_active,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [7:0]         bist_address,
  input  logic               bist_value,
  input  logic               bist_expect,
  output logic [1:0]         bist_mismatch
);

  logic [1:0][6:0] lookup_index;
  logic            key_clock;
  logic [IP_W-1:0] key_vtep;
  logic [1:0]      way_hit;

  // stage 5: endpoint hash of the remote vtep
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int b = 0; b < 7; b++) begin
        lookup_index[way][b] = ^(vtep & EP_H3[way][b]);
      end
    end
  end

  ovl_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (lookup_read),
    .test_enable(test_enable),
    .gclk       (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_vtep <= vtep;
  end

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic port_access;

    assign port_access = port_enable && port_table == T_EP0 + 4'(way);

    ovl_sram_128x64 u_sram (
      .clk          (clk),
      .enable       (lookup_read || port_access),
      .write        (!lookup_read && port_access && port_write),
      .address      (lookup_read ? lookup_index[way] : port_index),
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

    assign way_hit[way] = read_data[way][EP_ROW_VALID] && read_data[way][39:8] == key_vtep;
  end

  // stage 6 compare, way 0 first
  assign hit = |way_hit;
  assign group = way_hit[0] ? read_data[0][7:0] : read_data[1][7:0];

endmodule
