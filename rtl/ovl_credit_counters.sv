module ovl_credit_counters
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PIPES-1:0] pipe_credit,
  input  logic [PIPES-1:0] pipe_in_reset,
  input  logic [PIPES-1:0] sent,
  input  logic [PIPES-1:0] mask,
  input  logic             snapshot,
  output logic [PIPES-1:0] available,
  output logic [PIPES-1:0] full,
  output logic             final_retired
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic [PIPES-1:0] credit;
  logic [2:0]       count [PIPES];
  logic [2:0]       count_next [PIPES];
  logic [2:0]       drain [PIPES];
  logic [PIPES-1:0] drained;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pipe_credit;
    end
  end

  // counters, held full while the pipe is in reset
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      count_next[pipe] = count[pipe] - {2'd0, sent[pipe]} + {2'd0, credit[pipe]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        count[pipe] <= CREDITS;
      end
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (pipe_in_reset[pipe]) begin
          count[pipe] <= CREDITS;
        end else begin
          count[pipe] <= count_next[pipe];
        end
      end
    end
  end

  // messages still ahead of the final write of an insert
  // a pipe that leaves the mask stops counting at once, so a later return does not hold the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        drain[pipe] <= 3'd0;
      end
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (pipe_in_reset[pipe] || !mask[pipe]) begin
          drain[pipe] <= 3'd0;
        end else if (snapshot) begin
          drain[pipe] <= CREDITS - count_next[pipe];
        end else if (credit[pipe] && drain[pipe] != 3'd0) begin
          drain[pipe] <= drain[pipe] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      available[pipe] = count[pipe] != 3'd0;
      full[pipe] = count[pipe] == CREDITS;
      drained[pipe] = drain[pipe] == 3'd0;
    end
  end

  assign final_retired = (drained | ~mask) == '1;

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

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : checks
    logic [2:0] level;

    // a plain signal, because the elaboration for synthesis reads no array in an assertion
    assign level = count[pipe];

    credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) level <= CREDITS);
    send_with_credit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) sent[pipe] -> available[pipe]);
    no_spare_credit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (credit[pipe] && !pipe_in_reset[pipe]) -> (level < CREDITS || sent[pipe]));
  end

endmodule
