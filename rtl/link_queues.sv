// ============================================================================
// link_queues.sv  Eight class queues in two-port memories
// ============================================================================

module link_queues (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,

  input  logic [159:0] ingress_data,
  input  logic         ingress_valid,
  output logic [7:0]   almost_full,

  input  logic         read_valid,
  input  logic [2:0]   read_class,
  output logic [151:0] read_data,
  input  logic         pop_valid,
  input  logic [2:0]   pop_class,

  output logic [7:0]   nonempty,
  output logic [7:0]   single,
  output logic [47:0]  levels,
  output logic [7:0]   count_drop
);

  localparam int CLASSES    = 8;
  localparam int LINK_LIMIT = 16;
  localparam int DEPTH      = 32;
  localparam int ALMOST     = 24;

  // ==========================================================================
  // Ingress register
  // ==========================================================================

  logic [151:0] ingress_message;
  logic [4:0]   ingress_source;
  logic [2:0]   ingress_class;
  logic         ingress_held;

  always_ff @(posedge clk) begin
    ingress_message <= ingress_data[151:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_source <= 5'd0;
      ingress_class  <= 3'd0;
      ingress_held   <= 1'b0;
    end else begin
      ingress_source <= ingress_data[159:155];
      ingress_class  <= ingress_data[154:152];
      ingress_held   <= ingress_valid & ~restart;
    end
  end

  // ==========================================================================
  // Admission and pointers
  // ==========================================================================

  logic [4:0] head      [CLASSES];
  logic [4:0] tail      [CLASSES];
  logic [5:0] fill      [CLASSES];
  logic [5:0] fill_next [CLASSES];
  logic [5:0] class_fill;
  logic       from_link;
  logic       admit;
  logic       write_en;
  logic       drop;
  logic [7:0] write_addr;
  logic [7:0] read_addr;

  assign class_fill = fill[ingress_class];
  assign from_link  = |ingress_source[3:0];
  assign admit      = from_link ? (class_fill < 6'(LINK_LIMIT)) : (class_fill < 6'(DEPTH));
  assign write_en   = ingress_held & admit & ~restart;
  assign drop       = ingress_held & ~admit & from_link & ~restart;
  assign write_addr = {ingress_class, tail[ingress_class]};
  assign read_addr  = {read_class, head[read_class] + 5'(pop_valid && pop_class == read_class)};

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      fill_next[c] = fill[c];
      if (write_en && ingress_class == 3'(c) && !(pop_valid && pop_class == 3'(c))) begin
        fill_next[c] = fill[c] + 6'd1;
      end
      if (!(write_en && ingress_class == 3'(c)) && pop_valid && pop_class == 3'(c)) begin
        fill_next[c] = fill[c] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        head[c] <= 5'd0;
        tail[c] <= 5'd0;
        fill[c] <= 6'd0;
      end
      almost_full <= 8'd0;
      count_drop  <= 8'd0;
    end else if (restart) begin
      for (int c = 0; c < CLASSES; c++) begin
        head[c] <= 5'd0;
        tail[c] <= 5'd0;
        fill[c] <= 6'd0;
      end
      almost_full <= 8'd0;
      count_drop  <= 8'd0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        fill[c]        <= fill_next[c];
        almost_full[c] <= (fill_next[c] >= 6'(ALMOST));
        count_drop[c]  <= drop & (ingress_class == 3'(c));
        if (write_en && ingress_class == 3'(c)) begin
          tail[c] <= tail[c] + 5'd1;
        end
        if (pop_valid && pop_class == 3'(c)) begin
          head[c] <= head[c] + 5'd1;
        end
      end
    end
  end

  // A pop is seen one cycle before the head and fill move. The framer may
  // read in that cycle, so its read skips the entry being popped and a class
  // losing its last entry shows empty at once.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      single[c]            = (fill[c] == 6'd1);
      nonempty[c]          = |fill[c] & ~(single[c] & pop_valid & (pop_class == 3'(c)));
      levels[6*c +: 6]     = fill[c];
    end
  end

  // ==========================================================================
  // Entry memories
  // ==========================================================================

  logic [159:0] write_data;
  logic [159:0] entry_data;
  logic [7:0]   unused_entry_tag;

  assign write_data = {ingress_source, ingress_class, ingress_message};

  for (genvar m = 0; m < 5; m++) begin : g_memory
    sram_2p_256x32 u_memory (
      .clk        (clk),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[32*m +: 32]),
      .read_en    (read_valid),
      .read_addr  (read_addr),
      .read_data  (entry_data[32*m +: 32])
    );
  end

  // The framer sends the message alone
  assign read_data        = entry_data[151:0];
  assign unused_entry_tag = entry_data[159:152];

endmodule
