// March C- engine for a group of 256x64 macros tested in parallel.
module mbist #(
  parameter int MACROS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  abort,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  sel,
  output logic                  ce,
  output logic                  we,
  output logic [7:0]            addr,
  output logic [63:0]           wdata,
  input  logic [64*MACROS-1:0]  rdata
);

  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up.
  logic       running;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       read_op;
  logic       value;
  logic       last_op;
  logic       last_address;
  logic       down;

  assign down         = (element == 3'd3) | (element == 3'd4);
  assign read_op      = (element == 3'd5) | ((element != 3'd0) & ~second_op);

  always_comb begin
    case (element)
      3'd1, 3'd3: value = second_op;
      3'd2, 3'd4: value = ~second_op;
      default:    value = 1'b0;
    endcase
  end

  assign last_op      = (element == 3'd0) | (element == 3'd5) | second_op;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start & ~busy) begin
      running   <= 1'b1;
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
    end else if (running) begin
      second_op <= ~last_op;
      if (last_op) begin
        if (last_address) begin
          running <= element != 3'd5;
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  assign sel   = running;
  assign ce    = running;
  assign we    = running & ~read_op;
  assign addr  = address;
  assign wdata = {64{value}};

  // COMPARE
  // Read data is registered after the XOR with the expected word, before it is reduced.
  logic                 check_1;
  logic                 check_2;
  logic                 expect_1;
  logic                 finish_1;
  logic                 finish_2;
  logic [64*MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    mismatch <= rdata ^ {(64 * MACROS){expect_1}};
    expect_1 <= value;
    if (!rst_n | abort | (start & ~busy)) begin
      check_1  <= 1'b0;
      check_2  <= 1'b0;
      finish_1 <= 1'b0;
      finish_2 <= 1'b0;
    end else begin
      check_1  <= running & read_op;
      check_2  <= check_1;
      finish_1 <= running & last_op & last_address & (element == 3'd5);
      finish_2 <= finish_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (abort) begin
      done <= 1'b0;
    end else if (start & ~busy) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (finish_2) begin
        done <= 1'b1;
      end
      if (check_2 & (|mismatch)) begin
        fail <= 1'b1;
      end
    end
  end

  assign busy = running | finish_1 | finish_2;

endmodule
