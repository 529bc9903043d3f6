// Correlation buffer with four macros, the two-address write queue and the write slot.
module corr_buf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [7:0]       push_addr,
  input  logic             push_bank,
  input  logic [255:0]     push_data,
  output logic             push_ready,
  output logic             queue_empty,
  input  logic             grant,
  input  logic [1:0]       live,
  input  logic [1:0][15:0] held,
  input  logic             release_valid,
  input  logic             release_bank,
  output logic             wr_req,
  output logic             wr_done,
  output logic             wr_bank,
  output logic [3:0]       wr_position,
  input  logic             rd_en,
  input  logic [7:0]       rd_addr,
  output logic [255:0]     rd_data,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [63:0]      bist_wdata
);

  // WRITE QUEUE
  // A push always lands in the tail and moves to the head when the head is free, so neither
  // entry needs an input multiplexer and the head drives the macros directly.
  logic         tail_valid;
  logic [7:0]   tail_addr;
  logic         tail_bank;
  logic [255:0] tail_data;
  logic         head_valid;
  logic [7:0]   head_addr;
  logic         head_bank;
  logic [255:0] head_data;
  logic         writable;
  logic         drop;
  logic         write;
  logic         pop;
  logic         move;
  logic         tail_gclk;
  logic         head_gclk;

  assign writable = head_valid & live[head_bank] & ~held[~head_bank][head_addr[3:0]]
                  & ~(release_valid & (release_bank == head_bank));
  assign drop     = head_valid & ~live[head_bank];
  assign write    = grant & writable;
  assign pop      = write | drop;
  assign move     = tail_valid & (~head_valid | pop);

  assign push_ready  = ~tail_valid;
  assign queue_empty = ~tail_valid & ~head_valid;

  clk_gate u_tail_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gclk        (tail_gclk)
  );

  clk_gate u_head_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  always_ff @(posedge tail_gclk) begin
    tail_addr <= push_addr;
    tail_bank <= push_bank;
    tail_data <= push_data;
  end

  always_ff @(posedge head_gclk) begin
    head_addr <= tail_addr;
    head_bank <= tail_bank;
    head_data <= tail_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      tail_valid <= push_valid | (tail_valid & ~move);
      head_valid <= move | (head_valid & ~pop);
    end
  end

  assign wr_req      = writable;
  assign wr_done     = write;
  assign wr_bank     = head_bank;
  assign wr_position = head_addr[3:0];

  // MACROS
  // The lanes issue no read in a write slot, so the port is free for the queue head.
  logic       mem_ce;
  logic [7:0] mem_addr;

  assign mem_ce   = write | rd_en;
  assign mem_addr = write ? head_addr : rd_addr;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk        (clk),
      .ce         (mem_ce),
      .we         (write),
      .addr       (mem_addr),
      .wdata      (head_data[64*m +: 64]),
      .rdata      (rd_data[64*m +: 64]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

endmodule
