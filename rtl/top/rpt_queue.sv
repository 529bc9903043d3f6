// Report queue of 256 words in one macro, with a two-word output buffer in front of the transmitter.
module rpt_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_word,
  output logic        drop,

  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_word,
  output logic [8:0]  level,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] mem_rdata
);

  logic [7:0]       wr_ptr;
  logic [7:0]       rd_ptr;
  logic [8:0]       stored;        // words in the macro
  logic             in_flight;
  logic [1:0][63:0] out_word;
  logic [1:0]       out_count;
  logic             out_head;
  logic             full;
  logic             write;
  logic             read;

  // Every word counts against the 256, wherever it is held.
  assign level = stored + {8'd0, in_flight} + {7'd0, out_count};
  assign full  = level[8];
  assign write = push && !full;
  assign read  = !write && stored != 9'd0 && {1'b0, out_count} + {2'd0, in_flight} < 3'd2;

  // MACRO
  // Writes take the single port first, since the detector cannot wait.
  sram_256x64 u_sram (
    .clk        (clk),
    .ce         (write || read),
    .we         (write),
    .addr       (write ? wr_ptr : rd_ptr),
    .wdata      (push_word),
    .rdata      (mem_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      stored    <= '0;
      in_flight <= 1'b0;
      drop      <= 1'b0;
    end else begin
      if (write)
        wr_ptr <= wr_ptr + 8'd1;
      if (read)
        rd_ptr <= rd_ptr + 8'd1;
      stored    <= stored + {8'd0, write} - {8'd0, read};
      in_flight <= read;
      drop      <= push && full;
    end
  end

  // OUTPUT BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_head  <= 1'b0;
    end else begin
      out_count <= out_count + {1'b0, in_flight} - {1'b0, pop};
      if (pop)
        out_head <= !out_head;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight)
      out_word[out_head ^ out_count[0]] <= mem_rdata;
  end

  assign head_valid = out_count != 2'd0;
  assign head_word  = out_word[out_head];

endmodule
