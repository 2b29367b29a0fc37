`timescale 1ns/1ps

// Shift test of the final netlist: a random stream enters every chain at once with scan_en and
// test_mode high. Flops start unknown, so a chain's output turns known exactly when the first bit
// has passed every flop; that cycle is the chain's length. SDFH has only QN, so each flop inverts
// and the stream comes out complemented when the length is odd.
module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam int CHECKED_BITS = 512;
  localparam real PERIOD_NS = 10.0;

  logic clock = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // every other input low, the rail's good signal high, both clocks from the tester
`define PIPE_PORTS(n) \
  logic desc_p``n``_valid = 0; \
  logic [255:0] desc_p``n``_data = '0; \
  wire res_p``n``_valid; \
  wire [63:0] res_p``n``_data;
  `PIPE_PORTS(0)
  `PIPE_PORTS(1)
  `PIPE_PORTS(2)
  `PIPE_PORTS(3)
  `PIPE_PORTS(4)
  `PIPE_PORTS(5)
  `PIPE_PORTS(6)
  `PIPE_PORTS(7)
  wire core_clk = clock;
  wire hclk = clock;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic ahb_hsel = 0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire vdd_sw_req;
  logic vdd_sw_good = 1;

  ovl_top dut (.*);
`else
  wire core_clk = clock;
  logic pipe_rst_n = 0;
  logic desc_valid = 0;
  logic [255:0] desc_data = '0;
  logic bc_valid = 0;
  logic [142:0] bc_data = '0;
  logic mbist_start = 0;
  wire res_valid;
  wire [63:0] res_data;
  wire bc_credit;
  wire lrn_valid;
  wire [88:0] lrn_data;
  wire rb_valid;
  wire [127:0] rb_data;
  wire mbist_done;
  wire [11:0] mbist_fail;
  wire pipe_ready;

  ovl_pipe dut (.*);
`endif

  always #(PERIOD_NS / 2) clock = ~clock;

  int flops;
  int spare_flops;
  int max_cycles;
  int seed = 1;
  bit stream [CHAINS][$];
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit done [CHAINS];

  initial begin
    int cycle = 0;
    int total = 0;
    int failures = 0;
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "SCAN FAIL: no +flops=N given");
    if (!$value$plusargs("spare_flops=%d", spare_flops))
      $fatal(1, "SCAN FAIL: no +spare_flops=N given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_cycles = flops + CHECKED_BITS + 16;
    // the first rising edge comes before the first falling one and takes the initial low input
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      stream[c].push_back(0);
    end

    // shift: sample the outputs at each falling edge, then present the bit for the next rising edge
    while (cycle < max_cycles && !(done.and())) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        logic out = scan_out[c];
        if (done[c])
          continue;
        if (length[c] < 0 && !$isunknown(out))
          length[c] = cycle + 1;
        if (length[c] >= 0) begin
          bit expected = stream[c][cycle + 1 - length[c]] ^ length[c][0];
          if (out !== expected) begin
            errors[c]++;
            if (errors[c] <= 5)
              $display("chain %0d: cycle %0d out %b, expected %b", c, cycle, out, expected);
          end
          checked[c]++;
          done[c] = checked[c] >= CHECKED_BITS;
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        bit value = $urandom_range(1);
        stream[c].push_back(value);
        scan_in[c] = value;
      end
      cycle++;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("FIGURE scan_chain_%0d_length %0d", c, length[c]);
      if (length[c] < 0) begin
        $display("chain %0d: output still unknown after %0d cycles", c, cycle);
        failures++;
      end else begin
        total += length[c];
        if (errors[c] != 0 || checked[c] < CHECKED_BITS) begin
          $display("chain %0d: %0d of %0d bits wrong", c, errors[c], checked[c]);
          failures++;
        end
      end
    end
    $display("FIGURE scan_flops_chained %0d", total);
    $display("FIGURE scan_flops %0d", flops);
    $display("FIGURE scan_spare_flops %0d", spare_flops);
    if (failures == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
