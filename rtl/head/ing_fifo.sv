// Ingress port and eight-entry asynchronous FIFO from the ingress clock to the core clock.
module ing_fifo (
  input  logic        ing_clk,
  input  logic        ing_port_rst_n, // ingress-domain copy of both resets, for the port flops
  input  logic        ing_rst_n,      // the same a cycle later, for the write side
  input  logic        scan_en,
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic        ing_first,
  input  logic [63:0] ing_data,
  input  logic        clk,
  input  logic        rst_n,          // core-domain copy of both resets
  output logic        rd_valid,
  output logic        rd_first,
  output logic [63:0] rd_data,
  input  logic        rd_pop
);

  // PORT REGISTERS
  // The handshake flops reset a cycle ahead of the write side, so ready is low before
  // the FIFO clears and changes only at an ingress clock edge.
  logic        port_valid;
  logic        ready_seen;
  logic        port_first;
  logic [63:0] port_data;
  logic        write;
  logic        ready_next;

  always_ff @(posedge ing_clk) begin
    if (!ing_port_rst_n) begin
      port_valid <= 1'b0;
      ready_seen <= 1'b0;
      ing_ready  <= 1'b0;
    end else begin
      port_valid <= ing_valid;
      ready_seen <= ing_ready;
      ing_ready  <= ready_next;
    end
  end

  always_ff @(posedge ing_clk) begin
    port_first <= ing_first;
    port_data  <= ing_data;
  end

  assign write = port_valid & ready_seen;

  // WRITE SIDE
  logic [3:0] read_gray;
  logic [3:0] write_ptr;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_ptr_sync;
  logic [3:0] used;
  logic [7:0][64:0] masked;       // entries gated by the read select

  // Ready for the next cycle must cover the write in flight, a transfer at this edge and one
  // at the next, since each reaches the memory one cycle after it is accepted.
  assign read_ptr_sync[3] = read_gray_sync[3];
  assign read_ptr_sync[2] = read_ptr_sync[3] ^ read_gray_sync[2];
  assign read_ptr_sync[1] = read_ptr_sync[2] ^ read_gray_sync[1];
  assign read_ptr_sync[0] = read_ptr_sync[1] ^ read_gray_sync[0];

  assign used       = write_ptr - read_ptr_sync;
  assign ready_next = (used + {3'd0, write} + {3'd0, ing_ready}) <= 4'd7;

  always_ff @(posedge ing_clk) begin
    if (!ing_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr + 4'd1;
      write_gray <= (write_ptr + 4'd1) ^ ((write_ptr + 4'd1) >> 1);
    end
  end

  logic [7:0] read_select;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_gclk;
    logic [64:0] entry;

    clk_gate u_entry_gate (
      .clk         (ing_clk),
      .enable      (write & (write_ptr[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= {port_first, port_data};
    end

    assign masked[i] = entry & {65{read_select[i]}};
  end

  sync2_bus #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (ing_clk),
    .rst_n (ing_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // READ SIDE
  logic [3:0] read_ptr;
  logic [3:0] write_gray_sync;
  logic [64:0] head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr    <= '0;
      read_gray   <= '0;
      read_select <= 8'd1;
    end else if (rd_pop) begin
      read_ptr    <= read_ptr + 4'd1;
      read_gray   <= (read_ptr + 4'd1) ^ ((read_ptr + 4'd1) >> 1);
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  sync2_bus #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    head = '0;
    for (int i = 0; i < 8; i++) begin
      head |= masked[i];
    end
  end

  // The write pointer's synchronizer clears at once, and the read pointer at the next
  // edge, so the pointers differ for a cycle as the reset asserts
  assign rd_valid = rst_n & (read_gray != write_gray_sync);
  assign rd_first = head[64];
  assign rd_data  = head[63:0];

endmodule
