// Hardened partition of one radio head with ingress, correlator, correlation buffer and search.
module pucch_head #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_clk,
  input  logic        ing_rst_n,
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic        ing_first,
  input  logic [63:0] ing_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        cfg_valid,
  input  logic        cfg_bank,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        seq_grant,
  input  logic        seq_cmd_valid,
  input  logic        seq_cmd_op,
  input  logic        seq_cmd_bank,
  input  logic [2:0]  seq_cmd_blk,
  input  logic [2:0]  seq_slot,
  input  logic        seq_slot_open,
  output logic        sts_wr_req,
  output logic        sts_start,
  output logic        sts_start_bank,
  output logic        sts_done,
  output logic        sts_done_bank,
  output logic        sts_done_ok,
  output logic        nrg_valid,
  output logic        nrg_last,
  output logic [16:0] nrg_energy,
  output logic [3:0]  nrg_offset,
  output logic [6:0]  nrg_pair,
  output logic [2:0]  nrg_blk,
  output logic        nrg_bank,
  input  logic        bist_start,
  input  logic        bist_abort,
  output logic        bist_done,
  output logic        bist_fail
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic ing_clk_mux;
  logic core_rst_n;
  logic ing_rst_core_n;
  logic ing_rst_frame_n;
  logic ing_port_rst_n;
  logic ing_side_rst_n;
  logic fifo_core_rst_n;

  clk_mux u_ing_clk_mux (
    .clk_func  (ing_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (ing_clk_mux)
  );

  rst_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The framing logic reads the ingress reset as data, and the FIFO's core side feeds
  // it, so the reset reaches both through flops for its assertion too. The framing
  // logic sees it a cycle before the FIFO's core side is cleared.
  port_rst_sync u_ing_rst_core (
    .clk        (clk),
    .rst_n_in   (ing_rst_n),
    .test_mode  (test_mode),
    .port_rst_n (ing_rst_frame_n),
    .rst_n_out  (ing_rst_core_n)
  );

  // Either reset clears both sides of the FIFO. On the ingress side ing_ready enters
  // reset at an ingress edge, a cycle before the write side.
  port_rst_sync u_ing_rst (
    .clk        (ing_clk_mux),
    .rst_n_in   (rst_n & ing_rst_n),
    .test_mode  (test_mode),
    .port_rst_n (ing_port_rst_n),
    .rst_n_out  (ing_side_rst_n)
  );

  assign fifo_core_rst_n = core_rst_n & ing_rst_core_n;

  // INPUT REGISTERS
  logic        cfg_valid_q;
  logic        cfg_bank_q;
  logic [4:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        grant_q;
  logic        cmd_valid_q;
  logic        cmd_op_q;
  logic        cmd_bank_q;
  logic [2:0]  cmd_blk_q;
  logic [2:0]  slot_q;
  logic        slot_open_q;
  logic        bist_start_q;
  logic        bist_abort_q;

  always_ff @(posedge clk) begin
    cfg_bank_q  <= cfg_bank;
    cfg_addr_q  <= cfg_addr;
    cfg_data_q  <= cfg_data;
    cmd_op_q    <= seq_cmd_op;
    cmd_bank_q  <= seq_cmd_bank;
    cmd_blk_q   <= seq_cmd_blk;
    slot_q      <= seq_slot;
    slot_open_q <= seq_slot_open;
    if (!core_rst_n) begin
      cfg_valid_q  <= 1'b0;
      grant_q      <= 1'b0;
      cmd_valid_q  <= 1'b0;
      bist_start_q <= 1'b0;
      bist_abort_q <= 1'b0;
    end else begin
      cfg_valid_q  <= cfg_valid;
      grant_q      <= seq_grant;
      cmd_valid_q  <= seq_cmd_valid;
      bist_start_q <= bist_start;
      bist_abort_q <= bist_abort;
    end
  end

  logic search_cmd;
  logic release_valid;

  assign search_cmd    = cmd_valid_q & ~cmd_op_q;
  assign release_valid = cmd_valid_q & cmd_op_q;

  // INGRESS FIFO
  logic        fifo_valid;
  logic        fifo_first;
  logic [63:0] fifo_data;
  logic        fifo_pop;

  ing_fifo u_ing_fifo (
    .ing_clk        (ing_clk_mux),
    .ing_port_rst_n (ing_port_rst_n),
    .ing_rst_n      (ing_side_rst_n),
    .scan_en   (scan_en),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .ing_first (ing_first),
    .ing_data  (ing_data),
    .clk       (clk),
    .rst_n     (fifo_core_rst_n),
    .rd_valid  (fifo_valid),
    .rd_first  (fifo_first),
    .rd_data   (fifo_data),
    .rd_pop    (fifo_pop)
  );

  // CONFIGURATION
  logic [1:0]       sel_bank;
  logic [7:0]       sel_block;
  logic [13:0]      sel_symbol;
  logic [4:0]       unit_group;
  logic [1:0][4:0]  first_group;
  logic [1:0][3:0]  block_count;
  logic [1:0][55:0] hops;

  cfg_bank u_cfg_bank (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid_q),
    .cfg_bank    (cfg_bank_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_data    (cfg_data_q),
    .sel_bank    (sel_bank),
    .sel_block   (sel_block),
    .sel_symbol  (sel_symbol),
    .group       (unit_group),
    .first_group (first_group),
    .block_count (block_count),
    .hops        (hops)
  );

  // FRAMING
  logic             elem_valid;
  logic [63:0]      elem_data;
  logic [3:0]       elem_index;
  logic             elem_a_neg;
  logic             elem_c_neg;
  logic [8:0]       elem_tag;
  logic             elem_take;
  logic             corr_busy;
  logic             queue_empty;
  logic             wr_done;
  logic             wr_bank;
  logic [3:0]       wr_position;
  logic [1:0]       live;
  logic [1:0][15:0] held;
  logic [1:0][3:0]  ring_base;
  logic             start_pulse;
  logic             start_bank;
  logic             done_pulse;
  logic             done_bank;
  logic             done_ok;

  head_frame u_frame (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ing_reset      (~ing_rst_frame_n),
    .slot_next      (slot_q),
    .slot_open      (slot_open_q),
    .fifo_valid     (fifo_valid),
    .fifo_first     (fifo_first),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .block_count    (block_count),
    .first_group    (first_group),
    .unit_group     (unit_group),
    .sel_bank       (sel_bank),
    .sel_block      (sel_block),
    .sel_symbol     (sel_symbol),
    .elem_valid     (elem_valid),
    .elem_data      (elem_data),
    .elem_index     (elem_index),
    .elem_a_neg     (elem_a_neg),
    .elem_c_neg     (elem_c_neg),
    .elem_tag       (elem_tag),
    .elem_take      (elem_take),
    .corr_busy      (corr_busy),
    .queue_empty    (queue_empty),
    .wr_done        (wr_done),
    .wr_bank        (wr_bank),
    .wr_position    (wr_position),
    .release_valid  (release_valid),
    .release_bank   (cmd_bank_q),
    .live           (live),
    .held           (held),
    .ring_base      (ring_base),
    .sts_start      (start_pulse),
    .sts_start_bank (start_bank),
    .sts_done       (done_pulse),
    .sts_done_bank  (done_bank),
    .sts_done_ok    (done_ok)
  );

  // CORRELATOR
  logic         push_valid;
  logic [7:0]   push_addr;
  logic         push_bank;
  logic [255:0] push_data;
  logic         push_ready;

  corr u_corr (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .elem_valid (elem_valid),
    .elem_data  (elem_data),
    .elem_index (elem_index),
    .elem_a_neg (elem_a_neg),
    .elem_c_neg (elem_c_neg),
    .elem_tag   (elem_tag),
    .elem_take  (elem_take),
    .push_valid (push_valid),
    .push_addr  (push_addr),
    .push_bank  (push_bank),
    .push_data  (push_data),
    .push_ready (push_ready),
    .busy       (corr_busy)
  );

  // CORRELATION BUFFER AND BIST
  logic         wr_req;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic [255:0] rd_data;
  logic         bist_busy;
  logic         bist_done_int;
  logic         bist_fail_int;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;

  corr_buf u_corr_buf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_addr     (push_addr),
    .push_bank     (push_bank),
    .push_data     (push_data),
    .push_ready    (push_ready),
    .queue_empty   (queue_empty),
    .grant         (grant_q),
    .live          (live),
    .held          (held),
    .release_valid (release_valid),
    .release_bank  (cmd_bank_q),
    .wr_req        (wr_req),
    .wr_done       (wr_done),
    .wr_bank       (wr_bank),
    .wr_position   (wr_position),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata)
  );

  mbist #(
    .MACROS (4)
  ) u_mbist (
    .clk   (clk),
    .rst_n (core_rst_n),
    .start (bist_start_q),
    .abort (bist_abort_q),
    .busy  (bist_busy),
    .done  (bist_done_int),
    .fail  (bist_fail_int),
    .sel   (bist_sel),
    .ce    (bist_ce),
    .we    (bist_we),
    .addr  (bist_addr),
    .wdata (bist_wdata),
    .rdata (rd_data)
  );

  // SEARCH
  logic        search_busy;
  logic        search_valid;
  logic        search_last;
  logic [16:0] search_energy;
  logic [3:0]  search_offset;
  logic [6:0]  search_pair;
  logic [2:0]  search_blk;
  logic        search_bank;

  search #(
    .LANES (LANES)
  ) u_search (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cmd_valid  (search_cmd),
    .cmd_bank   (cmd_bank_q),
    .cmd_blk    (cmd_blk_q),
    .ring_base  (ring_base[cmd_bank_q]),
    .hops       (hops[cmd_bank_q]),
    .pause      (grant_q),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .busy       (search_busy),
    .nrg_valid  (search_valid),
    .nrg_last   (search_last),
    .nrg_energy (search_energy),
    .nrg_offset (search_offset),
    .nrg_pair   (search_pair),
    .nrg_blk    (search_blk),
    .nrg_bank   (search_bank)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    nrg_energy     <= search_energy;
    nrg_offset     <= search_offset;
    nrg_pair       <= search_pair;
    nrg_blk        <= search_blk;
    nrg_bank       <= search_bank;
    sts_start_bank <= start_bank;
    sts_done_bank  <= done_bank;
    sts_done_ok    <= done_ok;
    if (!core_rst_n) begin
      sts_wr_req <= 1'b0;
      sts_start  <= 1'b0;
      sts_done   <= 1'b0;
      nrg_valid  <= 1'b0;
      nrg_last   <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      sts_wr_req <= wr_req;
      sts_start  <= start_pulse;
      sts_done   <= done_pulse;
      nrg_valid  <= search_valid;
      nrg_last   <= search_last;
      bist_done  <= bist_done_int;
      bist_fail  <= bist_fail_int;
    end
  end

endmodule
