// ============================================================================
// reset_race_tb.sv  Four-state check of a reset inside a hand-over edge
// ============================================================================

module reset_race_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD_NS = 6.667;
  localparam realtime SKEW_NS        = 0.3;
  localparam int      RESET_CYCLES   = 24;
  localparam int      WAIT_CYCLES    = 40;
  localparam int      ERRORS_SHOWN   = 24;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID     = 32'h5250_3341;

  // ==========================================================================
  // Copies of the top
  // ==========================================================================
  // A reset that falls inside the setup window of edge E leaves every register
  // it clears asynchronously unknown at E, and each register loaded at E takes
  // its old or its new value on its own. The simulator takes an unknown if
  // condition as false, so an unknown forced there would never reach the
  // registers that load at E. The copies therefore take the reset 0.3 ns before
  // E (even copies) or after it (odd copies). Copies 0 and 1 give the two
  // outcomes, and after E every register of the register port that differs
  // between them is set in each copy as follows.
  //   early, late   unknown where the two differ, the four-state view
  //   mix 0 to 15   each differing register whole from one outcome, by bits 1 to 3 of the mix
  //                 number, so each choice runs with both reset times
  //   mix 16 to 19  the even bits late and the odd bits early, then the reverse
  localparam int EARLY       = 0;
  localparam int LATE        = 1;
  localparam int WHOLE_MIXES = 16;
  localparam int MIXES       = WHOLE_MIXES + 4;
  localparam int COPIES      = 2 + MIXES;

  function automatic string copy_name(int copy);
    if (copy == EARLY) return "early";
    if (copy == LATE)  return "late";
    return $sformatf("mix %0d", copy - 2);
  endfunction

  logic                core_clk = 1'b0;
  logic                axi_clk  = 1'b0;
  logic [COPIES-1:0]   core_rst_n = '1;
  logic [COPIES-1:0]   axi_rst_n  = '1;
  logic                phy_rst_n  = 1'b1;

  logic [15:0]         awaddr  [COPIES];
  logic [COPIES-1:0]   awvalid = '0;
  logic [COPIES-1:0]   awready;
  logic [31:0]         wdata   [COPIES];
  logic [COPIES-1:0]   wvalid  = '0;
  logic [COPIES-1:0]   wready;
  logic [1:0]          bresp   [COPIES];
  logic [COPIES-1:0]   bvalid;
  logic [15:0]         araddr  [COPIES];
  logic [COPIES-1:0]   arvalid = '0;
  logic [COPIES-1:0]   arready;
  logic [31:0]         rdata   [COPIES];
  logic [1:0]          rresp   [COPIES];
  logic [COPIES-1:0]   rvalid;

  for (genvar copy = 0; copy < COPIES; copy++) begin : view
    rp3a_top dut (
      .core_clk      (core_clk),
      .axi_clk       (axi_clk),
      .core_rst_n    (core_rst_n[copy]),
      .axi_rst_n     (axi_rst_n[copy]),
      .phy_rst_n     (phy_rst_n),
      .frame_pulse   (1'b0),
      .s_axi_awaddr  (awaddr[copy]),
      .s_axi_awprot  (3'd0),
      .s_axi_awvalid (awvalid[copy]),
      .s_axi_awready (awready[copy]),
      .s_axi_wdata   (wdata[copy]),
      .s_axi_wstrb   (4'hF),
      .s_axi_wvalid  (wvalid[copy]),
      .s_axi_wready  (wready[copy]),
      .s_axi_bresp   (bresp[copy]),
      .s_axi_bvalid  (bvalid[copy]),
      .s_axi_bready  (1'b1),
      .s_axi_araddr  (araddr[copy]),
      .s_axi_arprot  (3'd0),
      .s_axi_arvalid (arvalid[copy]),
      .s_axi_arready (arready[copy]),
      .s_axi_rdata   (rdata[copy]),
      .s_axi_rresp   (rresp[copy]),
      .s_axi_rvalid  (rvalid[copy]),
      .s_axi_rready  (1'b1),
      .bb_in_data    ('0),
      .bb_in_valid   (1'b0),
      .bb_in_ready   (),
      .bb_out_data   (),
      .bb_out_valid  (),
      .bb_out_ready  (1'b1),
      .scan_en       (1'b0),
      .scan_mode     (1'b0),
      .scan_in       ('0),
      .scan_out      (),
      .phy_rxp       (4'b0000),
      .phy_rxn       (4'b1111),
      .phy_txp       (),
      .phy_txn       ()
    );
  end

`define PORT(copy) view[copy].dut.u_register_port

  // ==========================================================================
  // Registers of the register port
  // ==========================================================================
  // Every register of both domains, the enumerated state through STATE. The
  // synchronizer stages are left out: each copy keeps its own, so the copies
  // between them take both outcomes of a reset sampled at E. Which of these
  // registers each reset clears asynchronously is found at time 0.
`define RESET_RACE_REGISTERS(FLOP, STATE) \
  `STATE(axi_state)       `FLOP(s_axi_awready)   `FLOP(s_axi_wready)     `FLOP(s_axi_arready) \
  `FLOP(s_axi_bvalid)     `FLOP(s_axi_bresp)     `FLOP(s_axi_rvalid)     `FLOP(s_axi_rresp) \
  `FLOP(s_axi_rdata)      `FLOP(request_tag)     `FLOP(request_write)    `FLOP(request_address) \
  `FLOP(request_wdata)    `FLOP(busy)            `FLOP(stale)            `FLOP(top_access) \
  `FLOP(unmapped_access)  `FLOP(reg_valid)       `FLOP(reg_write)        `FLOP(reg_addr) \
  `FLOP(reg_wdata)        `FLOP(current_tag)     `FLOP(response_tag)     `FLOP(response_data) \
  `FLOP(response_error)   `FLOP(link_enable)     `FLOP(lane_power_down)  `FLOP(link_rate) \
  `FLOP(preset_word)      `FLOP(preset_group)    `FLOP(drop_counter)     `FLOP(latency_maximum) \
  `FLOP(tx_status)        `FLOP(rx_status)        `FLOP(axi_live)         `FLOP(response_ready)

  typedef enum {PROBE_AXI, PROBE_CORE, RACE, OUTCOMES} visit_t;

  string         cleared_by  [string];
  logic [1023:0] early_value [string];
  logic [1023:0] late_value  [string];
  int            order       [string];
  string         reset_name;
  string         mix_text    [COPIES];
  logic [1023:0] deposit     [COPIES];
  event          resolve_now;

  function automatic string pad(string name);
    while (name.len() < 16) name = {name, " "};
    return name;
  endfunction

  // Reads one register in copies 0 and 1
  function automatic void visit_register(visit_t mode, string name, int width, logic [1023:0] early,
                                         logic [1023:0] late);
    bit differs = 0;
    for (int index = 0; index < width; index++)
      if (early[index] !== late[index]) differs = 1;

    case (mode)
      PROBE_AXI:  if (!$isunknown(early)) cleared_by[name] = "axi_rst_n";
      PROBE_CORE: if (!$isunknown(early) && !cleared_by.exists(name)) cleared_by[name] = "core_rst_n";
      RACE:
        if (differs && cleared_by.exists(name) && cleared_by[name] == reset_name)
          $display("reset_race:   unknown at E   %s early %0h, late %0h", pad(name), early, late);
      OUTCOMES:
        if (differs) begin
          order[name]       = order.num();
          early_value[name] = early;
          late_value[name]  = late;
          $display("reset_race:   differs after E %s early %0h, late %0h", pad(name), early, late);
        end
    endcase
  endfunction

  task automatic visit_registers(visit_t mode);
`define RESET_RACE_VISIT(name) \
    visit_register(mode, `"name`", $bits(`PORT(EARLY).name), 1024'(`PORT(EARLY).name), \
                   1024'(`PORT(LATE).name));
    `RESET_RACE_REGISTERS(RESET_RACE_VISIT, RESET_RACE_VISIT)
  endtask

  // The value of a differing register in one copy; returns 0 where it does not differ
  function automatic bit resolve(int copy, string name, output logic [1023:0] value);
    logic [1023:0] early;
    logic [1023:0] late;
    bit            take_late;

    if (!order.exists(name)) return 0;
    early     = early_value[name];
    late      = late_value[name];
    value     = early;
    take_late = ((copy - 2) >> (order[name] + 1)) & 1;
    for (int index = 0; index < 1024; index++)
      if (early[index] !== late[index])
        if (copy < 2)                     value[index] = 1'bx;
        else if (copy - 2 < WHOLE_MIXES)  value[index] = take_late ? late[index] : early[index];
        else                              value[index] = (index % 2 == (copy - 2) / 2 % 2) ? late[index]
                                                                                           : early[index];
    if (copy >= 2)
      mix_text[copy] = {mix_text[copy], " ", name,
                        copy - 2 >= WHOLE_MIXES ? " bits" : take_late ? " late" : " early"};
    return 1;
  endfunction

  for (genvar copy = 0; copy < COPIES; copy++) begin : resolution
    always @(resolve_now) begin
`define RESET_RACE_FLOP(name) \
      if (resolve(copy, `"name`", deposit[copy])) begin \
        force `PORT(copy).name = deposit[copy]; \
        release `PORT(copy).name; \
      end
`define RESET_RACE_STATE(name) \
      if (resolve(copy, `"name`", deposit[copy])) begin \
        force `PORT(copy).name = type(`PORT(copy).name)'(deposit[copy]); \
        release `PORT(copy).name; \
      end
      `RESET_RACE_REGISTERS(RESET_RACE_FLOP, RESET_RACE_STATE)
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk toggles on every core_clk rise, so both rise in the same step.
  initial begin
    #(3.0);
    forever begin
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  // The falling core edge just before the next axi_clk rise, where both domains are settled
  task automatic before_axi_edge();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  task automatic after_axi_edge();
    @(posedge axi_clk);
    #(0.1);
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================
  string case_name;
  int    errors;
  int    copy_errors [COPIES];

  function automatic void fail(int copy, string text);
    errors++;
    copy_errors[copy]++;
    if (errors <= ERRORS_SHOWN)
      $display("reset_race: case %s, copy %s, %0.3f ns: %s", case_name, copy_name(copy), $realtime,
               text);
  endfunction

  // ==========================================================================
  // AXI master, one for each copy
  // ==========================================================================
  logic [COPIES-1:0] read_open = '0;

  task automatic axi_write(int copy, logic [15:0] address, logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    logic address_taken;
    logic data_taken;

    awaddr[copy]  = address;
    wdata[copy]   = data;
    awvalid[copy] = 1'b1;
    wvalid[copy]  = 1'b1;
    while (awvalid[copy] || wvalid[copy]) begin
      before_axi_edge();
      address_taken = awvalid[copy] && awready[copy];
      data_taken    = wvalid[copy] && wready[copy];
      after_axi_edge();
      if (address_taken) awvalid[copy] = 1'b0;
      if (data_taken)    wvalid[copy]  = 1'b0;
      if (++cycles > 32) $fatal(1, "reset_race: FAIL  write to %h not taken", address);
    end

    response = 'x;
    while ($isunknown(response)) begin
      before_axi_edge();
      if (bvalid[copy]) response = bresp[copy];
      after_axi_edge();
      if (++cycles > 64) $fatal(1, "reset_race: FAIL  write to %h not answered", address);
    end
  endtask

  task automatic axi_read(int copy, logic [15:0] address, output logic [1:0] response,
                          output logic [31:0] data);
    araddr[copy]  = address;
    arvalid[copy] = 1'b1;
    wait_read(copy, address, response, data);
  endtask

  task automatic wait_read(int copy, logic [15:0] address, output logic [1:0] response,
                           output logic [31:0] data);
    int cycles = 0;
    logic taken;

    while (arvalid[copy]) begin
      before_axi_edge();
      taken = arready[copy];
      after_axi_edge();
      if (taken) begin
        arvalid[copy]   = 1'b0;
        read_open[copy] = 1'b1;
      end
      if (++cycles > 32) $fatal(1, "reset_race: FAIL  read of %h not taken", address);
    end

    response = 'x;
    while (read_open[copy]) begin
      before_axi_edge();
      if (rvalid[copy]) begin
        response = rresp[copy];
        data     = rdata[copy];
      end
      after_axi_edge();
      if (!$isunknown(response)) read_open[copy] = 1'b0;
      if (++cycles > 64) $fatal(1, "reset_race: FAIL  read of %h not answered", address);
    end
  endtask

  // Every copy runs the same transfer side by side
  task automatic write_all(logic [15:0] address, logic [31:0] data);
    logic [1:0] response [COPIES];
    for (int copy = 0; copy < COPIES; copy++)
      fork
        automatic int one = copy;
        axi_write(one, address, data, response[one]);
      join_none
    wait fork;
    for (int copy = 0; copy < COPIES; copy++)
      if (response[copy] !== OKAY)
        $fatal(1, "reset_race: FAIL  write to %h answered %b before the reset", address, response[copy]);
  endtask

  task automatic read_all(logic [15:0] address, output logic [1:0] response [COPIES],
                          output logic [31:0] data [COPIES]);
    for (int copy = 0; copy < COPIES; copy++) begin
      araddr[copy]  = address;
      arvalid[copy] = 1'b1;
    end
    wait_all(address, response, data);
  endtask

  task automatic wait_all(logic [15:0] address, output logic [1:0] response [COPIES],
                          output logic [31:0] data [COPIES]);
    for (int copy = 0; copy < COPIES; copy++)
      fork
        automatic int one = copy;
        wait_read(one, address, response[one], data[one]);
      join_none
    wait fork;
  endtask

  // A register read after the reset ends OKAY with the given value
  task automatic check_read(logic [15:0] address, logic [31:0] expected);
    logic [1:0]  response [COPIES];
    logic [31:0] data [COPIES];
    read_all(address, response, data);
    for (int copy = 0; copy < COPIES; copy++)
      if (response[copy] !== OKAY || data[copy] !== expected)
        fail(copy, $sformatf("a read of %h after the reset ends %s with %h, not OKAY with %h", address,
                             response_name(response[copy]), data[copy], expected));
  endtask

  // The value in the copies whose bit in started is set, else 0
  task automatic expect_read(logic [15:0] address, logic [31:0] value, logic [COPIES-1:0] started);
    logic [1:0]  response [COPIES];
    logic [31:0] data [COPIES];
    logic [31:0] expected;
    read_all(address, response, data);
    for (int copy = 0; copy < COPIES; copy++) begin
      expected = started[copy] ? value : 32'd0;
      if (response[copy] !== OKAY || data[copy] !== expected)
        fail(copy, $sformatf("a read of %h after the reset ends %s with %h, not OKAY with %h", address,
                             response_name(response[copy]), data[copy], expected));
    end
  endtask

  // ==========================================================================
  // Checks from the merge on
  // ==========================================================================
  // The one request that the core side may still start, whole and once
  bit                checking;
  bit                accounting;
  logic [15:0]       allowed_address;
  logic [31:0]       allowed_data;
  logic [COPIES-1:0] allowed_open;
  logic [COPIES-1:0] allowed_started = '0;
  int                unknown_whole;
  logic [15:0]       started_address [COPIES];

  function automatic void core_start(int copy, logic write, logic [15:2] address, logic [31:0] data);
    string access = $sformatf("write %b, address %h, data %h", write, {address, 2'b00}, data);
    if ($isunknown({write, address}) || (write && $isunknown(data)))
      fail(copy, {"a core access starts with unknown bits (", access, ")"});
    else if (accounting) begin
      if (allowed_open[copy] && write && {address, 2'b00} == allowed_address && data == allowed_data) begin
        allowed_open[copy]    = 1'b0;
        allowed_started[copy] = 1'b1;
      end else begin
        fail(copy, {"a core access starts that is not the whole write taken at E (", access, ")"});
      end
    end
    started_address[copy] = {address, 2'b00};
  endfunction

  function automatic void unknown_start(int copy, logic write, logic [15:2] address, logic [31:0] data,
                                        logic [1:0] tag, logic [1:0] current);
    string access = $sformatf("write %b, address %h, data %h, request tag %b, current tag %b", write,
                              {address, 2'b00}, data, tag, current);
    if ($isunknown({write, address}) || (write && $isunknown(data)))
      fail(copy, {"the core side's request detection is unknown over an unknown request (", access, ")"});
    else if (accounting && !(allowed_open[copy] && write && {address, 2'b00} == allowed_address &&
                             data == allowed_data))
      fail(copy, {"the core side's request detection is unknown over a request that is not the whole ",
                  "write taken at E (", access, ")"});
    else
      unknown_whole++;
  endfunction

  function automatic void bus_start(int copy, logic [3:0] region, logic write, logic [9:0] address,
                                    logic [31:0] data, string unit);
    logic [15:0] byte_address = {region, address, 2'b00};
    if ($isunknown({write, address}) || (write && $isunknown(data)))
      fail(copy, $sformatf("%s starts with unknown bits (write %b, address %h, data %h)", unit, write,
                           byte_address, data));
    else if (byte_address != started_address[copy])
      fail(copy, $sformatf("%s starts at %h, not at the detected request's %h", unit, byte_address,
                           started_address[copy]));
  endfunction

  for (genvar copy = 0; copy < COPIES; copy++) begin : check
    logic [3:0] valid_before;
    logic       top_before;

    // Core side, at each core edge outside the core reset
    always @(negedge core_clk) begin
      if (checking && core_rst_n[copy]) begin
        // An unknown detection over a whole request is the race between all and
        // none, which the mix copies settle both ways
        if ($isunknown(`PORT(copy).detect))
          unknown_start(copy, `PORT(copy).request_write, `PORT(copy).request_address,
                        `PORT(copy).request_wdata, `PORT(copy).request_tag, `PORT(copy).current_tag);
        else if (`PORT(copy).detect)
          core_start(copy, `PORT(copy).request_write, `PORT(copy).request_address,
                     `PORT(copy).request_wdata);

        if ($isunknown({`PORT(copy).reg_valid, `PORT(copy).top_access, `PORT(copy).top_write}))
          fail(copy, $sformatf("reg_valid %b, top_access %b or top_write %b unknown", `PORT(copy).reg_valid,
                               `PORT(copy).top_access, `PORT(copy).top_write));
        for (int link = 0; link < 4; link++)
          if (`PORT(copy).reg_valid[link] === 1'b1 && valid_before[link] !== 1'b1)
            bus_start(copy, 4'(link + 1), `PORT(copy).reg_write, `PORT(copy).reg_addr,
                      `PORT(copy).reg_wdata, $sformatf("reg_valid[%0d]", link));
        if (`PORT(copy).top_access === 1'b1 && top_before !== 1'b1)
          bus_start(copy, 4'd0, `PORT(copy).reg_write, `PORT(copy).reg_addr, `PORT(copy).reg_wdata,
                    "a top register access");

        if ($isunknown({`PORT(copy).link_enable, `PORT(copy).lane_power_down, `PORT(copy).link_rate,
                        `PORT(copy).preset_word, `PORT(copy).preset_group}))
          fail(copy, "a top control register is unknown");
      end
      valid_before = `PORT(copy).reg_valid;
      top_before   = `PORT(copy).top_access;
    end

    // AXI side, before each axi_clk edge
    always @(negedge core_clk) begin
      if (checking && axi_clk === 1'b0)
        if ($isunknown({awready[copy], wready[copy], arready[copy], bvalid[copy], rvalid[copy]}) ||
            (bvalid[copy] && $isunknown(bresp[copy])) ||
            (rvalid[copy] && $isunknown({rresp[copy], rdata[copy]})))
          fail(copy, $sformatf("AXI outputs unknown: ready %b%b%b, bvalid %b, bresp %b, rvalid %b, rresp %b, rdata %h",
                               awready[copy], wready[copy], arready[copy], bvalid[copy], bresp[copy],
                               rvalid[copy], rresp[copy], rdata[copy]));
    end
  end

  // ==========================================================================
  // Registers written and read
  // ==========================================================================
  // FRAME_PRESET n, and RULE r word 1 of link n, whose rule stays disabled
  function automatic logic [15:0] top_register();
    return 16'h0010 + 16'(4 * $urandom_range(3));
  endfunction

  function automatic logic [15:0] link_register();
    return 16'h1000 * 16'($urandom_range(4, 1)) + 16'h0104 + 16'(8 * $urandom_range(31));
  endfunction

  function automatic logic [31:0] stored(logic [15:0] address, logic [31:0] data);
    return data & (address[15:12] == 4'd0 ? 32'h1FFF_007F : 32'h1FFF_1FFF);
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  // Both clocks stand still until 3 ns. The AXI reset falls alone at 1 ns and
  // the core reset at 2 ns, so a register of the port that is known half a
  // nanosecond later was cleared asynchronously by that reset.
  task automatic reset_all();
    #(1.0);
    axi_rst_n = '0;
    #(0.5);
    visit_registers(PROBE_AXI);
    #(0.5);
    core_rst_n = '0;
    phy_rst_n  = 1'b0;
    #(0.5);
    visit_registers(PROBE_CORE);
    foreach (cleared_by[name])
      $display("reset_race: %s cleared asynchronously by %s", pad(name), cleared_by[name]);

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(1.0);
    core_rst_n = '1;
    axi_rst_n  = '1;
    phy_rst_n  = 1'b1;
    repeat (WAIT_CYCLES) @(posedge core_clk);
    #(0.1);
  endtask

  // Lowers the reset of the case in the even or the odd copies
  task automatic assert_reset(int parity);
    for (int copy = parity; copy < COPIES; copy += 2)
      if (case_name[0] == "a") axi_rst_n[copy] = 1'b0;
      else                  core_rst_n[copy] = 1'b0;
  endtask

  // The write handshake as the master sees it at E, either copy's outcome
  bit taken_at_edge;

  // From just before edge E, which the caller reaches at the falling core edge before it
  task automatic race_edge();
    #(CORE_PERIOD_NS / 2.0 - SKEW_NS);
    assert_reset(EARLY);
    $display("reset_race: %s falls at %0.3f ns in the even copies", reset_name, $realtime);
    #(SKEW_NS / 2.0);
    visit_registers(RACE);
    taken_at_edge = (awready[EARLY] !== 1'b0 || awready[LATE] !== 1'b0) &&
                    (wready[EARLY] !== 1'b0 || wready[LATE] !== 1'b0);
    @(posedge core_clk);
    $display("reset_race: edge E at %0.3f ns", $realtime);
  endtask

  task automatic race_merge();
    #(SKEW_NS);
    assert_reset(LATE);
    $display("reset_race: %s falls at %0.3f ns in the odd copies", reset_name, $realtime);
    #(SKEW_NS / 2.0);
    visit_registers(OUTCOMES);
    -> resolve_now;
    #(0.01);
    for (int copy = 2; copy < COPIES; copy++)
      if (mix_text[copy] != "")
        $display("reset_race:   copy %s takes%s", copy_name(copy), mix_text[copy]);
    checking = 1'b1;
  endtask

  // ==========================================================================
  // Case a: axi_rst_n at the edge that hands a write over
  // ==========================================================================
  task automatic case_axi(int earlier);
    logic [15:0] first_address;
    logic [31:0] first_data;
    logic [15:0] second_address;
    logic [31:0] second_data;

    reset_name = "axi_rst_n";
    reset_all();

    // Two writes to registers of different units
    if ($urandom_range(1)) begin
      first_address  = top_register();
      second_address = link_register();
    end else begin
      first_address  = link_register();
      second_address = top_register();
    end
    first_data  = $urandom();
    second_data = ~first_data ^ 32'($urandom_range(255));
    $display("reset_race: case %s: write %h to %h, then %h to %h inside the reset", case_name, first_data,
             first_address, second_data, second_address);
    write_all(first_address, first_data);

    // The second write is offered and the port raises its ready; the next edge is E, the one
    // that takes the write, or one edge earlier, where a request may load ahead of its tag
    after_axi_edge();
    for (int copy = 0; copy < COPIES; copy++) begin
      awaddr[copy]  = second_address;
      wdata[copy]   = second_data;
      awvalid[copy] = 1'b1;
      wvalid[copy]  = 1'b1;
    end
    if (earlier)
      before_axi_edge();
    else
      do before_axi_edge(); while (!(awready[EARLY] && wready[EARLY]));
    race_edge();

    // Only the second write may still start, and only if its transfer could have been taken at E
    allowed_address = second_address;
    allowed_data    = second_data;
    allowed_open    = {COPIES{taken_at_edge}};
    accounting = 1'b1;
    #(0.1);
    awvalid = '0;
    wvalid  = '0;
    race_merge();

    // Four axi_clk cycles are the minimum; six are held
    repeat (12) @(posedge core_clk);
    #(1.0);
    axi_rst_n = '1;
    repeat (WAIT_CYCLES) @(posedge core_clk);
    #(0.1);
    accounting = 1'b0;
    check_read(16'h0000, ID);

    // The first write stands, and the second only where the core side took it whole
    check_read(first_address, stored(first_address, first_data));
    expect_read(second_address, stored(second_address, second_data), allowed_started);
  endtask

  // ==========================================================================
  // Case b: core_rst_n at the edge that hands a read response over
  // ==========================================================================
  task automatic case_core(int earlier);
    logic [15:0] address;
    logic [31:0] value;
    logic [1:0]  response [COPIES];
    logic [31:0] data [COPIES];
    logic [1:0]  tag;
    int          edges;

    reset_name = "core_rst_n";
    reset_all();

    address = $urandom_range(1) ? top_register() : link_register();
    value   = $urandom() | 32'h0001_0001;
    write_all(address, value);

    // Core edges from the read's address edge to the edge that loads its response
    araddr  = '{default: address};
    arvalid = '1;
    do before_axi_edge(); while (!arready[EARLY]);
    after_axi_edge();
    arvalid = '0;
    tag     = `PORT(EARLY).response_tag;
    edges   = 0;
    do begin
      @(posedge core_clk);
      #(0.1);
      edges++;
    end while (`PORT(EARLY).response_tag == tag && edges < 32);
    read_open = '1;
    wait_all(address, response, data);
    value = data[EARLY];
    for (int copy = 0; copy < COPIES; copy++)
      if (edges >= 32 || response[copy] !== OKAY || data[copy] !== value)
        $fatal(1, "reset_race: FAIL  read of %h before the reset not answered in step", address);

    // The response registers now hold the identifier
    read_all(16'h0000, response, data);
    $display("reset_race: case %s: %h reads %h, its response tag steps %0d core edges after the address edge",
             case_name, address, value, edges);

    // Read again; the core reset falls just before the edge that steps the response tag, or
    // one edge earlier, where a response may load in two steps
    araddr  = '{default: address};
    arvalid = '1;
    do before_axi_edge(); while (!arready[EARLY]);
    after_axi_edge();
    arvalid   = '0;
    read_open = '1;
    repeat (edges - 1 - earlier) @(posedge core_clk);
    @(negedge core_clk);
    race_edge();
    race_merge();

    // The read ends whole or not at all: SLVERR with 0, or OKAY with the value read before
    wait_all(address, response, data);
    for (int copy = 0; copy < COPIES; copy++)
      if (!(response[copy] === SLVERR && data[copy] === 32'd0) &&
          !(response[copy] === OKAY && data[copy] === value))
        fail(copy, $sformatf("the read at the core reset ends %s with %h, neither SLVERR with 0 nor OKAY with %h",
                             response_name(response[copy]), data[copy], value));

    // Eight core cycles are the minimum; twelve are held
    repeat (12) @(posedge core_clk);
    #(1.0);
    core_rst_n = '1;
    repeat (WAIT_CYCLES) @(posedge core_clk);
    #(0.1);
    check_read(16'h0000, ID);
    check_read(address, 32'd0);

    // A read still open when the core reset falls, a cycle and a half before its response loads
    araddr  = '{default: address};
    arvalid = '1;
    do before_axi_edge(); while (!arready[EARLY]);
    after_axi_edge();
    arvalid   = '0;
    read_open = '1;
    repeat (edges > 2 ? edges - 2 : 0) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = '0;
    $display("reset_race: core_rst_n falls at %0.3f ns in every copy, %0d core edges before the response loads",
             $realtime, edges > 2 ? 2 : edges);
    wait_all(address, response, data);
    for (int copy = 0; copy < COPIES; copy++)
      if (response[copy] !== SLVERR || data[copy] !== 32'd0)
        fail(copy, $sformatf("the read open at the core reset ends %s with %h, not SLVERR with 0",
                             response_name(response[copy]), data[copy]));

    repeat (12) @(posedge core_clk);
    #(1.0);
    core_rst_n = '1;
    repeat (WAIT_CYCLES) @(posedge core_clk);
    #(0.1);
    check_read(16'h0000, ID);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // +case=a (axi_rst_n), b (core_rst_n), or a1 and b1, one edge of their clock earlier
  initial begin
    if (!$value$plusargs("case=%s", case_name) || !(case_name inside {"a", "a1", "b", "b1"}))
      $fatal(1, "reset_race: give +case=a, a1, b or b1");

    case (case_name)
      "a":  case_axi(0);
      "a1": case_axi(1);
      "b":  case_core(0);
      "b1": case_core(1);
    endcase

    if (order.num() == 0)
      $display("reset_race: no register of the register port differs between the outcomes of E");
    if (unknown_whole > 0)
      $display("reset_race: %0d core edges saw an unknown detection over the whole write taken at E",
               unknown_whole);
    if (errors > 0) begin
      for (int copy = 0; copy < COPIES; copy++)
        if (copy_errors[copy] > 0)
          $display("reset_race: copy %s has %0d errors", copy_name(copy), copy_errors[copy]);
      $display("reset_race: FAIL  case %s, %0d errors", case_name, errors);
      $fatal(1, "reset_race: case %s failed", case_name);
    end
    $display("reset_race: PASS  case %s, %s inside edge E", case_name, reset_name);
    $finish;
  end

  // A hung run is a failure
  initial begin
    #(20us);
    $fatal(1, "reset_race: FAIL  run did not end");
  end

endmodule
