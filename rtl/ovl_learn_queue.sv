module ovl_learn_queue
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             learn_enable,
  input  logic             lrn_valid,
  input  logic [LRN_W-1:0] lrn_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [LRN_W-1:0] head_data,
  output logic             drop
);

  logic [LRN_W-1:0] entry [2];
  logic [1:0]       count;
  logic             read_pointer;
  logic             write_pointer;
  logic             full;
  logic             room;
  logic             offered;
  logic             push;

  // the port writes straight into the free entry, enabled by registered state only
  assign full = count[1];
  assign room = !full || pop;
  assign offered = lrn_valid && learn_enable;
  assign push = offered && room;

  always_ff @(posedge clk) begin
    if (room) begin
      entry[write_pointer] <= lrn_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      drop <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      drop <= offered && !push;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer];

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

  pop_needs_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pop -> head_valid);

endmodule
