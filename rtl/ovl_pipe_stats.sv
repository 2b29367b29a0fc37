module ovl_pipe_stats
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [STATS-1:0] increment,
  input  logic [7:0]       index,
  output logic [31:0]      value
);

  logic [STATS-1:0][31:0] counter;
  logic [STATS-1:0]       counter_clock;

  for (genvar stat = 0; stat < STATS; stat++) begin : g_counter
    ovl_clock_gate u_gate (
      .clk        (clk),
      .enable     (increment[stat] || !rst_n),
      .test_enable(test_enable),
      .gclk       (counter_clock[stat])
    );

    logic [31:0] total;

    always_ff @(posedge counter_clock[stat]) begin
      if (!rst_n) begin
        total <= '0;
      end else begin
        total <= total + 32'd1;
      end
    end

    assign counter[stat] = total;
  end

  // read-back of table 15
  always_comb begin
    value = '0;
    for (int stat = 0; stat < STATS; stat++) begin
      if (index == 8'(stat)) begin
        value = counter[stat];
      end
    end
  end

endmodule
