// Report stream transmitter: readback packets first at a packet boundary, then the report queue.
module rpt_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_req,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_value,
  output logic        rb_pending,

  input  logic        queue_valid,
  input  logic [63:0] queue_word,
  output logic        queue_pop,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data
);

  logic        rb_second;
  logic [7:0]  rb_addr_held;
  logic [31:0] rb_value_held;
  logic        load;
  logic        send_rb_first;
  logic        send_rb_second;
  logic        send_queue;

  assign load           = !rpt_valid || rpt_ready;
  assign send_rb_second = load && rb_second;
  assign send_rb_first  = load && !rb_second && rb_pending;
  assign send_queue     = load && !rb_second && !rb_pending && queue_valid;
  assign queue_pop      = send_queue;

  // READBACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_second  <= 1'b0;
    end else begin
      if (rb_req)
        rb_pending <= 1'b1;
      else if (send_rb_second)
        rb_pending <= 1'b0;
      if (send_rb_first)
        rb_second <= 1'b1;
      else if (send_rb_second)
        rb_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      rb_addr_held  <= rb_addr;
      rb_value_held <= rb_value;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rpt_valid <= 1'b0;
    else if (load)
      rpt_valid <= send_rb_first || send_rb_second || send_queue;
  end

  always_ff @(posedge clk) begin
    if (send_rb_first) begin
      rpt_data <= {4'h3, 52'd0, rb_addr_held};
      rpt_last <= 1'b0;
    end else if (send_rb_second) begin
      rpt_data <= {32'd0, rb_value_held};
      rpt_last <= 1'b1;
    end else if (send_queue) begin
      rpt_data <= queue_word;
      rpt_last <= 1'b1;
    end
  end

endmodule
