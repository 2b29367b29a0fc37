module ovl_mbist_access
  import ovl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // start request from the register block
  input  logic                         request,
  input  logic [PIPES-1:0]             request_pipes,
  output logic                         refused,

  input  logic [PIPES-1:0]             in_service,
  input  logic [PIPES-1:0]             pipe_powered,
  input  logic [PIPES-1:0]             pipe_in_reset,

  // pipes, after the clamps
  output logic [PIPES-1:0]             mbist_start,
  input  logic [PIPES-1:0]             mbist_done,
  input  logic [PIPES-1:0][MACROS-1:0] mbist_fail,

  // status
  output logic [PIPES-1:0]             finished,
  output logic [PIPES-1:0]             failed,
  output logic [PIPES-1:0]             running,
  output logic [PIPES-1:0][MACROS-1:0] fail_bits,
  output logic                         finish_event
);

  logic [PIPES-1:0]             done_reg;
  logic [PIPES-1:0][MACROS-1:0] fail_reg;
  logic [PIPES-1:0]             done_seen_low;
  logic [PIPES-1:0]             capture;
  logic [PIPES-1:0]             pipe_off;

  // refusal rules
  assign pipe_off = ~pipe_powered | pipe_in_reset;
  assign refused = ((request_pipes & in_service) != '0)
                 | (request_pipes[0] & (in_service != '0))
                 | ((request_pipes & pipe_off) != '0);

  // pipe outputs registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_reg <= '0;
    end else begin
      done_reg <= mbist_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_reg <= mbist_fail;
  end

  // done is taken only after it was seen low, because the previous run leaves it high
  assign capture = running & done_seen_low & done_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= '0;
      running <= '0;
      done_seen_low <= '0;
      finished <= '0;
      failed <= '0;
      finish_event <= 1'b0;
    end else begin
      mbist_start <= '0;
      finish_event <= capture != '0;
      for (int p = 0; p < PIPES; p++) begin
        if (request && !refused && request_pipes[p]) begin
          mbist_start[p] <= 1'b1;
          running[p] <= 1'b1;
          done_seen_low[p] <= 1'b0;
          finished[p] <= 1'b0;
          failed[p] <= 1'b0;
        end else if (pipe_in_reset[p]) begin
          running[p] <= 1'b0;
        end else if (capture[p]) begin
          running[p] <= 1'b0;
          finished[p] <= 1'b1;
          failed[p] <= fail_reg[p] != '0;
        end else if (running[p] && !done_reg[p] && !mbist_start[p]) begin
          done_seen_low[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_bits <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (capture[p]) begin
          fail_bits[p] <= fail_reg[p];
        end
      end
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

  refused_no_start: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(request && refused)) -> mbist_start == '0);

endmodule
