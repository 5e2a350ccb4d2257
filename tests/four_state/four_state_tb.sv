module four_state_tb;
  import sheema_pkg::*;

  localparam real CLK_HIGH_NS = 0.455;
  localparam real CLK_LOW_NS = 0.454;
  localparam real RING_HALF_NS = 2.5;
  localparam real CORE_RESET_NS = 4.0;
  localparam real RING_RESET_NS = 40.0;
  localparam int UPDATE_COMMANDS = 24;
  localparam int RING_MESSAGES = 10;
  localparam int MIN_LOOKUPS = 200;
  localparam int MIN_UPDATES = 12;
  localparam int MIN_RING_REPLIES = 12;
  localparam int REPORT_LIMIT = 20;

  logic                   clk;
  logic                   rst_n;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   lk_req_valid;
  logic                   lk_req_ready;
  logic [ADDR_W-1:0]      lk_req_addr;
  logic [TAG_W-1:0]       lk_req_tag;
  logic                   lk_rsp_valid;
  logic                   lk_rsp_ready;
  logic [TAG_W-1:0]       lk_rsp_tag;
  logic                   lk_rsp_fault;
  logic [NODE_W-1:0]      lk_rsp_node;
  logic [ADDR_W-1:0]      lk_rsp_addr;
  logic [PERM_W-1:0]      lk_rsp_perm;
  logic                   upd_req_valid;
  logic                   upd_req_ready;
  logic [CMD_W-1:0]       upd_req_data;
  logic                   upd_rsp_valid;
  logic                   upd_rsp_ready;
  logic [TAG_W-1:0]       upd_rsp_tag;
  logic [STATUS_W-1:0]    upd_rsp_status;
  logic                   ring_in_valid;
  logic                   ring_in_ready;
  logic [RING_W-1:0]      ring_in_data;
  logic                   ring_out_valid;
  logic                   ring_out_ready;
  logic [RING_W-1:0]      ring_out_data;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sheema_rst dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_addr(lk_req_addr),
    .lk_req_tag(lk_req_tag),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_ready(lk_rsp_ready),
    .lk_rsp_tag(lk_rsp_tag),
    .lk_rsp_fault(lk_rsp_fault),
    .lk_rsp_node(lk_rsp_node),
    .lk_rsp_addr(lk_rsp_addr),
    .lk_rsp_perm(lk_rsp_perm),
    .upd_req_valid(upd_req_valid),
    .upd_req_ready(upd_req_ready),
    .upd_req_data(upd_req_data),
    .upd_rsp_valid(upd_rsp_valid),
    .upd_rsp_ready(upd_rsp_ready),
    .upd_rsp_tag(upd_rsp_tag),
    .upd_rsp_status(upd_rsp_status),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer seed;
  logic   setup_done;
  real    ring_phase_ns;
  logic   random_start;
  logic   core_released;
  logic   ring_released;
  logic   traffic;
  logic   core_armed;
  logic   ring_armed;
  integer failures;
  integer drain_cycles;

  logic [CMD_W-1:0]  commands [UPDATE_COMMANDS];
  logic [RING_W-1:0] messages [RING_MESSAGES];
  integer command_index;
  integer message_index;

  integer lookups_open;
  integer updates_open;
  integer ring_open;
  integer lookups_answered;
  integer updates_answered;
  integer ring_answered;
  integer lookup_hits;
  integer updates_done;
  logic   lookup_taken;
  logic   update_taken;
  logic   message_taken;

  // idle values are unknown, or random in a random start
  function automatic logic [127:0] idle_value();
    logic [127:0] value;
    if (random_start)
      value = {$random(seed), $random(seed), $random(seed), $random(seed)};
    else
      value = 'x;
    return value;
  endfunction

  function automatic logic unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic logic chance(input integer percent);
    return ($unsigned($random(seed)) % 100) < percent;
  endfunction

  function automatic logic [CMD_W-1:0] command(input logic [OPCODE_W-1:0] opcode, input logic [TAG_W-1:0] tag,
                                               input logic [KEY_W-1:0] base, input logic [KEY_W-1:0] limit);
    logic [CMD_W-1:0] beat;
    beat = '0;
    beat[CMD_W-1 -: TAG_W] = tag;
    beat[ENTRY_USED_W +: OPCODE_W] = opcode;
    beat[PERM_LSB +: PERM_W] = base[3:0] ^ 4'h5;
    beat[RNODE_LSB +: NODE_W] = base[23:12] + 12'h031;
    beat[RBASE_LSB +: KEY_W] = base ^ 32'h00c0_0000;
    beat[LIMIT_LSB +: KEY_W] = limit;
    beat[BASE_LSB +: KEY_W] = base;
    return beat;
  endfunction

  function automatic logic [RING_W-1:0] message(input logic write, input logic [RING_HOP_W-1:0] hop,
                                                input logic [RING_ADDR_W-1:0] address,
                                                input logic [RING_DATA_W-1:0] data);
    return {1'b0, write, 1'b0, hop, address, data};
  endfunction

  task automatic report(input string name, input logic [127:0] value, input integer width);
    failures = failures + 1;
    if (failures <= REPORT_LIMIT && width == 1)
      $display("FAIL %0.3f ns: %s is %b", $realtime, name, value[0]);
    else if (failures <= REPORT_LIMIT)
      $display("FAIL %0.3f ns: %s is %h", $realtime, name, value);
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (setup_done);
    #(ring_phase_ns);
    forever begin
      #(RING_HALF_NS) ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
    end
  end

  // core domain checks
  // Checking starts at the edge after the one at which the synchronized reset is first sampled high, because at
  // that edge the output registers take the reset.
  always @(posedge clk) begin
    if (core_armed) begin
      if (unknown(lk_req_ready))
        report("lk_req_ready", lk_req_ready, 1);
      if (unknown(lk_rsp_valid))
        report("lk_rsp_valid", lk_rsp_valid, 1);
      if (unknown(upd_req_ready))
        report("upd_req_ready", upd_req_ready, 1);
      if (unknown(upd_rsp_valid))
        report("upd_rsp_valid", upd_rsp_valid, 1);
      if (lk_rsp_valid === 1'b1 && unknown({lk_rsp_tag, lk_rsp_fault, lk_rsp_node, lk_rsp_addr, lk_rsp_perm}))
        report("lookup response", {lk_rsp_tag, lk_rsp_fault, lk_rsp_node, lk_rsp_addr, lk_rsp_perm}, 77);
      if (upd_rsp_valid === 1'b1 && unknown({upd_rsp_tag, upd_rsp_status}))
        report("update response", {upd_rsp_tag, upd_rsp_status}, 16);
    end

    lookup_taken = lk_req_valid === 1'b1 && lk_req_ready === 1'b1;
    update_taken = upd_req_valid === 1'b1 && upd_req_ready === 1'b1;
    if (lookup_taken)
      lookups_open = lookups_open + 1;
    if (update_taken)
      updates_open = updates_open + 1;
    if (lk_rsp_valid === 1'b1 && lk_rsp_ready === 1'b1) begin
      lookups_open = lookups_open - 1;
      lookups_answered = lookups_answered + 1;
      if (lk_rsp_fault === 1'b0)
        lookup_hits = lookup_hits + 1;
    end
    if (upd_rsp_valid === 1'b1 && upd_rsp_ready === 1'b1) begin
      updates_open = updates_open - 1;
      updates_answered = updates_answered + 1;
      if (upd_rsp_status === ST_DONE)
        updates_done = updates_done + 1;
    end

    // a core reset drops every lookup and update in flight
    if (dut.core_reset === 1'b1) begin
      if (!core_armed)
        $display("core reset passed the synchronizer at %0.3f ns", $realtime);
      core_armed = 1'b1;
      lookups_open = 0;
      updates_open = 0;
    end
  end

  // ring domain checks
  always @(posedge ring_clk) begin
    if (ring_armed) begin
      if (unknown(ring_in_ready))
        report("ring_in_ready", ring_in_ready, 1);
      if (unknown(ring_out_valid))
        report("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1 && unknown(ring_out_data))
        report("ring_out_data", ring_out_data, RING_W);
    end

    message_taken = ring_in_valid === 1'b1 && ring_in_ready === 1'b1;
    if (message_taken)
      ring_open = ring_open + 1;
    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      ring_open = ring_open - 1;
      ring_answered = ring_answered + 1;
    end

    if (dut.ring_reset === 1'b1) begin
      if (!ring_armed)
        $display("ring reset passed the synchronizer at %0.3f ns", $realtime);
      ring_armed = 1'b1;
      ring_open = 0;
    end
  end

  // lookup master
  always @(negedge clk) begin
    if (core_released) begin
      if (lookup_taken || lk_req_valid !== 1'b1) begin
        lk_req_valid = traffic && chance(60);
        if (lk_req_valid) begin
          lk_req_addr = {16'h0000, 4'h0, 12'($unsigned($random(seed)) % 12'hd00), 16'($random(seed))};
          lk_req_tag = 12'($random(seed));
        end else begin
          lk_req_addr = idle_value();
          lk_req_tag = idle_value();
        end
      end
      lk_rsp_ready = chance(75);
    end
  end

  // update master
  always @(negedge clk) begin
    if (core_released) begin
      if (update_taken || upd_req_valid !== 1'b1) begin
        if (update_taken)
          command_index = (command_index + 1) % UPDATE_COMMANDS;
        upd_req_valid = traffic && chance(30);
        upd_req_data = upd_req_valid ? commands[command_index] : idle_value();
      end
      upd_rsp_ready = chance(70);
    end
  end

  // ring master
  always @(negedge ring_clk) begin
    if (ring_released) begin
      if (message_taken || ring_in_valid !== 1'b1) begin
        if (message_taken)
          message_index = (message_index + 1) % RING_MESSAGES;
        ring_in_valid = traffic && chance(50);
        ring_in_data = ring_in_valid ? messages[message_index] : idle_value();
      end
      ring_out_ready = chance(70);
    end
  end

  // traffic
  initial begin
    setup_done = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_start = $test$plusargs("start=random");
    ring_phase_ns = 0.001 * ($unsigned($random(seed)) % 5000);
    setup_done = 1'b1;
    failures = 0;
    core_released = 1'b0;
    ring_released = 1'b0;
    traffic = 1'b0;
    core_armed = 1'b0;
    ring_armed = 1'b0;
    command_index = 0;
    message_index = 0;
    lookups_open = 0;
    updates_open = 0;
    ring_open = 0;
    lookups_answered = 0;
    updates_answered = 0;
    ring_answered = 0;
    lookup_hits = 0;
    updates_done = 0;
    lookup_taken = 1'b0;
    update_taken = 1'b0;
    message_taken = 1'b0;

    for (int i = 0; i < 12; i++)
      commands[i] = command(OP_INSERT, 12'(i + 1), 32'h100 * (12 - i), 32'h100 * (12 - i) + 32'h7f);
    commands[12] = command(OP_MODIFY, 12'd13, 32'h300, 32'h0);
    commands[13] = command(OP_INSERT, 12'd14, 32'h340, 32'h380);
    commands[14] = command(OP_DELETE, 12'd15, 32'h500, 32'h0);
    commands[15] = command(OP_DELETE, 12'd16, 32'h510, 32'h0);
    commands[16] = command(4'h9, 12'd17, 32'h0, 32'h0);
    commands[17] = command(OP_INSERT, 12'd18, 32'h900, 32'h8ff);
    commands[18] = command(OP_INSERT, 12'd19, 32'h0, 32'h3f);
    commands[19] = command(OP_INSERT, 12'd20, 32'hc80, 32'hffff_ffff);
    commands[20] = command(OP_DELETE, 12'd21, 32'h100, 32'h0);
    commands[21] = command(OP_DELETE, 12'd22, 32'h200, 32'h0);
    commands[22] = command(OP_MODIFY, 12'd23, 32'hc00, 32'h0);
    commands[23] = command(OP_CLEAR, 12'd24, 32'h0, 32'h0);

    messages[0] = message(1'b0, 5'd0, REG_ID, 32'h0);
    messages[1] = message(1'b1, 5'd0, REG_SCRATCH, 32'h1234_5678);
    messages[2] = message(1'b0, 5'd0, REG_SCRATCH, 32'h0);
    messages[3] = message(1'b0, 5'd0, REG_STATUS, 32'h0);
    messages[4] = message(1'b0, 5'd0, REG_ENTRIES, 32'h0);
    messages[5] = message(1'b0, 5'd0, REG_LOOKUPS, 32'h0);
    messages[6] = message(1'b1, 5'd0, REG_CONTROL, 32'h0);
    messages[7] = message(1'b0, 5'd0, 8'h02, 32'h0);
    messages[8] = message(1'b0, 5'd1, REG_CONTROL, 32'h0);
    messages[9] = message(1'b0, 5'd0, REG_UPDATES, 32'h0);

    // every input unknown or random before the resets
    rst_n = idle_value();
    ring_rst_n = idle_value();
    scan_en = idle_value();
    scan_mode = idle_value();
    scan_in = idle_value();
    lk_req_valid = idle_value();
    lk_req_addr = idle_value();
    lk_req_tag = idle_value();
    lk_rsp_ready = idle_value();
    upd_req_valid = idle_value();
    upd_req_data = idle_value();
    upd_rsp_ready = idle_value();
    ring_in_valid = idle_value();
    ring_in_data = idle_value();
    ring_out_ready = idle_value();

    // both resets at their minimum lengths
    #(6.0 + 0.001 * ($unsigned($random(seed)) % 1000));
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    core_released = 1'b1;
    #(RING_RESET_NS - CORE_RESET_NS);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;

    traffic = 1'b1;
    repeat (500) @(posedge clk);

    // core reset alone in mid-traffic
    @(negedge clk);
    #(0.001 * ($unsigned($random(seed)) % 900));
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // ring reset alone in mid-traffic
    @(negedge ring_clk);
    #(0.001 * ($unsigned($random(seed)) % 5000));
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // drain
    traffic = 1'b0;
    drain_cycles = 0;
    while (drain_cycles < 2000 && (lookups_open != 0 || updates_open != 0 || ring_open != 0 || lk_req_valid
                                   || upd_req_valid || ring_in_valid)) begin
      @(posedge clk);
      drain_cycles = drain_cycles + 1;
    end

    if (!core_armed || !ring_armed) begin
      $display("FAIL a synchronized reset was never seen high (core %b, ring %b)", core_armed, ring_armed);
      failures = failures + 1;
    end
    if (lookups_open != 0 || updates_open != 0 || ring_open != 0 || lk_req_valid || upd_req_valid
        || ring_in_valid) begin
      $display("FAIL unanswered after the drain: %0d lookups, %0d updates, %0d ring messages open, requests offered %b%b%b",
               lookups_open, updates_open, ring_open, lk_req_valid, upd_req_valid, ring_in_valid);
      failures = failures + 1;
    end
    if (lookups_answered < MIN_LOOKUPS || updates_answered < MIN_UPDATES || ring_answered < MIN_RING_REPLIES) begin
      $display("FAIL too little traffic: %0d lookups, %0d updates, %0d ring messages answered", lookups_answered,
               updates_answered, ring_answered);
      failures = failures + 1;
    end

    $display("answered: %0d lookups (%0d hits), %0d updates (%0d done), %0d ring messages", lookups_answered,
             lookup_hits, updates_answered, updates_done, ring_answered);
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL (%0d)", failures);
    $finish;
  end

endmodule
