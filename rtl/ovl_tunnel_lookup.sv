module ovl_tunnel_lookup
  import ovl_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            config_write,
  input  logic [7:0]      config_index,
  input  logic [31:0]     config_data,
  input  logic [IP_W-1:0] destination_ip,
  input  logic [15:0]     udp_port,
  output logic            tunnel_hit,
  output logic            port_hit
);

  logic [LOCAL_VTEPS-1:0][IP_W-1:0] vtep_address;
  logic [LOCAL_VTEPS-1:0]           vtep_valid;
  logic [LOCAL_VTEPS-1:0]           vtep_clock;
  logic [LOCAL_VTEPS-1:0]           vtep_match;
  logic [15:0]                      vxlan_port;
  logic [15:0]                      geneve_port;
  logic                             setting_clock;

  // local vtep addresses
  for (genvar vtep = 0; vtep < LOCAL_VTEPS; vtep++) begin : g_vtep
    ovl_clock_gate u_gate (
      .clk        (clk),
      .enable     (config_write && config_index == vtep),
      .test_enable(test_enable),
      .gclk       (vtep_clock[vtep])
    );

    logic [IP_W-1:0] address;

    always_ff @(posedge vtep_clock[vtep]) begin
      address <= config_data;
    end

    assign vtep_address[vtep] = address;

    assign vtep_match[vtep] = vtep_valid[vtep] && vtep_address[vtep] == destination_ip;
  end

  // ports and valid bits
  ovl_clock_gate u_setting_gate (
    .clk        (clk),
    .enable     (!rst_n || (config_write && config_index >= 8'(CFG_VXLAN_PORT) && config_index <= 8'(CFG_VTEP_VALID))),
    .test_enable(test_enable),
    .gclk       (setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    if (!rst_n) begin
      vxlan_port <= VXLAN_PORT_RESET;
      geneve_port <= GENEVE_PORT_RESET;
      vtep_valid <= '0;
    end else begin
      case (config_index)
        8'(CFG_VXLAN_PORT): vxlan_port <= config_data[15:0];
        8'(CFG_GENEVE_PORT): geneve_port <= config_data[15:0];
        8'(CFG_VTEP_VALID): vtep_valid <= config_data[LOCAL_VTEPS-1:0];
        default: ;
      endcase
    end
  end

  // stage 1 checks
  assign tunnel_hit = |vtep_match;
  assign port_hit = udp_port == vxlan_port || udp_port == geneve_port;

endmodule
