module ovl_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             clamp_n,
  output logic [WIDTH-1:0] clamped
);

  assign clamped = data & {WIDTH{clamp_n}};

endmodule
