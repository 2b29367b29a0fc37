module ovl_learn_merge
  import ovl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PIPES-1:0]            head_valid,
  input  logic [PIPES-1:0][LRN_W-1:0] head_data,
  input  logic                        request_taken,
  output logic [PIPES-1:0]            pop,
  output logic                        request_valid,
  output logic [LRN_W-1:0]            request_data
);

  localparam int PAIRS = PIPES / 2;

  logic [PIPES-1:0] in_flight;
  logic [PIPES-1:0] finished;
  logic [PIPES-1:0] candidates;
  logic [PIPES-1:0] grant;
  logic [2:0]       grant_pipe;
  logic             grant_any;
  logic [2:0]       last_pipe;
  logic [PIPES-1:0] grant_delay [PAIRS];
  logic [2:0]       pipe_delay [PAIRS+1];
  logic             node_valid [PAIRS];
  logic [LRN_W-1:0] node_data [PAIRS];
  logic [PIPES-1:0] offer_valid;
  logic [PIPES-1:0][LRN_W-1:0] offer_data;
  logic [2:0]       request_pipe;

  // round-robin grant
  assign candidates = head_valid & ~in_flight;

  always_comb begin
    grant = '0;
    grant_pipe = last_pipe;
    grant_any = 1'b0;
    for (int step = 1; step <= PIPES; step++) begin
      logic [2:0] pipe;
      pipe = last_pipe + 3'(step);
      if (!grant_any && candidates[pipe]) begin
        grant_any = 1'b1;
        grant[pipe] = 1'b1;
        grant_pipe = pipe;
      end
    end
  end

  // a queue stays out of the arbitration until its head is decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      last_pipe <= 3'd0;
    end else begin
      in_flight <= (in_flight | grant) & ~finished;
      if (grant_any) begin
        last_pipe <= grant_pipe;
      end
    end
  end

  // grants reach each pair as its slot in the chain passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PAIRS; stage++) begin
        grant_delay[stage] <= '0;
      end
    end else begin
      grant_delay[0] <= grant;
      for (int stage = 1; stage < PAIRS; stage++) begin
        grant_delay[stage] <= grant_delay[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_delay[0] <= grant_pipe;
    for (int stage = 1; stage <= PAIRS; stage++) begin
      pipe_delay[stage] <= pipe_delay[stage-1];
    end
  end

  // spine chain, east to west
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      offer_valid[pipe] = grant_delay[PAIRS-1-(pipe % PAIRS)][pipe] && head_valid[pipe];
      offer_data[pipe] = offer_valid[pipe] ? head_data[pipe] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        node_valid[pair] <= 1'b0;
      end
    end else begin
      node_valid[PAIRS-1] <= offer_valid[PAIRS-1] || offer_valid[PIPES-1];
      for (int pair = 0; pair < PAIRS-1; pair++) begin
        node_valid[pair] <= node_valid[pair+1] || offer_valid[pair] || offer_valid[pair+PAIRS];
      end
    end
  end

  always_ff @(posedge clk) begin
    node_data[PAIRS-1] <= offer_data[PAIRS-1] | offer_data[PIPES-1];
    for (int pair = 0; pair < PAIRS-1; pair++) begin
      node_data[pair] <= node_data[pair+1] | offer_data[pair] | offer_data[pair+PAIRS];
    end
  end

  assign request_valid = node_valid[0];
  assign request_pipe = pipe_delay[PAIRS];
  assign request_data = node_data[0];

  // decision back to the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= '0;
      finished <= '0;
    end else begin
      pop <= '0;
      finished <= '0;
      if (request_valid) begin
        finished[request_pipe] <= 1'b1;
        pop[request_pipe] <= request_taken;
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

  grant_once: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $countones(grant) <= 1);

endmodule
