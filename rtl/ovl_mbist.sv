module ovl_mbist
  import ovl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              active,
  output logic              enable,
  output logic              write,
  output logic [7:0]        address,
  output logic              value,
  output logic              expect_value,
  input  logic [MACROS-1:0] mismatch,
  output logic              ready,
  output logic              done,
  output logic [MACROS-1:0] fail
);

  typedef enum logic [1:0] {
    CLEARING,
    IDLE,
    MARCHING,
    CHECKING
  } state_t;

  // the endpoint ways hold 128 rows
  localparam logic [MACROS-1:0] SHORT_MACROS = MACROS'(3) << (2 + MAC_WAYS);

  state_t     state;
  logic [2:0] element;
  logic       write_phase;
  logic       descending;
  logic       last_address;
  logic       read_now;
  logic       read_value;
  logic       write_value;
  logic       check;
  logic       checked_upper;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign read_now = state == MARCHING && element != 3'd0 && !write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEARING;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      ready <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      state <= MARCHING;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      ready <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        CLEARING: begin
          address <= address + 8'd1;
          if (last_address) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        MARCHING: begin
          if (element != 3'd0 && element != 3'd5 && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= CHECKING;
            end else begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
            end
          end
        end
        CHECKING: begin
          state <= IDLE;
          ready <= 1'b1;
          done <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // macro controls
  assign active = state != IDLE;
  assign enable = state == CLEARING || state == MARCHING;
  assign write = state == CLEARING || (state == MARCHING && !read_now);
  assign value = state == MARCHING && (element == 3'd0 ? 1'b0 : write_value);

  // read data is compared one cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= read_value;
    checked_upper <= address[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else if (check) begin
      fail <= fail | (mismatch & ~(SHORT_MACROS & {MACROS{checked_upper}}));
    end
  end

endmodule
