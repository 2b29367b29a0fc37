module ovl_sram_256x128 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [127:0]write_data,
  output logic [127:0]read_data,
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
  logic [7:0]  memory_address;
  logic [127:0]memory_write_data;

  // test access ahead of the functional port
  always_comb begin
    if (bist_active) begin
      memory_enable = bist_enable;
      memory_write = bist_write;
      memory_address = bist_address;
      memory_write_data = {128{bist_value}};
    end else begin
      memory_enable = enable;
      memory_write = write;
      memory_address = address;
      memory_write_data = write_data;
    end
  end

  fakeram_256x128 u_mem (
    .clk    (clk),
    .ce_in  (memory_enable),
    .we_in  (memory_write),
    .addr_in(memory_address),
    .wd_in  (memory_write_data),
    .rd_out (read_data)
  );

  assign bist_mismatch = read_data != {128{bist_expect}};

endmodule
