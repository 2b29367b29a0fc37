`timescale 1ns/1ps

interface ovl_tb_if;

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  longint cycle;

  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic other_slave;
  logic other_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  logic vdd_sw_good;
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;

endinterface
