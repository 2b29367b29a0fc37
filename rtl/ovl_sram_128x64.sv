module ovl_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;

  // the test walks 256 rows, so the upper half is skipped here
  always_comb begin
    if (bist_active) begin
      memory_enable = bist_enable & ~bist_address[7];
      memory_write = bist_write;
      memory_address = bist_address[6:0];
      memory_write_data = {64{bist_value}};
    end else begin
      memory_enable = enable;
      memory_write = write;
      memory_address = address;
      memory_write_data = write_data;
    end
  end

  fakeram7_128x64 u_mem (
    .clk    (clk),
    .ce_in  (memory_enable),
    .we_in  (memory_write),
    .addr_in(memory_address),
    .wd_in  (memory_write_data),
    .rd_out (read_data)
  );

  assign bist_mismatch = read_data != {64{bist_expect}};

endmodule
