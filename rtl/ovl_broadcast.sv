module ovl_broadcast
  import ovl_pkg::*;
#(
  parameter int SOURCES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SOURCES-1:0]           request_valid,
  input  logic [SOURCES-1:0][BC_W-1:0] request_message,
  input  logic [SOURCES-1:0][PIPES-1:0] request_target,
  output logic [SOURCES-1:0]           request_taken,
  input  logic [PIPES-1:0]             mask,
  input  logic [PIPES-1:0]             available,
  output logic [PIPES-1:0]             sent,
  output logic [PIPES-1:0]             pipe_bc_valid,
  output logic [PIPES-1:0][BC_W-1:0]   pipe_bc_data
);

  localparam int PAIRS = PIPES / 2;
  localparam int SOURCE_W = $clog2(SOURCES);

  logic [SOURCES-1:0][PIPES-1:0] effective;
  logic [SOURCES-1:0]            ready;
  logic [SOURCE_W-1:0]           last_source;
  logic [SOURCE_W-1:0]           winner;
  logic                          winner_any;
  logic [BC_W-1:0]               winner_message;
  logic [PIPES-1:0]              stage_valid [PAIRS];
  logic [BC_W-1:0]               stage_data [PAIRS];

  // a message waits until every pipe it goes to has a credit
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      effective[source] = request_target[source] & mask;
      ready[source] = request_valid[source] && ((effective[source] & ~available) == '0);
    end
  end

  // round-robin among the sources
  always_comb begin
    logic [2*SOURCES-1:0] rotated;
    winner = last_source;
    winner_any = 1'b0;
    rotated = {ready, ready} >> (int'(last_source) + 1);
    for (int step = 0; step < SOURCES; step++) begin
      int source;
      source = int'(last_source) + 1 + step;
      if (source >= SOURCES) begin
        source = source - SOURCES;
      end
      if (!winner_any && rotated[step]) begin
        winner_any = 1'b1;
        winner = SOURCE_W'(source);
      end
    end
  end

  always_comb begin
    request_taken = '0;
    sent = '0;
    winner_message = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (winner_any && winner == SOURCE_W'(source)) begin
        request_taken[source] = 1'b1;
        sent = effective[source];
        winner_message = request_message[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= '0;
    end else if (winner_any) begin
      last_source <= winner;
    end
  end

  // trunk, one register before each pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        stage_valid[pair] <= '0;
      end
    end else begin
      stage_valid[0] <= sent;
      for (int pair = 1; pair < PAIRS; pair++) begin
        stage_valid[pair] <= stage_valid[pair-1];
      end
    end
  end

  // later stages copy without an enable, since the first one holds between messages
  always_ff @(posedge clk) begin
    if (sent != '0) begin
      stage_data[0] <= winner_message;
    end
    for (int pair = 1; pair < PAIRS; pair++) begin
      stage_data[pair] <= stage_data[pair-1];
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_bc_valid[pipe] = stage_valid[pipe % PAIRS][pipe];
      pipe_bc_data[pipe] = stage_data[pipe % PAIRS];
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

  sent_in_mask: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (sent & ~mask) == '0);

endmodule
