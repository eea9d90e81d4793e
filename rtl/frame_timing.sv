// ============================================================================
// frame_timing.sv  Per-link word and frame timing
// ============================================================================

module frame_timing (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            frame_pulse,

  input  logic [7:0]      link_rate,
  input  logic [3:0][6:0] preset_word,
  input  logic [3:0][12:0] preset_group,
  input  logic [3:0]      frame_start_write,

  output logic [3:0]      ft_tick,
  output logic [3:0][6:0] ft_word,
  output logic [3:0][12:0] ft_group,
  output logic [3:0]      ft_frame_start,
  output logic [3:0]      ft_group_last,
  output logic [3:0][12:0] ft_group_load,

  output logic [31:0]     frame_count,
  output logic [3:0][7:0] frame_latency
);

  // ==========================================================================
  // Pulse port and spine registers
  // ==========================================================================

  logic pulse_port;
  logic pulse_spine;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulse_port  <= 1'b0;
      pulse_spine <= 1'b0;
      frame_count <= '0;
    end else begin
      pulse_port  <= frame_pulse;
      pulse_spine <= pulse_port;
      if (pulse_port) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Word counters
  // ==========================================================================

  logic [3:0]       tick;
  logic [3:0][6:0]  word;
  logic [3:0][12:0] group;
  logic [3:0]       frame_start;
  logic [3:0]       group_last;
  logic [3:0][12:0] group_load;

  for (genvar n = 0; n < 4; n++) begin : g_link
    logic [1:0]  rate;
    logic [6:0]  increment;
    logic [12:0] last_group;
    logic [6:0]  accumulator;
    logic [7:0]  sum;
    logic        due;
    logic [6:0]  next_word;
    logic [12:0] next_group;

    assign rate = link_rate[2*n+1:2*n];

    always_comb begin
      case (rate)
        2'b01:   begin increment = 7'd32; last_group = 13'd3839; end
        2'b10:   begin increment = 7'd64; last_group = 13'd7679; end
        default: begin increment = 7'd16; last_group = 13'd1919; end
      endcase
    end

    assign sum = {1'b0, accumulator} + {1'b0, increment};
    assign due = sum >= 8'd125;

    // Group of the first word 0 after a load of the preset, and the frame end,
    // so that the framer can prefetch slot 0 for either way the count goes
    assign group_last[n] = group[n] >= last_group;

    always_comb begin
      if (preset_word[n] == 7'd0) begin
        group_load[n] = preset_group[n];
      end else if (preset_group[n] >= last_group) begin
        group_load[n] = 13'd0;
      end else begin
        group_load[n] = preset_group[n] + 13'd1;
      end
    end

    // next_word and next_group name the word that the coming tick is for
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        accumulator    <= '0;
        next_word      <= '0;
        next_group     <= '0;
        tick[n]        <= 1'b0;
        word[n]        <= '0;
        group[n]       <= '0;
        frame_start[n] <= 1'b0;
      end else if (pulse_spine) begin
        accumulator    <= '0;
        tick[n]        <= 1'b1;
        word[n]        <= preset_word[n];
        group[n]       <= preset_group[n];
        frame_start[n] <= preset_word[n] == 7'd0 && preset_group[n] == 13'd0;
        if (preset_word[n] >= 7'd99) begin
          next_word  <= '0;
          next_group <= (preset_group[n] >= last_group) ? 13'd0 : preset_group[n] + 1'b1;
        end else begin
          next_word  <= preset_word[n] + 1'b1;
          next_group <= preset_group[n];
        end
      end else begin
        tick[n]        <= due;
        frame_start[n] <= due && next_word == 7'd0 && next_group == 13'd0;
        if (due) begin
          accumulator <= 7'(sum - 8'd125);
          word[n]     <= next_word;
          group[n]    <= next_group;
          if (next_word == 7'd99) begin
            next_word  <= '0;
            next_group <= (next_group >= last_group) ? 13'd0 : next_group + 1'b1;
          end else begin
            next_word <= next_word + 1'b1;
          end
        end else begin
          accumulator <= sum[6:0];
        end
      end
    end
  end

  // ==========================================================================
  // Distribution pipeline
  // ==========================================================================

  logic [3:0]       pipe_tick;
  logic [3:0][6:0]  pipe_word;
  logic [3:0][12:0] pipe_group;
  logic [3:0]       pipe_frame_start;
  logic [3:0]       pipe_group_last;
  logic [3:0][12:0] pipe_group_load;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_tick        <= '0;
      pipe_frame_start <= '0;
      ft_tick          <= '0;
      ft_frame_start   <= '0;
    end else begin
      pipe_tick        <= tick;
      pipe_frame_start <= frame_start;
      ft_tick          <= pipe_tick;
      ft_frame_start   <= pipe_frame_start;
    end
  end

  always_ff @(posedge core_clk) begin
    pipe_word       <= word;
    pipe_group      <= group;
    pipe_group_last <= group_last;
    pipe_group_load <= group_load;
    ft_word         <= pipe_word;
    ft_group        <= pipe_group;
    ft_group_last   <= pipe_group_last;
    ft_group_load   <= pipe_group_load;
  end

  // ==========================================================================
  // Frame latency monitor
  // ==========================================================================

  logic [7:0] since_pulse;
  logic [3:0] armed;

  // The count samples the port itself, so any stage between the port and the
  // FIFO write is counted. It reads k in the cycle before the k-th edge after
  // the sampling edge, and frame_start_write is high in the cycle before the write.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_pulse   <= '0;
      armed         <= '0;
      frame_latency <= '0;
    end else begin
      if (frame_pulse) begin
        since_pulse <= 8'd1;
      end else if (since_pulse != 8'hFF && since_pulse != 8'd0) begin
        since_pulse <= since_pulse + 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        if (frame_pulse) begin
          armed[n] <= 1'b1;
        end else if (armed[n] && frame_start_write[n]) begin
          armed[n]         <= 1'b0;
          frame_latency[n] <= since_pulse;
        end
      end
    end
  end

endmodule
