// ============================================================================
// link_deframer.sv  Receive deframer of the link partition
// ============================================================================

module link_deframer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         deliver,

  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_k,
  input  logic         rx_valid,

  output logic         lookup_valid,
  output logic [7:0]   lookup_node,
  input  logic         route_valid,
  input  logic [2:0]   route_class,
  input  logic [4:0]   route_mask,

  output logic [159:0] egress_data,
  output logic         egress_valid,

  output logic         group_sync,
  output logic         frame_sync,
  output logic         count_message,
  output logic         count_empty,
  output logic         count_route_miss,
  output logic         count_missing_idle,
  output logic         count_code_error
);

  localparam int GROUP_WORDS = 100;
  localparam int MESSAGE_BYTES = 19;

  typedef enum logic [1:0] {
    HUNT,
    CHECK,
    CHECK_TWO,
    SYNC
  } sync_state_t;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [31:0] input_data;
  logic [3:0]  input_k;
  logic        input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data  <= '0;
      input_k     <= '0;
      input_valid <= 1'b0;
    end else begin
      input_data  <= rx_data;
      input_k     <= rx_k;
      input_valid <= rx_valid & ~restart;
    end
  end

  // ==========================================================================
  // Byte alignment and group sync
  // ==========================================================================

  logic [31:0] previous_data;
  logic [3:0]  previous_k;
  logic [1:0]  align;
  logic [31:0] aligned_data;
  logic [3:0]  aligned_k;
  logic        aligned_idle;
  logic        aligned_frame_idle;
  logic [3:0]  lane_idle;
  logic [3:0]  hunt_lanes;
  logic [1:0]  first_lane;
  logic [1:0]  last_lane;
  logic [1:0]  next_lane;

  sync_state_t state;
  logic [6:0]  word_index;
  logic [6:0]  word_index_next;
  logic [6:0]  index_now;
  logic [1:0]  miss_count;
  logic [1:0]  second_lane;
  logic [6:0]  second_index;

  logic        idle_due;
  logic        idle_ahead;
  logic        checking;
  logic        second_due;
  logic        found;
  logic        promote;
  logic        lost;
  logic        keep_first;
  logic        keep_second;
  logic        take_first;
  logic        take_second;

  logic [31:0] word_data;
  logic [3:0]  word_k;
  logic        word_valid;
  logic        word_first;

  // K28.5 (BC) and K28.7 (FC) differ only in bit 6
  function automatic logic idle_byte(input logic [7:0] value, input logic k_flag);
    return k_flag & ((value | 8'h40) == 8'hFC);
  endfunction

  always_comb begin
    case (align)
      2'd0:    aligned_data = previous_data;
      2'd1:    aligned_data = {input_data[7:0], previous_data[31:8]};
      2'd2:    aligned_data = {input_data[15:0], previous_data[31:16]};
      default: aligned_data = {input_data[23:0], previous_data[31:24]};
    endcase
  end

  always_comb begin
    case (align)
      2'd0:    aligned_k = previous_k;
      2'd1:    aligned_k = {input_k[0], previous_k[3:1]};
      2'd2:    aligned_k = {input_k[1:0], previous_k[3:2]};
      default: aligned_k = {input_k[2:0], previous_k[3]};
    endcase
  end

  assign aligned_idle       = idle_byte(aligned_data[7:0], aligned_k[0]);
  assign aligned_frame_idle = aligned_idle & aligned_data[6];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_idle[i] = idle_byte(input_data[8*i +: 8], input_k[i]);
    end
  end

  assign word_index_next = (word_index == 7'(GROUP_WORDS - 1)) ? 7'd0 : word_index + 7'd1;

  // While hunting, align and word_index follow the oldest candidate idle byte
  // and the second candidate is the next one seen. An idle byte that comes
  // while both are kept is not kept, so none displaces a kept one. Idle
  // checks read the input register a word ahead, so that a new alignment is
  // set in time.
  assign idle_due   = (word_index == 7'(GROUP_WORDS - 1));
  assign idle_ahead = lane_idle[align];
  assign checking   = (state == CHECK) | (state == CHECK_TWO);
  assign second_due = (state == CHECK_TWO) & (second_index == 7'd0);
  assign found      = checking & idle_due & (idle_ahead | (second_due & lane_idle[second_lane]));
  assign promote    = (state == CHECK_TWO) & idle_due & ~idle_ahead & ~second_due;
  assign lost       = (state == SYNC) & idle_due & ~idle_ahead & (miss_count == 2'd2);

  // Lanes open to the hunt
  always_comb begin
    if (state != SYNC) begin
      hunt_lanes = lane_idle;
    end else if (lost) begin
      hunt_lanes = lane_idle & (4'b1110 << align);
    end else begin
      hunt_lanes = 4'b0000;
    end
  end

  always_comb begin
    if (hunt_lanes[0]) begin
      first_lane = 2'd0;
    end else if (hunt_lanes[1]) begin
      first_lane = 2'd1;
    end else if (hunt_lanes[2]) begin
      first_lane = 2'd2;
    end else begin
      first_lane = 2'd3;
    end
  end

  // The idle byte that follows the first one in the word
  always_comb begin
    if (hunt_lanes[1] && first_lane < 2'd1) begin
      next_lane = 2'd1;
    end else if (hunt_lanes[2] && first_lane < 2'd2) begin
      next_lane = 2'd2;
    end else begin
      next_lane = 2'd3;
    end
  end

  always_comb begin
    if (hunt_lanes[3]) begin
      last_lane = 2'd3;
    end else if (hunt_lanes[2]) begin
      last_lane = 2'd2;
    end else if (hunt_lanes[1]) begin
      last_lane = 2'd1;
    end else begin
      last_lane = 2'd0;
    end
  end

  // Candidates
  assign keep_first  = checking & ~idle_due;
  assign keep_second = (state == CHECK_TWO) & ~idle_due;
  assign take_first  = ~found & ~keep_first & ~promote & (|hunt_lanes);
  assign take_second = ~found & (take_first ? (first_lane != last_lane) : ((|hunt_lanes) & ~keep_second));

  // Index of the input word from the candidate kept
  always_comb begin
    if (take_first) begin
      index_now = 7'd0;
    end else if (promote) begin
      index_now = 7'(GROUP_WORDS) - second_index;
    end else begin
      index_now = word_index_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_data <= '0;
      previous_k    <= '0;
    end else if (input_valid) begin
      previous_data <= input_data;
      previous_k    <= input_k;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= HUNT;
      align              <= 2'd0;
      word_index         <= 7'd0;
      miss_count         <= 2'd0;
      second_lane        <= 2'd0;
      second_index       <= 7'd0;
      group_sync         <= 1'b0;
      frame_sync         <= 1'b0;
      word_valid         <= 1'b0;
      word_first         <= 1'b0;
      word_data          <= '0;
      word_k             <= '0;
      count_missing_idle <= 1'b0;
    end else if (restart) begin
      state              <= HUNT;
      miss_count         <= 2'd0;
      group_sync         <= 1'b0;
      frame_sync         <= 1'b0;
      word_valid         <= 1'b0;
      word_first         <= 1'b0;
      count_missing_idle <= 1'b0;
    end else begin
      word_valid         <= 1'b0;
      word_first         <= 1'b0;
      count_missing_idle <= 1'b0;
      word_data          <= aligned_data;
      word_k             <= aligned_k;

      if (input_valid) begin
        word_index <= index_now;

        // Aligned words and idle checks in group sync
        if (state == SYNC) begin
          word_valid <= 1'b1;
          word_first <= (word_index == 7'd0);
          if (word_index == 7'd0) begin
            group_sync <= 1'b1;
            if (aligned_frame_idle) begin
              frame_sync <= 1'b1;
            end
          end
          if (idle_due) begin
            if (idle_ahead) begin
              miss_count <= 2'd0;
            end else begin
              count_missing_idle <= 1'b1;
              miss_count         <= miss_count + 2'd1;
            end
          end
          if (lost) begin
            group_sync <= 1'b0;
            frame_sync <= 1'b0;
          end
        end

        // Hunt
        if (found) begin
          state      <= SYNC;
          miss_count <= 2'd0;
          if (!idle_ahead) begin
            align <= second_lane;
          end
        end else if (state != SYNC || lost) begin
          if (take_first) begin
            align <= first_lane;
          end else if (promote) begin
            align <= second_lane;
          end
          if (take_second) begin
            second_lane  <= take_first ? next_lane : first_lane;
            second_index <= index_now;
          end
          if (take_second || keep_second) begin
            state <= CHECK_TWO;
          end else if (take_first || promote || keep_first) begin
            state <= CHECK;
          end else begin
            state <= HUNT;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Message assembly
  // ==========================================================================

  // A message starts at byte 1 of word 0 and every 19 bytes after it, so its
  // bytes fill the buffer from position pos; the bytes beyond position 18
  // belong to the next message and wrap to the buffer start.
  logic [7:0]  buffer      [MESSAGE_BYTES];
  logic [7:0]  fill_next   [MESSAGE_BYTES];
  logic [7:0]  buffer_next [MESSAGE_BYTES];
  logic [4:0]  pos;
  logic [4:0]  pos_next;
  logic        code_error;
  logic        code_error_next;
  logic        message_error;
  logic        complete;
  logic        starts_message;
  logic [7:0]  word_byte [4];
  logic [4:0]  byte_index [4];
  logic [3:0]  byte_wraps;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_byte[b] = word_data[8*b +: 8];
      if (pos + 5'(b) >= 5'(MESSAGE_BYTES)) begin
        byte_index[b] = pos + 5'(b) - 5'(MESSAGE_BYTES);
        byte_wraps[b] = 1'b1;
      end else begin
        byte_index[b] = pos + 5'(b);
        byte_wraps[b] = 1'b0;
      end
    end
  end

  assign complete = word_valid & ~word_first & (pos >= 5'd15);
  assign starts_message = word_valid & (word_first | (pos == 5'd0) | (pos >= 5'd16));

  always_comb begin
    for (int j = 0; j < MESSAGE_BYTES; j++) begin
      fill_next[j] = buffer[j];
      for (int b = 0; b < 4; b++) begin
        if (!byte_wraps[b] && byte_index[b] == 5'(j)) begin
          fill_next[j] = word_byte[b];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < MESSAGE_BYTES; j++) begin
      buffer_next[j] = fill_next[j];
    end
    if (word_first) begin
      for (int j = 0; j < 3; j++) begin
        buffer_next[j] = word_byte[j + 1];
      end
    end else begin
      for (int j = 0; j < 3; j++) begin
        for (int b = 1; b < 4; b++) begin
          if (byte_wraps[b] && byte_index[b] == 5'(j)) begin
            buffer_next[j] = word_byte[b];
          end
        end
      end
    end
  end

  always_comb begin
    if (word_first) begin
      pos_next        = 5'd3;
      code_error_next = |word_k[3:1];
      message_error   = 1'b0;
    end else begin
      pos_next        = (pos >= 5'd15) ? pos - 5'd15 : pos + 5'd4;
      code_error_next = code_error | (|word_k);
      message_error   = code_error | (|(word_k & ~byte_wraps));
      if (complete) begin
        code_error_next = |(word_k & byte_wraps);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int j = 0; j < MESSAGE_BYTES; j++) begin
        buffer[j] <= buffer_next[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos          <= 5'd0;
      code_error   <= 1'b0;
      lookup_valid <= 1'b0;
    end else if (restart) begin
      pos          <= 5'd0;
      code_error   <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= starts_message;
      if (word_valid) begin
        pos        <= pos_next;
        code_error <= code_error_next;
      end
    end
  end

  // The route read is issued while the message still assembles
  assign lookup_node = buffer[0];

  // ==========================================================================
  // Message output register
  // ==========================================================================

  logic [151:0] message;
  logic         message_valid;
  logic         message_empty;

  // Type field msg[138:134] lies in bytes 1 and 2
  assign message_empty = (fill_next[1][2:0] == 3'b111) & (fill_next[2][7:6] == 2'b11);

  always_ff @(posedge clk) begin
    if (complete) begin
      for (int j = 0; j < MESSAGE_BYTES; j++) begin
        message[151 - 8*j -: 8] <= fill_next[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_valid    <= 1'b0;
      count_empty      <= 1'b0;
      count_code_error <= 1'b0;
    end else if (restart) begin
      message_valid    <= 1'b0;
      count_empty      <= 1'b0;
      count_code_error <= 1'b0;
    end else begin
      message_valid    <= complete & ~message_error & ~message_empty;
      count_empty      <= complete & ~message_error & message_empty;
      count_code_error <= complete & message_error;
    end
  end

  // ==========================================================================
  // Egress register
  // ==========================================================================

  logic route_hit;

  assign route_hit = route_valid & (|route_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_data      <= '0;
      egress_valid     <= 1'b0;
      count_route_miss <= 1'b0;
    end else if (restart) begin
      egress_valid     <= 1'b0;
      count_route_miss <= 1'b0;
    end else begin
      egress_valid     <= message_valid & route_hit & deliver;
      count_route_miss <= message_valid & ~route_hit;
      if (message_valid & route_hit) begin
        egress_data <= {route_mask, route_class, message};
      end
    end
  end

  assign count_message = egress_valid;

endmodule
