`timescale 1ns/1ps

module ovl_tb;

  import ovl_pkg::*;
  import ovl_bench_pkg::*;

  ovl_tb_if bus ();
  ovl_bench bench;
  // outputs reach the bench only through samples, never as continuous drivers of the interface
  logic desc_valid [PIPES];
  logic [255:0] desc_data [PIPES];
  wire res_valid [PIPES];
  wire [63:0] res_data [PIPES];
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hready;
  wire ahb_hresp;
  wire ahb_irq;
  wire vdd_sw_req;
  wire [4:0] scan_out;
  real period_ns;
  int period_ps;
  real core_high_ns;
  real core_low_ns;

  // the bus ready comes from another slave while that slave has the data phase
  assign ahb_hready = (bus.other_slave === 1'b1) ? bus.other_hready : ahb_hreadyout;

  ovl_top dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .hclk(bus.hclk),
    .hresetn(bus.hresetn),
    .desc_p0_valid(desc_valid[0]),
    .desc_p0_data(desc_data[0]),
    .res_p0_valid(res_valid[0]),
    .res_p0_data(res_data[0]),
    .desc_p1_valid(desc_valid[1]),
    .desc_p1_data(desc_data[1]),
    .res_p1_valid(res_valid[1]),
    .res_p1_data(res_data[1]),
    .desc_p2_valid(desc_valid[2]),
    .desc_p2_data(desc_data[2]),
    .res_p2_valid(res_valid[2]),
    .res_p2_data(res_data[2]),
    .desc_p3_valid(desc_valid[3]),
    .desc_p3_data(desc_data[3]),
    .res_p3_valid(res_valid[3]),
    .res_p3_data(res_data[3]),
    .desc_p4_valid(desc_valid[4]),
    .desc_p4_data(desc_data[4]),
    .res_p4_valid(res_valid[4]),
    .res_p4_data(res_data[4]),
    .desc_p5_valid(desc_valid[5]),
    .desc_p5_data(desc_data[5]),
    .res_p5_valid(res_valid[5]),
    .res_p5_data(res_data[5]),
    .desc_p6_valid(desc_valid[6]),
    .desc_p6_data(desc_data[6]),
    .res_p6_valid(res_valid[6]),
    .res_p6_data(res_data[6]),
    .desc_p7_valid(desc_valid[7]),
    .desc_p7_data(desc_data[7]),
    .res_p7_valid(res_valid[7]),
    .res_p7_data(res_data[7]),
    .ahb_hsel(bus.ahb_hsel),
    .ahb_haddr(bus.ahb_haddr),
    .ahb_htrans(bus.ahb_htrans),
    .ahb_hwrite(bus.ahb_hwrite),
    .ahb_hsize(bus.ahb_hsize),
    .ahb_hburst(bus.ahb_hburst),
    .ahb_hprot(bus.ahb_hprot),
    .ahb_hwdata(bus.ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .vdd_sw_req(vdd_sw_req),
    .vdd_sw_good(bus.vdd_sw_good),
    .scan_en(bus.scan_en),
    .test_mode(bus.test_mode),
    .scan_in(bus.scan_in),
    .scan_out(scan_out)
  );

  // core_clk exact to 1 ps: high for the lower half
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    bus.core_clk = 0;
    #0.5;
    forever begin
      bus.core_clk = 1;
      #(core_high_ns);
      bus.core_clk = 0;
      #(core_low_ns);
    end
  end

  initial begin
    bus.hclk = 0;
    #0.37;
    forever begin
      bus.hclk = 1;
      #1.0;
      bus.hclk = 0;
      #1.0;
    end
  end

  initial begin
    bus.cycle = 0;
  end

  always @(posedge bus.core_clk)
    bus.cycle <= bus.cycle + 1;

  // regulator: good rises some time after the request and falls slowly after it drops
  initial begin
    bit previous_req;
    real high_ns;
    real low_ns;
    bus.vdd_sw_good = 0;
    previous_req = 0;
    high_ns = 0;
    low_ns = 0;
    wait (bench != null);
    #0.61;
    forever begin
      #1.0;
      if (vdd_sw_req === 1'b1 && !previous_req) begin
        if (bus.vdd_sw_good === 1'b1)
          bench.fail("vdd_sw_req raised while vdd_sw_good is still high");
        high_ns = 0;
      end
      if (vdd_sw_req !== 1'b1 && previous_req)
        low_ns = 0;
      previous_req = (vdd_sw_req === 1'b1);
      if (previous_req)
        high_ns += 1.0;
      else
        low_ns += 1.0;
      // the bench drives good itself on exact core_clk cycles while regulator_manual is set
      if (!bench.regulator_manual) begin
        if (bench.regulator_fault)
          bus.vdd_sw_good = 0;
        else if (previous_req && high_ns >= bench.regulator_rise_ns)
          bus.vdd_sw_good = 1;
        else if (!previous_req && low_ns >= bench.regulator_fall_ns)
          bus.vdd_sw_good = 0;
      end
    end
  end

  always @(negedge bus.core_clk)
    if (bench != null) begin
      for (int p = 0; p < PIPES; p++) begin
        bench.res_valid_sample[p] = res_valid[p];
        bench.res_data_sample[p] = res_data[p];
      end
      bench.vdd_sw_req_sample = vdd_sw_req;
      bench.scan_out_sample = scan_out;
      bench.core_negedge();
      for (int p = 0; p < PIPES; p++) begin
        desc_valid[p] = bench.desc_valid_drive[p];
        desc_data[p] = bench.desc_data_drive[p];
      end
    end

  // ahb outputs sampled shortly before the rising edge
  initial
    forever begin
      @(negedge bus.hclk);
      #0.7;
      bus.ahb_hrdata = ahb_hrdata;
      bus.ahb_hreadyout = ahb_hreadyout;
      bus.ahb_hresp = ahb_hresp;
      bus.ahb_irq = ahb_irq;
    end

  always @(negedge bus.hclk)
    if (bench != null)
      bench.hclk_negedge();

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
