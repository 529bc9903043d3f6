// Slot framing of the ingress stream, slot count and ring occupancy.
module head_frame (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ing_reset,        // ingress reset seen in the core domain
  input  logic [2:0]       slot_next,        // sequencer's next slot number, bits 2:0
  input  logic             slot_open,        // the newest slot started within the skew window
  input  logic             fifo_valid,
  input  logic             fifo_first,
  input  logic [63:0]      fifo_data,
  output logic             fifo_pop,
  input  logic [1:0][3:0]  block_count,
  input  logic [1:0][4:0]  first_group,
  input  logic [4:0]       unit_group,
  output logic [1:0]       sel_bank,
  output logic [7:0]       sel_block,
  output logic [13:0]      sel_symbol,
  output logic             elem_valid,
  output logic [63:0]      elem_data,
  output logic [3:0]       elem_index,
  output logic             elem_a_neg,
  output logic             elem_c_neg,
  output logic [8:0]       elem_tag,         // {real, bank, block[2:0], position[3:0]}
  input  logic             elem_take,
  input  logic             corr_busy,
  input  logic             queue_empty,
  input  logic             wr_done,
  input  logic             wr_bank,
  input  logic [3:0]       wr_position,
  input  logic             release_valid,
  input  logic             release_bank,
  output logic [1:0]       live,
  output logic [1:0][15:0] held,             // per bank, positions closed to the other bank's writes
  output logic [1:0][3:0]  ring_base,
  output logic             sts_start,
  output logic             sts_start_bank,
  output logic             sts_done,
  output logic             sts_done_bank,
  output logic             sts_done_ok
);

  typedef enum logic [2:0] {
    DISCARD,      // drop elements until one flagged first
    RECEIVE,
    PAD,          // fill the broken unit with dummies so the correlator stays aligned
    FLUSH,        // dummies push the slot's last units out of the correlator
    FINISH        // wait for the slot's last writes
  } mode_t;

  mode_t      mode;
  logic       current_bank;
  logic [3:0] current_base;
  logic [2:0] slot_seen;
  logic       took_newest;      // this head started the newest slot
  logic       opening;          // a slot that this head opened is not yet counted
  logic       took_now;         // took_newest, counting a step of the slot number in this cycle
  logic [2:0] next_slot;
  logic       next_opens;
  logic       next_room;
  logic       next_bank;
  logic [3:0] next_base;
  logic [2:0] last_block;
  logic [3:0] index;
  logic [2:0] block;
  logic [3:0] symbol;
  logic [4:0] current_group;
  logic [4:0] next_unit_group;

  // A bank holds up to two unreleased slots, the older one at ring_base
  logic [1:0] older;
  logic [1:0] newer;

  // DECISIONS
  logic can_load;
  logic slot_owned;
  logic kill;
  logic interrupt;
  logic start;
  logic load_real;
  logic load_dummy;
  logic last_element;
  logic flush_done;
  logic [3:0] count;

  assign can_load     = ~elem_valid | elem_take;
  assign slot_owned   = (mode == RECEIVE) | (mode == FLUSH) | (mode == FINISH);
  assign kill         = release_valid & (release_bank == current_bank) & ~newer[current_bank] & slot_owned;
  assign interrupt    = (mode == RECEIVE) & ~kill & (ing_reset | (fifo_valid & fifo_first));
  assign start        = (mode == DISCARD) & fifo_valid & fifo_first & can_load & next_room;
  assign load_real    = (mode == RECEIVE) & ~kill & ~interrupt & fifo_valid & can_load;
  assign last_element = (index == 4'd11) & (block == last_block) & (symbol == 4'd13);
  assign flush_done   = ~corr_busy & (index == 4'd0) & ~(elem_valid & elem_tag[8]);
  assign load_dummy   = can_load & ((mode == PAD) | ((mode == FLUSH) & ~kill & ~flush_done));
  assign fifo_pop     = load_real | start | ((mode == DISCARD) & fifo_valid & ~fifo_first);

  // A block count outside 1 to 8 only comes from a bank never loaded, and is framed as 8
  assign count = block_count[next_bank];

  // SLOT NUMBER
  // The head takes the newest slot if that started less than the skew window ago and the head
  // has not taken it yet, and otherwise the next one, which it opens. Its own count is not
  // trusted, because a reset or an outage can hide any number of slot boundaries from it. Whether
  // it took the newest slot is a flag, cleared by every new slot that it did not open, since a
  // 3-bit slot number repeats after eight slots. The number, and whether a start opens it, are
  // decided in the cycle of the start, from that cycle's count and window, and from the flag as a
  // step of the count in that cycle leaves it.
  logic slot_step;

  assign slot_step  = slot_next != slot_seen;
  assign took_now   = slot_step ? opening : took_newest;
  assign next_opens = ~slot_open | took_now;
  assign next_slot  = next_opens ? slot_next : slot_next - 3'd1;
  assign next_bank  = next_slot[0];
  assign next_base  = {3'd0 - next_slot, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_seen <= '0;
    end else begin
      slot_seen <= slot_next;
    end
  end

  // A slot that the head opens becomes the newest once the sequencer's count steps. Another
  // head can open the same number first, and the step then comes before the count sees this
  // head's start, which joins that slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took_newest <= 1'b0;
      opening     <= 1'b0;
    end else begin
      took_newest <= took_now | (start & ~next_opens);
      opening     <= (opening & ~slot_step) | (start & next_opens);
    end
  end

  // A bank holds at most two unreleased slots, two apart, which the ring tags rely on. A head
  // that missed slots waits here until its older slot of the bank is released. The room is
  // judged for the number that a start takes in the same cycle.
  assign next_room = ~newer[next_bank] & (~older[next_bank] | (ring_base[next_bank] - 4'd4 == next_base));

  // MODE AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= DISCARD;
      current_bank <= 1'b0;
      current_base <= '0;
      last_block   <= '0;
      index        <= '0;
      block        <= '0;
      symbol       <= '0;
    end else begin
      if (start) begin
        mode         <= RECEIVE;
        current_bank <= next_bank;
        current_base <= next_base;
        last_block   <= ((count == 4'd0) | (count > 4'd8)) ? 3'd7 : 3'(count - 4'd1);
        index        <= 4'd1;
        block        <= '0;
        symbol       <= '0;
      end else if (load_real) begin
        index <= (index == 4'd11) ? 4'd0 : index + 4'd1;
        if (index == 4'd11) begin
          block  <= (block == last_block) ? 3'd0 : block + 3'd1;
          symbol <= (block == last_block) ? symbol + 4'd1 : symbol;
        end
        if (last_element) begin
          mode <= FLUSH;
        end
      end else if (load_dummy) begin
        index <= (index == 4'd11) ? 4'd0 : index + 4'd1;
        if ((mode == PAD) & (index == 4'd11)) begin
          mode <= DISCARD;
        end
      end else if (kill | interrupt) begin
        mode <= (index == 4'd0) ? DISCARD : PAD;
      end else if ((mode == FLUSH) & flush_done) begin
        mode <= FINISH;
      end else if ((mode == FINISH) & queue_empty) begin
        mode <= DISCARD;
      end
    end
  end

  // GROUP OF THE NEXT UNIT
  always_comb begin
    sel_bank   = '0;
    sel_block  = '0;
    sel_symbol = '0;
    sel_bank[current_bank] = 1'b1;
    sel_block[block]       = 1'b1;
    if (symbol < 4'd14) begin
      sel_symbol[symbol] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    next_unit_group <= unit_group;
  end

  // ELEMENT REGISTER
  logic [4:0] element_group;
  logic [3:0] element_index;
  logic       a_neg;
  logic       c_neg;
  logic       data_gclk;

  always_comb begin
    if (start) begin
      element_group = first_group[next_bank];
    end else if (index == 4'd0) begin
      element_group = next_unit_group;
    end else begin
      element_group = current_group;
    end
  end

  assign element_index = start ? 4'd0 : index;

  corr_phase u_phase (
    .group (element_group),
    .index (element_index),
    .a_neg (a_neg),
    .c_neg (c_neg)
  );

  clk_gate u_data_gate (
    .clk         (clk),
    .enable      (start | load_real),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    elem_data <= fifo_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
      elem_tag   <= '0;
    end else if (start | load_real | load_dummy) begin
      elem_valid    <= 1'b1;
      elem_index    <= element_index;
      elem_a_neg    <= a_neg;
      elem_c_neg    <= c_neg;
      current_group <= element_group;
      if (start) begin
        elem_tag <= {1'b1, next_bank, 3'd0, next_base};
      end else begin
        elem_tag <= {load_real, current_bank, block, current_base + symbol};
      end
    end else if (elem_take) begin
      elem_valid <= 1'b0;
    end
  end

  // RING OCCUPANCY
  // Each held position keeps the tag of its slot, bits 2:1 of the slot's ring base, which differ
  // for four slots in a row. A write waits for a position held by any other slot, and a release
  // frees only the older slot of its bank, since the head may already be receiving the newer one.
  logic [15:0]      ring_held;
  logic [15:0][1:0] ring_tag;
  logic [1:0][1:0]  write_tag;
  logic [1:0]       release_tag;

  for (genvar p = 0; p < 2; p++) begin : g_bank
    assign write_tag[p] = {ring_base[p][2] ^ newer[p], 1'(p)};

    for (genvar i = 0; i < 16; i++) begin : g_position
      assign held[p][i] = ring_held[i] & (ring_tag[i] != write_tag[1 - p]);
    end
  end

  assign release_tag = {ring_base[release_bank][2], release_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_held <= '0;
      ring_tag  <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (wr_done & (wr_position == 4'(i))) begin
          ring_held[i] <= 1'b1;
          ring_tag[i]  <= write_tag[wr_bank];
        end else if (release_valid & (ring_tag[i] == release_tag)) begin
          ring_held[i] <= 1'b0;
        end
      end
    end
  end

  // Slots of one bank are two apart, so the newer one starts 4 positions below the older
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older     <= '0;
      newer     <= '0;
      ring_base <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (release_valid & (release_bank == 1'(p)) & newer[p]) begin
          newer[p]     <= 1'b0;
          ring_base[p] <= ring_base[p] - 4'd4;
        end else if (start & (next_bank == 1'(p)) & (~older[p] | (release_valid & (release_bank == 1'(p))))) begin
          older[p]     <= 1'b1;
          ring_base[p] <= next_base;
        end else if (start & (next_bank == 1'(p))) begin
          newer[p] <= 1'b1;
        end else if (release_valid & (release_bank == 1'(p))) begin
          older[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      if (release_valid & ~newer[release_bank]) begin
        live[release_bank] <= 1'b0;
      end
      if (interrupt) begin
        live[current_bank] <= 1'b0;
      end
      if (start) begin
        live[next_bank] <= 1'b1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_start      <= 1'b0;
      sts_start_bank <= 1'b0;
      sts_done       <= 1'b0;
      sts_done_bank  <= 1'b0;
      sts_done_ok    <= 1'b0;
    end else begin
      sts_start      <= start;
      sts_start_bank <= next_bank;
      sts_done       <= interrupt | ((mode == FINISH) & ~kill & queue_empty);
      sts_done_bank  <= current_bank;
      sts_done_ok    <= ~interrupt;
    end
  end

endmodule
