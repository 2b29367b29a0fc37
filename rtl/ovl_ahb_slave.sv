module ovl_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        req,
  output logic        req_flush,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_up,

  input  logic        irq_core,
  output logic        irq
);

  typedef enum logic [2:0] {
    LINK_SETTLE,
    LINK_FLUSH,
    LINK_CLEAR,
    LINK_IDLE,
    LINK_BUSY,
    LINK_RELEASE
  } link_state_t;

  // after a reset the acknowledge must read low this many cycles in a row
  localparam int QUIET_CYCLES = 4;

  logic              ack_sync;
  logic              core_up_sync;
  logic              irq_sync;
  link_state_t       link_state;
  logic [2:0]        quiet_count;
  logic              quiet;
  logic              pending;
  logic              error_tail;
  logic [1:0]        address_history;
  logic              bus_reset;
  logic [9:0]        addr;
  logic              write;
  logic              address_phase;
  logic              transfer_bad;
  logic              link_done;
  logic [31:0]       wdata;
  logic [1:0]        data_age;

  // crossings from core_clk
  ovl_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  ovl_sync #(.WIDTH(1)) u_core_up_sync (
    .clk (hclk),
    .d   (core_up),
    .q   (core_up_sync)
  );

  ovl_sync #(.WIDTH(1)) u_irq_sync (
    .clk (hclk),
    .d   (irq_core),
    .q   (irq_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // address phase checks
  assign address_phase = hsel & hready & htrans[1];
  assign transfer_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | !core_up_sync;

  // bus side
  // The bus leaves reset up to three cycles before the synchronizer does. A transfer taken
  // in that window is carried on through the rest of the reset, so the bus side is cleared
  // only when no address phase was seen in the last two cycles.
  always_ff @(posedge hclk) begin
    address_history <= {address_history[0], address_phase};
  end

  assign bus_reset = !hrst_n & !address_phase & (address_history == 2'b00);

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      pending <= 1'b0;
      error_tail <= 1'b0;
      hrdata <= '0;
    end else if (!hrst_n && address_phase) begin
      // the master may leave reset before the synchronized reset ends, so its access replaces the held one
      hreadyout <= 1'b0;
      hresp <= transfer_bad;
      error_tail <= transfer_bad;
      pending <= !transfer_bad;
    end else begin
      if (error_tail) begin
        hreadyout <= 1'b1;
        error_tail <= 1'b0;
      end else if (pending) begin
        if (!core_up_sync) begin
          pending <= 1'b0;
          hresp <= 1'b1;
          error_tail <= 1'b1;
        end else if (link_done) begin
          pending <= 1'b0;
          if (ack_error) begin
            hresp <= 1'b1;
            error_tail <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
            hrdata <= ack_rdata;
          end
        end
      end else if (hready) begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        if (address_phase) begin
          hreadyout <= 1'b0;
          if (transfer_bad) begin
            hresp <= 1'b1;
            error_tail <= 1'b1;
          end else begin
            pending <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase && ((!pending && !error_tail) || !hrst_n)) begin
      addr <= haddr[11:2];
      write <= hwrite;
    end
  end

  // A write's data is held from its first data cycle and its request waits three edges more, so
  // that a write cut by hresetn in its data phase never leaves with undefined data.
  always_ff @(posedge hclk) begin
    if (pending && data_age == 2'd0) begin
      wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n || !pending) begin
      data_age <= '0;
    end else if (data_age != 2'd3) begin
      data_age <= data_age + 2'd1;
    end
  end

  // acknowledge quiet time
  always_ff @(posedge hclk) begin
    if (!hrst_n || ack_sync) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign quiet = (quiet_count == 3'(QUIET_CYCLES));

  // request and acknowledge handshake
  assign link_done = (link_state == LINK_BUSY) & ack_sync & core_up_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      link_state <= LINK_SETTLE;
      req <= 1'b0;
    end else if (!core_up_sync) begin
      link_state <= LINK_SETTLE;
      req <= 1'b0;
    end else begin
      case (link_state)
        LINK_SETTLE: begin
          if (quiet) begin
            req <= 1'b1;
            link_state <= LINK_FLUSH;
          end
        end
        LINK_FLUSH: begin
          if (ack_sync) begin
            req <= 1'b0;
            link_state <= LINK_CLEAR;
          end
        end
        LINK_CLEAR: begin
          if (quiet) begin
            link_state <= LINK_IDLE;
          end
        end
        LINK_IDLE: begin
          if (pending && !error_tail && !ack_sync && (data_age == 2'd3 || !write)) begin
            req <= 1'b1;
            link_state <= LINK_BUSY;
          end
        end
        LINK_BUSY: begin
          if (ack_sync) begin
            req <= 1'b0;
            link_state <= LINK_RELEASE;
          end
        end
        LINK_RELEASE: begin
          if (!ack_sync) begin
            link_state <= LINK_IDLE;
          end
        end
        default: begin
          req <= 1'b0;
          link_state <= LINK_SETTLE;
        end
      endcase
    end
  end

  // request payload, stable while req is high
  always_ff @(posedge hclk) begin
    if (link_state == LINK_SETTLE && quiet && core_up_sync) begin
      req_flush <= 1'b1;
    end else if (link_state == LINK_IDLE && pending && !ack_sync && core_up_sync && (data_age == 2'd3 || !write)) begin
      req_flush <= 1'b0;
      req_addr <= addr;
      req_write <= write;
      req_wdata <= wdata;
    end
  end

  // checks start once reset has been seen, because registers may start at any value
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reset_seen <= 1'b1;
    end
  end

  error_two_cycles: assert property (@(posedge hclk) disable iff (!reset_seen || hrst_n !== 1'b1)
    ($past(hrst_n) === 1'b1 && $past(hresp && !hreadyout)) -> (hresp && hreadyout));
  payload_stable: assert property (@(posedge hclk) disable iff (!reset_seen || hrst_n !== 1'b1)
    ($past(hrst_n) === 1'b1 && $past(req) && req) -> (req_flush === $past(req_flush) && req_addr === $past(req_addr)
      && req_write === $past(req_write) && req_wdata === $past(req_wdata)));

endmodule
