// Sequencer: write-slot grants, slot tracking per bank and the block-by-block search.
module seq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      head_en,
  input  logic [19:0]     deadline,
  input  logic [19:0]     slot_skew,

  // HEAD STATUS
  input  logic [3:0]      wr_req,
  input  logic [3:0]      start,
  input  logic [3:0]      start_bank,
  input  logic [3:0]      done,
  input  logic [3:0]      done_bank,
  input  logic [3:0]      done_ok,
  input  logic            nrg_valid,     // head 0
  input  logic            nrg_last,
  input  logic            sum_done,

  // BANKS
  input  logic [1:0]      bank_loaded,
  input  logic [1:0]      bank_in_use,
  input  logic [1:0][3:0] blk_count,
  input  logic [1:0][7:0] slot_num,
  output logic [1:0]      bank_enter,
  output logic [1:0][7:0] enter_slot,
  output logic [1:0]      configured,

  // SLOT NUMBER BROADCAST
  output logic [2:0]      slot_next,
  output logic            slot_open,

  // HEAD COMMANDS
  output logic            grant,
  output logic [3:0]      cmd_valid,      // per head
  output logic            cmd_op,
  output logic            cmd_bank,
  output logic [2:0]      cmd_blk,

  // SEARCH AND DETECTION
  output logic [3:0]      search_mask,
  output logic            searching,
  output logic            job_valid,
  output logic            job_bank,
  output logic [3:0]      job_mask
);

  // WRITE-SLOT GRANTS
  logic [3:0] grant_wait;
  logic       grant_next;

  assign grant_next = |wr_req && grant_wait == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= 1'b0;
      grant_wait <= '0;
    end else begin
      grant <= grant_next;
      if (grant_next)
        grant_wait <= 4'd15;
      else if (grant_wait != 4'd0)
        grant_wait <= grant_wait - 4'd1;
    end
  end

  // SLOT COUNT
  // Slots are numbered from core reset in the order in which a first head starts them. A start
  // whose bank is the parity of the next number opens that slot, any other joins the newest.
  logic [7:0]  slot_count;
  logic [19:0] skew_left;
  logic        slot_opened;

  assign slot_opened = |(start & (slot_count[0] ? start_bank : ~start_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      skew_left  <= '0;
    end else if (slot_opened) begin
      slot_count <= slot_count + 8'd1;
      skew_left  <= slot_skew;
    end else if (skew_left != 20'd0) begin
      skew_left <= skew_left - 20'd1;
    end
  end

  assign slot_next = slot_count[2:0];
  assign slot_open = skew_left != 20'd0;

  // SLOT RECORDS
  // The live slots run from end_count up to slot_count and are searched in that order. A bank
  // can be entered only by the older of its live slots, because the newer one follows its search.
  typedef enum logic [1:0] {
    ENG_IDLE,
    ENG_BLOCK,
    ENG_FLUSH
  } engine_t;

  logic [7:0]       end_count;        // next slot to be searched
  logic [7:0]       live_count;       // slots from end_count up to slot_count
  logic [7:0]       release_count;    // slots before it are released
  logic [1:0]       entered;
  logic [19:0]      age;              // of the candidate
  logic [1:0]       loaded_at_entry;

  engine_t          engine;
  logic             engine_bank;
  logic [2:0]       engine_blk;

  logic [4:0]       candidate;
  logic             candidate_bank;
  logic [3:0]       candidate_reported;
  logic [3:0]       candidate_ok;
  logic [3:0]       candidate_reported_q;
  logic [3:0]       candidate_ok_q;
  logic             ready;
  logic             go;
  logic             go_q;
  logic [3:0]       go_mask;
  logic             block_end;
  logic             slot_end;
  logic             search_cmd;
  logic             search_cmd_q;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      enter_slot[bank] = end_count + {7'd0, end_count[0] ^ bank[0]};
      bank_enter[bank] = (end_count[0] ^ bank[0] ? live_count > 8'd1 : live_count != 8'd0) && !entered[bank] && !bank_in_use[bank];
    end
  end

  // A list serves only the slot whose number it carries, and only once, since entering use
  // clears the bank's loaded state.
  assign configured = loaded_at_entry;

  // HELD SLOTS
  // Each head holds at most two unreleased slots in each bank, the older one first, as its ring
  // does. The sequencer keeps the same list for every head, with each slot's number modulo 32, its
  // report and whether it is due for release. At most 16 slots are unreleased at once, four for
  // each head, so the numbers are unambiguous. A report goes to the slot that the head started
  // last with that bank. It counts only for a slot that still waits for its search, since a
  // searched slot is never the candidate again. A release goes to each head that holds the slot,
  // at once for a head that starts it later.
  logic [3:0][1:0][1:0]      held_valid;      // head, bank, older or newer
  logic [3:0][1:0][1:0][4:0] held_slot;
  logic [3:0][1:0][1:0]      held_reported;
  logic [3:0][1:0][1:0]      held_ok;
  logic [3:0][1:0][1:0]      held_due;
  logic [3:0][1:0][1:0]      held_valid_next;
  logic [3:0][1:0][1:0][4:0] held_slot_next;
  logic [3:0][1:0][1:0]      held_reported_next;
  logic [3:0][1:0][1:0]      held_ok_next;
  logic [3:0][1:0][1:0]      held_due_next;

  logic                      release_now;     // slot release_count is released
  logic                      newest_released;
  logic [3:0]                start_new;
  logic [3:0][4:0]           start_slot;
  logic [3:0][1:0]           release_due;
  logic                      release_bank;
  logic [3:0]                release_heads;
  logic                      release_go;

  assign release_now     = (go && go_mask == 4'd0) || slot_end;
  assign newest_released = release_count == slot_count;

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      start_new[head]  = start_bank[head] == slot_count[0];
      start_slot[head] = start_new[head] ? slot_count[4:0] : slot_count[4:0] - 5'd1;
      for (int bank = 0; bank < 2; bank++)
        release_due[head][bank] = held_valid[head][bank][0] && held_due[head][bank][0];
    end
  end

  // Search commands go to every head and take the cycle, so a release waits for the next one
  assign release_bank  = ~|{release_due[3][0], release_due[2][0], release_due[1][0], release_due[0][0]};
  assign release_heads = {release_due[3][release_bank], release_due[2][release_bank],
                          release_due[1][release_bank], release_due[0][release_bank]};
  assign release_go    = |release_heads && !search_cmd_q;

  always_comb begin
    logic newest;
    held_valid_next    = held_valid;
    held_slot_next     = held_slot;
    held_reported_next = held_reported;
    held_ok_next       = held_ok;
    held_due_next      = held_due;
    for (int head = 0; head < 4; head++) begin
      for (int bank = 0; bank < 2; bank++) begin
        newest = held_valid[head][bank][1];
        if (done[head] && done_bank[head] == 1'(bank)) begin
          held_reported_next[head][bank][newest] = 1'b1;
          held_ok_next[head][bank][newest]       = done_ok[head];
        end

        for (int entry = 0; entry < 2; entry++)
          if (release_now && held_slot[head][bank][entry] == release_count[4:0])
            held_due_next[head][bank][entry] = 1'b1;

        if (release_go && release_heads[head] && release_bank == 1'(bank)) begin
          held_valid_next[head][bank][0]    = held_valid_next[head][bank][1];
          held_slot_next[head][bank][0]     = held_slot_next[head][bank][1];
          held_reported_next[head][bank][0] = held_reported_next[head][bank][1];
          held_ok_next[head][bank][0]       = held_ok_next[head][bank][1];
          held_due_next[head][bank][0]      = held_due_next[head][bank][1];
          held_valid_next[head][bank][1]    = 1'b0;
        end

        if (start[head] && start_bank[head] == 1'(bank)) begin
          newest                                 = held_valid_next[head][bank][0];
          held_valid_next[head][bank][newest]    = 1'b1;
          held_slot_next[head][bank][newest]     = start_slot[head];
          held_reported_next[head][bank][newest] = 1'b0;
          held_ok_next[head][bank][newest]       = 1'b0;
          held_due_next[head][bank][newest]      = !start_new[head]
                                                   && (newest_released || (release_now && start_slot[head] == release_count[4:0]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid    <= '0;
      held_reported <= '0;
      held_ok       <= '0;
      held_due      <= '0;
    end else begin
      held_valid    <= held_valid_next;
      held_reported <= held_reported_next;
      held_ok       <= held_ok_next;
      held_due      <= held_due_next;
    end
  end

  always_ff @(posedge clk) begin
    held_slot <= held_slot_next;
  end

  // CANDIDATE
  assign candidate      = end_count[4:0];
  assign candidate_bank = end_count[0];

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      candidate_reported[head] = 1'b0;
      candidate_ok[head]       = 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        if (held_valid[head][candidate_bank][entry] && held_slot[head][candidate_bank][entry] == candidate
            && held_reported[head][candidate_bank][entry]) begin
          candidate_reported[head] = 1'b1;
          candidate_ok[head]       = held_ok[head][candidate_bank][entry];
        end
      end
    end
  end

  // The candidate's reports are taken a cycle late, to keep the held-slot lists off the path
  // to go, so the cycle after a search start starts none.
  always_ff @(posedge clk) begin
    candidate_reported_q <= candidate_reported;
    candidate_ok_q       <= candidate_ok;
  end

  assign ready      = live_count != 8'd0 && entered[candidate_bank] && !go_q && candidate_reported_q != 4'd0
                      && ((candidate_reported_q & head_en) == head_en || age >= deadline);
  assign go         = engine == ENG_IDLE && ready;
  assign go_mask    = head_en & candidate_ok_q & {4{loaded_at_entry[candidate_bank]}};
  assign block_end  = engine == ENG_BLOCK && nrg_valid && nrg_last;
  assign slot_end   = block_end && {1'b0, engine_blk} == blk_count[engine_bank] - 4'd1;
  assign search_cmd = (go && go_mask != 4'd0) || (block_end && !slot_end);

  // Only the candidate is timed. A slot reported before the search of the slot ahead of it
  // started has its DEADLINE counted from that search start, to avoid a counter per record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_count       <= '0;
      live_count      <= '0;
      release_count   <= '0;
      go_q            <= 1'b0;
      age             <= '0;
      entered         <= '0;
      loaded_at_entry <= '0;
    end else begin
      go_q       <= go;
      live_count <= live_count + {7'd0, slot_opened} - {7'd0, go};
      if ((go && go_mask == 4'd0) || slot_end)
        release_count <= release_count + 8'd1;

      if (go) begin
        end_count <= end_count + 8'd1;
        age       <= '0;
      end else if (go_q || candidate_reported_q == 4'd0) begin
        age <= '0;
      end else if (age != 20'hFFFFF) begin
        age <= age + 20'd1;
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (go && candidate_bank == 1'(bank))
          entered[bank] <= 1'b0;
        else if (bank_enter[bank])
          entered[bank] <= 1'b1;
        if (bank_enter[bank])
          loaded_at_entry[bank] <= bank_loaded[bank] && slot_num[bank] == enter_slot[bank];
      end
    end
  end

  // SEARCH ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine    <= ENG_IDLE;
      job_valid <= 1'b0;
    end else begin
      job_valid <= 1'b0;
      case (engine)
        ENG_IDLE: begin
          if (go) begin
            if (go_mask == 4'd0)
              job_valid <= 1'b1;
            else
              engine <= ENG_BLOCK;
          end
        end
        ENG_BLOCK: begin
          if (slot_end)
            engine <= ENG_FLUSH;
        end
        ENG_FLUSH: begin
          if (sum_done) begin
            job_valid <= 1'b1;
            engine    <= ENG_IDLE;
          end
        end
        default: engine <= ENG_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      engine_bank <= candidate_bank;
      engine_blk  <= '0;
      search_mask <= go_mask;
      job_bank    <= candidate_bank;
      job_mask    <= go_mask;
    end else if (block_end) begin
      engine_blk <= engine_blk + 3'd1;
    end
  end

  // HEAD COMMANDS
  // A slot is released once its search has ended, or as its search would start if it has no
  // valid head.
  // A search command leaves a cycle after the engine decides it, from the engine's new state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_cmd_q <= 1'b0;
      cmd_valid    <= '0;
    end else begin
      search_cmd_q <= search_cmd;
      if (search_cmd_q)
        cmd_valid <= 4'b1111;
      else if (release_go)
        cmd_valid <= release_heads;
      else
        cmd_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_cmd_q) begin
      cmd_op   <= 1'b0;
      cmd_bank <= engine_bank;
      cmd_blk  <= engine_blk;
    end else if (release_go) begin
      cmd_op   <= 1'b1;
      cmd_bank <= release_bank;
      cmd_blk  <= '0;
    end
  end

  assign searching = engine != ENG_IDLE;

endmodule
