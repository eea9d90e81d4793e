// ============================================================================
// link_framer.sv  Transmit framer of the link partition
// ============================================================================

module link_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         deliver,

  input  logic         ft_tick,
  input  logic [6:0]   ft_word,
  input  logic [12:0]  ft_group,
  input  logic         ft_frame_start,
  input  logic         ft_group_last,
  input  logic [12:0]  ft_group_load,

  output logic [31:0]  tx_data,
  output logic [3:0]   tx_k,
  output logic         tx_valid,

  output logic         query_valid,
  output logic [1:0]   query_tag,
  output logic [4:0]   query_slot,
  output logic [12:0]  query_group,
  input  logic         result_valid,
  input  logic [1:0]   result_tag,
  input  logic         result_hit,
  input  logic [2:0]   result_class,

  input  logic [7:0]   nonempty,
  input  logic [7:0]   single,
  input  logic [7:0]   almost_full,
  input  logic [7:0]   count_drop,
  output logic         read_valid,
  output logic [2:0]   read_class,
  input  logic [151:0] read_data,
  output logic         pop_valid,
  output logic [2:0]   pop_class,

  output logic         count_message,
  output logic         count_empty
);

  localparam int MESSAGE_BYTES = 19;
  localparam int LAST_SLOT     = 20;
  localparam int GROUP_WORDS   = 100;

  // Byte position of a word's first byte in the current message (1 to 19,
  // 19 meaning the next message starts there). Word 0 behaves as position 18
  // with the idle byte in place of byte 0.
  // Both decodes are written as tables, which map to a few gate levels.
  function automatic logic [4:0] word_position(input logic [6:0] word);
    logic [4:0] result;
    result = 5'd0;
    for (int w = 0; w < GROUP_WORDS; w++) begin
      if (word == 7'(w)) begin
        result = 5'(((4 * w + 17) % MESSAGE_BYTES) + 1);
      end
    end
    return result;
  endfunction

  // Slot of the message that starts inside a word
  function automatic logic [4:0] word_slot(input logic [6:0] word);
    logic [4:0] result;
    result = 5'd0;
    for (int w = 0; w < GROUP_WORDS; w++) begin
      if (word == 7'(w)) begin
        result = 5'((4 * w + 2) / MESSAGE_BYTES);
      end
    end
    return result;
  endfunction

  // Empty message: all zero except type 11111 in bytes 1 and 2
  function automatic logic [7:0] empty_byte(input int index);
    if (index == 1) begin
      return 8'h07;
    end else if (index == 2) begin
      return 8'hC0;
    end
    return 8'h00;
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The word decode sits ahead of the input register, because the word must
  // leave the framer in the cycle after its tick.
  logic        tick;
  logic [12:0] group;
  logic [12:0] group_following;
  logic [12:0] group_load;
  logic        frame_start;
  logic [4:0]  position;
  logic [4:0]  started_slot;
  logic        word_zero;
  logic        group_zero;
  logic        group_loaded;
  logic        last_slot;
  logic [12:0] next_b_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick            <= 1'b0;
      group           <= 13'd0;
      group_following <= 13'd1;
      group_load      <= 13'd0;
      frame_start     <= 1'b0;
      position        <= 5'd0;
      started_slot    <= 5'd0;
      word_zero       <= 1'b0;
      group_zero      <= 1'b0;
      group_loaded    <= 1'b0;
      last_slot       <= 1'b0;
    end else begin
      tick            <= ft_tick & ~restart;
      group           <= ft_group;
      group_following <= ft_group_last ? 13'd0 : ft_group + 13'd1;
      group_load      <= ft_group_load;
      frame_start     <= ft_frame_start;
      position        <= word_position(ft_word);
      started_slot    <= word_slot(ft_word);
      word_zero       <= (ft_word == 7'd0);
      group_zero      <= (ft_group == 13'd0);
      group_loaded    <= (ft_group == next_b_group);
      last_slot       <= (word_slot(ft_word) == 5'(LAST_SLOT));
    end
  end

  // ==========================================================================
  // Slot decode
  // ==========================================================================

  logic [4:0] next_slot;
  logic       commit_point;
  logic       started;
  logic       send;
  logic       commit;
  logic       rehearse;

  assign commit_point = (position >= 5'd16);
  assign next_slot    = last_slot ? 5'd0 : started_slot + 5'd1;

  assign send     = tick & deliver & (started | frame_start);
  assign commit   = send & commit_point;
  assign rehearse = tick & ~send & commit_point;

  // ==========================================================================
  // Message registers
  // ==========================================================================

  // Slot 0 of a group is prefetched twice: candidate a for the group that
  // follows by counting, candidate b for the group that a load of the preset
  // brings, since a load can only be told apart at the tick of word 0 itself.
  logic [151:0] next_a;
  logic [151:0] next_b;
  logic         next_a_ready;
  logic         next_b_ready;
  logic         next_a_empty;
  logic         next_b_empty;
  logic [2:0]   next_a_class;
  logic [2:0]   next_b_class;

  logic         next_a_first;
  logic         use_b;
  logic [151:0] chosen;
  logic         chosen_ready;
  logic         chosen_empty;
  logic [2:0]   chosen_class;
  logic         chosen_full;

  logic [7:0]   current      [MESSAGE_BYTES];
  logic [7:0]   current_next [MESSAGE_BYTES];
  logic [7:0]   next_byte    [4];
  logic [7:0]   out_byte     [4];

  // Candidate a serves word 0 only when it was prefetched for slot 0 at the
  // end of the group. After a load past that point it still holds a later
  // slot of the old group, so candidate b is taken instead.
  assign use_b        = word_zero & next_b_ready & (group_loaded | ~next_a_first | ~next_a_ready);
  assign chosen       = use_b ? next_b : next_a;
  assign chosen_ready = use_b ? next_b_ready : next_a_ready;
  assign chosen_empty = use_b ? next_b_empty : next_a_empty;
  assign chosen_class = use_b ? next_b_class : next_a_class;
  assign chosen_full  = chosen_ready & ~chosen_empty;

  always_comb begin
    for (int j = 0; j < MESSAGE_BYTES; j++) begin
      current_next[j] = chosen_full ? chosen[151 - 8*j -: 8] : empty_byte(j);
    end
    for (int k = 0; k < 4; k++) begin
      next_byte[k] = current_next[k];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      out_byte[b] = 8'h00;
      for (int s = 1; s < MESSAGE_BYTES + 4; s++) begin
        if (int'(position) + b == s) begin
          out_byte[b] = (s < MESSAGE_BYTES) ? current[s] : next_byte[s - MESSAGE_BYTES];
        end
      end
    end
    if (word_zero) begin
      out_byte[0] = group_zero ? 8'hFC : 8'hBC;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      for (int j = 0; j < MESSAGE_BYTES; j++) begin
        current[j] <= current_next[j];
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [31:0] out_data;
  logic [3:0]  out_k;
  logic        out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_k     <= '0;
      out_valid <= 1'b0;
      tx_data   <= '0;
      tx_k      <= '0;
      tx_valid  <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
      tx_valid  <= 1'b0;
    end else begin
      out_valid <= send;
      if (send) begin
        out_data <= {out_byte[3], out_byte[2], out_byte[1], out_byte[0]};
        out_k    <= {3'b000, word_zero};
      end
      tx_valid <= out_valid & deliver;
      if (out_valid) begin
        tx_data <= out_data;
        tx_k    <= out_k;
      end
    end
  end

  // ==========================================================================
  // Start, commit and counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      pop_valid     <= 1'b0;
      pop_class     <= 3'd0;
      count_message <= 1'b0;
      count_empty   <= 1'b0;
    end else if (restart) begin
      started       <= 1'b0;
      pop_valid     <= 1'b0;
      count_message <= 1'b0;
      count_empty   <= 1'b0;
    end else begin
      if (send) begin
        started <= 1'b1;
      end
      pop_valid     <= commit & chosen_full;
      pop_class     <= chosen_class;
      count_message <= commit & chosen_full;
      count_empty   <= commit & ~chosen_full;
    end
  end

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  // A new prefetch starts at every message start and flushes older requests
  // by changing the generation bit carried through the pipeline. The rule of
  // candidate b is looked up again after every tick, so it follows a new
  // preset within a few cycles. Once a load has skipped the end of the group,
  // the lookups stop until word 0, because candidate b then serves the group
  // of that load and a preset written since then is for the next one.
  logic        generation;
  logic        kick;
  logic        prefetch;
  logic [4:0]  prefetch_slot;
  logic        second_query;
  logic        result_current;
  logic [2:0]  highest;
  logic [7:0]  available;
  logic [7:0]  preferred;
  logic        any_nonempty;
  logic        read_target;
  logic        load_a;
  logic        load_b;
  logic [2:0]  read_class_held;

  assign prefetch      = commit | rehearse | (kick & ~restart);
  assign prefetch_slot = commit ? next_slot : 5'd0;

  // A class at the almost-full level is one that the baseband waits on, and
  // link traffic alone never reaches it. It goes ahead of a higher class only
  // after an overrun of the highest non-empty class: that class was sent in a
  // slot and then still dropped a link message at the link limit, so its
  // links offer it more than the link carries. Each class keeps its own
  // overrun. A slot that goes to a lower almost-full class ends it, and so
  // does an empty queue, while other slots leave it standing, so the
  // overloaded class still takes every other slot that it competes for. The
  // end is judged by the class sent, not by the highest class at the commit,
  // since a higher class can arrive after the choice. A class that takes all
  // its link traffic keeps every slot, since the baseband can wait and a link
  // cannot.
  logic [2:0] top_class;
  logic [7:0] served;
  logic [7:0] overrun;
  logic [7:0] yielded;

  always_comb begin
    top_class = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (available[c]) begin
        top_class = 3'(c);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      yielded[c] = commit & chosen_full & overrun[c] & (chosen_class < 3'(c)) & almost_full[chosen_class];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served  <= 8'h00;
      overrun <= 8'h00;
    end else if (restart) begin
      served  <= 8'h00;
      overrun <= 8'h00;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (yielded[c] || !nonempty[c]) begin
          served[c]  <= 1'b0;
          overrun[c] <= 1'b0;
        end else begin
          if (commit && chosen_full && chosen_class == 3'(c)) begin
            served[c] <= 1'b1;
          end
          if (served[c] && count_drop[c]) begin
            overrun[c] <= 1'b1;
          end
        end
      end
    end
  end

  assign preferred = (overrun[top_class] & (|almost_full)) ? almost_full : available;

  always_comb begin
    highest = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (preferred[c]) begin
        highest = 3'(c);
      end
    end
  end

  assign any_nonempty   = |available;
  assign result_current = result_valid & (result_tag[1] == generation);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation      <= 1'b0;
      kick            <= 1'b1;
      second_query    <= 1'b0;
      query_valid     <= 1'b0;
      query_tag       <= 2'd0;
      query_slot      <= 5'd0;
      query_group     <= 13'd0;
      next_a_first    <= 1'b0;
    end else if (restart) begin
      kick            <= 1'b1;
      second_query    <= 1'b0;
      query_valid     <= 1'b0;
    end else begin
      kick            <= 1'b0;
      second_query    <= tick & ~(last_slot & ~next_a_first);
      query_valid     <= 1'b0;
      if (prefetch) begin
        generation   <= ~generation;
        query_valid  <= 1'b1;
        query_tag    <= {~generation, 1'b0};
        query_slot   <= prefetch_slot;
        query_group  <= (prefetch_slot == 5'd0) ? group_following : group;
        second_query <= 1'b1;
        next_a_first <= (prefetch_slot == 5'd0);
      end else if (second_query) begin
        query_valid  <= 1'b1;
        query_tag    <= {generation, 1'b1};
        query_slot   <= 5'd0;
        query_group  <= group_load;
      end
    end
  end

  // ==========================================================================
  // Class choice
  // ==========================================================================

  // The choice is made again in every cycle up to the commit, so an entry
  // written while the slot waits is still sent and a higher class that
  // arrives late replaces the earlier pick. A re-read never pops, and the
  // candidate registers change only as a whole, so the commit always sees
  // one consistent candidate.
  // Candidate b keeps its rule and its message across message starts. When
  // the message sent was its own, it is read again in the cycle after the
  // commit and is ready three cycles after it, since a load to word 99 can
  // bring word 0 that soon.
  logic       rule_known_a;
  logic       rule_known_b;
  logic       rule_hit_a;
  logic       rule_hit_b;
  logic [2:0] rule_class_a;
  logic [2:0] rule_class_b;
  logic       fetching_a;
  logic       fetching_b;
  logic [2:0] wanted_a;
  logic [2:0] wanted_b;
  logic       stale_a;
  logic       stale_b;
  logic       fetch_a;
  logic       fetch_b;
  logic       loaded_a;
  logic       loaded_b;
  logic [2:0] taken_class;
  logic       keep_b;
  logic       refresh_b;

  // Last entry taken at a message start
  assign loaded_a    = next_a_ready & ~next_a_empty;
  assign loaded_b    = next_b_ready & ~next_b_empty;
  assign taken_class = loaded_b ? next_b_class : next_a_class;

  // The class that a message start may empty is known from the candidates
  // alone, which keeps the commit off the path to the read of candidate b.
  // Where no message leaves, the guess only delays that class to the next
  // read.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      available[c] = nonempty[c] & ~(prefetch & (loaded_a | loaded_b) & single[c] & (taken_class == 3'(c)));
    end
  end

  // Candidate b survives a message start unless it holds the message sent
  assign keep_b    = loaded_b & ~(commit & chosen_full & (use_b | (next_a_class == next_b_class)));
  assign refresh_b = ~keep_b & rule_known_b & any_nonempty;

  assign wanted_a = (rule_hit_a & available[rule_class_a]) ? rule_class_a : highest;
  assign wanted_b = (rule_hit_b & available[rule_class_b]) ? rule_class_b : highest;

  assign stale_a = ~next_a_ready | (next_a_empty ? any_nonempty : (next_a_class != wanted_a));
  assign stale_b = ~next_b_ready | (next_b_empty ? any_nonempty : (next_b_class != wanted_b));

  assign fetch_a = rule_known_a & ~fetching_a & stale_a & any_nonempty;
  assign fetch_b = rule_known_b & ~fetching_b & stale_b & any_nonempty & ~fetch_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_known_a <= 1'b0;
      rule_known_b <= 1'b0;
      rule_hit_a   <= 1'b0;
      rule_hit_b   <= 1'b0;
      rule_class_a <= 3'd0;
      rule_class_b <= 3'd0;
      next_b_group <= 13'd0;
    end else if (restart) begin
      rule_known_a <= 1'b0;
      rule_known_b <= 1'b0;
    end else if (prefetch) begin
      rule_known_a <= 1'b0;
    end else if (result_current) begin
      if (result_tag[0]) begin
        rule_known_b <= 1'b1;
        rule_hit_b   <= result_hit;
        rule_class_b <= result_class;
        next_b_group <= query_group;
      end else begin
        rule_known_a <= 1'b1;
        rule_hit_a   <= result_hit;
        rule_class_a <= result_class;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid      <= 1'b0;
      read_class      <= 3'd0;
      read_target     <= 1'b0;
      fetching_a      <= 1'b0;
      fetching_b      <= 1'b0;
      load_a          <= 1'b0;
      load_b          <= 1'b0;
      next_a_ready    <= 1'b0;
      next_b_ready    <= 1'b0;
      next_a_empty    <= 1'b0;
      next_b_empty    <= 1'b0;
      next_a_class    <= 3'd0;
      next_b_class    <= 3'd0;
    end else if (restart) begin
      read_valid      <= 1'b0;
      fetching_a      <= 1'b0;
      fetching_b      <= 1'b0;
      load_a          <= 1'b0;
      load_b          <= 1'b0;
      next_a_ready    <= 1'b0;
      next_b_ready    <= 1'b0;
    end else if (prefetch) begin
      read_valid      <= refresh_b;
      read_class      <= wanted_b;
      read_target     <= 1'b1;
      fetching_a      <= 1'b0;
      fetching_b      <= refresh_b;
      load_a          <= 1'b0;
      load_b          <= 1'b0;
      next_a_ready    <= 1'b0;
      next_b_ready    <= keep_b | (rule_known_b & ~any_nonempty);
      next_b_empty    <= ~keep_b;
    end else begin
      read_valid <= fetch_a | fetch_b;
      load_a     <= 1'b0;
      load_b     <= 1'b0;

      // Read issue
      if (fetch_a) begin
        read_class      <= wanted_a;
        read_target     <= 1'b0;
        fetching_a      <= 1'b1;
      end else if (fetch_b) begin
        read_class      <= wanted_b;
        read_target     <= 1'b1;
        fetching_b      <= 1'b1;
      end

      // Every queue empty: the slot carries an empty message
      if (rule_known_a && !fetching_a && !any_nonempty) begin
        next_a_ready <= 1'b1;
        next_a_empty <= 1'b1;
      end
      if (rule_known_b && !fetching_b && !any_nonempty) begin
        next_b_ready <= 1'b1;
        next_b_empty <= 1'b1;
      end

      // Read issued; data arrives for the next edge
      if (read_valid) begin
        load_a <= ~read_target;
        load_b <= read_target;
      end

      if (load_a) begin
        fetching_a   <= 1'b0;
        next_a_ready <= 1'b1;
        next_a_empty <= 1'b0;
        next_a_class <= read_class_held;
      end
      if (load_b) begin
        fetching_b   <= 1'b0;
        next_b_ready <= 1'b1;
        next_b_empty <= 1'b0;
        next_b_class <= read_class_held;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_class_held <= 3'd0;
    end else if (read_valid) begin
      read_class_held <= read_class;
    end
  end

  // Memory read data goes straight into the candidate registers. A read for
  // candidate b that lands at a message start is dropped, because the kept
  // candidate must stay whole.
  always_ff @(posedge clk) begin
    if (load_a) begin
      next_a <= read_data;
    end
    if (load_b && !(tick && commit_point)) begin
      next_b <= read_data;
    end
  end

endmodule
