module sheema_rst_tb;

  import sheema_pkg::*;
  import sheema_tb_pkg::*;

  localparam real CORE_RESET_MIN_NS = 4.0;
  localparam real RING_RESET_MIN_NS = 40.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real FAST_RING_PERIOD_NS = 0.5;
  localparam real RING_PHASE_NS = 1.3;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real LONG_RESET_NS = 400.0;
  localparam int RANDOM_TABLE_LIMIT = 32;
  localparam int GATED_EDGE = 2;
  localparam int GATED_EDGES_AFTER_RELEASE = 3;
  localparam int SHIFT_CYCLES = 40;
  localparam int DRAIN_CYCLES = 5000;
  localparam int RING_DRAIN_CYCLES = 5000;
  localparam int REPORTED_ERRORS = 20;
  localparam int FATAL_ERRORS = 200;

  // design ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   lk_req_valid = 1'b0;
  logic                   lk_req_ready;
  logic [ADDR_W-1:0]      lk_req_addr = '0;
  logic [TAG_W-1:0]       lk_req_tag = '0;
  logic                   lk_rsp_valid;
  logic                   lk_rsp_ready = 1'b0;
  logic [TAG_W-1:0]       lk_rsp_tag;
  logic                   lk_rsp_fault;
  logic [NODE_W-1:0]      lk_rsp_node;
  logic [ADDR_W-1:0]      lk_rsp_addr;
  logic [PERM_W-1:0]      lk_rsp_perm;
  logic                   upd_req_valid = 1'b0;
  logic                   upd_req_ready;
  logic [CMD_W-1:0]       upd_req_data = '0;
  logic                   upd_rsp_valid;
  logic                   upd_rsp_ready = 1'b0;
  logic [TAG_W-1:0]       upd_rsp_tag;
  logic [STATUS_W-1:0]    upd_rsp_status;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_ready;
  logic [RING_W-1:0]      ring_in_data = '0;
  logic                   ring_out_valid;
  logic                   ring_out_ready = 1'b0;
  logic [RING_W-1:0]      ring_out_data;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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

  // run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real clk_period_ns = 0.909;
  real ring_period_ns = RING_PERIOD_NS;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  int seed = 1;
  real watchdog_ns = 1000000.0;

  // verdict
  int error_count = 0;
  longint cycle = 0;

  // bench tables
  range_table committed;
  range_table head;
  range_table before_reset;
  lookup_record lookups_in_flight[$];
  update_record updates_in_flight[$];

  // register shadows, with CONTROL as the set of values that it may hold
  logic [31:0] scratch_value = '0;
  logic [1:0] control_choices[$];
  logic [1:0] control_before_reset[$];
  logic [1:0] control_dropped[$];
  logic [1:0] control_intended = '0;
  longint lookups_accepted = 0;
  longint lookups_faulted = 0;
  longint updates_answered = 0;
  longint total_lookups = 0;
  longint total_faults = 0;
  longint total_updates = 0;

  // lookup source
  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic              from_file;
    lookup_result      file_result;
  } lookup_request;

  lookup_request lookup_queue[$];
  lookup_request lookup_presented = '0;
  bit random_lookups = 1'b0;
  int lookup_percent = 100;
  logic [TAG_W-1:0] next_lookup_tag = '0;
  bit focus_enable = 1'b0;
  logic [KEY_W-1:0] focus_key = '0;

  // update source
  typedef struct packed {
    logic [CMD_W-1:0]    beat;
    logic                from_file;
    logic [STATUS_W-1:0] file_status;
  } update_request;

  update_request update_queue[$];
  update_request update_presented = '0;
  logic [TAG_W-1:0] next_update_tag = '0;

  // response back-pressure
  int lk_rsp_ready_percent = 100;
  int upd_rsp_ready_percent = 100;
  bit lk_rsp_hold = 1'b0;

  // handshake protocol tracking
  bit lk_rsp_waiting = 1'b0;
  logic [TAG_W+1+NODE_W+ADDR_W+PERM_W-1:0] lk_rsp_waiting_payload = '0;
  bit upd_rsp_waiting = 1'b0;
  logic [TAG_W+STATUS_W-1:0] upd_rsp_waiting_payload = '0;
  bit ring_out_waiting = 1'b0;
  logic [RING_W-1:0] ring_out_waiting_data = '0;

  // control register effects
  bit expect_lookup_stopped = 1'b0;
  bit expect_update_stopped = 1'b0;

  // throughput and latency window
  bit latency_window = 1'b0;
  longint window_accepted = 0;
  longint latency_worst = 0;
  longint latency_count = 0;
  longint last_update_accept_cycle = 0;
  longint last_update_answer_cycle = 0;

  // resets and scan
  bit core_reset_active = 1'b1;
  bit core_release_due = 1'b0;
  realtime core_fall_time = 0.0;
  logic [15:0] core_falls = '0;
  int core_reset_edges = 0;
  int core_edges_after_release = 0;
  bit ring_reset_active = 1'b1;
  bit ring_release_due = 1'b0;
  realtime ring_fall_time = 0.0;
  int ring_reset_edges = 0;
  int ring_edges_after_release = 0;
  bit shift_active = 1'b0;
  bit ring_shift_active = 1'b0;
  bit shift_clocks = 1'b0;
  bit first_lookup_enable = 1'b0;
  bit first_update_enable = 1'b0;
  logic [CMD_W-1:0] first_update_beat = '0;
  bit first_ring_enable = 1'b0;
  longint lookups_during_ring_reset = 0;

  // ring master
  typedef struct packed {
    logic [RING_W-1:0] message;
    logic [RING_W-1:0] value;
    logic [RING_W-1:0] care;
    logic              core_access;
    logic              control_read;
    logic              control_write;
    logic              taken_in_core_reset;
    logic [15:0]       core_falls_at_take;
  } ring_transfer;

  ring_transfer ring_send_queue[$];
  ring_transfer ring_expected[$];
  ring_transfer ring_presented = '0;
  ring_transfer first_ring_transfer = '0;
  bit ring_out_hold = 1'b0;
  int ring_out_ready_percent = 100;
  longint ring_sent = 0;
  longint ring_received = 0;
  longint ring_last_sent_cycle = 0;
  longint ring_last_received_cycle = 0;
  logic [15:0] ring_out_core_falls = '0;
  bit ring_out_in_core_reset = 1'b0;

  // random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(longint unsigned bound);
    longint unsigned wide;
    if (bound == 0) begin
      return 0;
    end
    wide = {random32(), random32()};
    return int'(wide % bound);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [OFFSET_W-1:0] random_offset();
    logic [31:0] value;
    value = random32();
    return value[OFFSET_W-1:0];
  endfunction

  function automatic logic [CMD_W-1:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // errors
  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORTED_ERRORS) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
    if (error_count == FATAL_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  function automatic string result_text(lookup_result result);
    return $sformatf("fault %0d node %03h addr %012h perm %0h", result.fault, result.node, result.addr, result.perm);
  endfunction

  function automatic string translation_text(translation found, logic [ADDR_W-1:0] addr);
    return result_text(port_result(found, addr));
  endfunction

  // clocks
  initial begin
    real period_ns;
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      period_ns = shift_clocks ? SHIFT_PERIOD_NS : clk_period_ns;
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    real period_ns;
    #(RING_PHASE_NS);
    forever begin
      period_ns = shift_clocks ? SHIFT_PERIOD_NS : ring_period_ns;
      #(period_ns / 2.0) ring_clk = 1'b1;
      #(period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lookup addresses
  function automatic logic [ADDR_W-1:0] pick_address();
    logic [KEY_W-1:0] key;
    int choice;
    int count;
    range_entry entry;
    longint unsigned span;
    count = head.size();
    choice = random_below(100);
    if (focus_enable && choice < 30) begin
      key = focus_key + random_below(64) - 32;
    end else if (count == 0 || choice < 20) begin
      key = random32();
    end else begin
      entry = head.entries[random_below(count)];
      span = longint'(entry.limit) - longint'(entry.base) + 1;
      if (choice < 75) begin
        key = entry.base + random_below(span);
      end else if (choice < 82) begin
        key = entry.base;
      end else if (choice < 89) begin
        key = entry.limit;
      end else if (choice < 95) begin
        key = entry.base - 1;
      end else begin
        key = entry.limit + 1;
      end
    end
    return {key, random_offset()};
  endfunction

  // core port reference and checks
  task automatic record_update_answer();
    update_record record;
    if (updates_in_flight.size() == 0) begin
      fail($sformatf("update response tag %03h status %0d with no update in flight", upd_rsp_tag, upd_rsp_status));
      return;
    end
    record = updates_in_flight.pop_front();
    if (upd_rsp_tag !== beat_tag(record.beat) || upd_rsp_status !== record.status) begin
      fail($sformatf("update %032h accepted at cycle %0d: expected tag %03h status %0d, got tag %03h status %0d",
                     record.beat, record.accept_cycle, beat_tag(record.beat), record.status, upd_rsp_tag,
                     upd_rsp_status));
    end
    committed.apply(record.beat, record.status);
    updates_answered++;
    total_updates++;
    last_update_answer_cycle = cycle;
  endtask

  task automatic record_update_accept();
    update_record record;
    logic [STATUS_W-1:0] status;
    status = head.rule_status(upd_req_data);
    if (update_presented.from_file) begin
      if (update_presented.file_status == ST_FULL && status == ST_DONE) begin
        status = ST_FULL;
      end else if (update_presented.file_status != status) begin
        fail($sformatf("vector update %032h: file status %0d, bench rule gives %0d", upd_req_data,
                       update_presented.file_status, status));
        status = update_presented.file_status;
      end
    end
    record = new;
    record.beat = upd_req_data;
    record.status = status;
    record.accept_cycle = cycle;
    head.apply(record.beat, status);
    updates_in_flight.push_back(record);
    focus_key = beat_entry(record.beat).base;
    last_update_accept_cycle = cycle;
  endtask

  task automatic record_lookup_accept();
    lookup_record record;
    translation found;
    if (lookups_in_flight.size() >= RSP_QUEUE_DEPTH) begin
      fail($sformatf("lookup accepted with %0d lookups in flight, beyond the %0d-entry response queue",
                     lookups_in_flight.size(), RSP_QUEUE_DEPTH));
    end
    if (expect_lookup_stopped) begin
      fail("lookup accepted while CONTROL lookup_stop is set");
    end
    record = new;
    record.addr = lk_req_addr;
    record.tag = lk_req_tag;
    record.accept_cycle = cycle;
    record.uncontended = latency_window;
    record.from_file = lookup_presented.from_file;
    record.file_result = lookup_presented.file_result;
    found = committed.translate(record.addr);
    record.allowed.push_back(found);
    foreach (updates_in_flight[i]) begin
      found = after_update(found, record.addr, updates_in_flight[i].beat, updates_in_flight[i].status);
      if (found !== record.allowed[$]) begin
        record.allowed.push_back(found);
      end
    end
    lookups_in_flight.push_back(record);
    lookups_accepted++;
    if (latency_window) begin
      window_accepted++;
    end
    if (ring_reset_active) begin
      lookups_during_ring_reset++;
    end
  endtask

  task automatic record_lookup_answer();
    lookup_record record;
    lookup_result got;
    bit matched;
    string expected;
    if (lookups_in_flight.size() == 0) begin
      fail($sformatf("lookup response tag %03h with no lookup in flight", lk_rsp_tag));
      return;
    end
    record = lookups_in_flight.pop_front();
    got.fault = lk_rsp_fault;
    got.node = lk_rsp_node;
    got.addr = lk_rsp_addr;
    got.perm = lk_rsp_perm;
    total_lookups++;
    if (got.fault) begin
      lookups_faulted++;
      total_faults++;
    end
    if (lk_rsp_tag !== record.tag) begin
      fail($sformatf("lookup %012h accepted at cycle %0d: expected tag %03h, got %03h (lost, repeated or reordered)",
                     record.addr, record.accept_cycle, record.tag, lk_rsp_tag));
    end
    matched = 1'b0;
    expected = "";
    foreach (record.allowed[i]) begin
      if (port_result(record.allowed[i], record.addr) === got) begin
        matched = 1'b1;
      end
      if (i > 0) begin
        expected = {expected, " or "};
      end
      expected = {expected, translation_text(record.allowed[i], record.addr)};
    end
    if (!matched) begin
      fail($sformatf("lookup %012h tag %03h accepted at cycle %0d: expected %s, got %s", record.addr, record.tag,
                     record.accept_cycle, expected, result_text(got)));
    end
    if (record.from_file && got !== record.file_result) begin
      fail($sformatf("vector lookup %012h: file expects %s, got %s", record.addr, result_text(record.file_result),
                     result_text(got)));
    end
    if (record.uncontended && cycle - record.accept_cycle > latency_worst) begin
      latency_worst = cycle - record.accept_cycle;
    end
    if (record.uncontended) begin
      latency_count++;
    end
  endtask

  // held responses must stay valid and stable
  task automatic check_held_responses();
    logic [TAG_W+1+NODE_W+ADDR_W+PERM_W-1:0] lookup_payload;
    logic [TAG_W+STATUS_W-1:0] update_payload;
    lookup_payload = {lk_rsp_tag, lk_rsp_fault, lk_rsp_node, lk_rsp_addr, lk_rsp_perm};
    update_payload = {upd_rsp_tag, upd_rsp_status};
    if (lk_rsp_waiting && (lk_rsp_valid !== 1'b1 || lookup_payload !== lk_rsp_waiting_payload)) begin
      fail("lookup response dropped or changed while lk_rsp_ready was low");
    end
    if (upd_rsp_waiting && (upd_rsp_valid !== 1'b1 || update_payload !== upd_rsp_waiting_payload)) begin
      fail("update response dropped or changed while upd_rsp_ready was low");
    end
    lk_rsp_waiting = lk_rsp_valid === 1'b1 && lk_rsp_ready === 1'b0;
    lk_rsp_waiting_payload = lookup_payload;
    upd_rsp_waiting = upd_rsp_valid === 1'b1 && upd_rsp_ready === 1'b0;
    upd_rsp_waiting_payload = update_payload;
  endtask

  // core port driver and monitor
  always @(posedge clk) begin
    if (core_reset_active && core_release_due) begin
      rst_n <= 1'b1;
      core_reset_active <= 1'b0;
      core_release_due = 1'b0;
      core_edges_after_release = scan_mode ? 1 : GATED_EDGES_AFTER_RELEASE;
      lk_rsp_ready <= 1'b1;
      upd_rsp_ready <= 1'b1;
      lk_req_valid <= first_lookup_enable;
      upd_req_valid <= first_update_enable;
      if (first_lookup_enable) begin
        lookup_presented = '0;
        lookup_presented.addr = pick_address();
        lk_req_addr <= lookup_presented.addr;
        lk_req_tag <= next_lookup_tag;
        next_lookup_tag = next_lookup_tag + 1;
      end
      if (first_update_enable) begin
        update_presented = '0;
        update_presented.beat = first_update_beat;
        upd_req_data <= first_update_beat;
      end
    end else if (core_reset_active || shift_active) begin
      lk_req_valid <= random32() % 2;
      lk_req_addr <= {random32(), random32()};
      lk_req_tag <= random32();
      lk_rsp_ready <= random32() % 2;
      upd_req_valid <= random32() % 2;
      upd_req_data <= random128();
      upd_rsp_ready <= random32() % 2;
      scan_in <= random32();
    end else begin
      bit lookup_taken;
      bit update_taken;
      check_held_responses();
      if (expect_lookup_stopped && lk_req_ready) begin
        fail("lk_req_ready high while CONTROL lookup_stop is set");
      end
      if (expect_update_stopped && upd_req_ready) begin
        fail("upd_req_ready high while CONTROL update_stop is set");
      end

      // handshakes in a fixed order
      if (upd_rsp_valid && upd_rsp_ready) begin
        record_update_answer();
      end
      update_taken = upd_req_valid && upd_req_ready;
      if (update_taken) begin
        if (expect_update_stopped) begin
          fail("update accepted while CONTROL update_stop is set");
        end
        record_update_accept();
      end
      lookup_taken = lk_req_valid && lk_req_ready;
      if (lookup_taken) begin
        record_lookup_accept();
      end
      if (lk_rsp_valid && lk_rsp_ready) begin
        record_lookup_answer();
      end

      // next lookup request
      if (!lk_req_valid || lookup_taken) begin
        if (lookup_queue.size() > 0) begin
          lookup_presented = lookup_queue.pop_front();
          lk_req_valid <= 1'b1;
        end else if (random_lookups && chance(lookup_percent)) begin
          lookup_presented = '0;
          lookup_presented.addr = pick_address();
          lk_req_valid <= 1'b1;
        end else begin
          lookup_presented = '0;
          lookup_presented.addr = {random32(), random32()};
          lk_req_valid <= 1'b0;
        end
        lk_req_addr <= lookup_presented.addr;
        lk_req_tag <= next_lookup_tag;
        next_lookup_tag = next_lookup_tag + 1;
      end

      // next update request
      if (!upd_req_valid || update_taken) begin
        if (update_queue.size() > 0) begin
          update_presented = update_queue.pop_front();
          upd_req_valid <= 1'b1;
        end else begin
          update_presented = '0;
          update_presented.beat = random128();
          upd_req_valid <= 1'b0;
        end
        upd_req_data <= update_presented.beat;
      end

      lk_rsp_ready <= !lk_rsp_hold && chance(lk_rsp_ready_percent);
      upd_rsp_ready <= chance(upd_rsp_ready_percent);
    end
  end

  // Edge S, the first to sample the pin low, is counted as 0, and the outputs must be low from S+2 (from S in
  // scan_mode, where the reset follows the pin). An edge in the same time step as the fall is not counted, since
  // the design may sample the pin there either way.
  always @(posedge clk) begin
    bit check;
    string phase;
    check = 1'b0;
    phase = "after the release";
    if (core_reset_active) begin
      phase = "in reset";
    end
    if (core_reset_active) begin
      if ($realtime > core_fall_time) begin
        core_reset_edges <= core_reset_edges + 1;
        check = core_reset_edges >= (scan_mode ? 0 : GATED_EDGE);
      end
    end else begin
      core_reset_edges <= 0;
      check = core_edges_after_release > 0;
      if (check) begin
        core_edges_after_release--;
      end
    end
    if (check && (lk_req_ready !== 1'b0 || upd_req_ready !== 1'b0)) begin
      fail($sformatf("core reset: lk_req_ready %b upd_req_ready %b, expected low (%s)", lk_req_ready,
                     upd_req_ready, phase));
    end
    if (check && (lk_rsp_valid !== 1'b0 || upd_rsp_valid !== 1'b0)) begin
      fail($sformatf("core reset: lk_rsp_valid %b upd_rsp_valid %b, expected low (%s)", lk_rsp_valid,
                     upd_rsp_valid, phase));
    end
  end

  // ring messages
  function automatic logic [RING_W-1:0] ring_message(bit reply, bit write, bit error, logic [RING_HOP_W-1:0] hop,
                                                     logic [RING_ADDR_W-1:0] address, logic [RING_DATA_W-1:0] data);
    return {reply, write, error, hop, address, data};
  endfunction

  function automatic string ring_text(logic [RING_W-1:0] message);
    return $sformatf("[reply %0d write %0d error %0d hop %0d addr %02h data %08h]", message[RING_REPLY_BIT],
                     message[RING_WRITE_BIT], message[RING_ERROR_BIT], message[RING_HOP_LSB +: RING_HOP_W],
                     message[RING_ADDR_LSB +: RING_ADDR_W], message[RING_DATA_W-1:0]);
  endfunction

  // CONTROL values in doubt
  function automatic void control_allow(logic [1:0] value);
    foreach (control_choices[i]) begin
      if (control_choices[i] == value) begin
        return;
      end
    end
    control_choices.push_back(value);
    if (!value[0]) begin
      expect_lookup_stopped = 1'b0;
    end
    if (!value[1]) begin
      expect_update_stopped = 1'b0;
    end
  endfunction

  function automatic void control_known(logic [1:0] value);
    control_choices.delete();
    control_choices.push_back(value);
  endfunction

  function automatic bit control_in_doubt();
    return control_choices.size() != 1 || control_choices[0] != control_intended;
  endfunction

  function automatic bit control_may_stop_lookups();
    foreach (control_choices[i]) begin
      if (control_choices[i][0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string control_text(logic [1:0] values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      if (i > 0) begin
        text = {text, " or "};
      end
      text = {text, $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  // a CONTROL write dropped by a ring reset may still be performed until the core side is idle
  function automatic void note_dropped(logic [RING_W-1:0] message);
    if (!message[RING_REPLY_BIT] && message[RING_WRITE_BIT] && message[RING_HOP_LSB +: RING_HOP_W] == 0 &&
        message[RING_ADDR_LSB +: RING_ADDR_W] == REG_CONTROL) begin
      control_dropped.push_back(message[1:0]);
      control_allow(message[1:0]);
    end
  endfunction

  // A uniform draw almost never addresses this node's core registers, so a quarter of the noise does.
  function automatic logic [RING_W-1:0] random_noise_message();
    logic [RING_W-1:0] message;
    message = {random32(), random32()};
    if (chance(25)) begin
      message[RING_REPLY_BIT] = 1'b0;
      message[RING_HOP_LSB +: RING_HOP_W] = '0;
      message[RING_ADDR_LSB +: RING_ADDR_W] = REG_STATUS + random_below(6);
    end
    return message;
  endfunction

  // A core-register reply may carry the error bit when a core reset overlaps the access, and must when the pin
  // stayed low from the take to the reply.
  task automatic ring_record_receive();
    ring_transfer expected;
    logic [RING_W-1:0] error_reply;
    logic [RING_DATA_W-1:0] data;
    logic [1:0] allowed[$];
    bit straddled;
    bit in_doubt;
    bit must_error;
    bit got_error;
    bit matched;
    string wanted;
    ring_received++;
    ring_last_received_cycle = cycle;
    if (ring_expected.size() == 0) begin
      fail($sformatf("ring message %s came out with nothing outstanding", ring_text(ring_out_data)));
      return;
    end
    expected = ring_expected.pop_front();
    error_reply = ring_message(1'b1, expected.message[RING_WRITE_BIT], 1'b1, '0,
                               expected.message[RING_ADDR_LSB +: RING_ADDR_W], '0);
    got_error = ring_out_data === error_reply;
    straddled = ring_out_core_falls != expected.core_falls_at_take;
    in_doubt = expected.core_access && (straddled || expected.taken_in_core_reset || ring_out_in_core_reset);
    must_error = expected.core_access && expected.taken_in_core_reset && !straddled && ring_out_in_core_reset;
    matched = ((ring_out_data ^ expected.value) & expected.care) == '0;
    if (must_error) begin
      matched = got_error;
    end else if (in_doubt && got_error) begin
      matched = 1'b1;
    end
    if (!matched) begin
      wanted = ring_text(must_error ? error_reply : expected.value);
      if (in_doubt && !must_error) begin
        wanted = {wanted, " or an error reply with data 0"};
      end
      fail($sformatf("ring: for %s expected %s, got %s", ring_text(expected.message), wanted,
                     ring_text(ring_out_data)));
      return;
    end
    if (got_error) begin
      return;
    end

    // CONTROL as seen through the ring
    data = ring_out_data[RING_DATA_W-1:0];
    if (expected.control_read) begin
      allowed = control_choices;
      if (straddled) begin
        allowed = {allowed, control_before_reset, 2'b00};
      end
      matched = 1'b0;
      foreach (allowed[i]) begin
        if (data == {30'b0, allowed[i]}) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("ring: CONTROL read %08h, expected %s", data, control_text(allowed)));
      end else if (!straddled) begin
        control_known(data[1:0]);
      end
    end
    if (expected.control_write && !straddled) begin
      control_known(data[1:0]);
    end
    if (expected.control_write && straddled && !ring_out_in_core_reset) begin
      control_allow(data[1:0]);
    end
  endtask

  // ring port driver and monitor
  always @(posedge ring_clk) begin
    if (ring_reset_active && ring_release_due) begin
      ring_rst_n <= 1'b1;
      ring_reset_active <= 1'b0;
      ring_release_due = 1'b0;
      ring_edges_after_release = scan_mode ? 1 : GATED_EDGES_AFTER_RELEASE;
      control_dropped.delete();
      ring_out_ready <= 1'b1;
      ring_in_valid <= first_ring_enable;
      ring_presented = first_ring_transfer;
      ring_in_data <= first_ring_transfer.message;
    end else if (ring_reset_active || ring_shift_active) begin
      if (ring_in_valid && ring_in_ready) begin
        note_dropped(ring_in_data);
      end
      ring_in_valid <= random32() % 2;
      ring_in_data <= random_noise_message();
      ring_out_ready <= random32() % 2;
    end else begin
      bit ring_taken;
      if (ring_out_waiting && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_waiting_data)) begin
        fail("ring_out message dropped or changed while ring_out_ready was low");
      end
      if (ring_out_valid === 1'b1 && !ring_out_waiting) begin
        ring_out_core_falls = core_falls;
        ring_out_in_core_reset = rst_n === 1'b0;
      end
      ring_out_waiting = ring_out_valid === 1'b1 && ring_out_ready === 1'b0;
      ring_out_waiting_data = ring_out_data;
      if (ring_out_valid && ring_out_ready) begin
        ring_record_receive();
      end
      ring_taken = ring_in_valid && ring_in_ready;
      if (ring_taken) begin
        ring_presented.taken_in_core_reset = rst_n === 1'b0;
        ring_presented.core_falls_at_take = core_falls;
        ring_expected.push_back(ring_presented);
        ring_sent++;
        ring_last_sent_cycle = cycle;
      end
      if (!ring_in_valid || ring_taken) begin
        if (ring_send_queue.size() > 0) begin
          ring_presented = ring_send_queue.pop_front();
          ring_in_valid <= 1'b1;
        end else begin
          ring_presented = '0;
          ring_presented.message = {random32(), random32()};
          ring_in_valid <= 1'b0;
        end
        ring_in_data <= ring_presented.message;
      end
      ring_out_ready <= !ring_out_hold && chance(ring_out_ready_percent);
    end
  end

  // outputs low in ring reset, counted as for the core
  always @(posedge ring_clk) begin
    bit check;
    string phase;
    check = 1'b0;
    phase = "after the release";
    if (ring_reset_active) begin
      phase = "in reset";
    end
    if (ring_reset_active) begin
      if ($realtime > ring_fall_time) begin
        ring_reset_edges <= ring_reset_edges + 1;
        check = ring_reset_edges >= (scan_mode ? 0 : GATED_EDGE);
      end
    end else begin
      ring_reset_edges <= 0;
      check = ring_edges_after_release > 0;
      if (check) begin
        ring_edges_after_release--;
      end
    end
    if (check && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
      fail($sformatf("ring reset: ring_in_ready %b ring_out_valid %b, expected low (%s)", ring_in_ready,
                     ring_out_valid, phase));
    end
  end

  // ring expectations from the register map
  function automatic ring_transfer ring_request(bit write, logic [RING_ADDR_W-1:0] address,
                                                logic [RING_DATA_W-1:0] data);
    ring_transfer transfer;
    bit error;
    logic [RING_DATA_W-1:0] value;
    transfer = '0;
    error = 1'b0;
    value = write ? data : '0;
    case (address)
      REG_ID: begin
        error = write;
        value = RING_ID_VALUE;
      end
      REG_SCRATCH: begin
        if (write) begin
          scratch_value = data;
        end
        value = scratch_value;
      end
      REG_STATUS: begin
        error = write;
        value = {30'b0, 1'b0, committed.size() == 0};
      end
      REG_CONTROL: begin
        value = data & 32'h3;
        if (write) begin
          control_intended = data[1:0];
        end
        if (write && !data[0]) begin
          expect_lookup_stopped = 1'b0;
        end
        if (write && !data[1]) begin
          expect_update_stopped = 1'b0;
        end
      end
      REG_ENTRIES: begin
        error = write;
        value = committed.size();
      end
      REG_LOOKUPS: begin
        error = write;
        value = lookups_accepted[31:0];
      end
      REG_FAULTS: begin
        error = write;
        value = lookups_faulted[31:0];
      end
      REG_UPDATES: begin
        error = write;
        value = updates_answered[31:0];
      end
      default: begin
        error = 1'b1;
      end
    endcase
    if (error) begin
      value = '0;
    end
    transfer.message = ring_message(1'b0, write, 1'b0, '0, address, data);
    transfer.value = ring_message(1'b1, write, error, '0, address, value);
    transfer.care = '1;
    transfer.core_access = address >= REG_STATUS && address <= REG_UPDATES;
    transfer.control_read = !write && address == REG_CONTROL;
    transfer.control_write = write && address == REG_CONTROL;
    if (transfer.control_read) begin
      transfer.care[RING_DATA_W-1:0] = '0;
    end
    return transfer;
  endfunction

  function automatic ring_transfer ring_forward(logic [RING_W-1:0] message);
    ring_transfer transfer;
    transfer = '0;
    transfer.message = message;
    transfer.value = message;
    if (!message[RING_REPLY_BIT]) begin
      transfer.value[RING_HOP_LSB +: RING_HOP_W] = message[RING_HOP_LSB +: RING_HOP_W] - 1;
    end
    transfer.care = '1;
    return transfer;
  endfunction

  function automatic ring_transfer random_ring_passing();
    logic [RING_W-1:0] message;
    message = {random32(), random32()};
    if (!message[RING_REPLY_BIT] && message[RING_HOP_LSB +: RING_HOP_W] == 0) begin
      message[RING_HOP_LSB] = 1'b1;
    end
    return ring_forward(message);
  endfunction

  function automatic ring_transfer random_ring_local();
    int choice;
    choice = random_below(6);
    case (choice)
      0: return ring_request(1'b0, REG_ID, random32());
      1: return ring_request(1'b1, REG_SCRATCH, random32());
      2: return ring_request(1'b0, REG_SCRATCH, random32());
      3: return ring_request(1'b1, REG_ID, random32());
      4: return ring_request(random32() % 2, 8'h02 + random_below(14), random32());
      default: return random_ring_passing();
    endcase
  endfunction

  task automatic ring_push(ring_transfer transfer);
    ring_send_queue.push_back(transfer);
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // each wait gives up when its channel makes no progress for DRAIN_CYCLES
  task automatic wait_lookups_quiet(string what);
    longint progress;
    longint answered;
    progress = cycle;
    answered = total_lookups;
    while (lookup_queue.size() > 0 || lk_req_valid || lookups_in_flight.size() > 0) begin
      @(posedge clk);
      if (total_lookups != answered) begin
        progress = cycle;
        answered = total_lookups;
      end
      if (cycle - progress > DRAIN_CYCLES) begin
        fail($sformatf("%s: no lookup answered for %0d cycles (%0d queued, %0d in flight, lk_req_ready %b)", what,
                       DRAIN_CYCLES, lookup_queue.size(), lookups_in_flight.size(), lk_req_ready));
        return;
      end
    end
  endtask

  task automatic wait_updates_quiet(string what);
    longint progress;
    longint answered;
    progress = cycle;
    answered = total_updates;
    while (update_queue.size() > 0 || upd_req_valid || updates_in_flight.size() > 0) begin
      @(posedge clk);
      if (total_updates != answered) begin
        progress = cycle;
        answered = total_updates;
      end
      if (cycle - progress > DRAIN_CYCLES) begin
        fail($sformatf("%s: no update answered for %0d cycles (%0d queued, %0d in flight, upd_req_ready %b)", what,
                       DRAIN_CYCLES, update_queue.size(), updates_in_flight.size(), upd_req_ready));
        if (updates_in_flight.size() > 0) begin
          $display("oldest update in flight: %032h accepted at cycle %0d, expected status %0d",
                   updates_in_flight[0].beat, updates_in_flight[0].accept_cycle, updates_in_flight[0].status);
        end
        return;
      end
    end
  endtask

  task automatic wait_ring_quiet(string what);
    longint progress;
    longint received;
    progress = cycle;
    received = ring_received;
    while (ring_send_queue.size() > 0 || ring_in_valid || ring_expected.size() > 0) begin
      @(posedge clk);
      if (ring_received != received) begin
        progress = cycle;
        received = ring_received;
      end
      if (cycle - progress > RING_DRAIN_CYCLES) begin
        fail($sformatf("%s: ring not drained (%0d to send, %0d outstanding, ring_in_ready %b ring_out_valid %b)", what,
                       ring_send_queue.size(), ring_expected.size(), ring_in_ready, ring_out_valid));
        ring_send_queue.delete();
        ring_expected.delete();
        return;
      end
    end
  endtask

  // The updates drain while the lookups go on, so that an engine starved of slots fails the wait.
  task automatic wait_quiet(string what);
    wait_updates_quiet(what);
    random_lookups = 1'b0;
    wait_lookups_quiet(what);
    wait_ring_quiet(what);
  endtask

  // core traffic tasks
  task automatic push_update(logic [OPCODE_W-1:0] opcode, range_entry entry);
    update_request request;
    request = '0;
    request.beat = command_beat(next_update_tag, opcode, entry);
    next_update_tag = next_update_tag + 1;
    update_queue.push_back(request);
  endtask

  task automatic push_beat(logic [CMD_W-1:0] beat);
    update_request request;
    request = '0;
    request.beat = beat;
    update_queue.push_back(request);
  endtask

  task automatic push_lookup(logic [ADDR_W-1:0] addr);
    lookup_request request;
    request = '0;
    request.addr = addr;
    lookup_queue.push_back(request);
  endtask

  task automatic push_key(logic [KEY_W-1:0] key);
    push_lookup({key, random_offset()});
  endtask

  function automatic range_entry random_range(logic [KEY_W-1:0] base, logic [KEY_W-1:0] limit);
    return make_range(base, limit, random32(), random32(), random32());
  endfunction

  task automatic insert_range(logic [KEY_W-1:0] base, logic [KEY_W-1:0] limit);
    push_update(OP_INSERT, random_range(base, limit));
  endtask

  task automatic delete_base(logic [KEY_W-1:0] base);
    push_update(OP_DELETE, random_range(base, random32()));
  endtask

  // lookups of every range edge and its neighbours
  task automatic sweep_table();
    foreach (committed.entries[i]) begin
      push_key(committed.entries[i].base - 1);
      push_key(committed.entries[i].base);
      push_key(committed.entries[i].base + (committed.entries[i].limit - committed.entries[i].base) / 2);
      push_key(committed.entries[i].limit);
      push_key(committed.entries[i].limit + 1);
    end
    wait_lookups_quiet("table sweep");
  endtask

  // random command with the table kept small
  task automatic push_random_command(int table_limit, logic [KEY_W-1:0] key_span, bit allow_clear);
    int choice;
    int count;
    logic [KEY_W-1:0] base;
    range_entry entry;
    count = head.size() + update_queue.size();
    choice = random_below(100);
    base = random_below(key_span);
    if (choice < 2 && allow_clear) begin
      push_update(OP_CLEAR, random_range(random32(), random32()));
    end else if (choice < 4) begin
      push_update(4'h5 + random_below(11), random_range(random32(), random32()));
    end else if ((choice < 55 && count < table_limit) || head.size() == 0) begin
      insert_range(base, base + random_below(24));
    end else if (choice < 80) begin
      entry = head.entries[random_below(head.size())];
      delete_base(chance(85) ? entry.base : base);
    end else begin
      entry = head.entries[random_below(head.size())];
      push_update(OP_MODIFY, random_range(chance(85) ? entry.base : base, random32()));
    end
  endtask

  // vector files
  function automatic bit hex_field(string text, int digits, output logic [CMD_W-1:0] value);
    value = '0;
    if (text.len() != digits) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F"))) begin
        return 1'b0;
      end
    end
    return $sscanf(text, "%h", value) == 1;
  endfunction

  task automatic replay_vectors(string name);
    int file;
    int updates;
    int lookups;
    int line_number;
    string line;
    string path;
    logic [CMD_W-1:0] beat;
    logic [STATUS_W-1:0] status;
    logic [ADDR_W-1:0] addr;
    logic [ADDR_W-1:0] remote;
    logic fault;
    logic [NODE_W-1:0] node;
    logic [PERM_W-1:0] perm;
    logic [CMD_W-1:0] field_value[5];
    string kind;
    string fields[5];
    int count;
    bit readable;
    update_request update;
    lookup_request lookup;
    path = {cases_dir, "/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      return;
    end
    updates = 0;
    lookups = 0;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      // $sscanf gives -1 when the line ends before the format, so the fields are counted instead
      kind = "";
      foreach (fields[i]) begin
        fields[i] = "";
      end
      void'($sscanf(line, "%s %s %s %s %s %s", kind, fields[0], fields[1], fields[2], fields[3], fields[4]));
      count = kind.len() > 0;
      foreach (fields[i]) begin
        count += fields[i].len() > 0;
      end
      readable = 1'b0;
      if (kind == "U" && count == 3) begin
        readable = hex_field(fields[0], 32, field_value[0]) && hex_field(fields[1], 1, field_value[1]);
        beat = field_value[0];
        status = field_value[1];
      end
      if (kind == "L" && count == 6) begin
        readable = hex_field(fields[0], 12, field_value[0]) && hex_field(fields[1], 1, field_value[1]) &&
                   hex_field(fields[2], 3, field_value[2]) && hex_field(fields[3], 12, field_value[3]) &&
                   hex_field(fields[4], 1, field_value[4]);
        addr = field_value[0];
        fault = field_value[1];
        node = field_value[2];
        remote = field_value[3];
        perm = field_value[4];
      end
      if (readable && kind == "U") begin
        wait_lookups_quiet(path);
        update = '0;
        update.beat = beat;
        update.from_file = 1'b1;
        update.file_status = status;
        update_queue.push_back(update);
        wait_updates_quiet(path);
        updates++;
      end else if (readable && kind == "L") begin
        lookup = '0;
        lookup.addr = addr;
        lookup.from_file = 1'b1;
        lookup.file_result.fault = fault;
        lookup.file_result.node = node;
        lookup.file_result.addr = remote;
        lookup.file_result.perm = perm;
        lookup_queue.push_back(lookup);
        lookups++;
      end else begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      end
    end
    $fclose(file);
    wait_lookups_quiet(path);
    if (updates == 0) begin
      fail($sformatf("%s holds no update records", path));
    end
    $display("vectors %s: %0d updates, %0d lookups, %0d ranges in the table", name, updates, lookups, committed.size());
  endtask

  // resets
  function automatic void flush_core_state();
    before_reset.copy(committed);
    committed.clear();
    head.clear();
    lookups_in_flight.delete();
    updates_in_flight.delete();
    lookup_queue.delete();
    update_queue.delete();
    lookups_accepted = 0;
    lookups_faulted = 0;
    updates_answered = 0;
    lk_rsp_waiting = 1'b0;
    upd_rsp_waiting = 1'b0;
    expect_lookup_stopped = 1'b0;
    expect_update_stopped = 1'b0;
    control_before_reset = control_choices;
    control_known(2'b00);
    foreach (control_dropped[i]) begin
      control_allow(control_dropped[i]);
    end
    control_intended = '0;
  endfunction

  function automatic void flush_ring_state();
    foreach (ring_expected[i]) begin
      note_dropped(ring_expected[i].message);
    end
    ring_send_queue.delete();
    ring_expected.delete();
    ring_out_waiting = 1'b0;
    scratch_value = '0;
  endfunction

  function automatic void core_pin_fall();
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_fall_time = $realtime;
    core_falls++;
    shift_active = 1'b0;
    flush_core_state();
  endfunction

  function automatic void ring_pin_fall();
    ring_rst_n = 1'b0;
    ring_reset_active = 1'b1;
    ring_fall_time = $realtime;
    ring_shift_active = 1'b0;
    flush_ring_state();
  endfunction

  // software rewrites CONTROL after a ring reset that may have changed it
  task automatic rewrite_control();
    ring_push(ring_request(1'b0, REG_CONTROL, '0));
    ring_push(ring_request(1'b1, REG_CONTROL, {30'b0, control_intended}));
  endtask

  // the assertion is placed so that the release edge falls exactly the minimum length later
  function automatic real release_offset(real period, real minimum);
    real edges;
    real offset;
    edges = $floor(minimum / period) + 1.0;
    offset = edges * period - minimum;
    if (offset > period - 0.002) begin
      offset = period - 0.002;
    end
    return offset;
  endfunction

  task automatic core_reset_pulse(bit aligned, real length = CORE_RESET_MIN_NS);
    if (aligned) begin
      @(posedge clk);
      #(release_offset(clk_period_ns, length));
    end
    core_pin_fall();
    #(length - 0.001);
    core_release_due = 1'b1;
    wait (!core_reset_active);
  endtask

  task automatic ring_reset_pulse(bit aligned);
    if (aligned) begin
      @(posedge ring_clk);
      #(release_offset(RING_PERIOD_NS, RING_RESET_MIN_NS));
    end
    ring_pin_fall();
    #(RING_RESET_MIN_NS - 0.001);
    ring_release_due = 1'b1;
    wait (!ring_reset_active);
    if (control_in_doubt()) begin
      rewrite_control();
    end
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse(1'b1);
      ring_reset_pulse(1'b1);
    join
  endtask

  task automatic arm_first_accesses();
    first_lookup_enable = 1'b1;
    first_update_enable = 1'b1;
    first_update_beat = command_beat(next_update_tag, OP_INSERT, random_range(32'h0000_0400, 32'h0000_0410));
    next_update_tag = next_update_tag + 1;
    first_ring_enable = 1'b1;
    first_ring_transfer = ring_request(1'b0, REG_ID, '0);
  endtask

  // core register checks through the ring, with the core quiet
  task automatic check_core_registers(string what);
    wait_quiet(what);
    ring_push(ring_request(1'b0, REG_STATUS, '0));
    ring_push(ring_request(1'b0, REG_ENTRIES, '0));
    ring_push(ring_request(1'b0, REG_LOOKUPS, '0));
    ring_push(ring_request(1'b0, REG_FAULTS, '0));
    ring_push(ring_request(1'b0, REG_UPDATES, '0));
    ring_push(ring_request(1'b0, REG_CONTROL, '0));
    wait_ring_quiet(what);
  endtask

  task automatic ascending_load(int count, logic [KEY_W-1:0] first, logic [KEY_W-1:0] step,
                                logic [KEY_W-1:0] length);
    for (int i = 0; i < count; i++) begin
      insert_range(first + i * step, first + i * step + length - 1);
    end
  endtask

  task automatic random_load(int count, int slots, logic [KEY_W-1:0] slot_size);
    int order[$];
    for (int i = 0; i < slots; i++) begin
      order.push_back(i);
    end
    for (int i = slots - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < count && i < slots; i++) begin
      logic [KEY_W-1:0] base;
      base = order[i] * slot_size + random_below(slot_size / 2);
      insert_range(base, base + random_below(slot_size / 2));
    end
  endtask

  // sustained workload, throughput, latency and power activity
  task automatic test_workload();
    lookup_percent = 30;
    random_lookups = 1'b1;
    random_load(300, 1024, 32'h100);
    wait_updates_quiet("workload load");
    wait_quiet("workload load");
    if (committed.size() != 300) begin
      fail($sformatf("workload load: %0d ranges in the table, expected 300", committed.size()));
    end

    lookup_percent = 100;
    lk_rsp_ready_percent = 100;
    random_lookups = 1'b1;
    wait_cycles(40);
    latency_window = 1'b1;
    window_accepted = 0;
    wait_cycles(4000);
    latency_window = 1'b0;
    $display("FIGURE lookups_per_kcycle %0d", window_accepted * 1000 / 4000);
    random_lookups = 1'b0;
    wait_lookups_quiet("workload window");
    $display("FIGURE lookup_latency %0d", latency_worst);
    if (latency_count == 0) begin
      fail("workload: no uncontended lookup was measured");
    end

    random_lookups = 1'b1;
    $display("FIGURE mixed_start_ns %0d", longint'($realtime));
    for (int step = 0; step < 4000; step += 4) begin
      if (update_queue.size() < 2) begin
        push_random_command(330, 32'h0004_0000, 1'b0);
      end
      wait_cycles(4);
    end
    $display("FIGURE mixed_end_ns %0d", longint'($realtime));
    wait_updates_quiet("workload mixed, a lookup offered in every cycle");
    wait_quiet("workload mixed");
    sweep_table();
    check_core_registers("workload counters");
  endtask

  // splits, merges and raises under full-rate lookups
  task automatic test_fence();
    random_lookups = 1'b1;
    lookup_percent = 100;
    focus_enable = 1'b1;

    ascending_load(240, 32'h0000_1000, 32'h20, 32'h10);
    wait_updates_quiet("fence ascending");

    for (int i = 0; i < 60; i++) begin
      int k;
      k = (i * 37) % 240;
      insert_range(32'h0000_1010 + k * 32'h20, 32'h0000_1010 + k * 32'h20 + 32'h8);
    end
    wait_updates_quiet("fence middle inserts");

    for (int i = 0; i < 240; i += 2) begin
      delete_base(32'h0000_1000 + i * 32'h20);
    end
    wait_updates_quiet("fence deletes");
    for (int i = 0; i < 40; i++) begin
      insert_range(32'h0000_1018 + ((i * 53) % 240) * 32'h20, 32'h0000_1018 + ((i * 53) % 240) * 32'h20 + 32'h4);
    end
    for (int i = 0; i < 60; i++) begin
      int k;
      k = (i * 37) % 240;
      delete_base(32'h0000_1010 + k * 32'h20);
    end
    wait_updates_quiet("fence merges");
    while (head.size() > 0) begin
      delete_base(head.entries[random_below(head.size())].base);
      wait_updates_quiet("fence drain");
    end
    ascending_load(60, 32'h0010_0000, 32'h40, 32'h20);
    wait_quiet("fence reuse");
    sweep_table();
    focus_enable = 1'b0;
  endtask

  // both response channels back-pressured
  task automatic test_backpressure();
    int percents[5] = '{50, 10, 90, 30, 70};
    random_load(80, 256, 32'h100);
    wait_updates_quiet("backpressure load");
    random_lookups = 1'b1;
    lookup_percent = 90;
    for (int phase = 0; phase < 5; phase++) begin
      lk_rsp_ready_percent = percents[phase];
      upd_rsp_ready_percent = percents[4 - phase];
      for (int step = 0; step < 600; step += 3) begin
        if (update_queue.size() < 2) begin
          push_random_command(110, 32'h0001_0000, 1'b0);
        end
        wait_cycles(3);
      end
    end

    // a long stall must fill exactly the response queue
    lookup_percent = 100;
    upd_rsp_ready_percent = 100;
    wait_updates_quiet("backpressure stall");
    lk_rsp_hold = 1'b1;
    wait_cycles(60);
    if (lookups_in_flight.size() != RSP_QUEUE_DEPTH || lk_req_ready !== 1'b0) begin
      fail($sformatf("lk_rsp_ready low for 60 cycles: %0d lookups in flight and lk_req_ready %b, expected %0d and 0",
                     lookups_in_flight.size(), lk_req_ready, RSP_QUEUE_DEPTH));
    end
    lk_rsp_hold = 1'b0;
    lk_rsp_ready_percent = 100;
    wait_cycles(200);
    for (int burst = 0; burst < 20; burst++) begin
      lk_rsp_hold = 1'b1;
      wait_cycles(1 + random_below(30));
      lk_rsp_hold = 1'b0;
      wait_cycles(1 + random_below(30));
    end
    wait_quiet("backpressure end");
    sweep_table();
  endtask

  // capacity vectors
  task automatic test_capacity(string name);
    replay_vectors(name);
    sweep_table();
    check_core_registers(name);
  endtask

  // An ascending load puts 216 ranges under each root child. Children 2, 7 and 8 are cut down to their first
  // level-2 node, so that merge partners far from the left end of the root differ in size.
  task automatic empty_root_children();
    int children[3] = '{2, 7, 8};
    range_entry doomed[$];
    foreach (children[c]) begin
      for (int i = 216 * children[c] + 36; i < 216 * (children[c] + 1) && i < committed.size(); i++) begin
        doomed.push_back(committed.entries[i]);
      end
    end
    foreach (doomed[i]) begin
      delete_base(doomed[i].base);
    end
    random_lookups = 1'b1;
    lookup_percent = 50;
    wait_updates_quiet("emptying root children");
    random_lookups = 1'b0;
    wait_lookups_quiet("emptying root children");
    sweep_table();
  endtask

  // command statuses
  task automatic test_commands();
    range_entry entry;
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode < 1 || opcode > 4) begin
        push_update(opcode, random_range(random32(), random32()));
      end
    end
    insert_range(32'h0000_2000, 32'h0000_1FFF);
    insert_range(32'hFFFF_FFFF, 32'h0000_0000);
    delete_base(32'h0000_2000);
    push_update(OP_MODIFY, random_range(32'h0000_2000, 32'h0000_2000));
    push_update(OP_CLEAR, random_range(random32(), random32()));
    wait_updates_quiet("commands on an empty table");

    insert_range(32'h0000_1000, 32'h0000_1FFF);
    insert_range(32'h0000_3000, 32'h0000_3000);
    insert_range(32'h0000_5000, 32'h0000_50FF);
    insert_range(32'hFFFF_FF00, 32'hFFFF_FFFF);
    insert_range(32'h0000_0000, 32'h0000_0000);
    wait_updates_quiet("commands load");
    for (int key = 0; key < 8; key++) begin
      push_key(32'h0000_0800 + key);
      push_key(32'h0000_0FFC + key);
      push_key(32'h0000_2FFC + key);
    end
    wait_lookups_quiet("below every base");

    // duplicate base, in range and reversed
    insert_range(32'h0000_1000, 32'h0000_1000);
    insert_range(32'h0000_1000, 32'h0000_0FFF);
    insert_range(32'h0000_3000, 32'h0000_3400);
    // overlaps on each side, inside and across
    insert_range(32'h0000_0F00, 32'h0000_1000);
    insert_range(32'h0000_1FFF, 32'h0000_2100);
    insert_range(32'h0000_1100, 32'h0000_1200);
    insert_range(32'h0000_0800, 32'h0000_6000);
    insert_range(32'h0000_2000, 32'h0000_3000);
    insert_range(32'h0000_4000, 32'h0000_5000);
    insert_range(32'hFFFF_0000, 32'hFFFF_FF00);
    // below the lowest base, overlapping and not
    insert_range(32'h0000_0000, 32'h0000_0010);
    delete_base(32'h0000_0000);
    insert_range(32'h0000_0100, 32'h0000_1000);
    insert_range(32'h0000_0100, 32'h0000_0FFF);
    insert_range(32'h0000_0010, 32'h0000_0020);
    insert_range(32'h0000_2000, 32'h0000_2FFF);
    // not found
    delete_base(32'h0000_1001);
    delete_base(32'h0000_4000);
    push_update(OP_MODIFY, random_range(32'h0000_1FFF, 32'h0));
    push_update(OP_MODIFY, random_range(32'h0000_0FFF, 32'h0));
    wait_updates_quiet("statuses");
    sweep_table();

    // modify each field, then all, with a limit that must be ignored
    entry = committed.entries[committed.base_index(32'h0000_1000)];
    entry.node = entry.node ^ 12'h001;
    push_update(OP_MODIFY, entry);
    wait_updates_quiet("modify node");
    push_key(32'h0000_1000);
    push_key(32'h0000_1FFF);
    entry.remote_base = entry.remote_base ^ 32'h8000_0001;
    push_update(OP_MODIFY, entry);
    wait_updates_quiet("modify remote base");
    push_key(32'h0000_1800);
    entry.perm = ~entry.perm;
    push_update(OP_MODIFY, entry);
    wait_updates_quiet("modify perm");
    push_key(32'h0000_1001);
    push_update(OP_MODIFY, make_range(32'h0000_5000, 32'h0000_5000, 32'hFFFF_FFF0, 12'hFFF, 4'hF));
    push_update(OP_MODIFY, make_range(32'hFFFF_FF00, 32'h0000_0000, 32'h0000_0000, 12'h000, 4'h0));
    wait_updates_quiet("modify all");
    sweep_table();
    for (int key = 0; key < 4; key++) begin
      push_lookup({32'h0000_50FC + key, 16'hFFFF});
      push_lookup({32'hFFFF_FFFC + key, 16'h0000});
    end
    wait_lookups_quiet("translation wrap");

    // clear, then reuse
    push_update(OP_CLEAR, random_range(random32(), random32()));
    wait_updates_quiet("clear");
    check_core_registers("after clear");
    for (int key = 0; key < 16; key++) begin
      push_key(32'h0000_1000 + key * 32'h400);
    end
    wait_lookups_quiet("after clear");
    insert_range(32'h0000_1000, 32'h0000_1FFF);
    insert_range(32'h0000_0010, 32'h0000_0020);
    ascending_load(20, 32'h0001_0000, 32'h10, 32'h8);
    wait_updates_quiet("after clear reuse");
    sweep_table();
    check_core_registers("commands end");
  endtask

  // review vectors, each from an empty table
  task automatic test_review_vectors();
    string names[4] = '{"split_rewrite.vec", "below_base.vec", "separator_raise.vec", "merge_choice.vec"};
    foreach (names[i]) begin
      push_update(OP_CLEAR, random_range(random32(), random32()));
      wait_updates_quiet("clear before vectors");
      replay_vectors(names[i]);
      sweep_table();
    end
  endtask

  // background traffic for the reset runs
  task automatic core_traffic(int cycles, int table_limit);
    random_lookups = 1'b1;
    lookup_percent = 100;
    for (int step = 0; step < cycles; step += 4) begin
      if (update_queue.size() < 2) begin
        push_random_command(table_limit, 32'h0000_4000, 1'b0);
      end
      wait_cycles(4);
    end
  endtask

  task automatic ring_traffic(int count, bit core_registers);
    for (int i = 0; i < count; i++) begin
      ring_transfer transfer;
      if (core_registers && chance(25)) begin
        transfer = ring_request(1'b0, REG_STATUS + random_below(6), '0);
        transfer.care[RING_DATA_W-1:0] = '0;
      end else begin
        transfer = random_ring_local();
      end
      ring_push(transfer);
    end
  endtask

  // lookups of the ranges held before a core reset, which must all be gone
  task automatic check_after_core_reset(string what);
    random_lookups = 1'b0;
    foreach (before_reset.entries[i]) begin
      push_key(before_reset.entries[i].base);
      push_key(before_reset.entries[i].limit);
    end
    wait_lookups_quiet(what);
    check_core_registers(what);
  endtask

  // the insert that splits a full L3 node, 3 and 4
  task automatic build_full_leaf_node();
    for (int i = 1; i <= 6; i++) begin
      insert_range(i * 32'h10, i * 32'h10 + 4);
    end
    wait_updates_quiet("full L3 node");
  endtask

  // core reset alone
  task automatic test_core_reset();
    longint window;
    longint accepted_at;
    for (int round = 0; round < 3; round++) begin
      random_load(40, 128, 32'h80);
      ring_traffic(30, 1'b0);
      core_traffic(600 + 300 * round, 60);
      arm_first_accesses();
      first_ring_enable = 1'b0;
      core_reset_pulse(1'b1);
      first_lookup_enable = 1'b0;
      first_update_enable = 1'b0;
      check_after_core_reset("mid-traffic core reset");
      core_traffic(300, 60);
      wait_quiet("after mid-traffic core reset");
      push_update(OP_CLEAR, random_range(random32(), random32()));
      wait_updates_quiet("clear");
    end
    core_reset_pulse(1'b1);
    check_after_core_reset("core reset");

    // a reset in every cycle of a split
    random_lookups = 1'b1;
    lookup_percent = 100;
    build_full_leaf_node();
    insert_range(32'h28, 32'h2C);
    wait_updates_quiet("split timing");
    window = last_update_answer_cycle - last_update_accept_cycle;
    $display("split insert: accepted to answered in %0d cycles", window);
    core_reset_pulse(1'b1);
    for (longint offset = 0; offset <= window + 1; offset++) begin
      random_lookups = 1'b1;
      build_full_leaf_node();
      focus_key = 32'h28;
      focus_enable = 1'b1;
      insert_range(32'h28, 32'h2C);
      accepted_at = last_update_accept_cycle;
      while (last_update_accept_cycle == accepted_at) begin
        @(posedge clk);
      end
      wait_cycles(int'(offset));
      first_lookup_enable = 1'b1;
      core_reset_pulse(1'b1);
      first_lookup_enable = 1'b0;
      wait_cycles(20);
      random_lookups = 1'b0;
      wait_lookups_quiet("after reset in split");
      for (int i = 0; i < 8; i++) begin
        push_key(i * 32'h10 + 2);
      end
      push_key(32'h2A);
      wait_lookups_quiet("table empty after reset in split");
    end
    focus_enable = 1'b0;
    build_full_leaf_node();
    insert_range(32'h28, 32'h2C);
    wait_quiet("split after resets");
    sweep_table();
    check_core_registers("core reset end");
  endtask

  // Kind 0 reads ENTRIES, kind 1 reads LOOKUPS and kind 2 writes CONTROL with a value other than the one it holds.
  // The first access after the reset reads another register, and CONTROL is then read, written and read back.
  task automatic reset_in_core_access(int kind, longint offset, bit with_core_reset);
    longint sent;
    logic [1:0] written;
    logic [1:0] rewritten;
    logic [RING_ADDR_W-1:0] follower;
    written = control_choices[0] ^ (2'd1 + 2'(offset % 3));
    rewritten = 2'd1 + 2'((offset + kind) % 3);
    follower = kind == 0 ? REG_LOOKUPS : REG_ENTRIES;
    sent = ring_sent;
    case (kind)
      0: ring_push(ring_request(1'b0, REG_ENTRIES, '0));
      1: ring_push(ring_request(1'b0, REG_LOOKUPS, '0));
      default: ring_push(ring_request(1'b1, REG_CONTROL, {30'b0, written}));
    endcase
    while (ring_sent == sent) begin
      @(posedge clk);
    end
    wait_cycles(int'(offset));
    #(0.2);

    // with_core_reset drops both pins in the same step, and the first transfer is set again once the core is clear
    first_ring_enable = 1'b1;
    first_ring_transfer = ring_request(1'b0, follower, '0);
    if (with_core_reset) begin
      fork
        begin
          core_reset_pulse(1'b0);
          first_ring_transfer = ring_request(1'b0, follower, '0);
        end
        ring_reset_pulse(1'b0);
      join
    end else begin
      ring_reset_pulse(1'b0);
    end
    first_ring_enable = 1'b0;

    ring_push(ring_request(1'b0, REG_STATUS, '0));
    ring_push(ring_request(1'b0, REG_SCRATCH, '0));
    ring_push(ring_request(1'b0, REG_CONTROL, '0));
    ring_push(ring_request(1'b1, REG_CONTROL, {30'b0, rewritten}));
    ring_push(ring_request(1'b0, REG_CONTROL, '0));
    wait_ring_quiet("core access after a reset");
    expect_lookup_stopped = rewritten[0];
    expect_update_stopped = rewritten[1];
  endtask

  // ring reset alone
  task automatic test_ring_reset();
    longint span;
    random_load(40, 128, 32'h80);
    wait_updates_quiet("ring reset load");
    for (int round = 0; round < 3; round++) begin
      ring_traffic(60, 1'b1);
      fork
        core_traffic(800, 60);
        begin
          wait_cycles(150 + 100 * round);
          lookups_during_ring_reset = 0;
          first_ring_enable = 1'b1;
          first_ring_transfer = ring_request(1'b0, REG_ID, '0);
          ring_reset_pulse(1'b1);
          first_ring_enable = 1'b0;
          if (lookups_during_ring_reset < 20 && !control_may_stop_lookups()) begin
            fail($sformatf("ring reset: only %0d lookups accepted during the reset", lookups_during_ring_reset));
          end
        end
      join
      wait_quiet("after ring reset");
      ring_push(ring_request(1'b0, REG_SCRATCH, '0));
      ring_push(ring_request(1'b1, REG_SCRATCH, random32()));
      ring_push(ring_request(1'b0, REG_SCRATCH, '0));
      wait_ring_quiet("scratch after ring reset");
    end

    // core registers survive a ring reset
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h2));
    wait_ring_quiet("control before ring reset");
    expect_update_stopped = 1'b1;
    ring_reset_pulse(1'b1);
    ring_push(ring_request(1'b0, REG_CONTROL, '0));
    wait_ring_quiet("control after ring reset");
    expect_update_stopped = 1'b0;
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h0));
    wait_ring_quiet("control cleared");

    // a ring reset at every clock of a core register read and of a CONTROL write
    ring_push(ring_request(1'b0, REG_ENTRIES, '0));
    wait_ring_quiet("core access timing");
    span = ring_last_received_cycle - ring_last_sent_cycle;
    $display("core register access: %0d clk cycles from ring_in to ring_out", span);
    for (int kind = 0; kind < 3; kind++) begin
      for (longint offset = 0; offset <= span + 6; offset++) begin
        reset_in_core_access(kind, offset, 1'b0);
      end
    end
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h0));
    check_core_registers("ring reset end");
    sweep_table();
  endtask

  // both resets
  task automatic test_both_resets();
    longint span;
    for (int round = 0; round < 2; round++) begin
      random_load(40, 128, 32'h80);
      ring_traffic(40, 1'b0);
      core_traffic(500, 60);
      arm_first_accesses();
      both_reset_pulse();
      first_lookup_enable = 1'b0;
      first_update_enable = 1'b0;
      first_ring_enable = 1'b0;
      check_after_core_reset("after both resets");
      core_traffic(300, 60);
      wait_quiet("traffic after both resets");
      ring_push(ring_request(1'b0, REG_SCRATCH, '0));
      wait_ring_quiet("scratch after both resets");
    end

    // both resets started in each clk cycle of a core register access
    ring_push(ring_request(1'b0, REG_ENTRIES, '0));
    wait_ring_quiet("core access timing");
    span = ring_last_received_cycle - ring_last_sent_cycle;
    for (int kind = 0; kind < 3; kind++) begin
      for (longint offset = 0; offset <= span + 6; offset++) begin
        insert_range(32'h100 + 32'(offset) * 32'h10, 32'h108 + 32'(offset) * 32'h10);
        wait_updates_quiet("range before both resets");
        reset_in_core_access(kind, offset, 1'b1);
        ring_push(ring_request(1'b1, REG_CONTROL, 32'h0));
        check_after_core_reset("both resets in a core access");
      end
    end

    // overlapping, each starting inside the other
    random_load(20, 64, 32'h80);
    ring_traffic(20, 1'b0);
    fork
      core_reset_pulse(1'b0);
      begin
        #(1.5);
        ring_reset_pulse(1'b0);
      end
    join
    check_after_core_reset("ring reset inside core reset");
    random_load(20, 64, 32'h80);
    ring_traffic(20, 1'b0);
    fork
      ring_reset_pulse(1'b1);
      begin
        #(31.0);
        core_reset_pulse(1'b1);
      end
    join
    check_after_core_reset("core reset inside ring reset");
    ring_push(ring_request(1'b0, REG_SCRATCH, '0));
    wait_ring_quiet("scratch after overlapping resets");
    scan_mode_resets();
    scan_shift_reset();
  endtask

  // With scan_mode high each reset follows its port without the synchronizer, so the ready outputs fall one
  // clock after the port.
  task automatic scan_mode_resets();
    wait_quiet("before scan_mode resets");
    scan_mode = 1'b1;
    wait_cycles(4);
    if (lk_req_ready !== 1'b1 || upd_req_ready !== 1'b1 || ring_in_ready !== 1'b1) begin
      fail($sformatf("scan_mode: ready outputs %b %b %b before the resets, expected all high", lk_req_ready,
                     upd_req_ready, ring_in_ready));
    end
    fork
      begin
        @(posedge clk);
        #(0.2);
        core_pin_fall();
        repeat (2) @(posedge clk);
        if (lk_req_ready !== 1'b0 || upd_req_ready !== 1'b0) begin
          fail("scan_mode: lk_req_ready or upd_req_ready still high one clock after rst_n fell");
        end
        #(CORE_RESET_MIN_NS);
        core_release_due = 1'b1;
        wait (!core_reset_active);
      end
      begin
        @(posedge ring_clk);
        #(0.7);
        ring_pin_fall();
        repeat (2) @(posedge ring_clk);
        if (ring_in_ready !== 1'b0) begin
          fail("scan_mode: ring_in_ready still high one ring clock after ring_rst_n fell");
        end
        #(RING_RESET_MIN_NS);
        ring_release_due = 1'b1;
        wait (!ring_reset_active);
      end
    join
    if (control_in_doubt()) begin
      rewrite_control();
    end
    wait_cycles(20);
    scan_mode = 1'b0;
    wait_cycles(20);
    insert_range(32'h40, 32'h4F);
    push_key(32'h44);
    ring_push(ring_request(1'b0, REG_ID, '0));
    wait_quiet("after scan_mode resets");
    check_core_registers("after scan_mode resets");
  endtask

  // A shift with random data on every input leaves both domains in any state, and both resets at their minimum
  // length must bring back an empty table and an idle ring node. The ring port carries chain data during the
  // shift, so it is driven at random and not judged until ring_rst_n falls.
  task automatic scan_shift_reset();
    int commands;
    int lookups;
    random_load(20, 64, 32'h80);
    wait_quiet("before scan shift");
    shift_active = 1'b1;
    ring_shift_active = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    shift_clocks = 1'b1;
    commands = 0;
    lookups = 0;
    repeat (SHIFT_CYCLES) begin
      @(posedge clk);
      commands += upd_req_valid && upd_req_ready;
      lookups += lk_req_valid && lk_req_ready;
    end
    $display("scan shift: %0d commands and %0d lookups taken in %0d cycles", commands, lookups, SHIFT_CYCLES);

    scan_en = 1'b0;
    scan_mode = 1'b0;
    shift_clocks = 1'b0;
    wait_cycles(4);
    both_reset_pulse();
    check_after_core_reset("after scan shift");

    core_traffic(300, 60);
    wait_quiet("traffic after scan shift");
    sweep_table();
    check_core_registers("after scan shift");
  endtask

  // a CONTROL write, then every core register once in shuffled order
  task automatic shuffled_core_reads(int rounds);
    for (int round = 0; round < rounds; round++) begin
      int order[6] = '{0, 1, 2, 3, 4, 5};
      for (int i = 5; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      ring_push(ring_request(1'b1, REG_CONTROL, random32()));
      foreach (order[i]) begin
        ring_push(ring_request(1'b0, REG_STATUS + order[i], '0));
      end
    end
  endtask

  // ring registers, errors, core reset during access, collisions
  task automatic test_ring();
    longint span;
    logic [RING_ADDR_W-1:0] unknown[8] = '{8'h02, 8'h0F, 8'h16, 8'h17, 8'h20, 8'h7F, 8'h80, 8'hFF};
    logic [RING_ADDR_W-1:0] read_only[6] = '{REG_ID, REG_STATUS, REG_ENTRIES, REG_LOOKUPS, REG_FAULTS, REG_UPDATES};
    real lengths[2] = '{CORE_RESET_MIN_NS, LONG_RESET_NS};

    // ring-domain registers
    ring_push(ring_request(1'b0, REG_ID, '0));
    ring_push(ring_request(1'b0, REG_SCRATCH, '0));
    ring_push(ring_request(1'b1, REG_SCRATCH, 32'hA5A5_5A5A));
    ring_push(ring_request(1'b0, REG_SCRATCH, '0));
    ring_push(ring_request(1'b1, REG_SCRATCH, 32'hFFFF_FFFF));
    ring_push(ring_request(1'b0, REG_SCRATCH, '0));
    ring_push(ring_request(1'b1, REG_SCRATCH, 32'h0000_0001));
    ring_push(ring_request(1'b0, REG_SCRATCH, '0));
    wait_ring_quiet("ring registers");

    // core registers with known counts
    check_core_registers("empty core");
    insert_range(32'h100, 32'h1FF);
    insert_range(32'h300, 32'h3FF);
    insert_range(32'h200, 32'h180);
    delete_base(32'h500);
    for (int key = 0; key < 12; key++) begin
      push_key(32'h80 * key);
    end
    check_core_registers("core counters");

    // errors change nothing
    foreach (unknown[i]) begin
      ring_push(ring_request(1'b0, unknown[i], '0));
      ring_push(ring_request(1'b1, unknown[i], random32()));
    end
    foreach (read_only[i]) begin
      ring_push(ring_request(1'b1, read_only[i], random32()));
    end
    wait_ring_quiet("ring errors");
    check_core_registers("after errors");
    ring_push(ring_request(1'b0, REG_ID, '0));
    ring_push(ring_request(1'b0, REG_SCRATCH, '0));
    wait_ring_quiet("ring registers after errors");

    // lookup_stop and update_stop
    ring_push(ring_request(1'b1, REG_CONTROL, 32'hFFFF_FFFC));
    ring_push(ring_request(1'b0, REG_CONTROL, '0));
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h1));
    wait_ring_quiet("lookup_stop");
    expect_lookup_stopped = 1'b1;
    for (int key = 0; key < 8; key++) begin
      push_key(32'h100 + key);
    end
    wait_cycles(80);
    ring_push(ring_request(1'b0, REG_CONTROL, '0));
    wait_ring_quiet("control read");
    expect_lookup_stopped = 1'b0;
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h2));
    wait_ring_quiet("update_stop");
    expect_update_stopped = 1'b1;
    insert_range(32'h800, 32'h8FF);
    wait_cycles(80);
    wait_lookups_quiet("lookups with update_stop");
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h3));
    wait_ring_quiet("both stops");
    expect_lookup_stopped = 1'b1;
    push_key(32'h810);
    wait_cycles(80);
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h0));
    expect_lookup_stopped = 1'b0;
    expect_update_stopped = 1'b0;
    wait_quiet("stops released");
    check_core_registers("after stops");

    // passing messages
    for (int hop = 1; hop < 32; hop++) begin
      ring_push(ring_forward(ring_message(1'b0, hop % 2, 1'b0, hop, random32(), random32())));
    end
    for (int i = 0; i < 8; i++) begin
      ring_push(ring_forward(ring_message(1'b1, i % 2, i / 4, random32(), random32(), random32())));
    end
    wait_ring_quiet("passing messages");

    // core register accesses held in a long core reset
    fork
      core_reset_pulse(1'b1, LONG_RESET_NS);
      begin
        #(10.0);
        ring_push(ring_request(1'b0, REG_STATUS, '0));
        ring_push(ring_request(1'b0, REG_ID, '0));
        ring_push(ring_request(1'b1, REG_CONTROL, 32'h1));
        ring_push(ring_request(1'b0, REG_ENTRIES, '0));
        ring_push(ring_request(1'b0, REG_SCRATCH, '0));
        ring_push(ring_request(1'b0, REG_CONTROL, '0));
        wait_ring_quiet("access in core reset");
        if (!core_reset_active) begin
          fail("core register accesses in a 400 ns core reset outlasted it");
        end
      end
    join
    wait_ring_quiet("access in core reset");
    check_core_registers("after core reset");

    // a core reset at every clock of a core register access, short and long, with CONTROL read after each
    ring_push(ring_request(1'b0, REG_STATUS, '0));
    wait_ring_quiet("core access timing");
    span = ring_last_received_cycle - ring_last_sent_cycle;
    $display("core register access: %0d clk cycles from ring_in to ring_out", span);
    foreach (lengths[l]) begin
      for (longint offset = 0; offset <= span + 4; offset++) begin
        longint sent;
        sent = ring_sent;
        if (offset % 2) begin
          ring_push(ring_request(1'b1, REG_CONTROL, {30'b0, 2'd1 + 2'(offset / 2 % 3)}));
        end else begin
          ring_push(ring_request(1'b0, REG_STATUS, '0));
        end
        while (ring_sent == sent) begin
          @(posedge clk);
        end
        wait_cycles(int'(offset));
        #(0.2);
        core_reset_pulse(1'b0, lengths[l]);
        ring_push(ring_request(1'b0, REG_ENTRIES, '0));
        wait_ring_quiet("access across core reset");
        ring_push(ring_request(1'b0, REG_CONTROL, '0));
        ring_push(ring_request(1'b0, REG_STATUS, '0));
        ring_push(ring_request(1'b0, REG_LOOKUPS, '0));
        wait_ring_quiet("access after core reset");
      end
    end
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h0));
    wait_ring_quiet("control cleared after the sweep");

    // a passing message meets this node's reply with ring_out_ready low
    for (int round = 0; round < 6; round++) begin
      ring_out_hold = 1'b1;
      ring_push(round < 3 ? ring_request(1'b0, REG_ID, '0) : ring_request(1'b0, REG_ENTRIES, '0));
      repeat (round % 3 + 1) @(posedge ring_clk);
      ring_push(ring_forward(ring_message(1'b0, 1'b0, 1'b0, 5'd2, 8'h10, random32())));
      ring_push(ring_forward(ring_message(1'b1, 1'b0, 1'b0, 5'd0, 8'h01, random32())));
      ring_push(ring_request(1'b0, REG_SCRATCH, '0));
      ring_push(ring_request(1'b0, REG_STATUS, '0));
      repeat (20) @(posedge ring_clk);
      if (round == 0) begin
        $display("ring collision: %0d of 5 messages taken while ring_out_ready was low", ring_expected.size());
      end
      if (ring_out_valid !== 1'b1) begin
        fail("ring collision: no message held at ring_out while ring_out_ready was low");
      end
      ring_out_hold = 1'b0;
      wait_ring_quiet("ring collision");
    end

    // random ring traffic with a busy downstream
    ring_out_ready_percent = 40;
    for (int i = 0; i < 300; i++) begin
      ring_push(random_ring_local());
    end
    wait_ring_quiet("random ring traffic");

    // back-to-back core register reads in shuffled order, with distinct values and a busy downstream
    insert_range(32'h100, 32'h1FF);
    insert_range(32'h300, 32'h3FF);
    insert_range(32'h500, 32'h5FF);
    for (int i = 0; i < 4; i++) begin
      push_update(4'h7, random_range(random32(), random32()));
    end
    for (int key = 0; key < 20; key++) begin
      push_key(32'h80 * key);
    end
    wait_quiet("register values for back-to-back reads");
    shuffled_core_reads(12);
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h0));
    wait_ring_quiet("core registers with a busy downstream");
    ring_out_ready_percent = 100;

    // core register handshake with ring_clk faster than clk
    // At 5 ns the ring samples core_ack long after the reply is written. At 0.5 ns it loads the reply within three
    // clk edges of the acknowledge, so a reply that is not yet held, or request fields that move under core_request,
    // come out as a wrong reply.
    ring_period_ns = FAST_RING_PERIOD_NS;
    shuffled_core_reads(12);
    ring_push(ring_request(1'b1, REG_CONTROL, 32'h0));
    wait_ring_quiet("core registers with a fast ring clock");
    ring_period_ns = RING_PERIOD_NS;
    check_core_registers("ring end");
  endtask

  // random mixed traffic
  task automatic test_random();
    int percents[4] = '{100, 60, 30, 85};
    random_lookups = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      lookup_percent = 40 + random_below(61);
      lk_rsp_ready_percent = percents[phase % 4];
      upd_rsp_ready_percent = percents[(phase + 1) % 4];
      ring_out_ready_percent = 50 + random_below(51);
      focus_enable = phase % 2;
      ring_traffic(40, 1'b1);
      for (int step = 0; step < 2500; step += 3) begin
        if (update_queue.size() < 2) begin
          push_random_command(RANDOM_TABLE_LIMIT, phase < 4 ? 32'h0000_0800 : 32'h0008_0000, 1'b1);
        end
        wait_cycles(3);
      end
    end
    lk_rsp_ready_percent = 100;
    upd_rsp_ready_percent = 100;
    ring_out_ready_percent = 100;
    wait_quiet("random end");
    sweep_table();
    check_core_registers("random end");
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("ERROR watchdog: %s still running at %0.1f ns, cycle %0d", test_name, $realtime, cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    committed = new;
    head = new;
    before_reset = new;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    // The design's assertions judge flops that hold random values until the first reset has cleared them.
    $assertoff;

    // random start: both resets held, every input random, and CONTROL unknown until rewritten
    lk_req_valid = random32() % 2;
    lk_req_addr = {random32(), random32()};
    lk_req_tag = random32();
    lk_rsp_ready = random32() % 2;
    upd_req_valid = random32() % 2;
    upd_req_data = random128();
    upd_rsp_ready = random32() % 2;
    ring_in_valid = random32() % 2;
    ring_in_data = random_noise_message();
    ring_out_ready = random32() % 2;
    scan_in = random32();
    control_choices = '{2'd0, 2'd1, 2'd2, 2'd3};
    fork
      begin
        #(CORE_RESET_MIN_NS - 0.001);
        core_release_due = 1'b1;
      end
      begin
        #(RING_RESET_MIN_NS - 0.001);
        ring_release_due = 1'b1;
      end
    join
    wait (!core_reset_active && !ring_reset_active);
    rewrite_control();
    wait_cycles(4);
    $asserton;

    case (test_name)
      "workload": test_workload();
      "fence_split_merge": test_fence();
      "backpressure": test_backpressure();
      "r4_full_ascending": begin
        test_capacity("full_ascending.vec");
        empty_root_children();
      end
      "commands_r2": test_commands();
      "r1_r2_r3_merge_vectors": test_review_vectors();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "ring_collisions": test_ring();
      "descending": test_capacity("descending.vec");
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet("end of run");
    $display("%0d lookups answered, %0d of them faults, %0d updates answered, %0d ring messages", total_lookups,
             total_faults, total_updates, ring_received);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
