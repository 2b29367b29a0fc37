module ovl_pipe_hash
  import ovl_pkg::*;
  import ovl_hash_pkg::*;
(
  input  logic [VNI_W-1:0]               vni,
  input  logic [MAC_W-1:0]               destination_mac,
  input  logic [MAC_W-1:0]               source_mac,
  output logic [1:0][7:0]                vni_index,
  output logic [MAC_WAYS-1:0][7:0]       destination_part,
  output logic [MAC_WAYS-1:0][7:0]       source_part
);

  // vni indices of both ways
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int b = 0; b < 8; b++) begin
        vni_index[way][b] = ^(vni & VNI_H3[way][b]);
      end
    end
  end

  // mac part of the mac indices, the bridge domain part follows at stage 3
  always_comb begin
    for (int way = 0; way < MAC_WAYS; way++) begin
      for (int b = 0; b < 8; b++) begin
        destination_part[way][b] = ^(destination_mac & MAC_H3_MAC[way][b]);
        source_part[way][b] = ^(source_mac & MAC_H3_MAC[way][b]);
      end
    end
  end

endmodule
