// Core-clock side of the memory BIST control: start and abort from the TAP, status back to it.
module bist_link (
  input  logic        clk,
  input  logic        rst_n,

  // TCK DOMAIN
  input  logic        tap_start,
  input  logic [4:0]  tap_mask,
  input  logic        tap_rst_n,      // trst_n through its own synchronizer into clk
  input  logic        tap_rst_data_n, // trst_n through two flops into clk, for assertion too
  output logic [10:0] status,

  // TOP ENGINE
  output logic        top_start,
  output logic        top_abort,
  input  logic        top_busy,
  input  logic        top_done,
  input  logic        top_fail,

  // HEAD ENGINES
  output logic [3:0]  head_start,
  output logic        head_abort,
  input  logic [3:0]  head_done,
  input  logic [3:0]  head_fail
);

  // SYNCHRONIZERS
  // The start level and its edge detector are cleared by trst_n alone, so they follow the
  // TAP through a core reset. A level still high from a stopped tck then gives no edge once
  // the core reset ends, and a start that crosses during the core reset is dropped.
  logic       start_sync;
  logic       start_seen;
  logic       start_request;
  logic [4:0] mask_sync;
  logic       tap_alive_seen;

  sync2 u_start_sync (
    .clk   (clk),
    .rst_n (tap_rst_n),
    .d     (tap_start),
    .q     (start_sync)
  );

  sync2_bus #(.WIDTH(5)) u_mask_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_mask),
    .q     (mask_sync)
  );

  // The mask changes on the tck edge that raises the start level, so it is sampled
  // one cycle after the start edge, when every bit has settled.
  always_ff @(posedge clk) begin
    if (!tap_rst_n)
      start_seen <= 1'b0;
    else
      start_seen <= start_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tap_rst_n)
      start_request <= 1'b0;
    else
      start_request <= start_sync && !start_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_alive_seen <= 1'b0;
    else
      tap_alive_seen <= tap_rst_data_n;
  end

  // START AND ABORT
  logic       abort;
  logic       any_busy;
  logic [3:0] head_busy;
  logic [3:0] head_armed;     // done has been seen low since the start

  assign abort    = tap_alive_seen && !tap_rst_data_n;
  assign any_busy = top_busy || head_busy != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_start  <= 1'b0;
      top_abort  <= 1'b0;
      head_start <= '0;
      head_abort <= 1'b0;
    end else begin
      top_start  <= start_request && !any_busy && mask_sync[4];
      head_start <= start_request && !any_busy ? mask_sync[3:0] : 4'd0;
      top_abort  <= abort;
      head_abort <= abort;
    end
  end

  // HEAD ENGINE STATE
  // A head's done bit still shows the previous run for a few cycles after a start,
  // so busy ends only at a rising done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy  <= '0;
      head_armed <= '0;
    end else begin
      for (int head = 0; head < 4; head++) begin
        if (head_abort) begin
          head_busy[head] <= 1'b0;
        end else if (head_start[head]) begin
          head_busy[head]  <= 1'b1;
          head_armed[head] <= 1'b0;
        end else if (head_busy[head]) begin
          if (!head_done[head])
            head_armed[head] <= 1'b1;
          else if (head_armed[head])
            head_busy[head] <= 1'b0;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= '0;
    else
      status <= {top_fail, head_fail, top_done, head_done, any_busy};
  end

endmodule
