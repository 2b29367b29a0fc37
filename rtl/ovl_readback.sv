module ovl_readback
  import ovl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PIPES-1:0]             pipe_rb_valid,
  input  logic [PIPES-1:0][ROW_W-1:0]  pipe_rb_data,

  // reads on the broadcast bus
  input  logic                         read_sent,
  input  logic [2:0]                   read_pipe,
  input  logic [PIPES-1:0]             pipe_lost,
  output logic                         read_room,
  output logic [PIPES-1:0]             outstanding_pipes,

  // consumer
  output logic                         row_valid,
  output logic [ROW_W-1:0]             row_data,
  input  logic                         row_pop,
  input  logic                         abort
);

  localparam int PAIRS = PIPES / 2;
  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam logic [3:0] GUARD_CYCLES = 4'd10;

  logic                 node_valid [PAIRS];
  logic [ROW_W-1:0]     node_data [PAIRS];
  logic [PIPES-1:0][ROW_W-1:0] offer_data;

  logic [2:0]           outstanding;
  logic [2:0]           discard;
  logic [2:0]           current_pipe;
  logic [3:0]           guard;
  logic                 arrival;
  logic                 keep;
  logic                 wipe;

  logic [ROW_W-1:0]     buffer [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [2:0]           count;

  // spine chain, east to west, ORed because only one pipe is read at a time
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      offer_data[pipe] = pipe_rb_valid[pipe] ? pipe_rb_data[pipe] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        node_valid[pair] <= 1'b0;
      end
    end else begin
      node_valid[PAIRS-1] <= pipe_rb_valid[PAIRS-1] || pipe_rb_valid[PIPES-1];
      for (int pair = 0; pair < PAIRS-1; pair++) begin
        node_valid[pair] <= node_valid[pair+1] || pipe_rb_valid[pair] || pipe_rb_valid[pair+PAIRS];
      end
    end
  end

  always_ff @(posedge clk) begin
    node_data[PAIRS-1] <= offer_data[PAIRS-1] | offer_data[PIPES-1];
    for (int pair = 0; pair < PAIRS-1; pair++) begin
      node_data[pair] <= node_data[pair+1] | offer_data[pair] | offer_data[pair+PAIRS];
    end
  end

  // outstanding reads
  // rows that arrive after an abort are dropped, and a pipe that lost its queue answers nothing
  assign arrival = node_valid[0] && outstanding != 3'd0;
  assign keep = arrival && discard == 3'd0 && !abort;
  assign wipe = outstanding != 3'd0 && pipe_lost[current_pipe];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      discard <= 3'd0;
      current_pipe <= 3'd0;
      guard <= 4'd0;
    end else begin
      if (wipe) begin
        outstanding <= 3'd0;
        discard <= 3'd0;
        guard <= GUARD_CYCLES;
      end else begin
        outstanding <= outstanding + {2'd0, read_sent} - {2'd0, arrival};
        if (abort) begin
          discard <= outstanding - {2'd0, arrival};
        end else if (arrival && discard != 3'd0) begin
          discard <= discard - 3'd1;
        end
        if (guard != 4'd0) begin
          guard <= guard - 4'd1;
        end
      end
      if (read_sent) begin
        current_pipe <= read_pipe;
      end
    end
  end

  always_comb begin
    outstanding_pipes = '0;
    if (outstanding != 3'd0) begin
      outstanding_pipes[current_pipe] = 1'b1;
    end
  end

  assign read_room = guard == 4'd0 && discard == 3'd0 && ({1'b0, outstanding} + {1'b0, count}) < 4'(DEPTH);

  // row buffer
  always_ff @(posedge clk) begin
    if (keep) begin
      buffer[write_pointer] <= node_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 3'd0;
    end else if (abort) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 3'd0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(row_pop);
      write_pointer <= write_pointer + POINTER_W'(keep);
      count <= count + {2'd0, keep} - {2'd0, row_pop};
    end
  end

  assign row_valid = count != 3'd0;
  assign row_data = buffer[read_pointer];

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

  read_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) ({1'b0, outstanding} + {1'b0, count}) <= 4'(DEPTH));
  one_pipe_read: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (read_sent && outstanding != 3'd0) -> read_pipe == current_pipe);
  pop_needs_row: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) row_pop -> row_valid);

endmodule
