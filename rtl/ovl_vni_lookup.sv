module ovl_vni_lookup
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             lookup_read,
  input  logic [1:0][7:0]  lookup_index,
  input  logic [VNI_W-1:0] key_vni,
  output logic             hit,
  output logic [BD_W-1:0]  bridge_domain,
  input  logic             port_enable,
  input  logic             port_write,
  input  logic [3:0]       port_table,
  input  logic [7:0]       port_index,
  input  logic [33:0]      port_data,
  output logic [1:0][33:0] read_data,
  input  logic             bist_active,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_value,
  input  logic             bist_expect,
  output logic [1:0]       bist_mismatch
);

  logic [1:0] way_hit;

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic       port_access;
    logic [7:0] address;

    // lookup first, the table port only takes a free cycle
    assign port_access = port_enable && port_table == T_VNI0 + 4'(way);
    assign address = lookup_read ? lookup_index[way] : port_index;

    ovl_sram_256x34 u_sram (
      .clk          (clk),
      .enable       (lookup_read || port_access),
      .write        (!lookup_read && port_access && port_write),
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

    assign way_hit[way] = read_data[way][VNI_ROW_VALID] && read_data[way][32:9] == key_vni;
  end

  // stage 2 compare, way 0 first
  assign hit = |way_hit;
  assign bridge_domain = way_hit[0] ? read_data[0][8:0] : read_data[1][8:0];

endmodule
