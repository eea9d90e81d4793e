// ============================================================================
// rp3a_tb.sv  Self-checking testbench of the message aggregator
// ============================================================================

module rp3a_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import rp3a_model_pkg::*;
  import rp3a_tb_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic         core_clk      = 1'b0;
  logic         axi_clk       = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         axi_rst_n     = 1'b0;
  logic         phy_rst_n     = 1'b0;
  logic         frame_pulse   = 1'b0;
  logic [15:0]  s_axi_awaddr  = '0;
  logic [2:0]   s_axi_awprot  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [15:0]  s_axi_araddr  = '0;
  logic [2:0]   s_axi_arprot  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [159:0] bb_in_data    = '0;
  logic         bb_in_valid   = 1'b0;
  logic         bb_in_ready;
  logic [159:0] bb_out_data;
  logic         bb_out_valid;
  logic         bb_out_ready  = 1'b0;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [47:0]  scan_in       = '0;
  logic [47:0]  scan_out;
  logic [3:0]   phy_rxp       = 4'b0000;
  logic [3:0]   phy_rxn       = 4'b1111;
  logic [3:0]   phy_txp;
  logic [3:0]   phy_txn;

  rp3a_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .phy_rst_n     (phy_rst_n),
    .frame_pulse   (frame_pulse),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .bb_in_data    (bb_in_data),
    .bb_in_valid   (bb_in_valid),
    .bb_in_ready   (bb_in_ready),
    .bb_out_data   (bb_out_data),
    .bb_out_valid  (bb_out_valid),
    .bb_out_ready  (bb_out_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .phy_rxp       (phy_rxp),
    .phy_rxn       (phy_rxn),
    .phy_txp       (phy_txp),
    .phy_txn       (phy_txn)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NONE   = 2'b11;

  localparam int AXI_LIMIT      = 3000;
  localparam int PULSE_SPACING  = 3125;

  localparam logic [7:0] NODE_BASEBAND = 8'h01;
  localparam logic [7:0] NODE_NEXT     = 8'h02;
  localparam logic [7:0] NODE_MULTI    = 8'h03;
  localparam logic [7:0] NODE_ALL      = 8'h04;
  localparam logic [7:0] NODE_MISS     = 8'h05;
  localparam logic [7:0] NODE_ZERO     = 8'h06;
  localparam logic [7:0] NODE_SELF     = 8'h07;
  localparam logic [7:0] NODE_QUEUE    = 8'h08;

  string   test_name = "workload";
  real     period_ns = 6.667;
  real     word_ppm  = 0.0;
  int      seed      = 1;
  longint  core_cycle;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk toggles on every core_clk rise, so its rising edges fall on
  // every second core_clk rise in the same time step. Ports are sampled
  // SAMPLE_NS before a rising edge and driven DRIVE_NS after it, because the
  // order of processes woken by one edge is not defined.
  localparam realtime SAMPLE_NS = 0.02;
  localparam realtime DRIVE_NS  = 0.1;

  event core_sample;
  event axi_sample;

  initial begin
    realtime high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    #(3.0);
    forever begin
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      #(high_ns);
      core_clk = 1'b0;
      #(period_ns - high_ns - SAMPLE_NS);
      -> core_sample;
      if (!axi_clk)
        -> axi_sample;
      #(SAMPLE_NS);
    end
  end

  task automatic core_drive_point();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic axi_drive_point();
    @(posedge axi_clk);
    #(DRIVE_NS);
  endtask

  always @(posedge core_clk)
    core_cycle++;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axi_cycles(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  // ==========================================================================
  // Register shadow
  // ==========================================================================
  logic [3:0]  reg_enable;
  logic [3:0]  reg_power_down = 4'hF;
  logic [7:0]  reg_rate;
  logic [1:0]  lane_rate [4];
  logic [31:0] reg_preset [4];
  bit          core_in_reset = 1'b1;

  // Links under the FIFO flag rule, and the flags seen in the run
  logic [3:0]  flag_watch    = 4'h0;
  logic [7:0]  tx_flags_seen = 8'h00;
  logic [3:0]  rx_flags_seen = 4'h0;
  bit          rx_status_failed;
  realtime     link_enabled_at [4];

  function automatic realtime word_ns(int lane);
    return serdes_phy_pkg::word_period_ns * 4.0 / rate_multiple(lane_rate[lane]);
  endfunction

  function automatic void shadow_reset();
    reg_enable     = 4'h0;
    reg_power_down = 4'hF;
    reg_rate       = 8'h00;
    for (int n = 0; n < 4; n++) begin
      lane_rate[n]  = RATE_1X;
      reg_preset[n] = 32'd0;
      for (int e = 0; e < 256; e++)
        route_table[n][e] = 16'd0;
      for (int r = 0; r < SLOT_RULES; r++)
        slot_rules[n][r] = '0;
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // One server process drives the port, so the transfer code exists once.
  typedef struct {
    bit          write_access;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_submitted;
  int           axi_started;
  int           axi_finished;
  logic [31:0]  axi_result_data [int];
  logic [1:0]   axi_result_response [int];
  bit           axi_hold;
  bit           axi_busy;
  int           axi_accesses;

  function automatic logic random_ready();
    return $urandom_range(0, 3) != 0;
  endfunction

  // A transfer open when axi_rst_n asserts is abandoned and returns NONE.
  // Both tasks start at a drive point.
  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    int waited;
    bit address_done, data_done;
    response = NONE;
    while (!axi_rst_n)
      axi_drive_point();
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = random_ready();
    axi_accesses++;
    forever begin
      bit address_taken, data_taken, response_taken;
      @(axi_sample);
      if (!axi_rst_n)
        break;
      address_taken  = s_axi_awvalid && s_axi_awready;
      data_taken     = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      if (response_taken) begin
        if (!address_done || !data_done)
          fail($sformatf("AXI write response to %04h before its address and data were taken", address));
        response = s_axi_bresp;
      end
      axi_drive_point();
      if (response_taken)
        break;
      if (address_taken) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      s_axi_bready = random_ready();
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI write to %04h did not complete in %0d axi cycles", address, AXI_LIMIT));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_done;
    response = NONE;
    data     = 'x;
    while (!axi_rst_n)
      axi_drive_point();
    s_axi_araddr  = address;
    s_axi_arprot  = 3'($urandom);
    s_axi_arvalid = 1'b1;
    s_axi_rready  = random_ready();
    axi_accesses++;
    forever begin
      bit address_taken, data_taken;
      @(axi_sample);
      if (!axi_rst_n)
        break;
      address_taken = s_axi_arvalid && s_axi_arready;
      data_taken    = s_axi_rvalid && s_axi_rready;
      if (data_taken) begin
        if (!address_done)
          fail($sformatf("AXI read data from %04h before its address was taken", address));
        response = s_axi_rresp;
        data     = s_axi_rdata;
      end
      axi_drive_point();
      if (data_taken)
        break;
      if (address_taken) begin
        address_done  = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      s_axi_rready = random_ready();
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI read of %04h did not complete in %0d axi cycles", address, AXI_LIMIT));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  function automatic int axi_submit(bit write_access, logic [15:0] address, logic [31:0] data,
                                    logic [3:0] strobe = 4'hF);
    axi_request_t request;
    request.write_access = write_access;
    request.address      = address;
    request.data         = data;
    request.strobe       = strobe;
    axi_requests.push_back(request);
    axi_submitted = axi_submitted + 1;
    return axi_submitted - 1;
  endfunction

  task automatic axi_wait(input int tag, output logic [31:0] data, output logic [1:0] response);
    while (axi_finished <= tag)
      @(posedge axi_clk);
    data     = axi_result_data[tag];
    response = axi_result_response[tag];
    axi_result_data.delete(tag);
    axi_result_response.delete(tag);
  endtask

  initial begin
    axi_request_t request;
    logic [31:0]  data;
    logic [1:0]   response;
    forever begin
      axi_drive_point();
      if (axi_requests.size() > 0 && !axi_hold) begin
        request  = axi_requests.pop_front();
        axi_busy = 1'b1;
        axi_started++;
        data = request.data;
        if (request.write_access)
          axi_write_raw(request.address, request.data, request.strobe, response);
        else
          axi_read_raw(request.address, data, response);
        axi_result_data[axi_finished]     = data;
        axi_result_response[axi_finished] = response;
        axi_finished++;
        axi_busy = 1'b0;
      end
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axi_wait(axi_submit(1'b1, address, data, strobe), unused, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_wait(axi_submit(1'b0, address, 32'd0), data, response);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of %08h to %04h answered %02b, expected OKAY", data, address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %04h answered %02b, expected OKAY", address, response));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // ==========================================================================
  // AXI protocol checks
  // ==========================================================================
  int   writes_open;
  int   write_data_open;
  int   reads_open;
  logic previous_bvalid, previous_bready, previous_rvalid, previous_rready;
  logic [1:0]  previous_bresp, previous_rresp;
  logic [31:0] previous_rdata;
  bit   port_checks;

  always @(axi_sample) begin
    if (!axi_rst_n) begin
      if (port_checks && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI ready or valid high while axi_rst_n is asserted");
      writes_open     = 0;
      write_data_open = 0;
      reads_open      = 0;
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
    end else if (port_checks) begin
      if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
        fail("AXI write response changed or dropped before it was taken");
      if (previous_rvalid && !previous_rready
          && (!s_axi_rvalid || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
        fail("AXI read data changed or dropped before it was taken");
      if (s_axi_bvalid && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
        fail($sformatf("AXI write response %02b is neither OKAY nor SLVERR", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
        fail($sformatf("AXI read response %02b is neither OKAY nor SLVERR", s_axi_rresp));
      if (s_axi_rvalid && s_axi_rresp === SLVERR && s_axi_rdata !== 32'd0)
        fail($sformatf("AXI read with SLVERR returns %08h, expected 0", s_axi_rdata));
      if (s_axi_awvalid && s_axi_awready)
        writes_open++;
      if (s_axi_wvalid && s_axi_wready)
        write_data_open++;
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_bvalid && s_axi_bready) begin
        if (writes_open <= 0 || write_data_open <= 0)
          fail("AXI write response without an open write");
        writes_open--;
        write_data_open--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (reads_open <= 0)
          fail("AXI read data without an open read");
        reads_open--;
      end
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp  = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rresp  = s_axi_rresp;
      previous_rdata  = s_axi_rdata;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  scoreboard    board = new();
  far_end       far [4];
  transmit_side tx [4];

  function automatic void set_source(int port, int state);
    board.set_source(port, state);
  endfunction

  function automatic void set_dest(int port, int state);
    board.set_dest(port, state);
  endfunction

  function automatic void flush_dest(int dest, realtime deadline);
    board.flush_dest(dest, deadline);
  endfunction

  // ==========================================================================
  // Baseband input
  // ==========================================================================
  typedef struct {
    message_t   message;
    logic [4:0] mask;
    logic [2:0] class_index;
  } baseband_item_t;

  baseband_item_t bb_queue [$];
  int      bb_gap_percent;
  int      bb_accepted;
  int      bb_stall;
  int      bb_longest_stall;
  bit      bb_stream;
  int      bb_stream_percent = 100;
  bit      bb_rotate;
  int      bb_turn;
  logic [4:0] bb_masks [$];
  logic [2:0] bb_classes [$];

  function automatic void bb_send(logic [4:0] mask, logic [2:0] class_index);
    baseband_item_t item;
    item.message     = board.traffic_message(BASEBAND, 8'($urandom));
    item.mask        = mask;
    item.class_index = class_index;
    bb_queue.push_back(item);
  endfunction

  // In a balanced feed the next message goes to the link and class with the
  // fewest copies still to be sent, as long as that number is below the level.
  bit bb_balance;
  int bb_balance_level = 12;

  function automatic int bb_outstanding(int link, int class_index);
    int count;
    count = board.pending[link][BASEBAND][class_index].size();
    foreach (bb_queue[i])
      if (bb_queue[i].mask[link] && bb_queue[i].class_index == class_index)
        count++;
    return count;
  endfunction

  function automatic void bb_send_lowest();
    int lowest, chosen_mask, chosen_class, count;
    lowest = bb_balance_level;
    chosen_mask  = -1;
    chosen_class = 0;
    foreach (bb_masks[m])
      foreach (bb_classes[c]) begin
        count = 0;
        for (int d = 0; d < 4; d++)
          if (bb_masks[m][d] && bb_outstanding(d, bb_classes[c]) > count)
            count = bb_outstanding(d, bb_classes[c]);
        if (count < lowest) begin
          lowest       = count;
          chosen_mask  = m;
          chosen_class = c;
        end
      end
    if (chosen_mask >= 0)
      bb_send(bb_masks[chosen_mask], bb_classes[chosen_class]);
  endfunction

  bit bb_presented;

  always @(core_sample) begin
    bit taken, present;
    taken = bb_in_valid && bb_in_ready;
    if (taken) begin
      board.accept_baseband(bb_queue[0].message, bb_queue[0].mask, bb_queue[0].class_index, 30 * period_ns);
      void'(bb_queue.pop_front());
      bb_accepted++;
      bb_presented = 1'b0;
    end
    if (bb_in_valid && !bb_in_ready) begin
      bb_stall++;
      if (bb_stall > bb_longest_stall)
        bb_longest_stall = bb_stall;
    end else begin
      bb_stall = 0;
    end
    if (!core_rst_n && bb_in_ready === 1'b1 && port_checks)
      fail("bb_in_ready high while core_rst_n is asserted");

    if (bb_stream && bb_queue.size() < 4 && bb_masks.size() > 0 && $urandom_range(1, 100) <= bb_stream_percent) begin
      if (bb_balance) begin
        bb_send_lowest();
      end else if (bb_rotate) begin
        bb_send(bb_masks[bb_turn % bb_masks.size()], bb_classes[bb_turn % bb_classes.size()]);
        bb_turn++;
      end else begin
        bb_send(bb_masks[$urandom_range(0, bb_masks.size() - 1)], bb_classes[$urandom_range(0, bb_classes.size() - 1)]);
      end
    end

    present = !bb_presented && bb_queue.size() > 0 && $urandom_range(1, 100) > bb_gap_percent;
    core_drive_point();
    if (taken)
      bb_in_valid = 1'b0;
    if (present && bb_queue.size() > 0) begin
      bb_in_data   = {bb_queue[0].mask, bb_queue[0].class_index, bb_queue[0].message};
      bb_in_valid  = 1'b1;
      bb_presented = 1'b1;
    end
  end

  // ==========================================================================
  // Baseband output
  // ==========================================================================
  int           bb_ready_percent = 100;
  logic         last_out_valid, last_out_ready;
  logic [159:0] last_out_data;

  always @(core_sample) begin
    logic next_ready;
    if (core_rst_n && bb_out_valid && bb_out_ready) begin
      int source;
      source = -1;
      for (int p = 0; p < 5; p++)
        if (bb_out_data[155 + p])
          source = p;
      if ($countones(bb_out_data[159:155]) != 1)
        fail($sformatf("bb_out_data source field %05b is not one-hot", bb_out_data[159:155]));
      void'(board.deliver(BASEBAND, source, int'(bb_out_data[154:152]), bb_out_data[151:0]));
    end
    if (!core_rst_n && bb_out_valid === 1'b1 && port_checks)
      fail("bb_out_valid high while core_rst_n is asserted");
    if (core_rst_n && port_checks && last_out_valid && !last_out_ready
        && (!bb_out_valid || bb_out_data !== last_out_data))
      fail("bb_out_valid fell or bb_out_data changed before the message was taken");
    last_out_valid = bb_out_valid && core_rst_n;
    last_out_ready = bb_out_ready;
    last_out_data  = bb_out_data;
    next_ready     = $urandom_range(1, 100) <= bb_ready_percent;
    core_drive_point();
    bb_out_ready = next_ready;
  end

  // ==========================================================================
  // Receive and transmit lanes
  // ==========================================================================
  function automatic realtime slot_window(int lane);
    return 3 * cycles_per_message(lane_rate[lane]) * period_ns + 16 * word_ns(lane) + 40 * period_ns;
  endfunction

  task automatic rx_far_end(int lane);
    forever begin
      #(serdes_phy_pkg::word_period_ns * 4);
      if (serdes_phy_pkg::far_end_on[lane] && serdes_phy_pkg::receive_words[lane].size() < 160)
        far[lane].generate_group(word_ns(lane), period_ns);
    end
  endtask

  task automatic tx_monitor(int lane);
    forever begin
      cycles(8);
      tx[lane].consume(slot_window(lane));
    end
  endtask

  // Stop traffic on a lane. Words still queued at the far end are dropped,
  // so that traffic from before a restart cannot reach the design after it.
  function automatic void rx_disarm(int lane);
    far[lane].disarm();
    serdes_phy_pkg::receive_words[lane].delete();
    far[lane].line.delete();
    if (serdes_phy_pkg::far_end_on[lane])
      far[lane].generate_group(word_ns(lane), period_ns);
  endfunction

  task automatic rx_arm(int lane);
    far[lane].arm_request = 1'b1;
    while (!far[lane].armed)
      cycles(4);
  endtask

  // ==========================================================================
  // Frame pulses
  // ==========================================================================
  int      pulse_period;
  longint  next_pulse;
  int      pulses_sent;
  realtime pulse_times [$];
  bit      pulse_request;
  longint  last_pulse_cycle;
  realtime tick_advance_ns [4];

  // A pulse takes the place of the lane's next tick, which it brings forward
  // by up to a word or delays by less than a cycle. Every later word then
  // waits that much longer in the transmit FIFO, until the FIFO starts again.
  function automatic realtime pulse_advance_ns(int lane, longint elapsed);
    int     increment;
    longint replaced;
    increment = words_per_125_cycles(lane_rate[lane]);
    replaced  = (elapsed - 1) * increment / 125 + 1;
    return (replaced * 125.0 / increment - elapsed) * period_ns;
  endfunction

  // Times are those of the core_clk edges that sample the pulse.
  always @(core_sample) begin
    bit next_pulse_level;
    if (frame_pulse) begin
      pulse_times.push_back($realtime + SAMPLE_NS);
      pulses_sent++;
      for (int n = 0; n < 4; n++)
        tick_advance_ns[n] += pulse_advance_ns(n, core_cycle - last_pulse_cycle);
      last_pulse_cycle = core_cycle;
      for (int n = 0; n < 4; n++)
        if (reg_preset[n][6:0] == 7'd0 && reg_preset[n][28:16] != 13'd0)
          tx[n].expect_group($realtime + FRAME_LATENCY_CYCLES * period_ns,
                             $realtime + (FRAME_LATENCY_CYCLES + 2) * period_ns + tick_advance_ns[n]
                             + frame_start_latest_ns(word_ns(n), serdes_phy_pkg::word_period_ns, period_ns),
                             int'(reg_preset[n][28:16]));
    end
    next_pulse_level = 1'b0;
    if (pulse_request || (pulse_period > 0 && core_cycle + 1 >= next_pulse)) begin
      next_pulse_level = 1'b1;
      if (pulse_period > 0 && core_cycle + 1 >= next_pulse)
        next_pulse += pulse_period;
      pulse_request = 1'b0;
    end
    core_drive_point();
    frame_pulse = next_pulse_level;
  end

  task automatic start_pulses(int spacing);
    next_pulse   = core_cycle + 2;
    pulse_period = spacing;
  endtask

  task automatic send_pulse();
    int count;
    count = pulses_sent;
    pulse_request = 1'b1;
    while (pulses_sent == count)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic void lane_control_expect();
    serdes_phy_pkg::lane_control_allow({reg_power_down, reg_rate});
  endfunction

  // Time of the last clear of the drop counters, by a write or a core reset
  realtime drops_cleared_at;

  // Core reset clears every register, queue and FIFO of the core domain.
  // The links restart from a hunt afterwards, so no misaligned words remain.
  function automatic void core_reset_effects();
    realtime deadline;
    deadline = $realtime + 6 * serdes_phy_pkg::word_period_ns * 4 + 4 * period_ns;
    board.garbage_until = $realtime;
    drops_cleared_at    = $realtime;
    board.clear_tallies();
    for (int d = 0; d < 5; d++) begin
      flush_dest(d, deadline);
      set_dest(d, d == BASEBAND ? TRANSITION : DEAD);
    end
    for (int n = 0; n < 4; n++) begin
      if (tx[n].live)
        tx[n].cut($realtime - word_ns(n), $realtime + cut_drain_ns(n));
      set_source(n, DEAD);
      rx_disarm(n);
      tx[n].strict            = 1'b0;
      tx[n].strict_next_frame = 1'b0;
      tx[n].live              = 1'b0;
      board.slot_check[n]     = 1'b0;
      tick_advance_ns[n]      = 0.0;
    end
    bb_queue.delete();
    bb_in_valid  = 1'b0;
    bb_presented = 1'b0;
    flag_watch   = 4'h0;
    shadow_reset();
    serdes_phy_pkg::lane_control_allow(12'hF00);
  endfunction

  task automatic pulse_core_reset(int length);
    core_rst_n    = 1'b0;
    core_in_reset = 1'b1;
    core_reset_effects();
    cycles(length);
    core_rst_n = 1'b1;
  endtask

  function automatic void phy_reset_effects();
    if (core_rst_n)
      board.garbage_until = $realtime + 3 * WORDS_PER_GROUP * word_ns(0) * 4 + 2000 * period_ns;
    for (int n = 0; n < 4; n++) begin
      if (far[n].armed) begin
        board.loosen_source(n);
        set_source(n, TRANSITION);
      end
      flush_dest(n, 0);
      set_dest(n, TRANSITION);
      tx[n].strict       = 1'b0;
      tick_advance_ns[n] = 0.0;
    end
    serdes_phy_pkg::lane_control_allow(12'hF00);
    lane_control_expect();
  endfunction

  task automatic pulse_phy_reset(int length);
    phy_rst_n = 1'b0;
    phy_reset_effects();
    #(length * serdes_phy_pkg::word_period_ns);
    phy_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int length);
    axi_rst_n = 1'b0;
    axi_cycles(length);
    axi_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic wait_sweep();
    logic [31:0] status;
    int tries;
    for (int n = 0; n < 4; n++) begin
      tries = 0;
      do begin
        read_register(link_address(n, LINK_STATUS), status);
        if (!status[2])
          cycles(32);
        tries++;
      end while (!status[2] && tries < 40);
      if (!status[2])
        fail($sformatf("link %0d route sweep not done %0d cycles after reset", n, 40 * 32));
    end
  endtask

  task automatic start_up();
    port_checks = 1'b0;
    core_rst_n  = 1'b0;
    axi_rst_n   = 1'b0;
    phy_rst_n   = 1'b0;
    core_reset_effects();
    cycles(12);
    port_checks = 1'b1;
    cycles(4);
    core_rst_n    = 1'b1;
    axi_rst_n     = 1'b1;
    phy_rst_n     = 1'b1;
    core_in_reset = 1'b0;
    serdes_phy_pkg::lane_control_check = 1'b1;
    set_dest(BASEBAND, LIVE);
    set_source(BASEBAND, LIVE);
    expect_register(REG_ID, ID_VALUE);
    wait_sweep();
  endtask

  task automatic write_route(int link, int node, logic [15:0] entry);
    route_table[link][node] = entry;
    write_register(route_address(link, node), {16'd0, entry});
  endtask

  task automatic write_rule(int link, int rule, slot_rule_t value);
    slot_rules[link][rule] = value;
    write_register(rule_address(link, rule, 0), rule_word0(value));
    write_register(rule_address(link, rule, 1), rule_word1(value));
  endtask

  task automatic standard_routes(logic [3:0] links);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        write_route(n, NODE_BASEBAND, route_entry(5'b10000, 3'd1));
        write_route(n, NODE_NEXT,     route_entry(5'(1 << ((n + 1) % 4)), 3'd7));
        write_route(n, NODE_MULTI,    route_entry(5'b10000 | 5'(1 << ((n + 2) % 4)), 3'd6));
        write_route(n, NODE_ALL,      route_entry(5'b11111 & ~5'(1 << n), 3'd5));
        write_route(n, NODE_ZERO,     16'h8000 | 16'(3'd2 << 5));
        write_route(n, NODE_SELF,     route_entry(5'(1 << n), 3'd4));
      end
  endtask

  // The PHY model forgets the older legal words once the pins show the
  // newest. A write back to a word that the pins may still show would let it
  // forget a word in flight, so such a write waits until the pins show the
  // newest word.
  task automatic lane_control_wait(logic [11:0] word);
    bit older;
    int waited;
    older  = 1'b0;
    waited = 0;
    for (int i = 0; i < serdes_phy_pkg::lane_control_legal.size() - 1; i++)
      if (serdes_phy_pkg::lane_control_legal[i] === word)
        older = 1'b1;
    while (older && serdes_phy_pkg::lane_control_seen !== serdes_phy_pkg::lane_control_newest() && waited < 400) begin
      cycles(4);
      waited += 4;
    end
  endtask

  task automatic write_rates(logic [1:0] rates [4]);
    logic [7:0] rate_word;
    for (int n = 0; n < 4; n++)
      rate_word[2 * n +: 2] = rates[n];
    lane_control_wait({reg_power_down, rate_word});
    for (int n = 0; n < 4; n++) begin
      lane_rate[n]        = rates[n];
      reg_rate[2 * n +: 2] = rates[n];
    end
    lane_control_expect();
    write_register(REG_LINK_RATE, {24'd0, reg_rate});
  endtask

  task automatic write_link_ctrl(logic [3:0] enable, logic [3:0] power_down);
    logic [3:0] old_power_down;
    lane_control_wait({power_down, reg_rate});
    old_power_down = reg_power_down;
    reg_power_down = power_down;
    lane_control_expect();
    write_register(REG_LINK_CTRL, {20'd0, power_down, 4'd0, enable});
    reg_enable = enable;
  endtask

  task automatic wait_running(logic [3:0] links);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_LINK_STATUS, status);
      if ((status[3:0] & links) != links)
        cycles(16);
      tries++;
    end while ((status[3:0] & links) != links && tries < 200);
    if ((status[3:0] & links) != links)
      fail($sformatf("links %04b not running after enable (LINK_STATUS %08h)", links, status));
  endtask

  task automatic wait_group_sync(int link);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(link_address(link, LINK_STATUS), status);
      if (!status[0])
        cycles(32);
      tries++;
    end while (!status[0] && tries < 200);
    if (!status[0])
      fail($sformatf("link %0d found no group sync on its receive lane", link));
  endtask

  // Power up, enable, wait for running and receive sync, then arm the far end.
  // With wait_transmit the far end is armed only once every link has sent
  // its first frame start, because link copies that reach a queue earlier
  // pile up to the link limit and are dropped.
  task automatic links_up(logic [3:0] links, bit wait_transmit = 1'b0);
    for (int n = 0; n < 4; n++)
      if (links[n] && !serdes_phy_pkg::far_end_on[n]) begin
        far[n].generate_group(word_ns(n), period_ns);
        serdes_phy_pkg::far_end_on[n] = 1'b1;
      end
    links_start(links);
    links_sync(links, wait_transmit);
  endtask

  // Power up and enable, then wait for running, whatever the far end sends
  task automatic links_start(logic [3:0] links);
    write_link_ctrl(reg_enable, reg_power_down & ~links);
    cycles(40);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        set_dest(n, TRANSITION);
        tx[n].model.reset();
        tick_advance_ns[n] = 0.0;
      end
    for (int n = 0; n < 4; n++)
      if (links[n])
        link_enabled_at[n] = $realtime;
    write_link_ctrl(reg_enable | links, reg_power_down);
    wait_running(links);
    check_fifo_flags("enable", links);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        set_dest(n, WAITING);
        tx[n].live              = 1'b1;
        tx[n].strict_next_frame = 1'b1;
      end
  endtask

  task automatic links_sync(logic [3:0] links, bit wait_transmit = 1'b0);
    for (int n = 0; n < 4; n++)
      if (links[n])
        wait_group_sync(n);
    if (wait_transmit)
      wait_transmit_start(links);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        rx_arm(n);
        set_source(n, LIVE);
      end
  endtask

  task automatic wait_transmit_start(logic [3:0] links);
    int waited;
    waited = 0;
    for (int n = 0; n < 4; n++)
      while (links[n] && !tx[n].strict && waited < 4 * PULSE_SPACING) begin
        cycles(16);
        waited += 16;
      end
    for (int n = 0; n < 4; n++)
      if (links[n] && !tx[n].strict)
        fail($sformatf("link %0d sent no frame start %0d cycles after it was enabled", n, waited));
  endtask

  // Time for the words in the partition, the pipeline and the transmit FIFO
  // to reach the PHY after a lane stops
  function automatic realtime cut_drain_ns(int lane);
    return 12 * word_ns(lane) + 20 * period_ns;
  endfunction

  // Disable without powering down; the far end goes on sending empty groups.
  // A caller that times the disable reads the flags before it.
  task automatic link_down(int link, bit flags_read = 1'b0);
    realtime cut_from;
    if (!flags_read)
      check_fifo_flags($sformatf("link %0d disable", link));
    flag_watch[link] = 1'b0;
    tx[link].live = 1'b0;
    set_dest(link, TRANSITION);
    set_source(link, TRANSITION);
    rx_disarm(link);
    flush_dest(link, $realtime + 40 * period_ns + 12 * word_ns(link));
    tx[link].strict            = 1'b0;
    tx[link].strict_next_frame = 1'b0;
    board.slot_check[link]     = 1'b0;
    cut_from = $realtime;
    write_link_ctrl(reg_enable & ~(4'b1 << link), reg_power_down);
    tx[link].cut(cut_from, $realtime + cut_drain_ns(link));
    cycles(30);
    set_dest(link, DEAD);
    set_source(link, DEAD);
    #(12 * word_ns(link));
    tx[link].model.reset();
  endtask

  // ==========================================================================
  // Crossing FIFO flags
  // ==========================================================================
  // No flag may rise on a running link, from its first frame start until it
  // is disabled, at any rate. A disabled link whose lane stays powered may
  // underflow. The flags are read and cleared at the end of every phase.
  task automatic check_fifo_flags(string phase, logic [3:0] starting = 4'h0);
    logic [31:0] tx_value, rx_value;
    logic [1:0]  response;
    logic [7:0]  tx_bad;
    logic [3:0]  rx_bad;

    read_register(REG_TX_FIFO_STATUS, tx_value);
    axi_read(REG_RX_FIFO_STATUS, rx_value, response);
    if (response !== OKAY) begin
      if (!rx_status_failed)
        fail($sformatf("%s: RX_FIFO_STATUS read answered %02b, the receive flags cannot be checked", phase, response));
      rx_status_failed = 1'b1;
      rx_value = '0;
    end
    tx_flags_seen |= tx_value[7:0];
    rx_flags_seen |= rx_value[3:0];

    // A restart may leave an underflow from the disabled lane, which is
    // cleared before the first frame start.
    tx_bad = tx_value[7:0] & {flag_watch, flag_watch};
    rx_bad = rx_value[3:0] & flag_watch;
    for (int n = 0; n < 4; n++)
      if (starting[n]) begin
        if (tx_value[n])
          tx_bad[n] = 1'b1;
        if (tx_value[4 + n] && tx[n].frame_after(link_enabled_at[n]) >= 0)
          tx_bad[4 + n] = 1'b1;
        rx_bad[n] = rx_value[n];
      end
    if (tx_value[7:0] != 8'd0 || rx_value[3:0] != 4'd0)
      note($sformatf("%s: TX_FIFO_STATUS %02h, RX_FIFO_STATUS %01h, running links %04b", phase, tx_value[7:0],
                     rx_value[3:0], flag_watch | starting));
    if (tx_bad != 8'd0)
      fail($sformatf("%s: TX_FIFO_STATUS reads %02h, overflow %04b and underflow %04b on running links", phase,
                     tx_value[7:0], tx_bad[3:0], tx_bad[7:4]));
    if (rx_bad != 4'd0)
      fail($sformatf("%s: RX_FIFO_STATUS reads %01h, overflow %04b on running links", phase, rx_value[3:0],
                     rx_bad));

    if (tx_value[7:0] != 8'd0)
      write_register(REG_TX_FIFO_STATUS, {24'd0, tx_value[7:0]});
    if (rx_value[3:0] != 4'd0)
      write_register(REG_RX_FIFO_STATUS, {28'd0, rx_value[3:0]});
    flag_watch |= starting;
  endtask

  // ==========================================================================
  // End of a phase
  // ==========================================================================
  task automatic rx_quiet(logic [3:0] links);
    realtime longest;
    for (int n = 0; n < 4; n++)
      if (links[n])
        far[n].traffic = 1'b0;
    longest = 0;
    for (int n = 0; n < 4; n++)
      if (links[n] && (serdes_phy_pkg::receive_words[n].size() + 110) * word_ns(n) > longest)
        longest = (serdes_phy_pkg::receive_words[n].size() + 110) * word_ns(n);
    #(longest);
    cycles(60);
  endtask

  // Wait until every expected copy has come, or nothing has come for a while.
  task automatic drain(int limit_cycles);
    int waited, idle, last;
    bb_stream = 1'b0;
    waited = 0;
    idle   = 0;
    last   = -1;
    while (waited < limit_cycles && (bb_queue.size() > 0 || board.pending_total() > 0) && idle < 8) begin
      int total;
      cycles(100);
      waited += 100;
      total = board.delivered_total();
      idle = (total == last && bb_queue.size() == 0) ? idle + 1 : 0;
      last = total;
    end
    cycles(100);
  endtask

  int xbar_drop_total;
  int queue_drop_total;
  int queue_drop [4][8];
  int xbar_drop [5];

  task automatic read_drop_counters();
    logic [31:0] value;
    xbar_drop_total  = 0;
    queue_drop_total = 0;
    for (int p = 0; p < 5; p++) begin
      read_register(REG_XBAR_DROP + 16'(4 * p), value);
      xbar_drop[p] = value;
      xbar_drop_total += value;
    end
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 8; c++) begin
        read_register(link_address(n, LINK_QUEUE_DROP + 12'(4 * c)), value);
        queue_drop[n][c] = value;
        queue_drop_total += value;
      end
  endtask

  task automatic clear_drop_counters();
    drops_cleared_at = $realtime;
    for (int p = 0; p < 5; p++)
      write_register(REG_XBAR_DROP + 16'(4 * p), 32'd0);
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 8; c++)
        write_register(link_address(n, LINK_QUEUE_DROP + 12'(4 * c)), 32'd0);
    board.clear_tallies();
  endtask

  // Every copy that did not arrive is a counted drop, or was near a change.
  // Misaligned words after a PHY reset decode as messages that the bench
  // never sent, and their copies may be dropped too. Drops are then only
  // bounded from below.
  task automatic account(string phase);
    int lower, upper, unbounded;
    unbounded = board.garbage_until > drops_cleared_at ? 1 << 20 : 0;
    board.close_pending();
    read_drop_counters();
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 8; c++)
        if (queue_drop[n][c] != 0)
          note($sformatf("QUEUE_DROP link %0d class %0d: %0d", n, c, queue_drop[n][c]));
    for (int p = 0; p < 5; p++)
      if (xbar_drop[p] != 0)
        note($sformatf("XBAR_DROP %0d: %0d", p, xbar_drop[p]));
    lower = board.required_link_missing + board.counted_missing;
    upper = lower + board.optional_missing + board.forbidden_missing + unbounded;
    note($sformatf("%s: delivered %0d/%0d/%0d/%0d/%0d, missing required %0d optional %0d forbidden %0d, counted %0d (crossbar %0d, queues %0d)",
                   phase, board.delivered_count[0], board.delivered_count[1], board.delivered_count[2], board.delivered_count[3],
                   board.delivered_count[4], board.required_link_missing, board.optional_missing, board.forbidden_missing,
                   xbar_drop_total + queue_drop_total, xbar_drop_total, queue_drop_total));
    if (xbar_drop_total + queue_drop_total < lower || xbar_drop_total + queue_drop_total > upper)
      fail($sformatf("%s: %0d copies dropped by the design's counters, the scoreboard allows %0d to %0d",
                     phase, xbar_drop_total + queue_drop_total, lower, upper));

    // Per class queue: a live link copy that did not arrive was dropped at
    // the link limit. Per input: a live copy for the baseband was dropped at
    // the full FIFO, a baseband copy for a waiting link was dropped, and no
    // input counts more than it lost.
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 8; c++) begin
        lower = board.queue_missing[n][c][REQUIRED];
        upper = lower + board.queue_missing[n][c][OPTIONAL] + board.queue_missing[n][c][FORBIDDEN] + unbounded;
        if (queue_drop[n][c] < lower || queue_drop[n][c] > upper)
          fail($sformatf("%s: QUEUE_DROP of link %0d class %0d reads %0d, the scoreboard allows %0d to %0d",
                         phase, n, c, queue_drop[n][c], lower, upper));
      end
    for (int p = 0; p < 5; p++) begin
      lower = p < 4 ? board.baseband_missing[p] : board.source_missing[p][COUNTED];
      upper = board.source_missing[p][REQUIRED] + board.source_missing[p][OPTIONAL]
              + board.source_missing[p][FORBIDDEN] + board.source_missing[p][COUNTED] + unbounded;
      if (xbar_drop[p] < lower || xbar_drop[p] > upper)
        fail($sformatf("%s: XBAR_DROP %0d reads %0d, the scoreboard allows %0d to %0d", phase, p, xbar_drop[p],
                       lower, upper));
    end
    clear_drop_counters();
    check_fifo_flags(phase);
  endtask

  task automatic check_receive_counters(logic [3:0] links);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        expect_register(link_address(n, LINK_RX_MESSAGES), far[n].expected_rx_messages);
        expect_register(link_address(n, LINK_ROUTE_MISS), far[n].expected_route_miss);
        expect_register(link_address(n, LINK_SYNC_ERRORS), far[n].expected_sync_errors);
      end
  endtask

  task automatic clear_receive_counters(logic [3:0] links);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        write_register(link_address(n, LINK_RX_MESSAGES), 32'd0);
        write_register(link_address(n, LINK_ROUTE_MISS), 32'd0);
        write_register(link_address(n, LINK_SYNC_ERRORS), 32'd0);
        far[n].expected_rx_messages = 0;
        far[n].expected_route_miss  = 0;
        far[n].expected_sync_errors = 0;
      end
  endtask

  task automatic check_transmit_counters(logic [3:0] links);
    for (int n = 0; n < 4; n++)
      if (links[n])
        expect_register(link_address(n, LINK_TX_MESSAGES), tx[n].messages_seen);
  endtask

  task automatic check_lane_control(string where);
    cycles(30);
    if (serdes_phy_pkg::lane_control_seen !== {reg_power_down, reg_rate})
      fail($sformatf("%s: lane control pins show %03h, the registers hold %03h", where,
                     serdes_phy_pkg::lane_control_seen, {reg_power_down, reg_rate}));
  endtask

  // ==========================================================================
  // Traffic set-ups
  // ==========================================================================
  function automatic void rx_use(int link, int fill, logic [7:0] nodes [$]);
    far[link].fill_percent = fill;
    far[link].nodes        = nodes;
  endfunction

  function automatic void bb_use(logic [4:0] masks [$], logic [2:0] classes [$]);
    bb_masks   = masks;
    bb_classes = classes;
  endfunction

  `include "rp3a_tb_receive.svh"
  `include "rp3a_tb_survivors_link.svh"
  `include "rp3a_tb_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    realtime watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("report_missing=%d", board.report_missing));
    void'($urandom(seed));
    serdes_phy_pkg::start_delay_ns = real'($urandom_range(0, 13000)) / 1000.0;

    // Word clock phase and frequency offset, for margin runs
    void'($value$plusargs("word_phase_ns=%f", serdes_phy_pkg::start_delay_ns));
    if ($value$plusargs("word_ppm=%f", word_ppm))
      serdes_phy_pkg::word_period_ns = serdes_phy_pkg::word_period_ns / (1.0 + word_ppm * 1.0e-6);
    for (int n = 0; n < 4; n++) begin
      far[n] = new(n, board);
      tx[n]  = new(n, board);
    end
    shadow_reset();
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        rx_far_end(lane);
        tx_monitor(lane);
      join_none

    watchdog_ns = 4.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    note($sformatf("test %s, seed %0d, core clock %0.3f ns, word clock phase %0.3f ns, offset %0.1f ppm", test_name,
                   seed, period_ns, serdes_phy_pkg::start_delay_ns, word_ppm));
    // Each test runs in a process of its own. The simulator inlines every
    // task into the process that calls it, and one process holding all tests
    // becomes a single C++ function too large to compile in reasonable time.
    case (test_name)
      "workload":       fork test_workload(); join
      "rates":          fork test_rates(); join
      "multicast":      fork test_multicast(); join
      "overflow":       fork test_overflow(); join
      "bursts":         fork test_bursts(); join
      "enable":         fork test_enable(); join
      "idle":           fork test_idle(); join
      "frames":         fork test_frames(); join
      "registers":      fork test_registers(); join
      "reset_alone":    fork test_reset_alone(); join
      "reset_transfer": fork test_reset_transfer(); join
      "reset_all":      fork test_reset_all(); join
      "slot_zero":      fork test_slot_zero(); join
      "fifo_margin":    fork test_fifo_margin(); join
      "hunt_crowded":   fork test_hunt_crowded(); join
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  `include "rp3a_tb_slots.svh"
  `include "rp3a_tb_survivors_top.svh"

  task automatic finish_bench();
    if (serdes_phy_pkg::lane_control_errors > 0)
      fail($sformatf("%0d lane control words were neither old nor new", serdes_phy_pkg::lane_control_errors));
    for (int n = 0; n < 4; n++)
      if (serdes_phy_pkg::receive_underruns[n] > 0)
        fail($sformatf("bench fault: receive lane %0d ran dry %0d times", n, serdes_phy_pkg::receive_underruns[n]));
    note($sformatf("%0d core cycles, %0d AXI accesses, %0d errors", core_cycle, axi_accesses, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask
endmodule
