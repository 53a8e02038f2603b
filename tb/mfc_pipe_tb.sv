// Self-checking testbench of one pipe against the reference model

import mfc_bench_pkg::*;

// the pipe's outputs as the bench samples them
interface mfc_pipe_bench_bus (input logic clk);
  logic [7:0] scan_out;
  logic hdr_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic evt_valid;
  logic [127:0] evt_data;
  logic res_valid;
  logic [95:0] res_data;
  longint edge_count = 0;
  bit running = 1'b1;
endinterface

// The bench works at the falling edge before each rising edge: it retires
// the beat taken at the last edge, drives the next one, and predicts from
// the stable valid and ready values which transfers the coming edge makes.
class mfc_pipe_bench;

  localparam longint WATCHDOG_EDGES = 120000;
  localparam int DRAIN_EDGES = 6000;
  localparam int CLEAR_EDGES = 256;
  localparam int STALL_WINDOW = 40;
  localparam int LATENCY_LIMIT = 13;
  localparam int ERROR_LIMIT = 30;

  virtual mfc_pipe_bench_bus bus;
  event ticked;

  // inputs of the design, which the module copies after each tick
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic hdr_valid = 1'b0;
  logic hdr_sop = 1'b0;
  logic hdr_eop = 1'b0;
  logic [5:0] hdr_bytes = 6'd0;
  logic [63:0] hdr_ts = 64'd0;
  logic [255:0] hdr_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic evt_ready = 1'b0;
  logic res_ready = 1'b0;

  // bench state
  string test_name;
  int error_count = 0;
  mfc_model_pkg::mfc_pipe_model model;
  framer frame;

  beat_t beat_queue [$];
  bit beat_presented = 1'b0;
  bit beat_taken = 1'b0;
  logic [63:0] ts_base = 64'h0000_0123_4560_0000;
  logic [63:0] ts_offset = 64'd0;

  header_record result_queue [$];
  header_record event_queue [$];
  header_record track_queue [$];

  int res_ready_percent = 100;
  int evt_ready_percent = 100;
  bit reset_level = 1'b0;
  bit reset_seen = 1'b0;
  int reset_edges = 0;
  longint release_edge = -1;

  bit res_hold = 1'b0;
  bit evt_hold = 1'b0;
  logic [95:0] res_hold_data;
  logic [127:0] evt_hold_data;
  bit res_valid_previous = 1'b0;
  longint last_stall_edge = -1000;

  longint headers_started = 0;
  longint results_taken = 0;
  longint events_taken = 0;
  longint result_limit = -1;
  longint event_limit = -1;
  longint max_result_outstanding = 0;
  longint max_event_outstanding = 0;
  bit measure_rate = 1'b0;
  longint start_edges [$];
  int latency_max = -1;
  int latency_count = 0;
  int class_count [16];
  bit enabled_now = 1'b1;
  bit expect_kinds = 1'b1;

  // register master
  typedef enum int {REG_IDLE, REG_ISSUE, REG_WAIT, REG_DONE} reg_state_t;
  reg_state_t reg_state = REG_IDLE;
  bit reg_op_write;
  int reg_op_index;
  logic [31:0] reg_op_data;
  logic [31:0] reg_op_result;
  bit reg_op_acked;
  longint reg_request_edge;

  // flow tracking from the ports alone
  flow_tracker tracker;
  int next_tag = 1;
  header_record tag_record [int];

  // outputs read zero after a core reset until their first entry
  bit result_zero = 1'b0;
  bit event_zero = 1'b0;

  function void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR edge %0d (%s): %s", bus.edge_count + 1, test_name, message);
    end
  endfunction

  function logic [63:0] auto_timestamp(longint edge_index);
    return ts_base + ts_offset + 64'(edge_index);
  endfunction

  // a header completed at the port
  function void on_complete(header_record record);
    logic [95:0] result;
    logic [127:0] event_entry;
    model.process(record.bytes, record.ts, record.malformed, result, event_entry);
    record.result = result;
    record.event_entry = event_entry;
    record.marker = event_entry[105];
    if (record.malformed || record.disabled) begin
      if (int'(result[87:84]) != (record.disabled ? CLASS_DISABLED : CLASS_MALFORMED)) begin
        fail($sformatf("model gives class %0d to a header %s", result[87:84],
                       record.disabled ? "that started while disabled" : "ended by a start"));
      end
    end else if (record.expect_class != 0 && int'(result[87:84]) != record.expect_class) begin
      fail($sformatf("bench expects class %0d for flow %0d, model gives %0d", record.expect_class,
                     record.tag, result[87:84]));
    end
    if (record.expect_hit >= 0 && int'(result[88]) != record.expect_hit) begin
      fail($sformatf("bench expects hit=%0d for flow %0d, model gives %0d", record.expect_hit,
                     record.tag, result[88]));
    end
    result_queue.push_back(record);
    event_queue.push_back(record);
    track_queue.push_back(record);
    tag_record[record.tag] = record;
  endfunction

  function void on_first_valid(header_record record, longint edge_index);
    int latency;
    record.first_valid = edge_index;
    latency = int'(edge_index - record.last_edge);
    if (!record.malformed && !record.slot_wait && last_stall_edge < record.last_edge - STALL_WINDOW
        && !res_valid_previous) begin
      record.qualified = 1'b1;
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("uncontended header %0d took %0d cycles to its result", record.number, latency));
      end
    end
  endfunction

  function void flush_expectations();
    frame.reset();
    result_queue = {};
    event_queue = {};
    track_queue = {};
    tracker.reset();
  endfunction

  // one cycle, evaluated at the falling edge before rising edge e
  function void tick();
    longint e;
    header_record record;
    e = bus.edge_count + 1;
    if (e > WATCHDOG_EDGES) begin
      fail("watchdog");
      finish_run();
    end

    // retire the beat taken at the last edge
    if (beat_taken) begin
      void'(beat_queue.pop_front());
      beat_presented = 1'b0;
      beat_taken = 1'b0;
    end

    // header driver
    rst_n = reset_level;
    if (!beat_presented && beat_queue.size() > 0) begin
      if (beat_queue[0].gap > 0) begin
        beat_queue[0].gap = beat_queue[0].gap - 1;
      end else begin
        beat_presented = 1'b1;
        if (beat_queue[0].auto_ts) begin
          beat_queue[0].ts = auto_timestamp(e);
        end
      end
    end
    hdr_valid = beat_presented;
    if (beat_presented) begin
      hdr_sop = beat_queue[0].sop;
      hdr_eop = beat_queue[0].eop;
      hdr_bytes = beat_queue[0].count;
      hdr_ts = beat_queue[0].ts;
      hdr_data = beat_queue[0].data;
    end else begin
      hdr_sop = 1'($urandom);
      hdr_eop = 1'($urandom);
      hdr_bytes = 6'($urandom);
      hdr_ts = {random_word(), random_word()};
      hdr_data = {8{random_word()}};
    end

    // output readiness
    res_ready = chance(res_ready_percent);
    evt_ready = chance(evt_ready_percent);

    // register master
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = random_word();
    if (reg_state == REG_ISSUE) begin
      reg_req = 1'b1;
      reg_we = reg_op_write;
      reg_addr = 8'(reg_op_index);
      reg_wdata = reg_op_data;
      reg_request_edge = e;
      reg_state = REG_WAIT;
    end

    // reset
    if (!rst_n) begin
      reset_edges = reset_seen ? reset_edges + 1 : 1;
      if (!reset_seen) begin
        model.reset();
        flush_expectations();
        enabled_now = 1'b1;
        tracker.clear_counts();
        foreach (beat_queue[i]) begin
          beat_queue[i].expect_class = 0;
          beat_queue[i].expect_hit = -1;
        end
      end else begin
        if (bus.hdr_ready) fail($sformatf("hdr_ready high at edge %0d of a reset", reset_edges));
        if (bus.res_valid) fail($sformatf("res_valid high at edge %0d of a reset", reset_edges));
        if (bus.evt_valid) fail($sformatf("evt_valid high at edge %0d of a reset", reset_edges));
        if (bus.reg_ack) fail($sformatf("reg_ack high at edge %0d of a reset", reset_edges));
        if (bus.res_data !== 96'd0) fail($sformatf("res_data %h at edge %0d of a reset", bus.res_data, reset_edges));
        if (bus.evt_data !== 128'd0) fail($sformatf("evt_data %h at edge %0d of a reset", bus.evt_data, reset_edges));
        result_zero = 1'b1;
        event_zero = 1'b1;
      end
      if (reg_state == REG_WAIT) begin
        reg_op_acked = 1'b0;
        reg_state = REG_DONE;
      end
      reset_seen = 1'b1;
      res_hold = 1'b0;
      evt_hold = 1'b0;
      res_valid_previous = 1'b0;
      return;
    end
    if (reset_seen) begin
      release_edge = e;
      reset_seen = 1'b0;
    end
    if (release_edge >= 0 && e - release_edge < CLEAR_EDGES && bus.hdr_ready) begin
      fail($sformatf("hdr_ready high %0d edges after reset, before the cache clear ends", e - release_edge));
    end

    // header monitor
    if (hdr_valid && bus.hdr_ready) begin
      beat_taken = 1'b1;
      record = frame.take(beat_queue[0], e);
      if (record != null) begin
        record.disabled = !enabled_now;
        headers_started++;
        if (measure_rate) begin
          start_edges.push_back(e);
        end
        if (headers_started - results_taken > max_result_outstanding) begin
          max_result_outstanding = headers_started - results_taken;
        end
        if (headers_started - events_taken > max_event_outstanding) begin
          max_event_outstanding = headers_started - events_taken;
        end
        if (result_limit > 0 && headers_started - results_taken > result_limit) begin
          fail($sformatf("header accepted with %0d results outstanding, capacity %0d",
                         headers_started - results_taken - 1, result_limit));
        end
        if (event_limit > 0 && headers_started - events_taken > event_limit) begin
          fail($sformatf("header accepted with %0d events outstanding, capacity %0d",
                         headers_started - events_taken - 1, event_limit));
        end
      end
      while (frame.finished.size() > 0) begin
        on_complete(frame.finished.pop_front());
      end
    end

    // Output data reads zero after a reset until the first entry, also
    // while valid is low.
    if (bus.res_valid) begin
      result_zero = 1'b0;
    end else if (result_zero && bus.res_data !== 96'd0) begin
      fail($sformatf("res_data %h before the first result after reset", bus.res_data));
    end
    if (bus.evt_valid) begin
      event_zero = 1'b0;
    end else if (event_zero && bus.evt_data !== 128'd0) begin
      fail($sformatf("evt_data %h before the first event after reset", bus.evt_data));
    end

    // result monitor
    if (res_hold && (!bus.res_valid || bus.res_data !== res_hold_data)) begin
      fail("result dropped or changed before its transfer");
    end
    if (bus.res_valid) begin
      if (result_queue.size() == 0) begin
        fail($sformatf("result %h without a header", bus.res_data));
      end else begin
        record = result_queue[0];
        if (record.first_valid < 0) begin
          on_first_valid(record, e);
        end
        if (res_ready) begin
          if (bus.res_data !== record.result) begin
            fail($sformatf("result %h, expected %h (header %0d, flow %0d)", bus.res_data, record.result,
                           record.number, record.tag));
          end
          class_count[bus.res_data[87:84]]++;
          record.result_out = bus.res_data;
          record.result_seen = 1'b1;
          record.result_edge = e;
          void'(result_queue.pop_front());
          results_taken++;
        end
      end
    end
    if ((bus.res_valid && !res_ready) || (bus.evt_valid && !evt_ready)) begin
      last_stall_edge = e;
    end
    res_hold = bus.res_valid && !res_ready;
    res_hold_data = bus.res_data;
    res_valid_previous = bus.res_valid;

    // event monitor
    if (evt_hold && (!bus.evt_valid || bus.evt_data !== evt_hold_data)) begin
      fail("event dropped or changed before its transfer");
    end
    if (bus.evt_valid) begin
      if (event_queue.size() == 0) begin
        fail($sformatf("event %h without a header", bus.evt_data));
      end else if (evt_ready) begin
        record = event_queue[0];
        if (bus.evt_data !== record.event_entry) begin
          fail($sformatf("event %h, expected %h (header %0d, flow %0d)", bus.evt_data, record.event_entry,
                         record.number, record.tag));
        end
        record.event_out = bus.evt_data;
        record.event_seen = 1'b1;
        record.event_edge = e;
        void'(event_queue.pop_front());
        events_taken++;
      end
    end
    evt_hold = bus.evt_valid && !evt_ready;
    evt_hold_data = bus.evt_data;

    while (track_queue.size() > 0 && track_queue[0].result_seen && track_queue[0].event_seen) begin
      tracker.check(track_queue.pop_front());
      while (tracker.errors.size() > 0) begin
        fail(tracker.errors.pop_front());
      end
    end

    // register acknowledge
    if (bus.reg_ack) begin
      if (reg_state != REG_WAIT || e != reg_request_edge + 2) begin
        fail("reg_ack not two cycles after reg_req");
      end
      if (reg_state == REG_WAIT) begin
        reg_op_result = bus.reg_rdata;
        reg_op_acked = 1'b1;
        reg_state = REG_DONE;
      end
    end else begin
      if (bus.reg_rdata != 32'd0) begin
        fail($sformatf("reg_rdata %h without reg_ack", bus.reg_rdata));
      end
      if (reg_state == REG_WAIT && e > reg_request_edge + 2) begin
        fail("no reg_ack two cycles after reg_req");
        reg_op_acked = 1'b0;
        reg_state = REG_DONE;
      end
    end
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  task automatic step();
    @(ticked);
  endtask

  task automatic wait_edges(int count);
    repeat (count) step();
  endtask

  function bit drained();
    return beat_queue.size() == 0 && frame.open_record == null && result_queue.size() == 0
           && event_queue.size() == 0;
  endfunction

  task automatic wait_drained(int limit = DRAIN_EDGES);
    int waited;
    waited = 0;
    while (!drained()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d beats, %0d results, %0d events outstanding",
                       beat_queue.size(), result_queue.size(), event_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(int limit = 1000);
    int waited;
    waited = 0;
    while (!bus.hdr_ready) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("hdr_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  task automatic bring_up();
    reset_level = 1'b0;
    wait_edges(8);
    reset_level = 1'b1;
    step();
    wait_ready();
  endtask

  // register page
  task automatic reg_access(bit write, int index, logic [31:0] value, output logic [31:0] result);
    reg_op_write = write;
    reg_op_index = index;
    reg_op_data = value;
    reg_state = REG_ISSUE;
    do begin
      step();
    end while (reg_state != REG_DONE);
    result = reg_op_result;
    reg_state = REG_IDLE;
  endtask

  task automatic reg_write(int index, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, index, value, unused);
    model.write_register(index, value);
    if (index == INDEX_CONTROL) begin
      enabled_now = value[0];
    end
  endtask

  task automatic reg_expect(int index, logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, index, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("register %0d reads %h, expected %h", index, value, expected));
    end
  endtask

  task automatic reg_check(int index);
    reg_expect(index, index == INDEX_STATUS ? 32'd0 : model.read_register(index));
  endtask

  task automatic check_counters();
    for (int index = INDEX_HEADERS; index <= INDEX_EVICTIONS; index++) begin
      reg_check(index);
    end
    if (model.read_register(INDEX_HEADERS) != 32'(tracker.results) || model.read_register(INDEX_HITS) != 32'(tracker.hits)
        || model.read_register(INDEX_MISSES) != 32'(tracker.misses)
        || model.read_register(INDEX_EVICTIONS) != 32'(tracker.evictions)) begin
      fail("model counters differ from the outputs seen");
    end
  endtask

  task automatic configure(logic [19:0] low, logic [19:0] high, logic [31:0] aging);
    reg_write(INDEX_PW_LOW, {12'd0, low});
    reg_write(INDEX_PW_HIGH, {12'd0, high});
    if (aging != model.read_register(INDEX_AGING)) begin
      reg_write(INDEX_AGING, aging);
      tracker.forget();
    end
  endtask

  // sending headers
  function int class_for(header_spec spec, int natural_class, int length);
    int window_length;
    window_length = length > WINDOW ? WINDOW : length;
    if (!enabled_now) begin
      return 13;
    end
    if (natural_class == 0 || !expect_kinds) begin
      return 0;
    end
    if (window_length < 14 || spec.field_end > window_length) begin
      return 10;
    end
    return natural_class;
  endfunction

  function void send(header_spec spec, int tag, int natural_class, int gap = 0, int max_length = 0,
                     int expect_hit = -1, bit odd = 1'b0, bit auto_ts = 1'b1, logic [63:0] ts = 64'd0);
    logic [7:0] bytes [$];
    spec.build(bytes);
    if (max_length > 0 && (spec.field_end <= max_length || spec.field_end > WINDOW)) begin
      while (bytes.size() > max_length) begin
        void'(bytes.pop_back());
      end
    end
    make_beats(beat_queue, bytes, ts, auto_ts, tag, class_for(spec, natural_class, bytes.size()),
               enabled_now ? expect_hit : -1, gap, odd);
  endfunction

  function void send_raw(logic sop, logic eop, logic [5:0] count, logic [255:0] data, int gap = 0,
                         int expect_class = 0);
    beat_t beat;
    beat.sop = sop;
    beat.eop = eop;
    beat.count = count;
    beat.data = data;
    beat.ts = 64'd0;
    beat.auto_ts = 1'b1;
    beat.gap = gap;
    beat.tag = 0;
    beat.expect_class = expect_class;
    beat.expect_hit = -1;
    beat_queue.push_back(beat);
  endfunction

  // random flows kept for repeats
  header_spec pool_spec [$];
  kind_t pool_kind [$];
  int pool_tag [$];
  logic [19:0] pw_low_now = 20'd1000;
  logic [19:0] pw_high_now = 20'd1999;

  function int new_flow(kind_t kind);
    pool_spec.push_back(random_flow(kind, pw_low_now, pw_high_now));
    pool_kind.push_back(kind);
    pool_tag.push_back(next_tag++);
    return pool_spec.size() - 1;
  endfunction

  function void send_flow(int index, int gap = 0, int max_length = 0, int expect_hit = -1,
                          bit auto_ts = 1'b1, logic [63:0] ts = 64'd0);
    send(pool_spec[index], pool_tag[index], kind_class(pool_kind[index]), gap, max_length, expect_hit,
         chance(30), auto_ts, ts);
  endfunction

  function void send_other(int gap = 0, int max_length = 0);
    kind_t kind;
    header_spec spec;
    kind = random_kind(100);
    spec = random_flow(kind, pw_low_now, pw_high_now);
    send(spec, next_tag++, kind_class(kind), gap, max_length, -1, chance(30));
  endfunction

  // Timing by stamp ticks. From the bench's thread the next beat it
  // presents goes out two edges on, with that edge's timestamp.
  function longint next_tick();
    return longint'(auto_timestamp(bus.edge_count + 2) >> model.stamp_shift());
  endfunction

  function bit port_free();
    return beat_queue.size() == 0 || (beat_queue.size() == 1 && beat_taken);
  endfunction

  // waits until the next header would start in the given tick
  task automatic wait_tick(longint tick, bit exact = 1'b1);
    while (next_tick() < tick || !port_free()) begin
      step();
    end
    if (exact && next_tick() != tick) begin
      fail($sformatf("bench: tick %0d passed before its header could start (now %0d)", tick, next_tick()));
    end
  endtask

  task automatic send_tick(header_spec spec, int tag, longint tick, int expect_hit, bit exact = 1'b1);
    wait_tick(tick, exact);
    send(spec, tag, 2, 0, 0, expect_hit);
  endtask

  // a header that met no stall: beats taken back to back, result in time
  function void check_prompt(header_record record, string what);
    if (record.last_edge - record.first_edge != longint'(record.beats - 1)) begin
      fail($sformatf("%s: %0d beats took %0d edges at the input", what, record.beats,
                     record.last_edge - record.first_edge + 1));
    end
    if (!record.qualified) begin
      fail($sformatf("%s: the header did not count as uncontended", what));
    end else if (record.first_valid - record.last_edge > LATENCY_LIMIT) begin
      fail($sformatf("%s: result %0d cycles after the last beat", what, record.first_valid - record.last_edge));
    end
  endfunction

  // bucket indices that no other part of a run uses
  int bucket_count = 0;
  function logic [7:0] fresh_bucket();
    bucket_count++;
    return 8'(7 * bucket_count);
  endfunction

  function header_spec solved(key_solver solver, logic [63:0] mask, logic [7:0] index_one,
                              logic [7:0] index_two, logic [31:0] signature = 32'd0);
    header_spec spec;
    spec = solver.flow(mask, index_one, index_two, signature);
    if (spec == null) begin
      fail($sformatf("bench: no key for indices %0d and %0d, signature %h", index_one, index_two, signature));
      spec = solver.base.copy();
    end
    return spec;
  endfunction

  // isolated headers, so that every run measures its uncontended latency
  task automatic latency_probe();
    int index;
    wait_drained();
    res_ready_percent = 100;
    evt_ready_percent = 100;
    for (int i = 0; i < 8; i++) begin
      index = new_flow(random_kind(20));
      send_flow(index, 30, 32 * (1 + i % 4));
      send_flow(index, 30);
    end
    wait_drained();
  endtask

  function void finish_run();
    if (!bus.running) begin
      return;
    end
    bus.running = 1'b0;
    if (latency_count == 0) begin
      fail("no uncontended header to measure latency on");
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("run %s: %0d edges, %0d headers, %0d uncontended, %0d errors", test_name, bus.edge_count, headers_started,
             latency_count, error_count);
    $display("results by class: %0d IPV4, %0d IPV6, %0d PW_IPV4, %0d PW_IPV6, %0d PW_ETH, %0d NOT_MPLS, %0d NO_BOTTOM, %0d TRUNCATED, %0d OTHER, %0d MALFORMED, %0d DISABLED",
             class_count[1], class_count[2], class_count[3], class_count[4], class_count[5], class_count[8],
             class_count[9], class_count[10], class_count[11], class_count[12], class_count[13]);
    $display("%0d hits, %0d misses, %0d evictions", tracker.hits, tracker.misses, tracker.evictions);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Runs

  // sustained full load with repeating and new flows
  task automatic run_workload();
    int index;
    real mean;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    for (int i = 0; i < 300; i++) begin
      void'(new_flow(random_kind(0)));
    end
    measure_rate = 1'b1;
    for (int i = 0; i < 2400; i++) begin
      if (chance(10)) begin
        send_other(0, WINDOW);
      end else if (chance(30)) begin
        index = new_flow(random_kind(0));
        send_flow(index, 0, WINDOW);
      end else begin
        send_flow(random_range(0, pool_spec.size() - 1), 0, WINDOW);
      end
    end
    wait_drained(20000);
    measure_rate = 1'b0;
    mean = real'(start_edges[start_edges.size() - 1] - start_edges[0]) / real'(start_edges.size() - 1);
    $display("FIGURE header_cycles %0.3f", mean);
    if (mean > real'(SLOT) + 0.05) begin
      fail($sformatf("mean %0.3f cycles between headers at full load, slot is %0d", mean, SLOT));
    end
    latency_probe();
    check_counters();
  endtask

  // Full and short headers of one new flow back to back: the second must
  // hit the entry that the first made.
  function int small_flow();
    int index;
    kind_t kind;
    kind = chance(60) ? KIND_IPV4 : KIND_PW_ETH;
    index = new_flow(kind);
    pool_spec[index].vlan_type = {};
    if (kind == KIND_IPV4) begin
      pool_spec[index].labels = {plain_label(pw_low_now, pw_high_now)};
      pool_spec[index].ihl = 4'd5;
      pool_spec[index].fragment = 16'h4000;
    end else begin
      pool_spec[index].labels = {pw_label(pw_low_now, pw_high_now)};
    end
    return index;
  endfunction

  task automatic run_back_to_back();
    int first;
    int second;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    for (int i = 0; i < 160; i++) begin
      first = small_flow();
      second = small_flow();
      case (i % 8)
        0: begin
          send_flow(first, 0, WINDOW, 0);
          send_flow(first, 0, 64, 1);
        end
        1: begin
          send_flow(first, 0, 64, 0);
          send_flow(first, 0, 64, 1);
          send_flow(first, 0, 64, 1);
        end
        2: begin
          send_flow(first, 0, WINDOW, 0);
          send_other(0, 32);
          send_flow(first, 0, 64, 1);
        end
        3: begin
          send_flow(first, 0, WINDOW, 0);
          send_flow(first, 0, WINDOW, 1);
        end
        4: begin
          send_flow(first, 0, 64, 0);
          send_other(0, 32);
          send_flow(first, 0, 64, 1);
          send_other(0, 32);
          send_flow(first, 0, WINDOW, 1);
        end
        5: begin
          send_flow(first, 0, 0, 0);
          pool_spec[first].padding = 60;
          send_flow(first, 0, 0, 1);
          send_flow(first, 0, 64, 1);
        end
        6: begin
          send_flow(first, 0, 64, 0);
          send_flow(second, 0, 64, 0);
          send_flow(first, 0, 64, 1);
          send_flow(second, 0, WINDOW, 1);
        end
        default: begin
          send_flow(first, 0, 64, 0);
          send_flow(second, 0, WINDOW, 0);
          send_flow(second, 0, 64, 1);
          send_flow(first, 0, 64, 1);
        end
      endcase
    end
    for (int i = 0; i < 60; i++) begin
      send_other(0, 32);
    end
    wait_drained();
    foreach (tracker.misses_of_tag[tag]) begin
      if (tracker.misses_of_tag[tag] != 1) begin
        fail($sformatf("flow %0d got %0d entries", tag, tracker.misses_of_tag[tag]));
      end
    end
    latency_probe();
    check_counters();
  endtask

  // A hot flow and a slower one live through thousands of new flows that
  // evict one another; every ID and generation is checked.
  task automatic run_churn();
    int hot;
    int warm;
    int index;
    configure(20'd1000, 20'd1999, 32'h0000_0000);
    tracker.enabled = 1'b1;
    hot = new_flow(KIND_IPV4);
    warm = new_flow(KIND_PW_IPV6);
    for (int i = 0; i < 5200; i++) begin
      if (i % 4 == 0) begin
        send_flow(hot, 0, WINDOW, i == 0 ? 0 : 1);
      end else if (i % 7 == 3) begin
        send_flow(warm, 0, WINDOW, i == 3 ? 0 : 1);
      end else begin
        index = new_flow(random_kind(0));
        send_flow(index, 0, WINDOW, 0);
        if (pool_spec.size() > 64) begin
          void'(pool_spec.pop_back());
          void'(pool_kind.pop_back());
          void'(pool_tag.pop_back());
        end
      end
    end
    wait_drained(30000);
    $display("churn: %0d misses, %0d evictions", tracker.misses, tracker.evictions);
    if (tracker.evictions < 1000) begin
      fail("churn evicted too few flows to mean anything");
    end
    if (tracker.misses_of_tag[pool_tag[hot]] != 1 || tracker.misses_of_tag[pool_tag[warm]] != 1) begin
      fail("a long-lived flow lost its entry");
    end
    latency_probe();
    check_counters();
  endtask

  // Aging, with timestamps that follow the cycles as a MAC's do: a quiet
  // gap past the timeout, a timestamp that steps back, a hot flow on one SRAM
  // through more than a sweeper pass, and timeout changes between headers.
  task automatic set_aging(int timeout, int shift);
    wait_drained();
    reg_write(INDEX_AGING, {10'd0, 6'(shift), 4'd0, 12'(timeout)});
    reg_check(INDEX_AGING);
  endtask

  // DR-14 and DR-15: a timeout of 3,000 ticks is refused, and at the largest
  // timeout that shift 2 takes, flow A comes back when its 12-bit age has
  // wrapped below the timeout. The gap on the full tick count empties the
  // cache, so A misses with a new ID, and its result is not held up.
  task automatic wrapped_return();
    int flow_a;
    int flow_b;
    logic [31:0] kept;
    longint start;
    header_record first_a;
    header_record second_a;
    wait_drained();
    kept = model.read_register(INDEX_AGING);
    reg_write(INDEX_AGING, {10'd0, 6'd10, 4'd0, 12'd3000});
    reg_expect(INDEX_AGING, kept);
    set_aging(681, 2);
    reg_expect(INDEX_AGING, 32'h0002_02A9);
    reg_write(INDEX_AGING, 32'h0002_02AA);
    reg_expect(INDEX_AGING, 32'h0002_02A9);
    flow_a = new_flow(KIND_IPV4);
    pool_spec[flow_a].padding = 120;
    flow_b = new_flow(KIND_PW_IPV6);
    start = next_tick() + 2;
    wait_tick(start);
    send_flow(flow_a, 0, WINDOW, 0);
    wait_tick(start + 671);
    send_flow(flow_b, 0, WINDOW, 0);
    wait_drained();
    first_a = tag_record[pool_tag[flow_a]];
    wait_tick(start + 4096 + 500);
    send_flow(flow_a, 0, WINDOW, 0);
    wait_drained();
    second_a = tag_record[pool_tag[flow_a]];
    if (second_a.beats != WINDOW / 32) begin
      fail($sformatf("bench: flow A has %0d beats", second_a.beats));
    end
    if (second_a.result_out[83:64] == first_a.result_out[83:64]) begin
      fail($sformatf("flow A came back with its old ID %h", first_a.result_out[83:64]));
    end
    check_prompt(second_a, "first header after a quiet gap past the timeout");
  endtask

  // Eight bucket pairs are filled less than a timeout before the 12-bit
  // stamp wraps; their flows expire after the wrap and are never looked up
  // again, while traffic in other buckets keeps every gap below the timeout.
  // Only the sweeper can empty them before their 12-bit ages come round
  // below the timeout. A whole wrap later the flow in entry b of pair b
  // comes back and must miss; one flow a pair, because a lookup's own write
  // empties the other entry of its word. The traffic flows fill both entries
  // of their words and stay live across the wrap, so the sweeper must leave
  // them alone. Time steps back first, which empties the cache, so that the
  // wrap comes soon.
  typedef struct {
    longint tick;
    int flow;
  } planned_t;

  task automatic unvisited_expiry();
    key_solver solver;
    header_spec traffic [16];
    header_spec watched [64];
    int traffic_tags [16];
    int watched_tags [64];
    planned_t plan [$];
    longint start;
    longint tick;
    longint back;
    longint written;
    int flow;
    set_aging(681, 2);
    solver = new(pw_low_now, pw_high_now);
    for (int k = 0; k < 16; k++) begin
      traffic[k] = solved(solver, 64'h0000_00FF_0000_0000, 8'(128 + k / 2), 8'd0);
      traffic_tags[k] = next_tag++;
    end
    for (int k = 0; k < 64; k++) begin
      watched[k] = solved(solver, key_solver::INDEX_MASK, 8'(16 + k / 8), 8'(48 + k / 8));
      watched_tags[k] = next_tag++;
    end

    // flow 8b + k takes entry k of pair b
    start = next_tick() + 2;
    back = (start - 3500) % 4096;
    ts_offset -= 64'(back) << 2;
    start -= back;
    for (int b = 0; b < 8; b++) begin
      written = start + 96 + 40 * b;
      for (int k = 0; k < 8; k++) begin
        plan.push_back(planned_t'{written + k, 8 * b + k});
      end
      plan.push_back(planned_t'{written + b + 4096 + 100, 9 * b});
    end
    plan.sort() with (item.tick);
    tick = start + 5;
    flow = 0;
    while (plan.size() > 0) begin
      if (plan[0].tick <= tick + 2) begin
        send_tick(watched[plan[0].flow], watched_tags[plan[0].flow], plan[0].tick, 0);
        void'(plan.pop_front());
        tick = tick > next_tick() + 2 ? tick : next_tick() + 2;
      end else begin
        send_tick(traffic[flow % 16], traffic_tags[flow % 16], tick, flow < 16 ? 0 : 1, 1'b0);
        flow++;
        tick += random_range(10, 40);
      end
    end
    wait_drained();
  endtask

  // Entry e of a bucket pair expires at the next lookup, by a new flow at
  // exactly the timeout, where the low end of the stamp window is one tick
  // past the entry's stamp. The stamp ends in j ones, so the two first differ
  // in bit j. The new flow must take entry e without an eviction. Each trial
  // steps time back to reach its stamp, which also empties the cache, and
  // every entry meets every stamp bit.
  task automatic expiry_bits();
    localparam int TIMEOUT = 16;
    key_solver solver;
    header_spec keys [9];
    int tags [9];
    logic [7:0] index_one;
    logic [7:0] index_two;
    longint start;
    longint back;
    longint tick;
    logic [19:0] fill_id;
    header_record probe;
    set_aging(TIMEOUT, 2);
    tracker.enabled = 1'b0;
    solver = new(pw_low_now, pw_high_now);
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      for (int entry = 0; entry < 8; entry++) begin
        index_one = 8'(37 * (8 * bit_index + entry));
        index_two = 8'(11 * (8 * bit_index + entry) + 5);
        for (int k = 0; k < 9; k++) begin
          keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
          tags[k] = next_tag++;
        end
        wait_drained();
        start = next_tick() + 2;
        back = (start + entry - ((1 << bit_index) - 1)) % (2 << bit_index) + 4096;
        ts_offset -= 64'(back) << 2;
        start -= back;
        for (int k = 0; k < 8; k++) begin
          send_tick(keys[k], tags[k], start + k, 0);
        end
        tick = start + 8;
        for (int k = 0; k < 8; k++) begin
          if (k != entry) begin
            send_tick(keys[k], tags[k], tick, 1);
            tick++;
          end
        end
        send_tick(keys[8], tags[8], start + entry + TIMEOUT, 0);
        wait_drained();
        fill_id = tag_record[tags[entry]].result_out[83:64];
        probe = tag_record[tags[8]];
        if (probe.result_out[74:64] != fill_id[10:0] || probe.event_out[104]) begin
          fail($sformatf("bench: entry %0d expired at bit %0d was not the victim (event %h)", entry, bit_index,
                         probe.event_out));
        end
      end
    end
  endtask

  // The gap rule on full tick counts at every bit j of the 64-bit compares.
  // Flow F is written in a tick just below one with bit j set, flow G is
  // looked up in that tick, and F comes back one tick earlier, in its own
  // tick: F's 12-bit age is zero, but time went back, so the cache is empty
  // and F misses. Then a header a tick short of the timeout follows one whose
  // end (its tick plus the timeout) first differs from the follower's tick
  // in bit j, and must hit.
  task automatic jump_to_tick(longint tick);
    while (!port_free()) begin
      step();
    end
    ts_offset = (64'(tick) << model.stamp_shift()) - ts_base - 64'(bus.edge_count + 2);
  endtask

  task automatic tick_bits();
    localparam int TIMEOUT = 2;
    key_solver solver;
    header_spec flow;
    header_spec other;
    int tag;
    longint ends;
    logic [63:0] kept_offset;
    kept_offset = ts_offset;
    set_aging(TIMEOUT, 2);
    tracker.enabled = 1'b0;
    solver = new(pw_low_now, pw_high_now);
    flow = solved(solver, key_solver::INDEX_MASK, 8'd200, 8'd201);
    other = solved(solver, key_solver::INDEX_MASK, 8'd202, 8'd203);
    for (int bit_index = 0; bit_index < 62; bit_index++) begin
      tag = next_tag++;
      jump_to_tick((longint'(1) << bit_index) - 1);
      send_tick(flow, tag, (longint'(1) << bit_index) - 1, -1);
      jump_to_tick(longint'(1) << bit_index);
      send_tick(other, next_tag++, longint'(1) << bit_index, -1);
      jump_to_tick((longint'(1) << bit_index) - 1);
      send_tick(flow, tag, (longint'(1) << bit_index) - 1, 0);
      tag = next_tag++;
      ends = bit_index == 0 ? 3 : longint'(1) << bit_index;
      jump_to_tick(ends - TIMEOUT);
      send_tick(flow, tag, ends - TIMEOUT, -1);
      jump_to_tick(ends - 1);
      send_tick(flow, tag, ends - 1, 1);
    end
    wait_drained();
    ts_offset = kept_offset;
  endtask

  task automatic run_aging();
    int flow_f;
    int flow_g;
    int hot;
    int pool_first;
    configure(20'd1000, 20'd1999, 32'h000A_0000);

    // the review's case: a timeout of 681 ticks of 4 ns, G back after
    // 600, and F back after 4,200 ticks, which is 104 ticks on in 12 bits
    set_aging(681, 2);
    flow_f = new_flow(KIND_IPV4);
    flow_g = new_flow(KIND_PW_IPV4);
    send_flow(flow_f, 0, WINDOW, 0);
    wait_drained();
    wait_edges(200);
    send_flow(flow_f, 0, WINDOW, 1);
    send_flow(flow_g, 0, WINDOW, 0);
    wait_drained();
    wait_edges(2400);
    send_flow(flow_g, 0, WINDOW, 1);
    wait_drained();
    wait_edges(4200 * 4 - 2400);
    send_flow(flow_f, 0, WINDOW, 0);
    send_flow(flow_g, 0, WINDOW, 0);
    send_flow(flow_f, 8, WINDOW, 1);
    wait_drained();

    // a timestamp that steps back empties the cache too
    ts_offset -= 64'd200;
    send_flow(flow_f, 0, WINDOW, 0);
    send_flow(flow_f, 0, WINDOW, 1);
    wait_drained();

    // ages around a short timeout, with quiet gaps past it
    set_aging(60, 2);
    pool_first = pool_spec.size();
    for (int i = 0; i < 80; i++) begin
      void'(new_flow(random_kind(0)));
    end
    for (int i = 0; i < 1500; i++) begin
      if (chance(1)) begin
        wait_drained();
        wait_edges(random_range(240, 600));
      end
      send_flow(random_range(pool_first, pool_spec.size() - 1), chance(8) ? random_range(10, 120) : 0);
    end
    wait_drained(20000);

    // a hot flow on every slot for more than a sweeper pass, with others
    // that come back before or after the timeout
    set_aging(681, 2);
    hot = new_flow(KIND_IPV4);
    pool_first = pool_spec.size();
    for (int i = 0; i < 50; i++) begin
      void'(new_flow(random_kind(0)));
    end
    for (int i = 0; i < 2600; i++) begin
      if (i % 16 == 5) begin
        send_flow(random_range(pool_first, pool_spec.size() - 1), 0, WINDOW);
      end else begin
        send_flow(hot, 0, WINDOW, i == 0 ? 0 : 1);
      end
    end
    wait_drained(20000);

    wrapped_return();
    expiry_bits();
    tick_bits();

    // timeout changes between headers, taken or refused
    for (int change = 0; change < 7; change++) begin
      case (change)
        0: set_aging(500, 2);
        1: set_aging(500, 2);
        2: set_aging(2000, 2);
        3: set_aging(0, 2);
        4: set_aging(500, 3);
        5: set_aging(0, 60);
        default: set_aging(40, 6);
      endcase
      for (int i = 0; i < 150; i++) begin
        send_flow(random_range(pool_first, pool_spec.size() - 1), chance(10) ? random_range(3, 60) : 0);
      end
      wait_drained();
    end
    latency_probe();
    check_counters();
  endtask

  // Pseudowire labels: the range test after removing entropy labels and GAL,
  // flow labels with and without FAT, and every class at its end offset.
  function header_spec stack(logic [19:0] labels [$], payload_t payload, header_spec inner = null);
    header_spec spec;
    spec = inner == null ? random_flow(KIND_PW_IPV4, pw_low_now, pw_high_now) : inner.copy();
    spec.vlan_type = {};
    spec.labels = labels;
    spec.bottom = -1;
    spec.payload = payload;
    spec.control_nibble = 4'd0;
    spec.ihl = 4'd5;
    spec.fragment = 16'h4000;
    spec.protocol = 8'd17;
    spec.padding = 4;
    spec.length = 0;
    return spec;
  endfunction

  function bit classes_looked_up(int code);
    return code >= 1 && code <= 5;
  endfunction

  task automatic case_send(header_spec spec, int tag, int expected, int expect_hit = -1);
    send(spec, tag, expected, 2, 0, expect_hit);
  endtask

  task automatic run_pseudowire();
    header_spec base;
    header_spec spec;
    header_spec other;
    int tag_a;
    int tag_b;
    int tag_c;
    int tag_f;
    logic [7:0] bytes [$];
    int end_classes [9] = '{1, 2, 3, 4, 5, 11, 8, 9, 1};
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    base = random_flow(KIND_PW_IPV4, pw_low_now, pw_high_now);
    base.source_address = 128'hc0a8_0101;
    base.destination_address = 128'hc0a8_0202;
    tag_a = next_tag++;
    tag_b = next_tag++;
    tag_c = next_tag++;
    tag_f = next_tag++;

    // 16/1001/1500 and 16/1002/1500 are two customers; 1500 is the flow label
    case_send(stack({20'd16, 20'd1001, 20'd1500}, PAYLOAD_PW_IPV4, base), tag_a, 3, 0);
    case_send(stack({20'd16, 20'd1002, 20'd1500}, PAYLOAD_PW_IPV4, base), tag_b, 3, 0);
    case_send(stack({20'd16, 20'd1001, 20'd1600}, PAYLOAD_PW_IPV4, base), tag_a, 3, 1);
    case_send(stack({20'd16, 20'd1001}, PAYLOAD_PW_IPV4, base), tag_a, 3, 1);
    case_send(stack({20'd16, 20'd13, 20'd1001}, PAYLOAD_PW_IPV4, base), tag_a, 3, 1);
    case_send(stack({20'd16, 20'd1002, 20'd777}, PAYLOAD_PW_IPV4, base), tag_b, 3, 1);

    // 16/7/1500 over IPv4: the entropy label is removed before the range test
    case_send(stack({20'd16, 20'd7, 20'd1500}, PAYLOAD_IPV4, base), tag_c, 1, 0);
    case_send(stack({20'd16, 20'd7, 20'd1200}, PAYLOAD_IPV4, base), tag_c, 1, 1);
    case_send(stack({20'd16, 20'd7, 20'd1500}, PAYLOAD_PW_IPV4, base), next_tag++, 11);

    // entropy label pair above the pseudowire label, GAL below it
    case_send(stack({20'd7, 20'd1500, 20'd1001}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
    case_send(stack({20'd1001, 20'd13}, PAYLOAD_PW_IPV4, base), tag_f, 3, 0);
    case_send(stack({20'd1001, 20'd7, 20'd1500}, PAYLOAD_PW_IPV4, base), tag_f, 3, 1);
    case_send(stack({20'd1001, 20'd13, 20'd4242}, PAYLOAD_PW_IPV4, base), tag_f, 3, 1);
    case_send(stack({20'd20, 20'd7, 20'd1001, 20'd13, 20'd1700}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);

    // the label above the bottom wins over the bottom
    case_send(stack({20'd1500, 20'd1600}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
    case_send(stack({20'd2000, 20'd1500}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
    case_send(stack({20'd2000, 20'd2500}, PAYLOAD_IPV4, base), next_tag++, 1, 0);

    // range edges
    case_send(stack({20'd16, 20'd1000}, PAYLOAD_PW_IPV6, base), next_tag++, 4, 0);
    case_send(stack({20'd16, 20'd1999}, PAYLOAD_PW_ETH, base), next_tag++, 5, 0);
    case_send(stack({20'd16, 20'd999}, PAYLOAD_IPV4, base), next_tag++, 1, 0);
    case_send(stack({20'd16, 20'd2000}, PAYLOAD_IPV6, base), next_tag++, 2, 0);
    case_send(stack({20'd16, 20'd0}, PAYLOAD_IPV4, base), next_tag++, 1, 0);

    // control word nibble, inner types
    spec = stack({20'd16, 20'd1001, 20'd1500}, PAYLOAD_PW_IPV4, base);
    spec.control_nibble = 4'd1;
    case_send(spec, next_tag++, 11);
    spec = stack({20'd16, 20'd1003}, PAYLOAD_PW_ETH, base);
    spec.inner_type = 16'h88A8;
    case_send(spec, next_tag++, 5, 0);
    spec = stack({20'd16, 20'd1003}, PAYLOAD_PW_IPV6, base);
    spec.source_address = 128'h2001_0db8_0000_0000_0000_0000_0000_0001;
    case_send(spec, next_tag++, 4, 0);

    // long stacks
    spec = stack({20'd20, 20'd21, 20'd22, 20'd23, 20'd24, 20'd25, 20'd26, 20'd27, 20'd28, 20'd29,
                  20'd1005, 20'd9999}, PAYLOAD_PW_IPV4, base);
    case_send(spec, next_tag, 3, 0);
    spec.vlan_type = {16'h88A8, 16'h8100};
    case_send(spec, next_tag++, 3, 1);
    spec.payload = PAYLOAD_PW_IPV6;
    spec.padding = 40;
    case_send(spec, next_tag++, 10);
    spec = stack({20'd20, 20'd21, 20'd22, 20'd23, 20'd24, 20'd25, 20'd26, 20'd27, 20'd28, 20'd29,
                  20'd30, 20'd31, 20'd1001}, PAYLOAD_PW_IPV4, base);
    case_send(spec, next_tag++, 9);

    // outer tags and ethertypes
    spec = stack({20'd5000}, PAYLOAD_IPV4, base);
    spec.vlan_type = {16'h8100};
    case_send(spec, next_tag++, 1, 0);
    spec = stack({20'd5001}, PAYLOAD_IPV6, base);
    spec.vlan_type = {16'h88A8, 16'h8100};
    spec.ethertype = 16'h8848;
    case_send(spec, next_tag++, 2, 0);
    spec = stack({20'd5002}, PAYLOAD_IPV4, base);
    spec.vlan_type = {16'h8100, 16'h8100, 16'h8100};
    case_send(spec, next_tag++, 8);
    spec = stack({20'd5003}, PAYLOAD_IPV4, base);
    spec.ethertype = 16'h0800;
    case_send(spec, next_tag++, 8);

    // ports by protocol, header length and fragment
    other = stack({20'd6000}, PAYLOAD_IPV4, base);
    for (int i = 0; i < 5; i++) begin
      spec = other.copy();
      spec.protocol = i == 0 ? 8'd6 : (i == 1 ? 8'd132 : (i == 2 ? 8'd1 : 8'd17));
      if (i == 3) spec.ihl = 4'd6;
      if (i == 4) spec.fragment = 16'h2000;
      spec.source_address = random_address(1'b0);
      case_send(spec, next_tag++, 1, 0);
      spec = other.copy();
      spec.payload = PAYLOAD_IPV6;
      spec.source_address = {random_word(), random_word(), random_word(), random_word()};
      spec.protocol = i == 0 ? 8'd6 : (i == 1 ? 8'd132 : (i == 2 ? 8'd58 : 8'd17));
      case_send(spec, next_tag++, 2, 0);
    end
    spec = other.copy();
    spec.source_address = random_address(1'b0);
    spec.fragment = 16'h0001;
    case_send(spec, next_tag++, 1, 0);

    // every class at its end offset and one byte short of it
    for (int i = 0; i < 9; i++) begin
      case (i)
        0: spec = stack({20'd6001}, PAYLOAD_IPV4, base);
        1: spec = stack({20'd6002}, PAYLOAD_IPV6, base);
        2: spec = stack({20'd16, 20'd1006, 20'd1500}, PAYLOAD_PW_IPV4, base);
        3: spec = stack({20'd16, 20'd1004}, PAYLOAD_PW_IPV6, base);
        4: spec = stack({20'd16, 20'd1004}, PAYLOAD_PW_ETH, base);
        5: spec = stack({20'd6003, 20'd6004}, PAYLOAD_RAW, base);
        6: begin
          spec = stack({20'd6005}, PAYLOAD_IPV4, base);
          spec.ethertype = 16'h86DD;
          spec.vlan_type = {16'h8100};
        end
        7: begin
          spec = stack({20'd20, 20'd21, 20'd22, 20'd23, 20'd24, 20'd25, 20'd26, 20'd27, 20'd28, 20'd29,
                        20'd30, 20'd31}, PAYLOAD_IPV4, base);
          spec.bottom = -2;
        end
        default: begin
          spec = stack({20'd6006}, PAYLOAD_IPV4, base);
          spec.protocol = 8'd1;
        end
      endcase
      spec.build(bytes);
      spec.length = spec.field_end;
      case_send(spec, next_tag, end_classes[i], classes_looked_up(end_classes[i]) ? 0 : -1);
      spec.length = spec.field_end - 1;
      case_send(spec, next_tag, 10);
      spec.length = 0;
      spec.padding = 70;
      case_send(spec, next_tag++, end_classes[i], classes_looked_up(end_classes[i]) ? 1 : -1);
    end
    for (int length = 1; length < 14; length++) begin
      spec = stack({20'd6007}, PAYLOAD_IPV4, base);
      spec.length = length;
      case_send(spec, next_tag++, 10);
    end
    wait_drained();

    // a range change between headers moves 1001 out of it
    reg_write(INDEX_PW_HIGH, 32'd1000);
    pw_high_now = 20'd1000;
    case_send(stack({20'd16, 20'd1001, 20'd1500}, PAYLOAD_PW_IPV4, base), next_tag++, 11);
    case_send(stack({20'd16, 20'd1000, 20'd1500}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
    wait_drained();
    reg_write(INDEX_PW_LOW, 32'd0);
    pw_low_now = 20'd0;
    case_send(stack({20'd2500, 20'd15}, PAYLOAD_IPV4, base), next_tag++, 1, 0);
    case_send(stack({20'd2500, 20'd16}, PAYLOAD_PW_IPV4, base), next_tag++, 3, 0);
    wait_drained();

    // every candidate payload offset with each inner decode, cut at the window
    for (int vlans = 0; vlans < 3; vlans++) begin
      for (int depth = 1; depth <= 12; depth++) begin
        for (int variant = 0; variant < CANDIDATE_VARIANTS; variant++) begin
          spec = candidate_flow(vlans, depth, variant, pw_low_now, pw_high_now);
          send(spec, next_tag++, 0, 0, WINDOW);
        end
      end
    end
    wait_drained();

    // every candidate payload offset with each inner decode, cut at its end offset and one byte short
    for (int vlans = 0; vlans < 3; vlans++) begin
      for (int depth = 1; depth <= 12; depth++) begin
        for (int variant = 0; variant < CANDIDATE_VARIANTS; variant++) begin
          spec = candidate_flow(vlans, depth, variant, pw_low_now, pw_high_now);
          spec.build(bytes);
          if (spec.field_end > WINDOW) begin
            continue;
          end
          spec.length = spec.field_end;
          send(spec, next_tag, variant / 2 + 1);
          spec.length = spec.field_end - 1;
          send(spec, next_tag++, CLASS_TRUNCATED);
        end
      end
    end
    wait_drained();

    // labels of every value at every depth, with ranges that take in all
    // labels, the upper half or the lower half
    for (int range = 0; range < 3; range++) begin
      pw_low_now = range == 1 ? 20'h80000 : 20'd16;
      pw_high_now = range == 2 ? 20'h7FFFF : 20'hFFFFF;
      configure(pw_low_now, pw_high_now, 32'h000A_0000);
      for (int i = 0; i < 150; i++) begin
        spec = any_stack_flow();
        send(spec, next_tag++, 0, chance(50) ? 0 : 3);
        if (chance(30)) begin
          send(spec, next_tag - 1, 0, 0);
        end
      end
      wait_drained();
    end

    // each slot's GAL and entropy label indicator tests against labels one bit
    // away, and each ethertype test against values one bit away
    pw_low_now = 20'd1000;
    pw_high_now = 20'd1999;
    configure(pw_low_now, pw_high_now, 32'h000A_0000);
    for (int index = 0; index < SPECIAL_LABELS; index++) begin
      for (int slot = 0; slot < 12; slot++) begin
        for (int shape = 0; shape < 3; shape++) begin
          if (special_label_fits(shape, slot)) begin
            send(special_label_flow(shape, slot, special_label(index), pw_low_now, pw_high_now), next_tag++, 0);
          end
        end
      end
    end
    for (int tags = 0; tags < 3; tags++) begin
      for (int index = 0; index < SPECIAL_ETHERTYPES; index++) begin
        send(ethertype_flow(tags, special_ethertype(index), pw_low_now, pw_high_now), next_tag++, 0);
      end
    end
    wait_drained(8000);

    // random pseudowire traffic
    configure(20'd300000, 20'd300999, 32'h000A_0000);
    pw_low_now = 20'd300000;
    pw_high_now = 20'd300999;
    for (int i = 0; i < 400; i++) begin
      if (chance(40) && pool_spec.size() > 0) begin
        send_flow(random_range(0, pool_spec.size() - 1), chance(50) ? 0 : 3);
      end else begin
        send_flow(new_flow(random_kind(15)), chance(50) ? 0 : 3);
      end
    end
    wait_drained();
    latency_probe();
    check_counters();
  endtask

  // Flow IDs of two headers that differ only in their flow label, or in
  // having one: one with the frozen key, two with the flow label in the key
  localparam int FLOW_LABEL_IDS = 1;

  // a header that differs from flow 'tag' only in its flow label; returns its flow
  function int flow_label_variant(header_spec spec, int tag, int expected);
    int variant_tag;
    variant_tag = tag;
    if (FLOW_LABEL_IDS == 2) begin
      variant_tag = next_tag++;
    end
    send(spec, variant_tag, expected, 2, 0, FLOW_LABEL_IDS == 1 ? 1 : 0);
    return variant_tag;
  endfunction

  task automatic run_flow_label();
    header_spec base;
    header_spec spec;
    logic [19:0] deep [$];
    int labelled;
    int other_label;
    int plain;
    int entropy;
    int deep_flow;
    int tag;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    base = random_flow(KIND_PW_IPV4, pw_low_now, pw_high_now);
    base.source_address = 128'h0a09_0001;
    base.destination_address = 128'h0a09_0002;

    // two flows that differ only in their flow label
    labelled = next_tag++;
    case_send(stack({20'd16, 20'd1001, 20'd1500}, PAYLOAD_PW_IPV4, base), labelled, 3, 0);
    other_label = flow_label_variant(stack({20'd16, 20'd1001, 20'd1600}, PAYLOAD_PW_IPV4, base), labelled, 3);
    case_send(stack({20'd16, 20'd1001, 20'd1500}, PAYLOAD_PW_IPV4, base), labelled, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd1600}, PAYLOAD_PW_IPV4, base), other_label, 3, 1);

    // k1 in the range too, and flow labels that differ in bits 16 and 19
    void'(flow_label_variant(stack({20'd16, 20'd1001, 20'd1002}, PAYLOAD_PW_IPV4, base), labelled, 3));
    void'(flow_label_variant(stack({20'd16, 20'd1001, 20'h105DC}, PAYLOAD_PW_IPV4, base), labelled, 3));
    void'(flow_label_variant(stack({20'd16, 20'd1001, 20'h805DC}, PAYLOAD_PW_IPV4, base), labelled, 3));
    void'(flow_label_variant(stack({20'd16, 20'd1001, 20'hFFFFF}, PAYLOAD_PW_IPV4, base), labelled, 3));

    // no flow label, and a flow label of zero
    plain = flow_label_variant(stack({20'd16, 20'd1001}, PAYLOAD_PW_IPV4, base), labelled, 3);
    tag = flow_label_variant(stack({20'd16, 20'd1001, 20'd0}, PAYLOAD_PW_IPV4, base), plain, 3);
    case_send(stack({20'd16, 20'd1001, 20'd0}, PAYLOAD_PW_IPV4, base), tag, 3, 1);

    // stacks without a flow label: GAL, entropy labels, k2 out of the range
    case_send(stack({20'd16, 20'd13, 20'd1001}, PAYLOAD_PW_IPV4, base), plain, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd13}, PAYLOAD_PW_IPV4, base), plain, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd7, 20'd1600}, PAYLOAD_PW_IPV4, base), plain, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd7}, PAYLOAD_PW_IPV4, base), plain, 3, 1);
    case_send(stack({20'd16, 20'd2500, 20'd1001}, PAYLOAD_PW_IPV4, base), plain, 3, 1);

    // flow label next to an entropy label pair and next to GAL
    entropy = flow_label_variant(stack({20'd16, 20'd1001, 20'd7, 20'd1500, 20'd2000}, PAYLOAD_PW_IPV4, base),
                                 labelled, 3);
    case_send(stack({20'd16, 20'd1001, 20'd7, 20'd1600, 20'd2000}, PAYLOAD_PW_IPV4, base), entropy, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd2000, 20'd7, 20'd1500}, PAYLOAD_PW_IPV4, base), entropy, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd2000, 20'd13}, PAYLOAD_PW_IPV4, base), entropy, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd13, 20'd2000}, PAYLOAD_PW_IPV4, base), entropy, 3, 1);
    case_send(stack({20'd16, 20'd1001, 20'd2000, 20'd7}, PAYLOAD_PW_IPV4, base), entropy, 3, 1);
    tag = flow_label_variant(stack({20'd16, 20'd1001, 20'd7, 20'd1500, 20'd2100}, PAYLOAD_PW_IPV4, base),
                             entropy, 3);
    case_send(stack({20'd16, 20'd1001, 20'd2100, 20'd13}, PAYLOAD_PW_IPV4, base), tag, 3, 1);

    // flow label in the last slot
    deep = {20'd20, 20'd21, 20'd22, 20'd23, 20'd24, 20'd25, 20'd26, 20'd27, 20'd28, 20'd29, 20'd1005, 20'd3000};
    deep_flow = next_tag++;
    spec = stack(deep, PAYLOAD_PW_IPV4, base);
    case_send(spec, deep_flow, 3, 0);
    spec.labels[11] = 20'h80BB8;
    void'(flow_label_variant(spec, deep_flow, 3));

    // two VLAN tags ahead of the stack
    spec = stack(deep, PAYLOAD_PW_IPV4, base);
    spec.vlan_type = {16'h88A8, 16'h8100};
    case_send(spec, deep_flow, 3, 1);
    spec.labels[11] = 20'd3001;
    void'(flow_label_variant(spec, deep_flow, 3));
    spec = stack({20'd16, 20'd1001, 20'd1600}, PAYLOAD_PW_IPV4, base);
    spec.vlan_type = {16'h8100, 16'h8100};
    case_send(spec, other_label, 3, 1);
    spec.labels = {20'd16, 20'd1001};
    case_send(spec, plain, 3, 1);

    // the other pseudowire classes
    tag = next_tag++;
    case_send(stack({20'd16, 20'd1003, 20'd1500}, PAYLOAD_PW_IPV6, base), tag, 4, 0);
    void'(flow_label_variant(stack({20'd16, 20'd1003}, PAYLOAD_PW_IPV6, base), tag, 4));
    tag = next_tag++;
    case_send(stack({20'd16, 20'd1003, 20'd1500}, PAYLOAD_PW_ETH, base), tag, 5, 0);
    void'(flow_label_variant(stack({20'd16, 20'd1003}, PAYLOAD_PW_ETH, base), tag, 5));
    wait_drained();
    check_counters();
  endtask

  // Framing: beats before a start, a start inside a header, beats past the
  // window, single-beat headers, odd byte counts and gaps inside headers.
  task automatic run_framing();
    int index;
    int beats;
    logic [255:0] junk;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send_raw(1'b0, i == 2, 6'd32, {8{random_word()}});
    end
    index = new_flow(KIND_IPV4);
    send_flow(index, 0, WINDOW, 0);
    for (int round = 0; round < 120; round++) begin
      case (round % 10)
        0: begin
          send_raw(1'b0, 1'b0, 6'd0, {8{random_word()}});
          send_raw(1'b0, 1'b1, 6'd7, {8{random_word()}}, 2);
        end
        1: begin
          send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, 12);
          send_raw(1'b0, 1'b0, 6'd0, {8{random_word()}}, random_range(0, 3));
        end
        2: begin
          send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, 12);
          send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, 12);
        end
        3: begin
          send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, 12);
          send_raw(1'b0, 1'b0, 6'd0, {8{random_word()}}, 0);
          send_raw(1'b0, 1'b0, 6'd0, {8{random_word()}}, 45);
        end
        4: begin
          pool_spec[index].padding = random_range(100, 200);
          send_flow(index, 0, 0, 1);
          pool_spec[index].padding = 0;
        end
        5: begin
          for (int k = 0; k < 4; k++) begin
            junk = {8{random_word()}};
            junk[8 * 12 +: 16] = chance(50) ? 16'h4788 : 16'h0008;
            send_raw(1'b1, 1'b1, 6'(random_range(0, 63)), junk, 0);
          end
        end
        6: begin
          beats = beat_queue.size();
          send_flow(index, 0, 0, 1, 1'b1);
          for (int k = beats + 1; k < beat_queue.size(); k++) begin
            beat_queue[k].gap = random_range(0, 4);
          end
        end
        7: begin
          send_flow(new_flow(random_kind(10)), 0, 0, -1);
          send_flow(index, 0, WINDOW, 1);
        end
        8: begin
          beats = beat_queue.size();
          send_flow(new_flow(KIND_PW_IPV6), 0, 0, -1);
          beat_queue[beat_queue.size() - 1].eop = 1'b0;
          beat_queue[beat_queue.size() - 1].gap = 0;
        end
        default: begin
          pool_spec[index].padding = 0;
          send_flow(index, random_range(0, 2), 0, 1, 1'b1);
        end
      endcase
    end
    send_flow(index, 0, 0, 1);
    wait_drained();
    latency_probe();
    check_counters();
  endtask

  // Output backpressure and the credit rule: with outputs held the pipe
  // stops taking headers at its capacity and never loses an entry.
  task automatic measure_capacity(int result_percent, int event_percent, output longint capacity);
    longint first;
    wait_drained();
    res_ready_percent = result_percent;
    evt_ready_percent = event_percent;
    first = headers_started;
    for (int i = 0; i < 40; i++) begin
      send_flow(new_flow(random_kind(20)), 0, WINDOW);
    end
    wait_edges(400);
    capacity = headers_started - first;
    res_ready_percent = 100;
    evt_ready_percent = 100;
    wait_drained();
  endtask

  task automatic run_backpressure();
    longint both;
    longint results_only;
    longint events_only;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    for (int i = 0; i < 100; i++) begin
      void'(new_flow(random_kind(0)));
    end
    measure_capacity(0, 0, both);
    measure_capacity(0, 100, results_only);
    measure_capacity(100, 0, events_only);
    $display("capacity: %0d with both outputs held, %0d results, %0d events", both, results_only, events_only);
    if (both < 1 || both > 64 || results_only < both || events_only < both) begin
      fail("capacity under held outputs is out of order");
    end
    if (both != (results_only < events_only ? results_only : events_only)) begin
      fail("capacity with both outputs held is not the smaller one");
    end
    result_limit = results_only;
    event_limit = events_only;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin res_ready_percent = 50; evt_ready_percent = 30; end
        1: begin res_ready_percent = 90; evt_ready_percent = 10; end
        2: begin res_ready_percent = 10; evt_ready_percent = 90; end
        3: begin res_ready_percent = 25; evt_ready_percent = 25; end
        4: begin res_ready_percent = 70; evt_ready_percent = 100; end
        default: begin res_ready_percent = 100; evt_ready_percent = 60; end
      endcase
      for (int i = 0; i < 300; i++) begin
        if (chance(50)) begin
          send_flow(random_range(0, pool_spec.size() - 1), chance(70) ? 0 : random_range(1, 8));
        end else begin
          send_flow(new_flow(random_kind(15)), chance(70) ? 0 : random_range(1, 8));
        end
      end
      wait_drained(30000);
    end
    res_ready_percent = 100;
    evt_ready_percent = 100;
    $display("outstanding at most %0d results and %0d events", max_result_outstanding, max_event_outstanding);
    latency_probe();
    check_counters();
  endtask

  // disabled pipe: DISABLED results and markers at the normal rate
  task automatic run_disabled();
    int first;
    real mean;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    first = pool_spec.size();
    for (int i = 0; i < 40; i++) begin
      send_flow(new_flow(random_kind(0)), 0, WINDOW, 0);
    end
    wait_drained();
    reg_write(INDEX_CONTROL, 32'd0);
    reg_check(INDEX_CONTROL);
    start_edges = {};
    measure_rate = 1'b1;
    for (int i = 0; i < 400; i++) begin
      send_flow(random_range(first, pool_spec.size() - 1), 0, 32 * (1 + i % 4));
    end
    wait_drained();
    measure_rate = 1'b0;
    mean = real'(start_edges[start_edges.size() - 1] - start_edges[0]) / real'(start_edges.size() - 1);
    $display("disabled: %0.3f cycles between headers", mean);
    if (mean > real'(SLOT) + 0.05) begin
      fail($sformatf("disabled pipe takes a header every %0.3f cycles", mean));
    end
    reg_write(INDEX_CONTROL, 32'd1);
    for (int i = 0; i < 40; i++) begin
      send_flow(first + i, 0, WINDOW, 1);
    end
    wait_drained();
    for (int round = 0; round < 10; round++) begin
      reg_write(INDEX_CONTROL, {31'd0, 1'(round % 2)});
      for (int i = 0; i < 30; i++) begin
        send_flow(chance(50) ? random_range(first, pool_spec.size() - 1) : new_flow(random_kind(20)),
                  chance(50) ? 0 : 2);
      end
      wait_drained();
    end
    disabled_framing();
    reg_write(INDEX_CONTROL, 32'd1);
    latency_probe();
    check_counters();
  endtask

  // Headers that start while the pipe is disabled, in each way the window
  // can start them: a single beat on a free slot, a header ended by a start
  // on a free slot, and one ended by a start while the slot is still taken,
  // which waits for the slot while the new header fills the window. Each is
  // DISABLED with its own timestamp, also when a start ends it.
  task automatic disabled_framing();
    wait_drained();
    reg_write(INDEX_CONTROL, 32'd0);
    for (int round = 0; round < 4; round++) begin
      send_raw(1'b1, 1'b1, 6'(random_range(0, 63)), {8{random_word()}}, 3 * SLOT, CLASS_DISABLED);
      send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 3 * SLOT, CLASS_DISABLED);
      send_raw(1'b1, 1'b1, 6'(random_range(1, 32)), {8{random_word()}}, 3 * SLOT, CLASS_DISABLED);
      send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, CLASS_DISABLED);
      send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, CLASS_DISABLED);
      send_raw(1'b1, 1'b1, 6'(random_range(1, 32)), {8{random_word()}}, 0, CLASS_DISABLED);
    end
    wait_drained();
  endtask

  // the pipe page: reset values, masks, read-only and unnamed words, the
  // AGING acceptance rule and the counters
  task automatic run_registers();
    logic [31:0] value;
    int pass_ticks;
    int limit;
    int timeout;
    int shifts [10] = '{0, 1, 2, 3, 4, 8, 12, 13, 20, 52};

    // an access on the first cycle after the reset ends sees the clear
    reset_level = 1'b0;
    wait_edges(6);
    reset_level = 1'b1;
    reg_op_write = 1'b0;
    reg_op_index = INDEX_STATUS;
    reg_state = REG_ISSUE;
    do begin
      step();
    end while (reg_state != REG_DONE);
    reg_state = REG_IDLE;
    if (reg_op_result !== 32'd1 || !reg_op_acked) begin
      fail($sformatf("STATUS reads %h in the first cycle after reset", reg_op_result));
    end
    if (reg_request_edge != release_edge) begin
      fail("bench: the first access did not start on the release edge");
    end
    for (int index = 0; index < 8; index++) begin
      reg_check(index);
    end
    reg_expect(INDEX_STATUS, 32'd1);
    wait_ready();
    reg_expect(INDEX_STATUS, 32'd0);

    // masks and read-only words
    for (int i = 0; i < 6; i++) begin
      value = i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'h0 : (i == 2 ? 32'hA5A5_5A5A : (i == 3 ? 32'h5A5A_A5A5
              : (i == 4 ? 32'hFFFF_FFFE : 32'h0000_0001))));
      for (int index = 0; index < 3; index++) begin
        reg_write(index, value);
        reg_check(index);
      end
      for (int index = 4; index < 9; index++) begin
        reg_write(index, value);
        reg_check(index);
      end
    end
    reg_write(INDEX_CONTROL, 32'd1);
    enabled_now = 1'b1;
    for (int index = 9; index < 256; index += (index < 20 ? 1 : 37)) begin
      reg_write(index, random_word());
      reg_expect(index, 32'd0);
    end

    // AGING takes a timeout T only when 3T and a whole sweeper pass fit below the wrap
    reg_write(INDEX_AGING, 32'hFFD4_F000);
    reg_check(INDEX_AGING);
    for (int i = 0; i < 10; i++) begin
      pass_ticks = (8192 >> shifts[i]) + 2;
      limit = (4095 - pass_ticks) / 3;
      for (int candidate = 0; candidate < 6; candidate++) begin
        timeout = candidate < 4 ? limit - 1 + candidate : (candidate == 4 ? 1 : 4095);
        if (timeout < 1 || timeout > 4095) begin
          continue;
        end
        value = {10'd0, 6'(shifts[i]), 4'd0, 12'(timeout)};
        reg_write(INDEX_AGING, value);
        reg_check(INDEX_AGING);
        if ((model.read_register(INDEX_AGING) == value) != (3 * timeout + pass_ticks < 4096)) begin
          fail($sformatf("model takes AGING %h against the rule", value));
        end
      end
      reg_write(INDEX_AGING, {10'd0, 6'(shifts[i]), 4'd0, 12'd0});
      reg_check(INDEX_AGING);
    end

    // a shift above 52 is refused, whatever the timeout
    for (int shift = 53; shift < 64; shift += 5) begin
      value = model.read_register(INDEX_AGING);
      reg_write(INDEX_AGING, {10'd0, 6'(shift), 4'd0, 12'(shift % 2)});
      reg_check(INDEX_AGING);
      if (model.read_register(INDEX_AGING) != value) begin
        fail("model takes a stamp shift above 52");
      end
    end
    reg_write(INDEX_AGING, 32'h000A_0000);

    // counters after traffic, register reads while headers flow
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    for (int i = 0; i < 60; i++) begin
      void'(new_flow(random_kind(0)));
    end
    for (int i = 0; i < 400; i++) begin
      send_flow(random_range(0, pool_spec.size() - 1), 0);
      if (i % 40 == 0) begin
        void'(new_flow(random_kind(20)));
      end
    end
    for (int i = 0; i < 60; i++) begin
      reg_check(i % 4 == 3 ? INDEX_STATUS : i % 3);
    end
    wait_drained();
    check_counters();
    reg_check(INDEX_STATUS);
    latency_probe();
    check_counters();
  endtask

  // core reset in mid-traffic and mid-header, then traffic
  task automatic run_reset();
    int first;
    logic [31:0] value;
    for (int round = 0; round < 5; round++) begin
      configure(20'd1000, 20'd1999, 32'h000A_0000);
      pw_low_now = 20'd1000;
      pw_high_now = 20'd1999;
      tracker.enabled = 1'b1;
      pool_spec = {};
      pool_kind = {};
      pool_tag = {};
      for (int i = 0; i < 30; i++) begin
        void'(new_flow(random_kind(10)));
      end
      res_ready_percent = round == 1 ? 100 : 20;
      evt_ready_percent = round == 2 ? 100 : 40;
      for (int i = 0; i < 200; i++) begin
        send_flow(random_range(0, pool_spec.size() - 1), chance(80) ? 0 : 2);
      end
      wait_edges(150 + 37 * round);
      for (int i = 0; i < 3000 && !(beat_presented && !beat_queue[0].sop); i++) begin
        step();
      end
      reset_level = 1'b0;
      if (round == 3) begin
        reg_op_write = 1'b0;
        reg_op_index = INDEX_CONTROL;
        reg_state = REG_ISSUE;
        step();
      end
      wait_edges(round == 4 ? 1 : 5);
      if (round == 3) begin
        if (reg_op_acked) fail("register access acknowledged across a reset");
        reg_state = REG_IDLE;
      end

      // the access on the first cycle after the reset ends
      reset_level = 1'b1;
      reg_op_write = 1'b0;
      reg_op_index = INDEX_STATUS;
      reg_state = REG_ISSUE;
      do begin
        step();
      end while (reg_state != REG_DONE);
      reg_state = REG_IDLE;
      if (reg_op_result !== 32'd1) begin
        fail($sformatf("STATUS reads %h after reset", reg_op_result));
      end
      if (round == 2) begin
        wait_edges(100);
        reset_level = 1'b0;
        wait_edges(3);
        reset_level = 1'b1;
      end
      for (int index = 0; index < 8; index++) begin
        reg_check(index);
      end
      res_ready_percent = 100;
      evt_ready_percent = 100;
      wait_drained(3000);
      configure(20'd1000, 20'd1999, 32'h000A_0000);
      for (int i = 0; i < 30; i++) begin
        send_flow(i, 0, 0, -1);
      end
      wait_drained();
    end
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    latency_probe();
    check_counters();
  endtask

  // Flow cache corner cases on keys that the bench builds with chosen hashes

  // Raw signatures 0 and 1 are both stored as 1, so the second hits the
  // first's entry. Signatures that differ in one bit j are two flows: 0
  // against 1 << j, 1 << j against (1 << j) + 1, and random pairs. Each pair
  // shares both bucket indices.
  task automatic signature_collisions(key_solver solver);
    header_spec first;
    header_spec second;
    logic [63:0] mask;
    logic [31:0] signatures [2];
    logic [7:0] index_one;
    logic [7:0] index_two;
    int tags [2];
    mask = key_solver::INDEX_MASK | key_solver::SIGNATURE_MASK;
    for (int order = 0; order < 2; order++) begin
      index_one = fresh_bucket();
      index_two = fresh_bucket();
      first = solved(solver, mask, index_one, index_two, 32'(order));
      second = solved(solver, mask, index_one, index_two, 32'(1 - order));
      tags[0] = next_tag++;
      send(first, tags[0], 2, 2, 0, 0);
      send(second, tags[0], 2, 2, 0, 1);
      send(first, tags[0], 2, 2, 0, 1);
    end
    for (int j = 0; j < 32; j++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: begin
            signatures[0] = 32'd0;
            signatures[1] = 32'd1 << j;
          end
          1: begin
            signatures[0] = 32'd1 << j;
            signatures[1] = (32'd1 << j) | 32'd1;
          end
          default: begin
            signatures[0] = random_word() | 32'h0000_0100;
            signatures[1] = signatures[0] ^ (32'd1 << j);
          end
        endcase
        if (j == 0 && kind < 2) begin
          continue;
        end
        index_one = fresh_bucket();
        index_two = fresh_bucket();
        first = solved(solver, mask, index_one, index_two, signatures[0]);
        second = solved(solver, mask, index_one, index_two, signatures[1]);
        tags[0] = next_tag++;
        tags[1] = next_tag++;
        send(first, tags[0], 2, 2, 0, 0);
        send(second, tags[1], 2, 2, 0, 0);
        send(first, tags[0], 2, 2, 0, 1);
        send(second, tags[1], 2, 2, 0, 1);
      end
    end
    wait_drained();
  endtask

  // Eight live flows in one bucket pair, refreshed so that entry 'older' is
  // the oldest, then 'newer' by 'difference' ticks; a ninth flow must evict
  // the oldest, the first of equals. With 'wrap' the two refreshes straddle
  // the 12-bit wrap of the stamp.
  task automatic victim_trial(key_solver solver, int older, int newer, int difference, bit wrap);
    header_spec keys [9];
    int tags [9];
    logic [7:0] index_one;
    logic [7:0] index_two;
    longint tick;
    longint back;
    int victim;
    header_record probe;
    header_record expected;
    index_one = fresh_bucket();
    index_two = fresh_bucket();
    for (int k = 0; k < 9; k++) begin
      keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
      tags[k] = next_tag++;
    end
    wait_drained();
    tick = next_tick() + 2;
    if (wrap) begin
      back = (tick + 10 - 4095) % 4096;
      ts_offset -= 64'(back) << model.stamp_shift();
      tick -= back;
    end
    for (int k = 0; k < 8; k++) begin
      send_tick(keys[k], tags[k], tick + k, 0);
    end
    tick += 10;
    send_tick(keys[older], tags[older], tick, 1);
    tick += difference;
    send_tick(keys[newer], tags[newer], tick, 1);
    for (int k = 0; k < 8; k++) begin
      if (k != older && k != newer) begin
        tick++;
        send_tick(keys[k], tags[k], tick, 1);
      end
    end
    send_tick(keys[8], tags[8], tick + 1, 0);
    wait_drained();
    victim = difference == 0 && newer < older ? newer : older;
    probe = tag_record[tags[8]];
    expected = tag_record[tags[victim]];
    if (!probe.event_out[104] || probe.event_out[103:84] != expected.result_out[83:64]) begin
      fail($sformatf("bench: entry %0d, %0d ticks older than entry %0d, was not the victim (event %h)", older,
                     difference, newer, probe.event_out));
    end
  endtask

  task automatic victim_order(key_solver solver);
    int older;
    int newer;
    configure(20'd1000, 20'd1999, 32'h0003_0000);
    victim_trial(solver, 6, 5, 1, 1'b0);
    victim_trial(solver, 6, 5, 1, 1'b0);
    victim_trial(solver, 6, 5, 0, 1'b0);
    victim_trial(solver, 5, 6, 0, 1'b0);
    victim_trial(solver, 5, 6, 1, 1'b0);
    victim_trial(solver, 6, 5, 2, 1'b0);
    victim_trial(solver, 6, 5, 3, 1'b0);
    victim_trial(solver, 6, 5, 16, 1'b0);
    victim_trial(solver, 6, 5, 100, 1'b0);
    victim_trial(solver, 6, 5, 1, 1'b1);
    victim_trial(solver, 5, 6, 1, 1'b1);
    for (int trial = 0; trial < 16; trial++) begin
      older = random_range(0, 7);
      newer = (older + random_range(1, 7)) % 8;
      victim_trial(solver, older, newer, trial % 4 == 0 ? 0 : random_range(1, 40), trial % 5 == 4);
    end
  endtask

  // With aging on: eight flows fill one bucket pair, all but entry j are
  // refreshed, and entry j expires at the next lookup, which no earlier
  // lookup (and so no sweep) saw coming. The flow of entry j, or a new
  // flow, must take entry j without an eviction. Then all eight expire
  // and each comes back to a miss.
  task automatic expired_entries(key_solver solver);
    header_spec keys [9];
    header_spec filler;
    int tags [9];
    int filler_tag;
    logic [7:0] index_one;
    logic [7:0] index_two;
    longint start;
    longint tick;
    longint last_lookup;
    header_record fill;
    header_record probe;
    configure(20'd1000, 20'd1999, 32'h0002_0028);
    tracker.enabled = 1'b0;
    index_one = fresh_bucket();
    index_two = fresh_bucket();
    for (int k = 0; k < 9; k++) begin
      keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
      tags[k] = next_tag++;
    end
    filler = solved(solver, key_solver::INDEX_MASK, fresh_bucket(), fresh_bucket());
    filler_tag = next_tag++;
    last_lookup = next_tick();
    for (int j = 0; j < 8; j++) begin
      for (int own = 0; own < 2; own++) begin
        // a quiet gap past the timeout empties the cache first
        start = next_tick() + 2 > last_lookup + 41 ? next_tick() + 2 : last_lookup + 41;
        for (int k = 0; k < 8; k++) begin
          send_tick(keys[k], tags[k], start + k, 0);
        end
        tick = start + 30;
        for (int k = 0; k < 8; k++) begin
          if (k != j) begin
            send_tick(keys[k], tags[k], tick, 1);
            tick++;
          end
        end
        fill = tag_record[tags[j]];
        send_tick(keys[own ? j : 8], tags[own ? j : 8], start + 50, 0);
        last_lookup = start + 50;
        wait_drained();
        probe = tag_record[tags[own ? j : 8]];
        if (probe.result_out[74:64] != fill.result_out[74:64] || probe.event_out[104]) begin
          fail($sformatf("bench: expired entry %0d was not the victim (event %h)", j, probe.event_out));
        end
      end
    end
    start = next_tick() + 2 > last_lookup + 41 ? next_tick() + 2 : last_lookup + 41;
    for (int k = 0; k < 8; k++) begin
      send_tick(keys[k], tags[k], start + k, 0);
    end
    send_tick(filler, filler_tag, start + 30, -1);
    for (int k = 7; k >= 0; k--) begin
      send_tick(keys[k], tags[k], start + 55 - k, 0);
    end
    wait_drained();
    configure(20'd1000, 20'd1999, 32'h000A_0000);
  endtask

  // With a timeout of one tick, and three-beat headers a beat apart so that
  // their starts are a tick apart, every lookup empties the cache. Every
  // header misses into way 0 of table 0, and every word it writes is stale
  // at the next lookup. A flow for each address fills SRAM 0, and the flows
  // then come back at random for three sweeper passes, and once more in
  // order. Busy on stale words, the sweeper reads each word just before the
  // lookup of that slot writes. Where that lookup writes the same word, the
  // sweeper must drop its own write, or that flow's next ID repeats a
  // generation.
  task automatic sweeper_collisions(key_solver solver);
    localparam int RANDOM_HEADERS = 1920;
    header_spec flows [256];
    int tags [256];
    int flow;
    configure(20'd1000, 20'd1999, 32'h0002_0001);
    tracker.enabled = 1'b0;
    for (int a = 0; a < 256; a++) begin
      flows[a] = solved(solver, 64'h0000_00FF_0000_0000, 8'(a), 8'd0);
      tags[a] = next_tag++;
    end
    for (int i = 0; i < RANDOM_HEADERS + 512; i++) begin
      flow = i < 256 || i >= RANDOM_HEADERS + 256 ? i % 256 : random_range(0, 255);
      send(flows[flow], tags[flow], 2, 1, 0, 0);
    end
    wait_drained(4 * RANDOM_HEADERS + 4000);
    configure(20'd1000, 20'd1999, 32'h000A_0000);
  endtask

  // Nine flows of one bucket pair come round in turn with aging off, so each
  // miss evicts the oldest entry and each of the eight entries takes its next
  // generation every eight headers. After 2,056 misses every entry has been
  // reused at generation 256 or more, and the eight live flows then hit with
  // IDs whose generation has its top bit set.
  task automatic generation_wrap(key_solver solver);
    localparam int MISSES = 8 * 256 + 8;
    header_spec keys [9];
    int tags [9];
    logic [7:0] index_one;
    logic [7:0] index_two;
    int flow;
    configure(20'd1000, 20'd1999, 32'h0000_0000);
    tracker.enabled = 1'b1;
    index_one = fresh_bucket();
    index_two = fresh_bucket();
    for (int k = 0; k < 9; k++) begin
      keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
      tags[k] = next_tag++;
    end
    for (int i = 0; i < MISSES + 8; i++) begin
      flow = i < MISSES ? i % 9 : (i - 8) % 9;
      send(keys[flow], tags[flow], 2, 0, 0, i < MISSES ? 0 : 1);
    end
    wait_drained(12000);
    configure(20'd1000, 20'd1999, 32'h000A_0000);
  endtask

  // Ages at the timeout and one tick either side of it, for a flow X in
  // entry 0 or 1 of its word. Flow Y shares X's bucket and is refreshed while
  // X is live, so that lookup's write keeps X. A flow in another bucket is
  // then the last lookup, at X's age, and the pipe idles for two sweeper
  // passes before X comes back at that same age. X hits below the timeout,
  // and at or past it misses into its own entry at the next generation, with
  // no eviction. X's stamp is 63 in its block of 256 ticks, so at the timeout
  // the low end of the stamp window crosses into the next quarter of the block.
  task automatic expiry_boundary(key_solver solver);
    localparam int TIMEOUT = 40;
    localparam int SHIFT = 6;
    localparam int IDLE_EDGES = 4400;
    header_spec watched;
    header_spec partner;
    header_spec other;
    int watched_tag;
    int partner_tag;
    int other_tag;
    logic [7:0] index_one;
    logic [7:0] index_two;
    longint start;
    longint back;
    logic [63:0] last_ts;
    logic [19:0] first_id;
    logic [19:0] probe_id;
    header_record probe;
    configure(20'd1000, 20'd1999, {10'd0, 6'(SHIFT), 4'd0, 12'(TIMEOUT)});
    tracker.enabled = 1'b0;
    for (int entry = 0; entry < 2; entry++) begin
      for (int age = TIMEOUT - 1; age <= TIMEOUT + 1; age++) begin
        index_one = fresh_bucket();
        index_two = fresh_bucket();
        watched = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
        partner = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
        other = solved(solver, key_solver::INDEX_MASK, fresh_bucket(), fresh_bucket());
        watched_tag = next_tag++;
        partner_tag = next_tag++;
        other_tag = next_tag++;

        // time steps back to the stamp, which empties the cache
        wait_drained();
        start = next_tick() + 2;
        back = (start - 63) % 256;
        ts_offset -= 64'(back) << SHIFT;
        start -= back;
        if (entry == 0) begin
          send_tick(watched, watched_tag, start, 0);
          send_tick(partner, partner_tag, start, 0);
        end else begin
          send_tick(partner, partner_tag, start, 0);
          send_tick(watched, watched_tag, start, 0);
        end
        send_tick(partner, partner_tag, start + TIMEOUT - 1, 1);
        send_tick(other, other_tag, start + age, 0);
        wait_drained();
        first_id = tag_record[watched_tag].result_out[83:64];
        last_ts = tag_record[other_tag].ts;

        // idle passes with the tick held
        wait_edges(IDLE_EDGES);
        ts_offset = last_ts + 64'd8 - ts_base - 64'(bus.edge_count + 2);
        send_tick(watched, watched_tag, start + age, age < TIMEOUT ? 1 : 0);
        wait_drained();
        probe = tag_record[watched_tag];
        probe_id = probe.result_out[83:64];
        if (first_id[10] || first_id[1:0] != 2'(entry)) begin
          fail($sformatf("bench: flow X took ID %h, not entry %0d of its word", first_id, entry));
        end
        if (age < TIMEOUT ? probe_id != first_id
                          : probe_id[10:0] != first_id[10:0] || probe_id[19:11] != first_id[19:11] + 9'd1
                            || probe.event_out[104]) begin
          fail($sformatf("bench: flow X at age %0d of %0d got ID %h after %h (event %h)", age, TIMEOUT, probe_id,
                         first_id, probe.event_out));
        end
      end
    end
    configure(20'd1000, 20'd1999, 32'h000A_0000);
  endtask

  // The gap that empties the cache is taken from the previous looked-up
  // header, on the full tick count. Flow F is written, a header that is not
  // looked up comes with a timestamp 4,046 ticks earlier, and F comes back
  // 10 ticks after that. F's 12-bit age is 60, below the timeout, but time
  // went back since the last lookup, so the cache is empty and F misses.
  task automatic earlier_time(key_solver solver);
    header_spec flow;
    header_spec other;
    int tag;
    longint tick;
    configure(20'd1000, 20'd1999, 32'h0002_0064);
    tracker.enabled = 1'b0;
    for (int round = 0; round < 12; round++) begin
      flow = solved(solver, key_solver::INDEX_MASK, fresh_bucket(), fresh_bucket());
      tag = next_tag++;
      tick = next_tick() + 2;
      send_tick(flow, tag, tick, round < 6 ? 0 : -1);
      wait_drained();
      ts_offset -= 64'(4046 + (next_tick() + 2 - tick)) << 2;
      tick = next_tick() + 2;
      case (round % 6)
        0: send_other(0, 0);
        1: send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, CLASS_MALFORMED);
        2: begin
          reg_write(INDEX_CONTROL, 32'd0);
          send_other(0, 0);
        end
        3: send_raw(1'b1, 1'b1, 6'd9, {8{random_word()}}, 0, CLASS_TRUNCATED);
        4: send_other(0, 40);
        default: ;
      endcase
      if (round % 6 == 2) begin
        wait_drained();
        reg_write(INDEX_CONTROL, 32'd1);
      end
      tick = tick + 10 > next_tick() + 2 ? tick + 10 : next_tick() + 2;
      send_tick(flow, tag, tick, 0, 1'b0);
      wait_drained();
    end
    configure(20'd1000, 20'd1999, 32'h000A_0000);
  endtask

  task automatic run_cache();
    key_solver solver;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    tracker.enabled = 1'b1;
    solver = new(pw_low_now, pw_high_now);
    signature_collisions(solver);
    victim_order(solver);
    generation_wrap(solver);
    sweeper_collisions(solver);
    expired_entries(solver);
    expiry_boundary(solver);
    unvisited_expiry();
    earlier_time(solver);
    latency_probe();
    check_counters();
  endtask

  // everything at random, with configuration changes between bursts
  task automatic run_random();
    int choice;
    configure(20'd1000, 20'd1999, 32'h000A_0000);
    expect_kinds = 1'b0;
    for (int i = 0; i < 80; i++) begin
      void'(new_flow(random_kind(0)));
    end
    for (int burst = 0; burst < 14; burst++) begin
      res_ready_percent = chance(50) ? 100 : random_range(20, 100);
      evt_ready_percent = chance(50) ? 100 : random_range(20, 100);
      for (int i = 0; i < 150; i++) begin
        if (chance(3)) begin
          send_raw(1'b1, 1'b0, 6'd0, {8{random_word()}}, 0, 12);
        end
        if (chance(60)) begin
          send_flow(random_range(0, pool_spec.size() - 1), chance(60) ? 0 : random_range(1, 6));
        end else begin
          send_flow(new_flow(random_kind(15)), chance(60) ? 0 : random_range(1, 6));
        end
      end
      wait_drained(20000);
      choice = random_range(0, 4);
      case (choice)
        0: reg_write(INDEX_AGING, {10'd0, 6'(random_range(4, 12)), 4'd0, 12'(random_range(0, 1500))});
        1: reg_write(INDEX_CONTROL, {31'd0, 1'(chance(75))});
        2: begin
          pw_low_now = 20'(random_range(16, 3000));
          pw_high_now = pw_low_now + 20'(random_range(0, 3000));
          reg_write(INDEX_PW_LOW, {12'd0, pw_low_now});
          reg_write(INDEX_PW_HIGH, {12'd0, pw_high_now});
        end
        default: reg_write(INDEX_AGING, 32'h000A_0000);
      endcase
    end
    reg_write(INDEX_CONTROL, 32'd1);
    latency_probe();
    check_counters();
  endtask


  task automatic main();
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (test_name != "registers") begin
      bring_up();
    end
    case (test_name)
      "workload": run_workload();
      "back_to_back": run_back_to_back();
      "churn": run_churn();
      "aging": run_aging();
      "pseudowire": begin
        run_flow_label();
        run_pseudowire();
      end
      "framing": run_framing();
      "backpressure": run_backpressure();
      "disabled": run_disabled();
      "registers": run_registers();
      "reset": run_reset();
      "random": run_random();
      "cache": run_cache();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    finish_run();
  endtask

  function new(virtual mfc_pipe_bench_bus bus_handle);
    bus = bus_handle;
    model = new();
    frame = new(0);
    tracker = new();
  endfunction

endclass

module mfc_pipe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  mfc_pipe_bench_bus bus (clk);
  mfc_pipe_bench bench;

  // pipe inputs, copied from the bench after each of its ticks
  // The bench does not write these through its virtual interface, because
  // the simulator then missed the change in logic that reads them.
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic hdr_valid = 1'b0;
  logic hdr_sop = 1'b0;
  logic hdr_eop = 1'b0;
  logic [5:0] hdr_bytes = 6'd0;
  logic [63:0] hdr_ts = 64'd0;
  logic [255:0] hdr_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic evt_ready = 1'b0;
  logic res_ready = 1'b0;

  mfc_pipe dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(bus.scan_out),
    .hdr_valid(hdr_valid),
    .hdr_ready(bus.hdr_ready),
    .hdr_sop(hdr_sop),
    .hdr_eop(hdr_eop),
    .hdr_bytes(hdr_bytes),
    .hdr_ts(hdr_ts),
    .hdr_data(hdr_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(bus.reg_ack),
    .reg_rdata(bus.reg_rdata),
    .evt_valid(bus.evt_valid),
    .evt_ready(evt_ready),
    .evt_data(bus.evt_data),
    .res_valid(bus.res_valid),
    .res_ready(res_ready),
    .res_data(bus.res_data)
  );

  // clock
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    while (bus.running) begin
      #(period / 2.0);
      clk = 1'b1;
      bus.edge_count++;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    bench = new(bus);
    fork
      bench.main();
    join_none
  end

  always @(negedge clk) begin
    bench.tick();
    rst_n = bench.rst_n;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
    hdr_valid = bench.hdr_valid;
    hdr_sop = bench.hdr_sop;
    hdr_eop = bench.hdr_eop;
    hdr_bytes = bench.hdr_bytes;
    hdr_ts = bench.hdr_ts;
    hdr_data = bench.hdr_data;
    reg_req = bench.reg_req;
    reg_we = bench.reg_we;
    reg_addr = bench.reg_addr;
    reg_wdata = bench.reg_wdata;
    evt_ready = bench.evt_ready;
    res_ready = bench.res_ready;
    -> bench.ticked;
  end

endmodule
