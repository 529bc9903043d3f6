// Whistler-PUCCH top: four head partitions, the sequencer, the sum and detection path and the host ports.
module pucch_top (
  input  logic        clk,
  input  logic        rst_n,

  // HEAD 0 INGRESS
  input  logic        ing0_clk,
  input  logic        ing0_rst_n,
  input  logic        ing0_valid,
  output logic        ing0_ready,
  input  logic        ing0_first,
  input  logic [63:0] ing0_data,

  // HEAD 1 INGRESS
  input  logic        ing1_clk,
  input  logic        ing1_rst_n,
  input  logic        ing1_valid,
  output logic        ing1_ready,
  input  logic        ing1_first,
  input  logic [63:0] ing1_data,

  // HEAD 2 INGRESS
  input  logic        ing2_clk,
  input  logic        ing2_rst_n,
  input  logic        ing2_valid,
  output logic        ing2_ready,
  input  logic        ing2_first,
  input  logic [63:0] ing2_data,

  // HEAD 3 INGRESS
  input  logic        ing3_clk,
  input  logic        ing3_rst_n,
  input  logic        ing3_valid,
  output logic        ing3_ready,
  input  logic        ing3_first,
  input  logic [63:0] ing3_data,

  // COMMANDS
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_last,
  input  logic [31:0] cmd_data,

  // REPORTS
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data,

  // TEST
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  // cmd_ready and rpt_valid enter reset a cycle before the rest of the core domain and the heads
  logic port_rst_n;
  logic core_rst_n;
  logic tap_rst_n;
  logic tap_core_rst_n;
  logic tap_abort_rst_n;

  port_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (port_rst_n),
    .rst_n_out  (core_rst_n)
  );

  rst_sync u_trst_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // trst_n has a synchronizer of its own into clk for the BIST control
  rst_sync u_trst_core_sync (
    .clk       (clk),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_core_rst_n)
  );

  // The BIST abort reads trst_n as data, so it takes a copy that passes two flops for
  // the assertion too and changes only at a clk edge
  sync2 u_trst_abort_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (trst_n),
    .q     (tap_abort_rst_n)
  );

  // SCAN INPUT STAGE
  // Placed at the scan pins on the west end and kept out of the chains, so every
  // chain is one flop longer as seen from the ports.
  logic [7:0] scan_pipe_in;

  always_ff @(posedge clk) begin
    scan_pipe_in <= scan_in[7:0];
  end

  // SOUTH CHANNEL
  // Two shared stages, then each head's input register, so every head sees a
  // command in the same cycle.
  logic        cfg_valid;
  logic        cfg_bank;
  logic [4:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        seq_grant;
  logic [3:0]  seq_cmd_valid;      // per head
  logic        seq_cmd_op;
  logic        seq_cmd_bank;
  logic [2:0]  seq_cmd_blk;
  logic [2:0]  seq_slot;
  logic        seq_slot_open;
  logic [3:0]  bist_start;
  logic        bist_abort;

  logic [1:0]       south_cfg_valid;
  logic [1:0]       south_cfg_bank;
  logic [1:0][4:0]  south_cfg_addr;
  logic [1:0][31:0] south_cfg_data;
  logic [1:0]       south_grant;
  logic [1:0][3:0]  south_cmd_valid;
  logic [1:0]       south_cmd_op;
  logic [1:0]       south_cmd_bank;
  logic [1:0][2:0]  south_cmd_blk;
  logic [1:0][2:0]  south_slot;
  logic [1:0]       south_slot_open;
  logic [1:0][3:0]  south_bist_start;
  logic [1:0]       south_bist_abort;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      south_cfg_valid  <= '0;
      south_grant      <= '0;
      south_cmd_valid  <= '0;
      south_bist_start <= '0;
      south_bist_abort <= '0;
    end else begin
      south_cfg_valid  <= {south_cfg_valid[0], cfg_valid};
      south_grant      <= {south_grant[0], seq_grant};
      south_cmd_valid  <= {south_cmd_valid[0], seq_cmd_valid};
      south_bist_start <= {south_bist_start[0], bist_start};
      south_bist_abort <= {south_bist_abort[0], bist_abort};
    end
  end

  always_ff @(posedge clk) begin
    south_cfg_bank  <= {south_cfg_bank[0], cfg_bank};
    south_cfg_addr  <= {south_cfg_addr[0], cfg_addr};
    south_cfg_data  <= {south_cfg_data[0], cfg_data};
    south_cmd_op    <= {south_cmd_op[0], seq_cmd_op};
    south_cmd_bank  <= {south_cmd_bank[0], seq_cmd_bank};
    south_cmd_blk   <= {south_cmd_blk[0], seq_cmd_blk};
    south_slot      <= {south_slot[0], seq_slot};
    south_slot_open <= {south_slot_open[0], seq_slot_open};
  end

  // HEADS
  logic [3:0]       head_wr_req;
  logic [3:0]       head_start;
  logic [3:0]       head_start_bank;
  logic [3:0]       head_done;
  logic [3:0]       head_done_bank;
  logic [3:0]       head_done_ok;
  logic [3:0][16:0] head_energy;
  logic [3:0][3:0]  head_offset;
  logic [3:0]       head_bist_done;
  logic [3:0]       head_bist_fail;
  logic [3:0][7:0]  head_scan_out;
  logic             head_nrg_valid;    // head 0 carries the tags for all four
  logic             head_nrg_last;
  logic [6:0]       head_nrg_pair;
  logic [2:0]       head_nrg_blk;
  logic             head_nrg_bank;

  pucch_head u_head0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ing_clk        (ing0_clk),
    .ing_rst_n      (ing0_rst_n),
    .ing_valid      (ing0_valid),
    .ing_ready      (ing0_ready),
    .ing_first      (ing0_first),
    .ing_data       (ing0_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in),
    .scan_out       (head_scan_out[0]),
    .cfg_valid      (south_cfg_valid[1]),
    .cfg_bank       (south_cfg_bank[1]),
    .cfg_addr       (south_cfg_addr[1]),
    .cfg_data       (south_cfg_data[1]),
    .seq_grant      (south_grant[1]),
    .seq_cmd_valid  (south_cmd_valid[1][0]),
    .seq_cmd_op     (south_cmd_op[1]),
    .seq_cmd_bank   (south_cmd_bank[1]),
    .seq_cmd_blk    (south_cmd_blk[1]),
    .seq_slot       (south_slot[1]),
    .seq_slot_open  (south_slot_open[1]),
    .sts_wr_req     (head_wr_req[0]),
    .sts_start      (head_start[0]),
    .sts_start_bank (head_start_bank[0]),
    .sts_done       (head_done[0]),
    .sts_done_bank  (head_done_bank[0]),
    .sts_done_ok    (head_done_ok[0]),
    .nrg_valid      (head_nrg_valid),
    .nrg_last       (head_nrg_last),
    .nrg_energy     (head_energy[0]),
    .nrg_offset     (head_offset[0]),
    .nrg_pair       (head_nrg_pair),
    .nrg_blk        (head_nrg_blk),
    .nrg_bank       (head_nrg_bank),
    .bist_start     (south_bist_start[1][0]),
    .bist_abort     (south_bist_abort[1]),
    .bist_done      (head_bist_done[0]),
    .bist_fail      (head_bist_fail[0])
  );

  pucch_head u_head1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ing_clk        (ing1_clk),
    .ing_rst_n      (ing1_rst_n),
    .ing_valid      (ing1_valid),
    .ing_ready      (ing1_ready),
    .ing_first      (ing1_first),
    .ing_data       (ing1_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in),
    .scan_out       (head_scan_out[1]),
    .cfg_valid      (south_cfg_valid[1]),
    .cfg_bank       (south_cfg_bank[1]),
    .cfg_addr       (south_cfg_addr[1]),
    .cfg_data       (south_cfg_data[1]),
    .seq_grant      (south_grant[1]),
    .seq_cmd_valid  (south_cmd_valid[1][1]),
    .seq_cmd_op     (south_cmd_op[1]),
    .seq_cmd_bank   (south_cmd_bank[1]),
    .seq_cmd_blk    (south_cmd_blk[1]),
    .seq_slot       (south_slot[1]),
    .seq_slot_open  (south_slot_open[1]),
    .sts_wr_req     (head_wr_req[1]),
    .sts_start      (head_start[1]),
    .sts_start_bank (head_start_bank[1]),
    .sts_done       (head_done[1]),
    .sts_done_bank  (head_done_bank[1]),
    .sts_done_ok    (head_done_ok[1]),
    .nrg_valid      (),
    .nrg_last       (),
    .nrg_energy     (head_energy[1]),
    .nrg_offset     (head_offset[1]),
    .nrg_pair       (),
    .nrg_blk        (),
    .nrg_bank       (),
    .bist_start     (south_bist_start[1][1]),
    .bist_abort     (south_bist_abort[1]),
    .bist_done      (head_bist_done[1]),
    .bist_fail      (head_bist_fail[1])
  );

  pucch_head u_head2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ing_clk        (ing2_clk),
    .ing_rst_n      (ing2_rst_n),
    .ing_valid      (ing2_valid),
    .ing_ready      (ing2_ready),
    .ing_first      (ing2_first),
    .ing_data       (ing2_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in),
    .scan_out       (head_scan_out[2]),
    .cfg_valid      (south_cfg_valid[1]),
    .cfg_bank       (south_cfg_bank[1]),
    .cfg_addr       (south_cfg_addr[1]),
    .cfg_data       (south_cfg_data[1]),
    .seq_grant      (south_grant[1]),
    .seq_cmd_valid  (south_cmd_valid[1][2]),
    .seq_cmd_op     (south_cmd_op[1]),
    .seq_cmd_bank   (south_cmd_bank[1]),
    .seq_cmd_blk    (south_cmd_blk[1]),
    .seq_slot       (south_slot[1]),
    .seq_slot_open  (south_slot_open[1]),
    .sts_wr_req     (head_wr_req[2]),
    .sts_start      (head_start[2]),
    .sts_start_bank (head_start_bank[2]),
    .sts_done       (head_done[2]),
    .sts_done_bank  (head_done_bank[2]),
    .sts_done_ok    (head_done_ok[2]),
    .nrg_valid      (),
    .nrg_last       (),
    .nrg_energy     (head_energy[2]),
    .nrg_offset     (head_offset[2]),
    .nrg_pair       (),
    .nrg_blk        (),
    .nrg_bank       (),
    .bist_start     (south_bist_start[1][2]),
    .bist_abort     (south_bist_abort[1]),
    .bist_done      (head_bist_done[2]),
    .bist_fail      (head_bist_fail[2])
  );

  pucch_head u_head3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ing_clk        (ing3_clk),
    .ing_rst_n      (ing3_rst_n),
    .ing_valid      (ing3_valid),
    .ing_ready      (ing3_ready),
    .ing_first      (ing3_first),
    .ing_data       (ing3_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_pipe_in),
    .scan_out       (head_scan_out[3]),
    .cfg_valid      (south_cfg_valid[1]),
    .cfg_bank       (south_cfg_bank[1]),
    .cfg_addr       (south_cfg_addr[1]),
    .cfg_data       (south_cfg_data[1]),
    .seq_grant      (south_grant[1]),
    .seq_cmd_valid  (south_cmd_valid[1][3]),
    .seq_cmd_op     (south_cmd_op[1]),
    .seq_cmd_bank   (south_cmd_bank[1]),
    .seq_cmd_blk    (south_cmd_blk[1]),
    .seq_slot       (south_slot[1]),
    .seq_slot_open  (south_slot_open[1]),
    .sts_wr_req     (head_wr_req[3]),
    .sts_start      (head_start[3]),
    .sts_start_bank (head_start_bank[3]),
    .sts_done       (head_done[3]),
    .sts_done_bank  (head_done_bank[3]),
    .sts_done_ok    (head_done_ok[3]),
    .nrg_valid      (),
    .nrg_last       (),
    .nrg_energy     (head_energy[3]),
    .nrg_offset     (head_offset[3]),
    .nrg_pair       (),
    .nrg_blk        (),
    .nrg_bank       (),
    .bist_start     (south_bist_start[1][3]),
    .bist_abort     (south_bist_abort[1]),
    .bist_done      (head_bist_done[3]),
    .bist_fail      (head_bist_fail[3])
  );

  // NORTH CHANNEL
  // Two stages per head, matching the south channel.
  logic [1:0][3:0]       north_wr_req;
  logic [1:0][3:0]       north_start;
  logic [1:0][3:0]       north_start_bank;
  logic [1:0][3:0]       north_done;
  logic [1:0][3:0]       north_done_bank;
  logic [1:0][3:0]       north_done_ok;
  logic [1:0][3:0][16:0] north_energy;
  logic [1:0][3:0][3:0]  north_offset;
  logic [1:0][3:0]       north_bist_done;
  logic [1:0][3:0]       north_bist_fail;
  logic [1:0]            north_nrg_valid;
  logic [1:0]            north_nrg_last;
  logic [1:0][6:0]       north_nrg_pair;
  logic [1:0][2:0]       north_nrg_blk;
  logic [1:0]            north_nrg_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      north_wr_req    <= '0;
      north_start     <= '0;
      north_done      <= '0;
      north_bist_done <= '0;
      north_bist_fail <= '0;
      north_nrg_valid <= '0;
    end else begin
      north_wr_req    <= {north_wr_req[0], head_wr_req};
      north_start     <= {north_start[0], head_start};
      north_done      <= {north_done[0], head_done};
      north_bist_done <= {north_bist_done[0], head_bist_done};
      north_bist_fail <= {north_bist_fail[0], head_bist_fail};
      north_nrg_valid <= {north_nrg_valid[0], head_nrg_valid};
    end
  end

  always_ff @(posedge clk) begin
    north_start_bank <= {north_start_bank[0], head_start_bank};
    north_done_bank  <= {north_done_bank[0], head_done_bank};
    north_done_ok    <= {north_done_ok[0], head_done_ok};
    north_energy     <= {north_energy[0], head_energy};
    north_offset     <= {north_offset[0], head_offset};
    north_nrg_last   <= {north_nrg_last[0], head_nrg_last};
    north_nrg_pair   <= {north_nrg_pair[0], head_nrg_pair};
    north_nrg_blk    <= {north_nrg_blk[0], head_nrg_blk};
    north_nrg_bank   <= {north_nrg_bank[0], head_nrg_bank};
  end

  // REGISTERS AND CONFIGURATION
  logic             mbist_start;
  logic             mbist_abort;
  logic             mbist_busy;
  logic             mbist_done;
  logic             mbist_fail;
  logic             reg_wr;
  logic [15:0]      reg_addr;
  logic [19:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             err_pkt_inc;
  logic             err_cfg_inc;
  logic             rpt_drop_inc;
  logic [3:0]       head_en;
  logic [19:0]      deadline;
  logic [19:0]      slot_skew;
  logic             searching;
  logic             detecting;
  logic [8:0]       queue_level;

  logic             rb_pending;
  logic             rb_req;
  logic [7:0]       rb_addr;
  logic [31:0]      rb_value;

  logic             st_bank;
  logic             st_slot;
  logic             st_count;
  logic [7:0]       st_data;
  logic             st_clear_loaded;
  logic             st_set_loaded;
  logic             tab_wr;
  logic             tab_bank;
  logic [4:0]       tab_addr;
  logic [27:0]      tab_data;
  logic [1:0]       bank_enter;
  logic [1:0][7:0]  enter_slot;
  logic [1:0]       bank_configured;
  logic [1:0]       bank_free;
  logic [1:0]       bank_loaded;
  logic [1:0]       bank_in_use;
  logic [1:0][7:0]  slot_num;
  logic [1:0][3:0]  blk_count;

  cmd_rx u_cmd_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_last        (cmd_last),
    .cmd_data        (cmd_data),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .err_pkt_inc     (err_pkt_inc),
    .err_cfg_inc     (err_cfg_inc),
    .rb_pending      (rb_pending),
    .rb_req          (rb_req),
    .rb_addr         (rb_addr),
    .rb_value        (rb_value),
    .bank_in_use     (bank_in_use),
    .bank_enter      (bank_enter),
    .st_bank         (st_bank),
    .st_slot         (st_slot),
    .st_count        (st_count),
    .st_data         (st_data),
    .st_clear_loaded (st_clear_loaded),
    .st_set_loaded   (st_set_loaded),
    .tab_wr          (tab_wr),
    .tab_bank        (tab_bank),
    .tab_addr        (tab_addr),
    .tab_data        (tab_data),
    .cfg_valid       (cfg_valid),
    .cfg_bank        (cfg_bank),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  top_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_en        (reg_wr),
    .addr         (reg_addr),
    .wr_data      (reg_wdata),
    .rd_data      (reg_rdata),
    .err_pkt_inc  (err_pkt_inc),
    .err_cfg_inc  (err_cfg_inc),
    .rpt_drop_inc (rpt_drop_inc),
    .bank_loaded  (bank_loaded),
    .bank_in_use  (bank_in_use),
    .searching    (searching),
    .detecting    (detecting),
    .queue_level  (queue_level),
    .head_en      (head_en),
    .deadline     (deadline),
    .slot_skew    (slot_skew)
  );

  cfg_store u_cfg_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_bank      (st_bank),
    .wr_slot      (st_slot),
    .wr_count     (st_count),
    .wr_data      (st_data),
    .clear_loaded (st_clear_loaded),
    .set_loaded   (st_set_loaded),
    .unload       (mbist_start),
    .enter        (bank_enter),
    .enter_slot   (enter_slot),
    .free         (bank_free),
    .loaded       (bank_loaded),
    .in_use       (bank_in_use),
    .slot_num     (slot_num),
    .blk_count    (blk_count)
  );

  // SEQUENCER
  logic       sum_done;
  logic [3:0] search_mask;
  logic       job_valid;
  logic       job_bank;
  logic [3:0] job_mask;

  seq u_seq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .head_en     (head_en),
    .deadline    (deadline),
    .slot_skew   (slot_skew),
    .wr_req      (north_wr_req[1]),
    .start       (north_start[1]),
    .start_bank  (north_start_bank[1]),
    .done        (north_done[1]),
    .done_bank   (north_done_bank[1]),
    .done_ok     (north_done_ok[1]),
    .nrg_valid   (north_nrg_valid[1]),
    .nrg_last    (north_nrg_last[1]),
    .sum_done    (sum_done),
    .bank_loaded (bank_loaded),
    .bank_in_use (bank_in_use),
    .blk_count   (blk_count),
    .slot_num    (slot_num),
    .bank_enter  (bank_enter),
    .enter_slot  (enter_slot),
    .configured  (bank_configured),
    .slot_next   (seq_slot),
    .slot_open   (seq_slot_open),
    .grant       (seq_grant),
    .cmd_valid   (seq_cmd_valid),
    .cmd_op      (seq_cmd_op),
    .cmd_bank    (seq_cmd_bank),
    .cmd_blk     (seq_cmd_blk),
    .search_mask (search_mask),
    .searching   (searching),
    .job_valid   (job_valid),
    .job_bank    (job_bank),
    .job_mask    (job_mask)
  );

  // SUM AND DETECTION
  logic        sum_wr_en;
  logic        sum_wr_bank;
  logic [7:0]  sum_wr_addr;
  logic [63:0] sum_wr_data;
  logic        sum_rd_en;
  logic        sum_rd_bank;
  logic [7:0]  sum_rd_addr;
  logic [63:0] sum_rd_data;
  logic        det_rpt_valid;
  logic [63:0] det_rpt_word;

  logic        mbist_sel;
  logic        mbist_ce;
  logic        mbist_we;
  logic [7:0]  mbist_addr;
  logic [63:0] mbist_wdata;
  logic [2:0][63:0] mbist_rdata;

  nrg_sum u_nrg_sum (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .head_mask (search_mask),
    .in_valid  (north_nrg_valid[1]),
    .in_last   (north_nrg_last[1]),
    .in_pair   (north_nrg_pair[1]),
    .in_blk    (north_nrg_blk[1]),
    .in_bank   (north_nrg_bank[1]),
    .in_energy (north_energy[1]),
    .in_offset (north_offset[1]),
    .wr_en     (sum_wr_en),
    .wr_bank   (sum_wr_bank),
    .wr_addr   (sum_wr_addr),
    .wr_data   (sum_wr_data),
    .blk_done  (sum_done)
  );

  sum_buf u_sum_buf (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .wr_en      (sum_wr_en),
    .wr_bank    (sum_wr_bank),
    .wr_addr    (sum_wr_addr),
    .wr_data    (sum_wr_data),
    .tab_wr     (tab_wr),
    .tab_bank   (tab_bank),
    .tab_addr   (tab_addr),
    .tab_data   (tab_data),
    .rd_en      (sum_rd_en),
    .rd_bank    (sum_rd_bank),
    .rd_addr    (sum_rd_addr),
    .rd_data    (sum_rd_data),
    .bist_sel   (mbist_sel),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata),
    .mem_rdata  (mbist_rdata[1:0])
  );

  detect u_detect (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (job_valid),
    .job_bank   (job_bank),
    .job_mask   (job_mask),
    .slot_num   (slot_num),
    .configured (bank_configured),
    .blk_count  (blk_count),
    .rd_en      (sum_rd_en),
    .rd_bank    (sum_rd_bank),
    .rd_addr    (sum_rd_addr),
    .rd_data    (sum_rd_data),
    .rpt_valid  (det_rpt_valid),
    .rpt_word   (det_rpt_word),
    .bank_free  (bank_free),
    .busy       (detecting)
  );

  // REPORT STREAM
  logic        queue_valid;
  logic [63:0] queue_word;
  logic        queue_pop;

  rpt_queue u_rpt_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (det_rpt_valid),
    .push_word  (det_rpt_word),
    .drop       (rpt_drop_inc),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_word  (queue_word),
    .level      (queue_level),
    .bist_sel   (mbist_sel),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata),
    .mem_rdata  (mbist_rdata[2])
  );

  rpt_tx u_rpt_tx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .rb_req      (rb_req),
    .rb_addr     (rb_addr),
    .rb_value    (rb_value),
    .rb_pending  (rb_pending),
    .queue_valid (queue_valid),
    .queue_word  (queue_word),
    .queue_pop   (queue_pop),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_last    (rpt_last),
    .rpt_data    (rpt_data)
  );

  // TEST ACCESS AND MEMORY BIST
  logic        tap_bist_start;
  logic [4:0]  tap_bist_mask;
  logic [10:0] bist_status;

  tap u_tap (
    .tck         (tck),
    .rst_n       (tap_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_start  (tap_bist_start),
    .bist_mask   (tap_bist_mask),
    .bist_status (bist_status)
  );

  bist_link u_bist_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap_start      (tap_bist_start),
    .tap_mask       (tap_bist_mask),
    .tap_rst_n      (tap_core_rst_n),
    .tap_rst_data_n (tap_abort_rst_n),
    .status         (bist_status),
    .top_start      (mbist_start),
    .top_abort      (mbist_abort),
    .top_busy       (mbist_busy),
    .top_done       (mbist_done),
    .top_fail       (mbist_fail),
    .head_start     (bist_start),
    .head_abort     (bist_abort),
    .head_done      (north_bist_done[1]),
    .head_fail      (north_bist_fail[1])
  );

  mbist #(.MACROS(3)) u_mbist (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (mbist_start),
    .abort  (mbist_abort),
    .busy   (mbist_busy),
    .done   (mbist_done),
    .fail   (mbist_fail),
    .sel    (mbist_sel),
    .ce     (mbist_ce),
    .we     (mbist_we),
    .addr   (mbist_addr),
    .wdata  (mbist_wdata),
    .rdata  (mbist_rdata)
  );

  // SCAN OUTPUT STAGE
  // Kept out of the chains like the input stage.
  logic [19:0] scan_compacted;
  logic [15:0] scan_pipe_out;

  scan_compact u_scan_compact (
    .head_scan_out (head_scan_out),
    .scan_out      (scan_compacted)
  );

  always_ff @(posedge clk) begin
    scan_pipe_out <= scan_compacted[15:0];
  end

  assign scan_out = {scan_compacted[19:16], scan_pipe_out};

endmodule
