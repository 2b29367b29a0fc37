module ovl_engine_schedule (
  input  logic clk,
  input  logic rst_n,
  input  logic command_want,
  input  logic sweep_want,
  input  logic insert_want,
  input  logic command_finish,
  input  logic sweep_finish,
  input  logic insert_finish,
  output logic command_start,
  output logic sweep_start,
  output logic insert_start,
  output logic command_owner,
  output logic sweep_owner,
  output logic insert_owner
);

  logic idle;

  // commands first, then the restore sweep, then inserts
  assign idle = !command_owner && !sweep_owner && !insert_owner;
  assign command_start = idle && command_want;
  assign sweep_start = idle && !command_want && sweep_want;
  assign insert_start = idle && !command_want && !sweep_want && insert_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_owner <= 1'b0;
      sweep_owner <= 1'b0;
      insert_owner <= 1'b0;
    end else begin
      command_owner <= command_start || (command_owner && !command_finish);
      sweep_owner <= sweep_start || (sweep_owner && !sweep_finish);
      insert_owner <= insert_start || (insert_owner && !insert_finish);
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

  single_owner: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $countones({command_owner, sweep_owner, insert_owner}) <= 1);

endmodule
