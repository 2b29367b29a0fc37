module ovl_pending_shadow
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             write,
  input  logic [2:0]       write_index,
  input  logic [89:0]      write_row,
  input  logic [BD_W-1:0]  destination_bd,
  input  logic [MAC_W-1:0] destination_mac,
  output logic             destination_hit,
  output logic [IP_W-1:0]  destination_vtep,
  input  logic [BD_W-1:0]  source_bd,
  input  logic [MAC_W-1:0] source_mac,
  input  logic [IP_W-1:0]  source_vtep,
  output logic             source_hit,
  output logic             source_same
);

  logic [PENDING-1:0]            entry_valid;
  logic [PENDING-1:0][BD_W-1:0]  entry_bd;
  logic [PENDING-1:0][MAC_W-1:0] entry_mac;
  logic [PENDING-1:0][IP_W-1:0]  entry_vtep;
  logic [PENDING-1:0]            entry_clock;
  logic [PENDING-1:0]            destination_match;
  logic [PENDING-1:0]            source_match;
  logic [PENDING-1:0]            source_vtep_match;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (write) begin
      entry_valid[write_index] <= write_row[MAC_ROW_VALID];
    end
  end

  // entry contents
  for (genvar entry = 0; entry < PENDING; entry++) begin : g_entry
    ovl_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_index == entry),
      .test_enable(test_enable),
      .gclk       (entry_clock[entry])
    );

    logic [88:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= write_row[88:0];
    end

    assign entry_bd[entry] = stored[88:80];
    assign entry_mac[entry] = stored[79:32];
    assign entry_vtep[entry] = stored[31:0];

    assign destination_match[entry] = entry_valid[entry] && entry_bd[entry] == destination_bd && entry_mac[entry] == destination_mac;
    assign source_match[entry] = entry_valid[entry] && entry_bd[entry] == source_bd && entry_mac[entry] == source_mac;
    assign source_vtep_match[entry] = entry_vtep[entry] == source_vtep;
  end

  // lowest matching entry
  // the source vteps are compared per entry, so the learn decision needs no wide mux
  always_comb begin
    destination_hit = 1'b0;
    destination_vtep = '0;
    source_hit = 1'b0;
    source_same = 1'b0;
    for (int entry = PENDING - 1; entry >= 0; entry--) begin
      if (destination_match[entry]) begin
        destination_hit = 1'b1;
        destination_vtep = entry_vtep[entry];
      end
      if (source_match[entry]) begin
        source_hit = 1'b1;
        source_same = source_vtep_match[entry];
      end
    end
  end

endmodule
