// Self-checking testbench of the subsystem top against the reference model

import mfc_bench_pkg::*;

// the top's outputs as the bench samples them
interface mfc_top_bench_bus (input logic clk, input logic clk_reg);
  logic [39:0] scan_out;
  logic [3:0] hdr_ready;
  logic res_valid;
  logic [95:0] res_data;
  logic evt_valid;
  logic [127:0] evt_data;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  longint edge_count = 0;
  bit running = 1'b1;
endinterface

// The bench works at the falling clk edge before each rising edge, like the
// pipe bench, and runs the AXI master only before rising edges of clk_reg,
// which come on odd-numbered clk edges.
class mfc_top_bench;

  localparam longint WATCHDOG_EDGES = 160000;
  localparam int DRAIN_EDGES = 8000;
  localparam int CLEAR_EDGES = 256;
  localparam int STALL_WINDOW = 40;
  localparam int MERGE_MARGIN = 8;
  localparam int LATENCY_LIMIT = 19;
  localparam int ERROR_LIMIT = 30;

  // AXI responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  virtual mfc_top_bench_bus bus;
  event ticked;

  // inputs of the design, which the module copies after each tick
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = 40'd0;
  logic [3:0] hdr_valid = 4'd0;
  logic [3:0] hdr_sop = 4'd0;
  logic [3:0] hdr_eop = 4'd0;
  logic [3:0][5:0] hdr_bytes = '0;
  logic [3:0][63:0] hdr_ts = '0;
  logic [3:0][255:0] hdr_data = '0;
  logic res_ready = 1'b0;
  logic evt_ready = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = 16'd0;
  logic [2:0] axi_awprot = 3'd0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0] axi_wstrb = 4'd0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = 16'd0;
  logic [2:0] axi_arprot = 3'd0;
  logic axi_rready = 1'b0;

  string test_name;
  int error_count = 0;
  mfc_model_pkg::mfc_top_model model;
  framer frame [4];
  flow_tracker tracker [4];

  // header drivers
  beat_t beat_queue [4][$];
  bit beat_presented [4];
  bit beat_taken [4];
  int idle_ts_mode [4];
  logic [63:0] last_start_ts [4];
  logic [63:0] ts_base = 64'h0000_0456_7890_0000;
  logic [63:0] global_ts;
  logic [63:0] latest_start_ts = 64'd0;
  bit real_time_stamps = 1'b0;
  longint offer_edge [4];

  // the timestamp rule on each port, checked while stamp_rule is set
  bit stamp_rule = 1'b0;
  bit rule_started [4];
  logic [63:0] rule_ts [4];
  longint rule_edge [4];

  // expectations
  header_record pending [4][$];
  header_record event_pending [4][$];
  header_record track_queue [4][$];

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
  longint event_valid_since = 0;
  longint last_stall_edge = -1000;
  longint last_input_stall [4];

  longint headers_started = 0;
  bit measure_rate = 1'b0;
  longint start_edges [4][$];
  int latency_max = -1;
  int latency_count = 0;
  int class_count [16];
  int tie_count = 0;
  logic [63:0] last_result_ts = 64'd0;
  int last_result_pipe = -1;
  bit keep_order = 1'b0;
  header_record result_order [$];
  header_record event_order [$];
  bit enabled_now [4];
  bit expect_kinds = 1'b1;
  logic [19:0] pw_low_now [4];
  logic [19:0] pw_high_now [4];

  // random flows kept for repeats, one pool a port
  header_spec pool_spec [4][$];
  kind_t pool_kind [4][$];
  int pool_tag [4][$];
  int next_tag = 1;
  header_record tag_record [int];

  // AXI master, one group (a write, a read or both) at a time
  bit reg_reset_level = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit axi_busy = 1'b0;
  bit group_write;
  bit group_read;
  logic [15:0] group_write_address;
  logic [31:0] group_write_data;
  logic [15:0] group_read_address;
  int aw_delay;
  int w_delay;
  int ar_delay;
  int b_delay;
  int r_delay;
  bit aw_done;
  bit w_done;
  bit ar_done;
  bit b_done;
  bit r_done;
  bit aw_now;
  bit w_now;
  bit ar_now;
  bit write_issued;
  logic [1:0] expect_bresp;
  logic [1:0] expect_rresp;
  logic [31:0] expect_rdata;
  bit check_rdata;
  logic [1:0] got_bresp;
  logic [1:0] got_rresp;
  logic [31:0] got_rdata;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_hold_resp;
  logic [1:0] r_hold_resp;
  logic [31:0] r_hold_data;
  bit counters_quiet = 1'b0;
  longint read_start_edge;
  int pipe_read_cycles_min = 1000;
  int pipe_read_cycles_max = 0;

  function new(virtual mfc_top_bench_bus bus_handle);
    bus = bus_handle;
    model = new();
    for (int p = 0; p < 4; p++) begin
      frame[p] = new(p);
      tracker[p] = new();
      beat_presented[p] = 1'b0;
      beat_taken[p] = 1'b0;
      last_input_stall[p] = -1000;
      enabled_now[p] = 1'b1;
      pw_low_now[p] = 20'd1000;
      pw_high_now[p] = 20'd1999;
    end
  endfunction

  function void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR edge %0d (%s): %s", bus.edge_count + 1, test_name, message);
    end
  endfunction

  function void flush_expectations();
    for (int p = 0; p < 4; p++) begin
      frame[p].reset();
      pending[p] = {};
      event_pending[p] = {};
      track_queue[p] = {};
      tracker[p].reset();
      tracker[p].clear_counts();
      enabled_now[p] = 1'b1;
      for (int i = 0; i < beat_queue[p].size(); i++) begin
        beat_queue[p][i].expect_class = 0;
        beat_queue[p][i].expect_hit = -1;
      end
    end
  endfunction

  // a header completed at its port
  function void on_complete(header_record record);
    logic [95:0] result;
    logic [127:0] event_entry;
    int p;
    p = record.port;
    model.pipe[p].process(record.bytes, record.ts, record.malformed, result, event_entry);
    result[95:94] = 2'(p);
    event_entry[127:126] = 2'(p);
    record.result = result;
    record.event_entry = event_entry;
    record.marker = event_entry[105];
    record.input_stall = last_input_stall[p] >= record.first_edge - 2 * SLOT - 4;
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
    if (record.marker) begin
      record.event_seen = 1'b1;
      record.event_out = event_entry;
      for (int i = 0; i < event_pending[p].size(); i++) begin
        if (event_pending[p][i] == record) begin
          event_pending[p].delete(i);
          break;
        end
      end
    end
    track_queue[p].push_back(record);
    tag_record[record.tag] = record;
  endfunction

  function void on_first_valid(header_record record, longint edge_index);
    int latency;
    record.first_valid = edge_index;
    latency = int'(edge_index - record.last_edge);
    if (!record.malformed && !record.slot_wait && !record.input_stall
        && last_stall_edge < record.last_edge - STALL_WINDOW && !res_valid_previous) begin
      record.qualified = 1'b1;
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("uncontended header on port %0d took %0d cycles to its result", record.port, latency));
      end
    end
  endfunction

  // Merge order: an entry may not leave while another header with an
  // earlier timestamp, or an equal one on a lower pipe, still waits for its
  // own entry in that stream, if that header started on or before the edge
  // on which the leaving entry's header started, or long enough before the
  // entry reached the output. A start beat that a port offers and the top
  // has not taken yet counts from the edge on which it was first offered.
  function void check_order(header_record record, longint edge_index, bit events);
    header_record other;
    int p;
    logic [63:0] ts;
    logic [63:0] offered_ts;
    string stream;
    stream = "result";
    if (events) begin
      stream = "event";
    end
    p = record.port;
    ts = record.ts;
    for (int q = 0; q < 4; q++) begin
      if (q == p) begin
        continue;
      end
      if (beat_presented[q] && !beat_taken[q] && beat_queue[q][0].sop) begin
        offered_ts = beat_queue[q][0].ts;
        if (model.merge_before(offered_ts, q, ts, p)
            && (offer_edge[q] <= record.offer_edge || offer_edge[q] <= edge_index - MERGE_MARGIN)) begin
          fail($sformatf("%s of pipe %0d stamped base+%0d left while port %0d offered a start stamped base+%0d since edge %0d",
                         stream, p, ts - ts_base, q, offered_ts - ts_base, offer_edge[q]));
        end
      end
      other = null;
      if (events && event_pending[q].size() > 0) begin
        other = event_pending[q][0];
      end
      if (!events && pending[q].size() > 0) begin
        other = pending[q][0];
      end
      if (other != null && model.merge_before(other.ts, q, ts, p)
          && (other.first_edge <= record.first_edge || other.first_edge <= edge_index - MERGE_MARGIN)) begin
        fail($sformatf("%s of pipe %0d (ts %0d) left before pipe %0d's header %0d (ts %0d, started edge %0d)",
                       events ? "event" : "result", p, ts, q, other.number, other.ts, other.first_edge));
      end
    end
  endfunction

  // AXI address decode: 0 global, 1 to 4 pipe page plus one, -1 DECERR
  function int decode(logic [15:0] address);
    if (address[15:10] == 6'd0) begin
      return 0;
    end
    if (address[15:12] >= 4'd1 && address[15:12] <= 4'd4 && address[11:10] == 2'd0) begin
      return int'(address[15:12]);
    end
    return -1;
  endfunction

  function void expect_write(longint edge_index);
    int page;
    int index;
    page = decode(group_write_address);
    index = int'(group_write_address[9:2]);
    expect_bresp = OKAY;
    if (page < 0) begin
      expect_bresp = DECERR;
    end else if (page == 0) begin
      model.write_global({22'd0, group_write_address[9:2], 2'b00}, group_write_data);
    end else if (!rst_n) begin
      expect_bresp = SLVERR;
    end else begin
      model.pipe[page - 1].write_register(index, group_write_data);
      if (index == INDEX_CONTROL) begin
        enabled_now[page - 1] = group_write_data[0];
      end
    end
  endfunction

  function void expect_read(longint edge_index);
    int page;
    int index;
    page = decode(group_read_address);
    index = int'(group_read_address[9:2]);
    expect_rresp = OKAY;
    check_rdata = 1'b1;
    expect_rdata = 32'd0;
    read_start_edge = edge_index;
    if (page < 0) begin
      expect_rresp = DECERR;
    end else if (page == 0) begin
      expect_rdata = model.read_global({22'd0, group_read_address[9:2], 2'b00});
    end else if (!rst_n) begin
      expect_rresp = SLVERR;
    end else if (index == INDEX_STATUS) begin
      if (release_edge >= 0 && edge_index + 12 < release_edge + CLEAR_EDGES) begin
        expect_rdata = 32'd1;
      end else if (release_edge >= 0 && edge_index < release_edge + CLEAR_EDGES + 40) begin
        check_rdata = 1'b0;
      end
    end else begin
      expect_rdata = model.pipe[page - 1].read_register(index);
      if (index >= INDEX_HEADERS && index <= INDEX_EVICTIONS && !counters_quiet) begin
        check_rdata = 1'b0;
      end
    end
  endfunction

  // AXI master, before each clk_reg rising edge
  function void axi_drive();
    rst_reg_n = reg_reset_level;
    if (aw_now) aw_done = 1'b1;
    if (w_now) w_done = 1'b1;
    if (ar_now) ar_done = 1'b1;
    aw_now = 1'b0;
    w_now = 1'b0;
    ar_now = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = 16'($urandom);
    axi_wdata = random_word();
    axi_araddr = 16'($urandom);
    axi_awprot = 3'($urandom);
    axi_arprot = 3'($urandom);
    axi_wstrb = 4'($urandom);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (!axi_busy) begin
      return;
    end
    if (group_write && !aw_done) begin
      if (aw_delay > 0) begin
        aw_delay--;
      end else begin
        axi_awvalid = 1'b1;
        axi_awaddr = group_write_address;
      end
    end
    if (group_write && !w_done) begin
      if (w_delay > 0) begin
        w_delay--;
      end else begin
        axi_wvalid = 1'b1;
        axi_wdata = group_write_data;
      end
    end
    if (group_read && !ar_done) begin
      if (ar_delay > 0) begin
        ar_delay--;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = group_read_address;
      end
    end
    if (group_write && !b_done) begin
      if (b_delay > 0) begin
        b_delay--;
      end else begin
        axi_bready = 1'b1;
      end
    end
    if (group_read && !r_done) begin
      if (r_delay > 0) begin
        r_delay--;
      end else begin
        axi_rready = 1'b1;
      end
    end
  endfunction

  function void axi_monitor(longint e);
    if (!rst_reg_n) begin
      if (!reg_reset_seen) begin
        model.register_reset();
        axi_busy = 1'b0;
        aw_now = 1'b0;
        w_now = 1'b0;
        ar_now = 1'b0;
      end else begin
        if (bus.axi_awready || bus.axi_wready || bus.axi_arready) begin
          fail("AXI ready high during register reset");
        end
        if (bus.axi_bvalid || bus.axi_rvalid) begin
          fail("AXI response during register reset");
        end
      end
      reg_reset_seen = 1'b1;
      b_hold = 1'b0;
      r_hold = 1'b0;
      return;
    end
    reg_reset_seen = 1'b0;

    // responses hold until taken
    if (b_hold && (!bus.axi_bvalid || bus.axi_bresp !== b_hold_resp)) begin
      fail("write response dropped or changed before its transfer");
    end
    if (r_hold && (!bus.axi_rvalid || bus.axi_rresp !== r_hold_resp || bus.axi_rdata !== r_hold_data)) begin
      fail("read response dropped or changed before its transfer");
    end
    b_hold = bus.axi_bvalid && !axi_bready;
    b_hold_resp = bus.axi_bresp;
    r_hold = bus.axi_rvalid && !axi_rready;
    r_hold_resp = bus.axi_rresp;
    r_hold_data = bus.axi_rdata;

    if (bus.axi_bvalid) begin
      if (!(axi_busy && group_write && write_issued && !b_done)) begin
        fail($sformatf("write response %0d with no write outstanding", bus.axi_bresp));
      end else if (axi_bready) begin
        got_bresp = bus.axi_bresp;
        b_done = 1'b1;
        if (got_bresp !== expect_bresp) begin
          fail($sformatf("write of %h to %h answers %0d, expected %0d", group_write_data, group_write_address,
                         got_bresp, expect_bresp));
        end
      end
    end
    if (bus.axi_rvalid) begin
      if (!(axi_busy && group_read && ar_done && !r_done)) begin
        fail($sformatf("read response %h with no read outstanding", bus.axi_rdata));
      end else if (axi_rready) begin
        got_rresp = bus.axi_rresp;
        got_rdata = bus.axi_rdata;
        r_done = 1'b1;
        if (decode(group_read_address) > 0 && got_rresp == OKAY) begin
          if (e - read_start_edge < pipe_read_cycles_min) pipe_read_cycles_min = int'(e - read_start_edge);
          if (e - read_start_edge > pipe_read_cycles_max) pipe_read_cycles_max = int'(e - read_start_edge);
        end
        if (got_rresp !== expect_rresp) begin
          fail($sformatf("read of %h answers %0d, expected %0d", group_read_address, got_rresp, expect_rresp));
        end else if (check_rdata && got_rdata !== expect_rdata) begin
          fail($sformatf("read of %h returns %h, expected %h", group_read_address, got_rdata, expect_rdata));
        end
      end
    end

    // requests
    if (axi_busy) begin
      aw_now = axi_awvalid && bus.axi_awready;
      w_now = axi_wvalid && bus.axi_wready;
      ar_now = axi_arvalid && bus.axi_arready;
      if (group_write && !write_issued && (aw_done || aw_now) && (w_done || w_now)) begin
        write_issued = 1'b1;
        expect_write(e);
      end
      if (ar_now) begin
        expect_read(e);
      end
      if ((!group_write || b_done) && (!group_read || r_done)) begin
        axi_busy = 1'b0;
      end
    end
  endfunction

  // a core reset hits an access to a pipe page that is still pending
  function void axi_core_reset();
    if (axi_busy && group_write && decode(group_write_address) > 0 && !b_done) begin
      expect_bresp = SLVERR;
    end
    if (axi_busy && group_read && decode(group_read_address) > 0 && !r_done) begin
      expect_rresp = SLVERR;
      expect_rdata = 32'd0;
      check_rdata = 1'b1;
    end
  endfunction

  // one cycle, evaluated at the falling edge before rising edge e
  function void tick();
    longint e;
    bit register_edge;
    bit waiting;
    header_record record;
    int p;
    e = bus.edge_count + 1;
    register_edge = e % 2 == 1;
    if (e > WATCHDOG_EDGES) begin
      fail("watchdog");
      finish_run();
    end

    // retire beats taken at the last edge
    waiting = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (beat_taken[q]) begin
        void'(beat_queue[q].pop_front());
        beat_presented[q] = 1'b0;
        beat_taken[q] = 1'b0;
      end
      if (beat_presented[q] && beat_queue[q][0].sop) begin
        waiting = 1'b1;
      end
    end

    // A start beat keeps the timestamp it was shown with, so the clock for
    // new starts stops while any start waits: a header that starts later
    // never carries an earlier timestamp, and ties happen. With stamps on
    // real time the clock never stops, as a MAC's nanosecond count, so a
    // start refused on one port is older than a later start on another.
    if (!waiting || real_time_stamps) begin
      global_ts = ts_base + 64'(e);
    end

    // drive
    rst_n = reset_level;
    for (int q = 0; q < 4; q++) begin
      if (!beat_presented[q] && beat_queue[q].size() > 0) begin
        if (beat_queue[q][0].gap > 0) begin
          beat_queue[q][0].gap = beat_queue[q][0].gap - 1;
        end else begin
          beat_presented[q] = 1'b1;
          if (beat_queue[q][0].sop) begin
            if (beat_queue[q][0].auto_ts) begin
              beat_queue[q][0].ts = global_ts;
            end
            offer_edge[q] = e;
          end
        end
      end

      // An idle port shows junk, its last start's timestamp or zero, which
      // would hold back the other ports if the merge read it as a horizon.
      if (beat_presented[q] || hdr_valid[q]) begin
        idle_ts_mode[q] = random_range(0, 3);
      end
      if (beat_presented[q] && beat_queue[q][0].sop) begin
        last_start_ts[q] = beat_queue[q][0].ts;
      end
      hdr_valid[q] = beat_presented[q];
      if (beat_presented[q]) begin
        hdr_sop[q] = beat_queue[q][0].sop;
        hdr_eop[q] = beat_queue[q][0].eop;
        hdr_bytes[q] = beat_queue[q][0].count;
        hdr_ts[q] = beat_queue[q][0].ts;
        hdr_data[q] = beat_queue[q][0].data;
      end else begin
        hdr_sop[q] = 1'($urandom);
        hdr_eop[q] = 1'($urandom);
        hdr_bytes[q] = 6'($urandom);
        case (idle_ts_mode[q])
          0, 1: hdr_ts[q] = {random_word(), random_word()};
          2: hdr_ts[q] = last_start_ts[q];
          default: hdr_ts[q] = 64'd0;
        endcase
        hdr_data[q] = {8{random_word()}};
      end
    end
    res_ready = chance(res_ready_percent);
    evt_ready = chance(evt_ready_percent);
    if (register_edge) begin
      axi_drive();
    end

    // core reset
    if (!rst_n) begin
      reset_edges = reset_seen ? reset_edges + 1 : 1;
      if (!reset_seen) begin
        model.core_reset();
        flush_expectations();
        axi_core_reset();
      end else if (reset_edges > 2) begin
        // The top registers rst_n before the core uses it, so the ports may still
        // show valid and ready at the second edge of a reset.
        for (int q = 0; q < 4; q++) begin
          if (bus.hdr_ready[q]) fail($sformatf("hdr%0d_ready high at edge %0d of a core reset", q, reset_edges));
        end
        if (bus.res_valid) fail($sformatf("res_valid high at edge %0d of a core reset", reset_edges));
        if (bus.evt_valid) fail($sformatf("evt_valid high at edge %0d of a core reset", reset_edges));
      end
      reset_seen = 1'b1;
      res_hold = 1'b0;
      evt_hold = 1'b0;
      res_valid_previous = 1'b0;
      if (register_edge) begin
        axi_monitor(e);
      end
      return;
    end
    if (reset_seen) begin
      release_edge = e;
      reset_seen = 1'b0;
    end

    // header monitors
    for (int q = 0; q < 4; q++) begin
      if (release_edge >= 0 && e - release_edge < CLEAR_EDGES && bus.hdr_ready[q]) begin
        fail($sformatf("hdr%0d_ready high %0d edges after reset, before the cache clear ends", q, e - release_edge));
      end
      if (hdr_valid[q] && !bus.hdr_ready[q]) begin
        last_input_stall[q] = e;
      end
      if (hdr_valid[q] && bus.hdr_ready[q]) begin
        beat_taken[q] = 1'b1;
        record = frame[q].take(beat_queue[q][0], e);
        if (record != null) begin
          record.disabled = !enabled_now[q];
          record.offer_edge = offer_edge[q];
          headers_started++;
          if (real_time_stamps) begin
            if (record.ts != ts_base + 64'(record.offer_edge)) begin
              fail("bench: a start does not carry the edge on which it was first offered");
            end
          end else if (record.ts < latest_start_ts) begin
            fail("bench: a later start has an earlier timestamp");
          end
          if (record.ts > latest_start_ts) begin
            latest_start_ts = record.ts;
          end
          if (stamp_rule) begin
            if (rule_started[q]
                && (record.ts < rule_ts[q] || record.ts - rule_ts[q] > 64'(record.offer_edge - rule_edge[q]))) begin
              fail($sformatf("bench: port %0d start stamped %0d, first offered at edge %0d, after one stamped %0d at edge %0d",
                             q, record.ts, record.offer_edge, rule_ts[q], rule_edge[q]));
            end
            rule_started[q] = 1'b1;
            rule_ts[q] = record.ts;
            rule_edge[q] = record.offer_edge;
          end
          pending[q].push_back(record);
          event_pending[q].push_back(record);
          if (measure_rate) begin
            start_edges[q].push_back(e);
          end
        end
        while (frame[q].finished.size() > 0) begin
          on_complete(frame[q].finished.pop_front());
        end
      end
    end

    // merged results
    if (res_hold && (!bus.res_valid || bus.res_data !== res_hold_data)) begin
      fail("result dropped or changed before its transfer");
    end
    if (bus.res_valid) begin
      p = int'(bus.res_data[95:94]);
      if (pending[p].size() == 0 || !pending[p][0].complete) begin
        fail($sformatf("result %h from pipe %0d without a finished header", bus.res_data, p));
      end else begin
        record = pending[p][0];
        if (record.first_valid < 0) begin
          on_first_valid(record, e);
        end
        if (res_ready) begin
          if (bus.res_data !== record.result) begin
            fail($sformatf("result %h, expected %h (pipe %0d header %0d, flow %0d)", bus.res_data, record.result,
                           p, record.number, record.tag));
          end
          check_order(record, record.first_valid, 1'b0);
          class_count[bus.res_data[87:84]]++;
          if (record.ts == last_result_ts && p != last_result_pipe) begin
            tie_count++;
          end
          last_result_ts = record.ts;
          last_result_pipe = p;
          record.result_out = bus.res_data;
          record.result_seen = 1'b1;
          record.result_edge = e;
          if (keep_order) begin
            result_order.push_back(record);
          end
          void'(pending[p].pop_front());
        end
      end
    end
    if ((bus.res_valid && !res_ready) || (bus.evt_valid && !evt_ready)) begin
      last_stall_edge = e;
    end
    res_hold = bus.res_valid && !res_ready;
    res_hold_data = bus.res_data;
    res_valid_previous = bus.res_valid;

    // merged events
    if (evt_hold && (!bus.evt_valid || bus.evt_data !== evt_hold_data)) begin
      fail("event dropped or changed before its transfer");
    end
    if (bus.evt_valid && !evt_hold) begin
      event_valid_since = e;
    end
    if (bus.evt_valid && evt_ready) begin
      p = int'(bus.evt_data[127:126]);
      if (bus.evt_data[105]) begin
        fail($sformatf("progress marker %h left the top", bus.evt_data));
      end else if (event_pending[p].size() == 0 || !event_pending[p][0].complete) begin
        fail($sformatf("event %h from pipe %0d without a finished header", bus.evt_data, p));
      end else begin
        record = event_pending[p][0];
        if (bus.evt_data !== record.event_entry) begin
          fail($sformatf("event %h, expected %h (pipe %0d header %0d, flow %0d)", bus.evt_data,
                         record.event_entry, p, record.number, record.tag));
        end
        check_order(record, event_valid_since, 1'b1);
        record.event_out = bus.evt_data;
        record.event_seen = 1'b1;
        record.event_edge = e;
        if (keep_order) begin
          event_order.push_back(record);
        end
        void'(event_pending[p].pop_front());
      end
    end
    evt_hold = bus.evt_valid && !evt_ready;
    evt_hold_data = bus.evt_data;

    for (int q = 0; q < 4; q++) begin
      while (track_queue[q].size() > 0 && track_queue[q][0].result_seen && track_queue[q][0].event_seen) begin
        tracker[q].check(track_queue[q].pop_front());
        while (tracker[q].errors.size() > 0) begin
          fail($sformatf("pipe %0d: %s", q, tracker[q].errors.pop_front()));
        end
      end
    end
    if (register_edge) begin
      axi_monitor(e);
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

  // so that the next tick comes before a clk_reg rising edge
  task automatic align_register_edge();
    while (bus.edge_count % 2 == 0) begin
      step();
    end
  endtask

  function bit port_drained(int p);
    return beat_queue[p].size() == 0 && frame[p].open_record == null && pending[p].size() == 0
           && event_pending[p].size() == 0;
  endfunction

  function bit drained();
    for (int p = 0; p < 4; p++) begin
      if (!port_drained(p)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_drained(int limit = DRAIN_EDGES);
    int waited;
    waited = 0;
    while (!drained()) begin
      step();
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < 4; p++) begin
          fail($sformatf("port %0d did not drain: %0d beats, %0d results, %0d events outstanding", p,
                         beat_queue[p].size(), pending[p].size(), event_pending[p].size()));
        end
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(int limit = 1000);
    int waited;
    waited = 0;
    while (!(bus.hdr_ready[0] && bus.hdr_ready[1] && bus.hdr_ready[2] && bus.hdr_ready[3])) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("hdr_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_axi(int limit = 2000);
    int waited;
    waited = 0;
    while (axi_busy) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("AXI access never completed");
        finish_run();
      end
    end
  endtask

  // starts an AXI group on the coming clk_reg edge
  function void axi_start(bit write, logic [15:0] write_address, logic [31:0] write_data, bit read,
                          logic [15:0] read_address, int delays = 0);
    group_write = write;
    group_read = read;
    group_write_address = write_address;
    group_write_data = write_data;
    group_read_address = read_address;
    aw_delay = delays > 0 ? random_range(0, delays) : 0;
    w_delay = delays > 0 ? random_range(0, delays) : 0;
    ar_delay = delays > 0 ? random_range(0, delays) : 0;
    b_delay = delays > 0 ? random_range(0, delays + 4) : 0;
    r_delay = delays > 0 ? random_range(0, delays + 4) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    aw_now = 1'b0;
    w_now = 1'b0;
    ar_now = 1'b0;
    write_issued = 1'b0;
    axi_busy = 1'b1;
  endfunction

  task automatic axi_write(logic [15:0] address, logic [31:0] value, int delays = 0);
    wait_axi();
    axi_start(1'b1, address, value, 1'b0, 16'd0, delays);
    wait_axi();
  endtask

  task automatic axi_read(logic [15:0] address, int delays = 0);
    wait_axi();
    axi_start(1'b0, 16'd0, 32'd0, 1'b1, address, delays);
    wait_axi();
  endtask

  function logic [15:0] pipe_address(int p, int index);
    return 16'h1000 + 16'(p) * 16'h1000 + 16'(index) * 16'd4;
  endfunction

  task automatic pipe_write(int p, int index, logic [31:0] value);
    axi_write(pipe_address(p, index), value, 2);
  endtask

  task automatic configure(int p, logic [19:0] low, logic [19:0] high, logic [31:0] aging);
    pipe_write(p, INDEX_PW_LOW, {12'd0, low});
    pipe_write(p, INDEX_PW_HIGH, {12'd0, high});
    pw_low_now[p] = low;
    pw_high_now[p] = high;
    if (aging != model.pipe[p].read_register(INDEX_AGING)) begin
      pipe_write(p, INDEX_AGING, aging);
      tracker[p].forget();
    end
  endtask

  task automatic configure_all();
    for (int p = 0; p < 4; p++) begin
      configure(p, 20'd1000 + 20'(p) * 20'd3000, 20'd1999 + 20'(p) * 20'd3000, 32'h000A_0000);
      tracker[p].enabled = 1'b1;
    end
  endtask

  task automatic check_counters();
    wait_drained();
    counters_quiet = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int index = INDEX_HEADERS; index <= INDEX_EVICTIONS; index++) begin
        axi_read(pipe_address(p, index));
      end
      if (model.pipe[p].read_register(INDEX_HEADERS) != 32'(tracker[p].results)
          || model.pipe[p].read_register(INDEX_HITS) != 32'(tracker[p].hits)
          || model.pipe[p].read_register(INDEX_MISSES) != 32'(tracker[p].misses)
          || model.pipe[p].read_register(INDEX_EVICTIONS) != 32'(tracker[p].evictions)) begin
        fail($sformatf("pipe %0d: model counters differ from the outputs seen", p));
      end
    end
    counters_quiet = 1'b0;
  endtask

  task automatic bring_up();
    reset_level = 1'b0;
    reg_reset_level = 1'b0;
    wait_edges(8);
    align_register_edge();
    reset_level = 1'b1;
    reg_reset_level = 1'b1;
    step();
    wait_ready();
  endtask

  // sending headers
  function int class_for(int p, header_spec spec, int natural_class, int length);
    int window_length;
    window_length = length > WINDOW ? WINDOW : length;
    if (!enabled_now[p]) begin
      return CLASS_DISABLED;
    end
    if (natural_class == 0 || !expect_kinds) begin
      return 0;
    end
    if (window_length < 14 || spec.field_end > window_length) begin
      return CLASS_TRUNCATED;
    end
    return natural_class;
  endfunction

  function void send(int p, header_spec spec, int tag, int natural_class, int gap = 0, int max_length = 0,
                     int expect_hit = -1, bit odd = 1'b0, bit auto_ts = 1'b1, logic [63:0] ts = 64'd0);
    logic [7:0] bytes [$];
    spec.build(bytes);
    if (max_length > 0 && (spec.field_end <= max_length || spec.field_end > WINDOW)) begin
      while (bytes.size() > max_length) begin
        void'(bytes.pop_back());
      end
    end
    make_beats(beat_queue[p], bytes, ts, auto_ts, tag, class_for(p, spec, natural_class, bytes.size()),
               enabled_now[p] ? expect_hit : -1, gap, odd);
  endfunction

  function int new_flow(int p, kind_t kind);
    pool_spec[p].push_back(random_flow(kind, pw_low_now[p], pw_high_now[p]));
    pool_kind[p].push_back(kind);
    pool_tag[p].push_back(next_tag++);
    return pool_spec[p].size() - 1;
  endfunction

  function void send_flow(int p, int index, int gap = 0, int max_length = 0, int expect_hit = -1);
    send(p, pool_spec[p][index], pool_tag[p][index], kind_class(pool_kind[p][index]), gap, max_length, expect_hit,
         chance(30));
  endfunction

  function void send_random(int p, int new_percent, int gap = 0, int max_length = 0, int other_percent = 10);
    if (pool_spec[p].size() == 0 || chance(new_percent)) begin
      send_flow(p, new_flow(p, random_kind(other_percent)), gap, max_length);
    end else begin
      send_flow(p, random_range(0, pool_spec[p].size() - 1), gap, max_length);
    end
  endfunction

  // isolated headers on one port at a time
  task automatic latency_probe();
    wait_drained();
    res_ready_percent = 100;
    evt_ready_percent = 100;
    for (int i = 0; i < 8; i++) begin
      send_random(i % 4, 50, 40, 32 * (1 + i % 4), 20);
      wait_drained();
    end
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
    $display("run %s: %0d edges, %0d headers, %0d uncontended, %0d errors", test_name, bus.edge_count, headers_started, latency_count,
             error_count);
    $display("results by class: %0d IPV4, %0d IPV6, %0d PW_IPV4, %0d PW_IPV6, %0d PW_ETH, %0d NOT_MPLS, %0d NO_BOTTOM, %0d TRUNCATED, %0d OTHER, %0d MALFORMED, %0d DISABLED",
             class_count[1], class_count[2], class_count[3], class_count[4], class_count[5], class_count[8],
             class_count[9], class_count[10], class_count[11], class_count[12], class_count[13]);
    for (int p = 0; p < 4; p++) begin
      $display("pipe %0d: %0d hits, %0d misses, %0d evictions", p, tracker[p].hits, tracker[p].misses,
               tracker[p].evictions);
    end
    $display("%0d results followed one of equal timestamp from another pipe", tie_count);
    $display("pipe-page reads took %0d to %0d clk cycles from address to data", pipe_read_cycles_min,
             pipe_read_cycles_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // A looked-up header of exactly the given number of beats, a new flow;
  // one beat is too short for any looked-up class, so that is NOT_MPLS.
  function header_spec sized_flow(int p, int beats, output int natural_class);
    header_spec spec;
    kind_t kind;
    case (beats)
      1: kind = KIND_NOT_MPLS;
      2: kind = KIND_IPV4;
      3: kind = KIND_PW_IPV4;
      default: kind = KIND_IPV6;
    endcase
    spec = random_flow(kind, pw_low_now[p], pw_high_now[p]);
    spec.vlan_type = {};
    spec.bottom = -1;
    spec.ihl = 4'd5;
    spec.fragment = 16'h4000;
    spec.control_nibble = 4'd0;
    case (beats)
      2: spec.labels = {plain_label(pw_low_now[p], pw_high_now[p])};
      3: spec.labels = {pw_label(pw_low_now[p], pw_high_now[p])};
      4: spec.labels = {plain_label(pw_low_now[p], pw_high_now[p])};
      default: ;
    endcase
    spec.length = 32 * beats;
    natural_class = kind_class(kind);
    return spec;
  endfunction

  // a header that met no stall: beats taken back to back, result in time
  function void check_prompt(header_record record, string what);
    if (record.last_edge - record.first_edge != longint'(record.beats - 1)) begin
      fail($sformatf("%s: %0d beats took %0d edges at port %0d", what, record.beats,
                     record.last_edge - record.first_edge + 1, record.port));
    end
    if (record.first_valid < 0 || record.first_valid - record.last_edge > LATENCY_LIMIT) begin
      fail($sformatf("%s: result of port %0d %0d cycles after the last beat", what, record.port,
                     record.first_valid - record.last_edge));
    end
  endfunction

  // DR-18: headers with one timestamp whose first beats are taken on the
  // same edge, the lower pipes' mostly longer. Results and events leave in
  // pipe order in both streams, with and without output backpressure.
  task automatic equal_starts();
    int beats_of [4];
    int tags [4];
    int natural_class;
    header_spec spec;
    header_record records [4];
    for (int round = 0; round < 36; round++) begin
      wait_drained();
      res_ready_percent = round % 2 == 0 ? 100 : 40;
      evt_ready_percent = round % 3 == 0 ? 100 : 30;
      case (round % 6)
        0: beats_of = '{4, 1, 0, 0};
        1: beats_of = '{4, 2, 0, 0};
        2: beats_of = '{0, 4, 1, 2};
        3: beats_of = '{0, 0, 4, 2};
        4: beats_of = '{4, 3, 2, 1};
        default: beats_of = '{3, 4, 2, 4};
      endcase
      for (int p = 0; p < 4; p++) begin
        if (beats_of[p] > 0) begin
          spec = sized_flow(p, beats_of[p], natural_class);
          tags[p] = next_tag++;
          send(p, spec, tags[p], natural_class, 0, 0, beats_of[p] > 1 ? 0 : -1);
        end
      end
      wait_drained();
      for (int p = 0; p < 4; p++) begin
        records[p] = beats_of[p] > 0 ? tag_record[tags[p]] : null;
      end
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          if (records[p] == null || records[q] == null) begin
            continue;
          end
          if (records[p].first_edge != records[q].first_edge || records[p].ts != records[q].ts) begin
            fail($sformatf("bench: ports %0d and %0d did not start together", p, q));
          end
          if (records[p].result_edge >= records[q].result_edge) begin
            fail($sformatf("equal start: result of pipe %0d (%0d beats) left at edge %0d, pipe %0d's (%0d beats) at %0d",
                           q, beats_of[q], records[q].result_edge, p, beats_of[p], records[p].result_edge));
          end
          if (!records[p].marker && !records[q].marker && records[p].event_edge >= records[q].event_edge) begin
            fail($sformatf("equal start: event of pipe %0d (%0d beats) left at edge %0d, pipe %0d's (%0d beats) at %0d",
                           q, beats_of[q], records[q].event_edge, p, beats_of[p], records[p].event_edge));
          end
        end
      end
    end
    res_ready_percent = 100;
    evt_ready_percent = 100;
  endtask

  // Output order of a whole stream. The order is total, so an entry that
  // comes after the greatest of the entries before it comes after each of
  // them, and only a misplaced entry needs a look at every earlier one.
  function void check_sorted(header_record order [$], string stream);
    header_record greatest;
    int wrong;
    wrong = 0;
    if (order.size() > 0) begin
      greatest = order[0];
    end
    for (int j = 1; j < order.size(); j++) begin
      if (model.merge_before(greatest.ts, greatest.port, order[j].ts, order[j].port)) begin
        greatest = order[j];
        continue;
      end
      for (int i = 0; i < j; i++) begin
        if (!model.merge_before(order[i].ts, order[i].port, order[j].ts, order[j].port)) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s of pipe %0d stamped base+%0d left after that of pipe %0d stamped base+%0d", stream,
                           order[j].port, order[j].ts - ts_base, order[i].port, order[i].ts - ts_base));
          end
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%0d pairs of %ss out of order in all", wrong, stream));
    end
    $display("%s order: %0d entries, %0d pairs out of order", stream, order.size(), wrong);
  endfunction

  // a header of one beat of 1 to 32 bytes, NOT_MPLS or TRUNCATED
  function void send_short(int p, int gap = 0, bit auto_ts = 1'b1, logic [63:0] ts = 64'd0);
    header_spec spec;
    int natural_class;
    spec = sized_flow(p, 1, natural_class);
    spec.length = random_range(1, 32);
    send(p, spec, next_tag++, natural_class, gap, 0, -1, chance(30), auto_ts, ts);
  endfunction

  // One output stream held low while the other is taken, stamps on real
  // time. Port 'blocked' sends new flows back to back, then short headers
  // (and with the results held more new flows among them), until the held
  // stream's entries fill its path and the top refuses one of its start
  // beats. Port 'early' sends a few headers before that.
  // Port 'late', idle until then, starts afterwards, so its stamps are later
  // than the refused start's; its entries in the stream that is taken must
  // wait until the refused header has been taken and its entry has left.
  task automatic stalled_round(int round, bit hold_events, int blocked, int early, int late);
    int refused;
    int waited;
    int count;
    int late_tag;
    header_record late_record;
    logic [63:0] refused_ts;
    string held;
    held = "results";
    if (hold_events) begin
      held = "events";
    end
    wait_drained();
    res_ready_percent = hold_events ? 100 : 0;
    evt_ready_percent = hold_events ? 0 : 100;

    // early port
    count = random_range(1, 3);
    for (int i = 0; i < count; i++) begin
      send_flow(early, new_flow(early, KIND_IPV4), random_range(0, 6));
    end

    // Blocked port, kept busy until a beat has been refused for eight edges
    // in a row, longer than any slot wait. The top may stop the port inside
    // a header, and with the results held the refused start must be a new
    // flow, whose miss event is the one to watch; until it is, the held
    // stream is let go for one edge, which moves the port on by a beat or a
    // header.
    count = random_range(4, 8);
    for (int i = 0; i < count; i++) begin
      send_flow(blocked, new_flow(blocked, KIND_IPV4));
    end
    refused = 0;
    waited = 0;
    while (1) begin
      if (beat_queue[blocked].size() < 4) begin
        if (hold_events || chance(50)) begin
          send_short(blocked);
        end else begin
          send_flow(blocked, new_flow(blocked, chance(30) ? KIND_IPV6 : KIND_IPV4));
        end
      end
      step();
      waited++;
      if (beat_presented[blocked] && !beat_taken[blocked]) begin
        refused++;
      end else begin
        refused = 0;
      end
      if (refused >= 8) begin
        if (beat_queue[blocked][0].sop && (hold_events || beat_queue[blocked][0].expect_class inside {[1:5]})) begin
          break;
        end
        res_ready_percent = 100;
        evt_ready_percent = 100;
        step();
        res_ready_percent = hold_events ? 100 : 0;
        evt_ready_percent = hold_events ? 0 : 100;
        refused = 0;
      end
      if (waited > 2000) begin
        fail($sformatf("bench: port %0d was never refused a start with the %s held", blocked, held));
        break;
      end
    end
    refused_ts = beat_queue[blocked][0].ts;

    // late port
    wait_edges(random_range(10, 60));
    late_tag = next_tag;
    if (hold_events) begin
      send_short(late);
    end else begin
      send_flow(late, new_flow(late, KIND_IPV4));
    end
    count = random_range(0, 2);
    for (int i = 0; i < count; i++) begin
      if (chance(50)) begin
        send_short(late);
      end else begin
        send_flow(late, new_flow(late, KIND_IPV4));
      end
    end
    waited = 0;
    while (beat_queue[late].size() > 0 && waited < 2000) begin
      step();
      waited++;
    end
    wait_edges(60);
    late_record = null;
    if (tag_record.exists(late_tag)) begin
      late_record = tag_record[late_tag];
    end
    if (late_record == null) begin
      fail($sformatf("bench: port %0d did not start after port %0d's refused start", late, blocked));
    end else if (late_record.ts <= refused_ts) begin
      fail($sformatf("bench: port %0d's start is not stamped after port %0d's refused start", late, blocked));
    end else begin
      $display("round %0d: %s held, port %0d refused a start stamped base+%0d, port %0d started at base+%0d",
               round, held, blocked, refused_ts - ts_base, late, late_record.ts - ts_base);
    end

    // release
    res_ready_percent = 100;
    evt_ready_percent = 100;
    wait_drained(8000);
  endtask

  // Both cases of a held output stream on every port in turn, the order of
  // every pair of results and of miss events checked at the end
  task automatic stalled_output();
    int blocked [8] = '{1, 1, 0, 2, 3, 0, 2, 3};
    int early [8] = '{2, 3, 3, 0, 1, 2, 3, 1};
    int late [8] = '{0, 0, 2, 1, 2, 3, 1, 0};
    wait_drained();
    real_time_stamps = 1'b1;
    keep_order = 1'b1;
    result_order = {};
    event_order = {};
    for (int round = 0; round < 8; round++) begin
      stalled_round(round, round % 2 == 0, blocked[round], early[round], late[round]);
    end
    wait_drained();
    keep_order = 1'b0;
    real_time_stamps = 1'b0;
    check_sorted(result_order, "result");
    check_sorted(event_order, "event");
  endtask

  // Flow cache cases on every pipe at once, with keys that the bench builds
  // with chosen hashes; every port gets the same flows under its own tags.

  // Timing by stamp ticks. From the bench's thread the next start goes out
  // two edges on, with that edge's timestamp while no other start waits.
  function longint next_tick(int shift);
    return longint'((ts_base + 64'(bus.edge_count + 2)) >> shift);
  endfunction

  // the given port, or every port for -1, can present a start next
  function bit ports_free(int port);
    for (int p = 0; p < 4; p++) begin
      if ((port < 0 || p == port) && !(beat_queue[p].size() == 0 || (beat_queue[p].size() == 1 && beat_taken[p]))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_tick(longint tick, int shift, bit exact = 1'b1, int port = -1);
    while (next_tick(shift) < tick || !ports_free(port)) begin
      step();
    end
    if (exact && next_tick(shift) != tick) begin
      fail($sformatf("bench: tick %0d passed before its header could start (now %0d)", tick, next_tick(shift)));
    end
  endtask

  // one flow to every port, under the port's own tag
  function void send_all(header_spec spec, int tags [4], int expect_hit);
    for (int p = 0; p < 4; p++) begin
      send(p, spec, tags[p], 2, 0, 0, expect_hit);
    end
  endfunction

  task automatic send_all_tick(header_spec spec, int tags [4], longint tick, int shift, int expect_hit);
    wait_tick(tick, shift);
    send_all(spec, tags, expect_hit);
  endtask

  function void new_tags(output int tags [4]);
    for (int p = 0; p < 4; p++) begin
      tags[p] = next_tag++;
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

  task automatic configure_aging(logic [31:0] aging);
    for (int p = 0; p < 4; p++) begin
      configure(p, pw_low_now[p], pw_high_now[p], aging);
    end
  endtask

  // Right after reset every entry is empty and of the current epoch, so
  // eight new flows of one bucket pair must take the eight entries in order.
  task automatic bucket_fill(key_solver solver);
    header_spec spec;
    int tags [8][4];
    logic [7:0] index_one;
    logic [7:0] index_two;
    logic [10:0] location;
    header_record record;
    index_one = fresh_bucket();
    index_two = fresh_bucket();
    for (int k = 0; k < 8; k++) begin
      spec = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
      new_tags(tags[k]);
      send_all(spec, tags[k], 0);
    end
    wait_drained();
    for (int k = 0; k < 8; k++) begin
      location = k < 4 ? {1'b0, index_one, 2'(k)} : {1'b1, index_two, 2'(k - 4)};
      for (int p = 0; p < 4; p++) begin
        record = tag_record[tags[k][p]];
        if (record.result_out[74:64] !== location || record.event_out[104]) begin
          fail($sformatf("bench: pipe %0d: flow %0d of an empty bucket pair took location %h, not %h", p, k,
                         record.result_out[74:64], location));
        end
      end
    end
  endtask

  // Raw signatures 0 and 1 are the same flow; signatures that differ in one
  // bit j are two, with 0 against 1 << j, 1 << j against (1 << j) + 1 and
  // random pairs, each pair in one bucket pair.
  task automatic signature_collisions(key_solver solver);
    header_spec first;
    header_spec second;
    logic [63:0] mask;
    logic [31:0] signatures [2];
    logic [7:0] index_one;
    logic [7:0] index_two;
    int tags_first [4];
    int tags_second [4];
    mask = key_solver::INDEX_MASK | key_solver::SIGNATURE_MASK;
    for (int order = 0; order < 2; order++) begin
      index_one = fresh_bucket();
      index_two = fresh_bucket();
      first = solved(solver, mask, index_one, index_two, 32'(order));
      second = solved(solver, mask, index_one, index_two, 32'(1 - order));
      new_tags(tags_first);
      send_all(first, tags_first, 0);
      send_all(second, tags_first, 1);
      send_all(first, tags_first, 1);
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
        new_tags(tags_first);
        new_tags(tags_second);
        send_all(first, tags_first, 0);
        send_all(second, tags_second, 0);
        send_all(first, tags_first, 1);
        send_all(second, tags_second, 1);
      end
      wait_drained();
    end
  endtask

  // Eight live flows in one bucket pair, refreshed so that entry 'older' is
  // the oldest and 'newer' next by 'difference' ticks; a ninth flow must
  // evict the oldest, the first of equals.
  task automatic victim_trial(key_solver solver, int older, int newer, int difference);
    header_spec keys [9];
    int tags [9][4];
    logic [7:0] index_one;
    logic [7:0] index_two;
    longint tick;
    int victim;
    header_record probe;
    header_record expected;
    index_one = fresh_bucket();
    index_two = fresh_bucket();
    for (int k = 0; k < 9; k++) begin
      keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
      new_tags(tags[k]);
    end
    wait_drained();
    tick = next_tick(3) + 2;
    for (int k = 0; k < 8; k++) begin
      send_all_tick(keys[k], tags[k], tick + k, 3, 0);
    end
    tick += 10;
    send_all_tick(keys[older], tags[older], tick, 3, 1);
    tick += difference;
    send_all_tick(keys[newer], tags[newer], tick, 3, 1);
    for (int k = 0; k < 8; k++) begin
      if (k != older && k != newer) begin
        tick++;
        send_all_tick(keys[k], tags[k], tick, 3, 1);
      end
    end
    send_all_tick(keys[8], tags[8], tick + 1, 3, 0);
    wait_drained();
    victim = difference == 0 && newer < older ? newer : older;
    for (int p = 0; p < 4; p++) begin
      probe = tag_record[tags[8][p]];
      expected = tag_record[tags[victim][p]];
      if (!probe.event_out[104] || probe.event_out[103:84] != expected.result_out[83:64]) begin
        fail($sformatf("bench: pipe %0d: entry %0d, %0d ticks older than entry %0d, was not the victim", p, older,
                       difference, newer));
      end
    end
  endtask

  task automatic victim_order(key_solver solver);
    int older;
    int newer;
    configure_aging(32'h0003_0000);
    victim_trial(solver, 6, 5, 1);
    victim_trial(solver, 6, 5, 0);
    victim_trial(solver, 5, 6, 0);
    victim_trial(solver, 5, 6, 1);
    victim_trial(solver, 5, 4, 1);
    victim_trial(solver, 4, 5, 0);
    victim_trial(solver, 6, 5, 3);
    victim_trial(solver, 6, 5, 40);
    for (int trial = 0; trial < 10; trial++) begin
      older = random_range(0, 7);
      newer = (older + random_range(1, 7)) % 8;
      victim_trial(solver, older, newer, trial % 4 == 0 ? 0 : random_range(1, 20));
    end
  endtask

  // With a timeout of one tick nearly every lookup empties the cache, and
  // every word a lookup writes is stale at the next. A flow for each address
  // fills SRAM 0 of every pipe, and the flows then come back at random for
  // three sweeper passes, and once more in order. The sweeper, busy on stale
  // words, reads words just before lookups write them; it must then drop its
  // own write, or that flow's next ID repeats a generation.
  task automatic sweeper_collisions(key_solver solver);
    localparam int RANDOM_HEADERS = 1920;
    header_spec flows [256];
    int tags [256][4];
    int flow;
    configure_aging(32'h0002_0001);
    for (int p = 0; p < 4; p++) begin
      tracker[p].enabled = 1'b0;
    end
    for (int a = 0; a < 256; a++) begin
      flows[a] = solved(solver, 64'h0000_00FF_0000_0000, 8'(a), 8'd0);
      new_tags(tags[a]);
    end
    for (int i = 0; i < RANDOM_HEADERS + 512; i++) begin
      for (int p = 0; p < 4; p++) begin
        flow = i < 256 || i >= RANDOM_HEADERS + 256 ? i % 256 : random_range(0, 255);
        send(p, flows[flow], tags[flow][p], 2, 1);
      end
    end
    wait_drained(4 * RANDOM_HEADERS + 4000);
  endtask

  // Nine flows of one bucket pair come round in turn on every pipe with
  // aging off, so each miss evicts the oldest entry, until every entry has
  // been reused at generation 256 or more; the eight live flows then hit.
  task automatic generation_wrap(key_solver solver);
    localparam int MISSES = 8 * 256 + 8;
    header_spec keys [9];
    int tags [9][4];
    logic [7:0] index_one;
    logic [7:0] index_two;
    int flow;
    configure_aging(32'h0000_0000);
    for (int p = 0; p < 4; p++) begin
      tracker[p].enabled = 1'b1;
    end
    index_one = fresh_bucket();
    index_two = fresh_bucket();
    for (int k = 0; k < 9; k++) begin
      keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
      new_tags(tags[k]);
    end
    for (int i = 0; i < MISSES + 8; i++) begin
      flow = i < MISSES ? i % 9 : (i - 8) % 9;
      send_all(keys[flow], tags[flow], i < MISSES ? 0 : 1);
    end
    wait_drained(4 * MISSES + 2000);
  endtask

  // With aging on, eight flows fill one bucket pair, all but entry j are
  // refreshed, and entry j expires at the next lookup, which no earlier
  // lookup saw coming; its own flow or a new one must take entry j without
  // an eviction.
  task automatic expired_entries(key_solver solver);
    header_spec keys [9];
    int tags [9][4];
    logic [7:0] index_one;
    logic [7:0] index_two;
    longint start;
    longint tick;
    longint last_lookup;
    header_record fill [4];
    header_record probe;
    int probe_flow;
    configure_aging(32'h0002_0028);
    for (int p = 0; p < 4; p++) begin
      tracker[p].enabled = 1'b0;
    end
    index_one = fresh_bucket();
    index_two = fresh_bucket();
    for (int k = 0; k < 9; k++) begin
      keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
      new_tags(tags[k]);
    end
    last_lookup = next_tick(2);
    for (int j = 0; j < 8; j++) begin
      for (int own = 0; own < 2; own++) begin
        start = next_tick(2) + 2 > last_lookup + 41 ? next_tick(2) + 2 : last_lookup + 41;
        for (int k = 0; k < 8; k++) begin
          send_all_tick(keys[k], tags[k], start + k, 2, 0);
        end
        tick = start + 30;
        for (int k = 0; k < 8; k++) begin
          if (k != j) begin
            send_all_tick(keys[k], tags[k], tick, 2, 1);
            tick++;
          end
        end
        for (int p = 0; p < 4; p++) begin
          fill[p] = tag_record[tags[j][p]];
        end
        probe_flow = own ? j : 8;
        send_all_tick(keys[probe_flow], tags[probe_flow], start + 50, 2, 0);
        last_lookup = start + 50;
        wait_drained();
        for (int p = 0; p < 4; p++) begin
          probe = tag_record[tags[probe_flow][p]];
          if (probe.result_out[74:64] != fill[p].result_out[74:64] || probe.event_out[104]) begin
            fail($sformatf("bench: pipe %0d: expired entry %0d was not the victim", p, j));
          end
        end
      end
    end
  endtask

  // On every pipe, entry e of a bucket pair expires at the next lookup, by a
  // new flow at exactly the timeout, where the low end of the stamp window is
  // one tick past the entry's stamp. The stamp ends in j ones, so the two
  // first differ in bit j. The new flow must take entry e without an
  // eviction. Every entry meets stamp bits 0 to 7; higher bits would take far
  // longer waits for their stamps, since time never steps back at the top.
  task automatic expiry_bits(key_solver solver);
    localparam int TIMEOUT = 16;
    header_spec keys [9];
    int tags [9][4];
    logic [7:0] index_one;
    logic [7:0] index_two;
    longint start;
    longint tick;
    header_record fill [4];
    header_record probe;
    configure_aging({10'd0, 6'd2, 4'd0, 12'(TIMEOUT)});
    for (int p = 0; p < 4; p++) begin
      tracker[p].enabled = 1'b0;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int entry = 0; entry < 8; entry++) begin
        index_one = fresh_bucket();
        index_two = fresh_bucket();
        for (int k = 0; k < 9; k++) begin
          keys[k] = solved(solver, key_solver::INDEX_MASK, index_one, index_two);
          new_tags(tags[k]);
        end
        wait_drained();
        start = next_tick(2) + 2;
        start += ((1 << bit_index) - 1 - (start + entry) % (2 << bit_index) + (2 << bit_index)) % (2 << bit_index);
        for (int k = 0; k < 8; k++) begin
          send_all_tick(keys[k], tags[k], start + k, 2, 0);
        end
        tick = start + 8;
        for (int k = 0; k < 8; k++) begin
          if (k != entry) begin
            send_all_tick(keys[k], tags[k], tick, 2, 1);
            tick++;
          end
        end
        for (int p = 0; p < 4; p++) begin
          fill[p] = tag_record[tags[entry][p]];
        end
        send_all_tick(keys[8], tags[8], start + entry + TIMEOUT, 2, 0);
        wait_drained();
        for (int p = 0; p < 4; p++) begin
          probe = tag_record[tags[8][p]];
          if (probe.result_out[74:64] != fill[p].result_out[74:64] || probe.event_out[104]) begin
            fail($sformatf("bench: pipe %0d: entry %0d expired at bit %0d was not the victim", p, entry, bit_index));
          end
        end
      end
    end
  endtask

  // every candidate payload offset with each inner decode, whole and cut at
  // its end offset and one byte short, the GAL and entropy label indicator
  // tests in every slot and the ethertype tests after zero to two tags
  // against values one bit away, and labels of every value at every depth
  // under wide ranges
  task automatic label_cases();
    header_spec spec;
    logic [7:0] bytes [$];
    for (int vlans = 0; vlans < 3; vlans++) begin
      for (int depth = 1; depth <= 12; depth++) begin
        for (int variant = 0; variant < CANDIDATE_VARIANTS; variant++) begin
          for (int p = 0; p < 4; p++) begin
            spec = candidate_flow(vlans, depth, variant, pw_low_now[p], pw_high_now[p]);
            send(p, spec, next_tag, 0, 0, WINDOW);
            spec.build(bytes);
            if (spec.field_end <= WINDOW) begin
              spec.length = spec.field_end;
              send(p, spec, next_tag, variant / 2 + 1);
              spec.length = spec.field_end - 1;
              send(p, spec, next_tag, CLASS_TRUNCATED);
            end
            next_tag++;
          end
        end
      end
      wait_drained();
    end
    for (int index = 0; index < SPECIAL_LABELS; index++) begin
      for (int slot = 0; slot < 12; slot++) begin
        for (int shape = 0; shape < 3; shape++) begin
          for (int p = 0; p < 4; p++) begin
            if (special_label_fits(shape, slot)) begin
              send(p, special_label_flow(shape, slot, special_label(index), pw_low_now[p], pw_high_now[p]),
                   next_tag++, 0);
            end
          end
        end
      end
    end
    for (int tags = 0; tags < 3; tags++) begin
      for (int index = 0; index < SPECIAL_ETHERTYPES; index++) begin
        for (int p = 0; p < 4; p++) begin
          send(p, ethertype_flow(tags, special_ethertype(index), pw_low_now[p], pw_high_now[p]), next_tag++, 0);
        end
      end
    end
    wait_drained(12000);
    for (int range = 0; range < 3; range++) begin
      for (int p = 0; p < 4; p++) begin
        configure(p, range == 1 ? 20'h80000 : 20'd16, range == 2 ? 20'h7FFFF : 20'hFFFFF, 32'h000A_0000);
      end
      for (int i = 0; i < 100; i++) begin
        for (int p = 0; p < 4; p++) begin
          spec = any_stack_flow();
          send(p, spec, next_tag++, 0, chance(50) ? 0 : 3);
        end
      end
      wait_drained();
    end
  endtask

  // Headers cut inside the outer header under one or two VLAN tags, on
  // every port. NOT_MPLS needs the first 14 + 4v bytes, so a shorter header
  // is TRUNCATED, whether its ethertype is MPLS or not.
  task automatic outer_lengths();
    header_spec spec;
    for (int vlans = 1; vlans <= 2; vlans++) begin
      for (int length = 14; length <= 14 + 4 * vlans; length++) begin
        for (int mpls = 0; mpls < 2; mpls++) begin
          for (int p = 0; p < 4; p++) begin
            spec = random_flow(KIND_NOT_MPLS, pw_low_now[p], pw_high_now[p]);
            spec.vlan_type = {};
            repeat (vlans) spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
            if (mpls == 1) begin
              spec.ethertype = chance(50) ? 16'h8847 : 16'h8848;
            end
            spec.length = length;
            send(p, spec, next_tag++, mpls == 1 ? CLASS_TRUNCATED : 8, 0, 0, -1, chance(50));
          end
        end
      end
    end
    wait_drained();
  endtask

  // Two cases that span a wrap of the 12-bit stamp, on two ports each.
  // Sweep ports: eight bucket pairs are filled less than a timeout before
  // the wrap, expire and are never looked up again, while traffic in other
  // buckets keeps every gap below the timeout; a whole wrap later the flow
  // in entry b of pair b comes back and must miss (one a pair, because a
  // lookup's own write empties the other entry of its word). Gap ports
  // (DR-14): flow A, then flow
  // B a little under the largest timeout later, then only headers that are
  // not looked up; A comes back when its 12-bit age has wrapped below the
  // timeout and must miss with a new ID. The gap pipes are disabled for
  // most of that time, so their DISABLED headers must not count either.
  typedef struct {
    longint tick;
    int port;
    int flow;
  } planned_t;

  task automatic wrap_cases(key_solver solver, bit swap);
    header_spec traffic [16];
    header_spec watched [66];
    int traffic_tags [16][4];
    int watched_tags [66][4];
    bit sweep_port [4];
    planned_t plan [$];
    planned_t item;
    longint start;
    longint written;
    longint next_traffic [4];
    int traffic_count [4];
    int port;
    header_record first_a [4];
    header_record second_a;
    for (int p = 0; p < 4; p++) begin
      sweep_port[p] = (p < 2) != swap;
      configure(p, pw_low_now[p], pw_high_now[p], sweep_port[p] ? 32'h0002_0294 : 32'h0002_02A9);
      tracker[p].enabled = 1'b0;
    end
    for (int k = 0; k < 16; k++) begin
      traffic[k] = solved(solver, 64'h0000_00FF_0000_0000, 8'(128 + k / 2), 8'd0);
      new_tags(traffic_tags[k]);
    end

    // flow 8b + k takes entry k of pair b, flows 64 and 65 are A and B
    for (int k = 0; k < 66; k++) begin
      watched[k] = solved(solver, k < 64 ? key_solver::INDEX_MASK : 64'h0000_00FF_0000_0000, 8'(16 + k / 8),
                          8'(48 + k / 8));
      new_tags(watched_tags[k]);
    end

    // the sweep flows go in at stamps 3596 to 3883 of the coming wrap
    wait_drained();
    start = next_tick(2) + 20;
    start += (3500 - start % 4096 + 4096) % 4096;
    for (int p = 0; p < 4; p++) begin
      next_traffic[p] = start + p;
      traffic_count[p] = 0;
      if (sweep_port[p]) begin
        for (int b = 0; b < 8; b++) begin
          written = start + 96 + 40 * b;
          for (int k = 0; k < 8; k++) begin
            plan.push_back(planned_t'{written + k, p, 8 * b + k});
          end
          plan.push_back(planned_t'{written + b + 4096 + 100, p, 9 * b});
        end
      end else begin
        plan.push_back(planned_t'{start + 50, p, 64});
        plan.push_back(planned_t'{start + 50 + 671, p, 65});
        plan.push_back(planned_t'{start + 50 + 760, p, -1});
        plan.push_back(planned_t'{start + 50 + 4096 + 300, p, -2});
        plan.push_back(planned_t'{start + 50 + 4096 + 500, p, 64});
      end
    end
    plan.sort() with (item.tick);
    while (plan.size() > 0) begin
      port = 0;
      for (int p = 1; p < 4; p++) begin
        if (next_traffic[p] < next_traffic[port]) begin
          port = p;
        end
      end
      if (plan[0].tick <= next_traffic[port] + 2) begin
        item = plan.pop_front();
        if (item.flow < 0) begin
          // The model takes the enable when a header completes, so no header
          // may be open across the write.
          wait_tick(item.tick, 2, 1'b0, item.port);
          send(item.port, random_flow(KIND_NOT_MPLS, pw_low_now[item.port], pw_high_now[item.port]), next_tag++, 0);
          while (beat_queue[item.port].size() > 0 || frame[item.port].open_record != null) begin
            step();
          end
          pipe_write(item.port, INDEX_CONTROL, item.flow == -1 ? 32'd0 : 32'd1);
          continue;
        end
        wait_tick(item.tick, 2, 1'b1, item.port);
        if (item.flow == 65) begin
          first_a[item.port] = tag_record[watched_tags[64][item.port]];
        end
        send(item.port, watched[item.flow], watched_tags[item.flow][item.port], 2, 0, 0, 0);
        for (int p = 0; p < 4; p++) begin
          if (next_traffic[p] <= item.tick) begin
            next_traffic[p] = item.tick + 1;
          end
        end
        continue;
      end

      // traffic on the sweep ports, headers that are not looked up on the others
      wait_tick(next_traffic[port], 2, 1'b0, port);
      if (sweep_port[port]) begin
        send(port, traffic[traffic_count[port] % 16], traffic_tags[traffic_count[port] % 16][port], 2, 0, 0,
             traffic_count[port] < 16 ? 0 : 1);
      end else begin
        // An open header holds back the other ports' results, so a start
        // that ends it as MALFORMED follows at once.
        if (chance(20)) begin
          make_beats(beat_queue[port], {8'h01, 8'h02}, 64'd0, 1'b1, 0, 0, -1, 0, 1'b0);
          beat_queue[port][beat_queue[port].size() - 1].eop = 1'b0;
        end
        send(port, random_flow(random_kind(100), pw_low_now[port], pw_high_now[port]), next_tag++, 0);
      end
      traffic_count[port]++;
      next_traffic[port] = next_tick(2) + random_range(10, 40);
    end
    wait_drained();
    for (int p = 0; p < 4; p++) begin
      if (!sweep_port[p]) begin
        second_a = tag_record[watched_tags[64][p]];
        if (first_a[p] == null || second_a.result_out[83:64] == first_a[p].result_out[83:64]) begin
          fail($sformatf("pipe %0d: flow A came back with its old ID", p));
        end
      end
    end
  endtask

  // AGING at shift 3 takes a timeout T only while 3T + P(3) stays below
  // 4,096, and the bench finds the largest T it takes by writes and
  // read-backs. At that T pipe 0 alone sends flow X, then flow Y T - 4 ticks
  // later, then short headers with Y's stamp while the results are held,
  // until the port stops. Flow Z, stamped T - 1 ticks after Y, is first
  // offered 8(T - 1) cycles after the last short header and waits at the
  // input until the results go again. X follows Z's last beat, first offered
  // 8(T - 1) cycles after Z and stamped T - 1 ticks after it. Each lookup
  // comes less than T after the one before, but X is then 3T - 6 ticks old,
  // so it must miss into its own entry at the next generation and send a
  // miss event.
  task automatic aging_wait(key_solver solver);
    localparam int SHIFT = 3;
    localparam int RELEASE_LEAD = 16;
    int low;
    int high;
    int middle;
    int largest;
    int timeout;
    int step_edges;
    int natural_class;
    int fillers;
    int low_edges;
    int waited;
    int tag_x;
    int tag_y;
    int tag_z;
    int last_filler;
    logic [31:0] value;
    logic [7:0] index_x;
    longint target_z;
    longint target_x;
    logic [63:0] ts_z;
    logic [63:0] ts_x;
    header_spec spec_x;
    header_spec spec_y;
    header_spec spec_z;
    header_record first_x;
    header_record record_y;
    header_record filler;
    header_record record_z;
    header_record second_x;
    wait_drained();
    tracker[0].enabled = 1'b0;

    // Starts keep the timestamp rule from here to the end of the run.
    stamp_rule = 1'b1;
    for (int p = 0; p < 4; p++) begin
      rule_started[p] = 1'b0;
    end

    // largest timeout taken at the shift, by bisection over 1 to 4095
    low = 0;
    high = 4096;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      value = {10'd0, 6'(SHIFT), 4'd0, 12'(middle)};
      pipe_write(0, INDEX_AGING, value);
      axi_read(pipe_address(0, INDEX_AGING));
      if (got_rdata == value) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    largest = (4095 - ((8192 >> SHIFT) + 2)) / 3;
    $display("FIGURE aging_wait_timeout %0d", low);
    if (low != largest) begin
      fail($sformatf("AGING at shift %0d takes timeouts up to %0d, not %0d", SHIFT, low, largest));
    end
    if (low == 0) begin
      return;
    end
    timeout = low;
    step_edges = (timeout - 1) << SHIFT;

    // Aging goes off and on again, so that the cache is empty for X even
    // when the last write of the search took this timeout.
    configure(0, pw_low_now[0], pw_high_now[0], {10'd0, 6'(SHIFT), 4'd0, 12'd0});
    configure(0, pw_low_now[0], pw_high_now[0], {10'd0, 6'(SHIFT), 4'd0, 12'(timeout)});

    // X, IPv4 over two labels
    spec_x = sized_flow(0, 2, natural_class);
    spec_x.labels.push_back(plain_label(pw_low_now[0], pw_high_now[0]));
    tag_x = next_tag++;
    send(0, spec_x, tag_x, natural_class, 0, 0, 0);
    wait_drained();
    first_x = tag_record[tag_x];

    // Y and Z in buckets of their own
    index_x = first_x.result_out[73:66];
    spec_y = solved(solver, 64'h0000_00FF_0000_0000, index_x + 8'd85, 8'd0);
    spec_z = solved(solver, 64'h0000_00FF_0000_0000, index_x + 8'd170, 8'd0);
    tag_y = next_tag++;
    tag_z = next_tag++;
    wait_tick(longint'(first_x.ts >> SHIFT) + timeout - 4, SHIFT, 1'b1, 0);
    send(0, spec_y, tag_y, 2, 0, 0, 0);
    res_ready_percent = 0;
    while (!tag_record.exists(tag_y)) begin
      step();
    end
    record_y = tag_record[tag_y];

    // Each short header goes out only when the idle port is ready, so that
    // every one of them is taken before the port stops.
    fillers = 0;
    low_edges = 0;
    waited = 0;
    last_filler = -1;
    while (low_edges < 8 * SLOT && waited < 4000) begin
      if (beat_queue[0].size() == 0 && bus.hdr_ready[0]) begin
        last_filler = next_tag;
        send_short(0, 0, 1'b0, record_y.ts);
        fillers++;
      end
      step();
      waited++;
      low_edges = beat_queue[0].size() == 0 && !bus.hdr_ready[0] ? low_edges + 1 : 0;
    end
    if (last_filler < 0 || !tag_record.exists(last_filler) || low_edges < 8 * SLOT) begin
      fail($sformatf("bench: port 0 took %0d short headers and was not stopped", fillers));
      res_ready_percent = 100;
      return;
    end
    filler = tag_record[last_filler];

    // Z, held at the input
    target_z = filler.offer_edge + step_edges;
    ts_z = record_y.ts + 64'(step_edges);
    while (bus.edge_count + 2 < target_z) begin
      step();
    end
    send(0, spec_z, tag_z, 2, 0, 0, 0, 1'b0, 1'b0, ts_z);

    // results released shortly before X is due
    target_x = target_z + step_edges;
    while (bus.edge_count + 2 < target_x - RELEASE_LEAD) begin
      step();
    end
    res_ready_percent = 100;
    while (!ports_free(0)) begin
      step();
    end
    if (bus.edge_count + 2 > target_x) begin
      fail("bench: flow Z was taken too late for flow X");
    end
    while (bus.edge_count + 2 < target_x) begin
      step();
    end
    ts_x = ts_z + 64'(step_edges);
    send(0, spec_x, tag_x, natural_class, 0, 0, 0, 1'b0, 1'b0, ts_x);

    // The stamp clock goes on from X's stamp, which is behind the cycle
    // count by the time that the short headers took, so that later starts
    // keep the rule.
    ts_base = ts_x - 64'(target_x);

    // X's result, and its miss event if one comes, before the checks
    waited = 0;
    while ((tag_record[tag_x] == first_x || !tag_record[tag_x].result_seen || tag_record[tag_x].event_edge < 0)
           && waited < 400) begin
      step();
      waited++;
    end
    second_x = tag_record[tag_x];
    record_z = tag_record[tag_z];
    if (second_x == first_x || !second_x.result_seen) begin
      fail("flow X got no result");
      return;
    end
    if (record_z.offer_edge != target_z || record_z.first_edge - record_z.offer_edge < step_edges - RELEASE_LEAD
        || second_x.offer_edge != target_x) begin
      fail("bench: flows Z and X were not offered as planned");
    end
    if ((record_y.ts >> SHIFT) - (first_x.ts >> SHIFT) != 64'(timeout - 4)
        || (record_z.ts >> SHIFT) - (record_y.ts >> SHIFT) != 64'(timeout - 1)
        || (second_x.ts >> SHIFT) - (record_z.ts >> SHIFT) != 64'(timeout - 1)) begin
      fail("bench: flows Y, Z and X were not stamped as planned");
    end
    $display("aging wait: timeout %0d ticks at shift %0d, %0d short headers, Z held %0d cycles, X offered %0d cycles after Z's last beat",
             timeout, SHIFT, fillers, record_z.first_edge - record_z.offer_edge, second_x.offer_edge - record_z.last_edge);
    $display("FIGURE aging_wait_age_ticks %0d", (second_x.ts >> SHIFT) - (first_x.ts >> SHIFT));

    // outcomes at the ports
    if (first_x.result_out[88] || record_y.result_out[88] || record_z.result_out[88]) begin
      fail($sformatf("a new flow hit: X %0d, Y %0d, Z %0d", first_x.result_out[88], record_y.result_out[88],
                     record_z.result_out[88]));
    end
    if (second_x.result_out[88]) begin
      fail($sformatf("flow X hit %0d ticks after it was written, with its old ID %h",
                     (second_x.ts >> SHIFT) - (first_x.ts >> SHIFT), second_x.result_out[83:64]));
    end else if (second_x.result_out[74:64] != first_x.result_out[74:64]
                 || second_x.result_out[83:75] != first_x.result_out[83:75] + 9'd1) begin
      fail($sformatf("flow X came back with ID %h after %h", second_x.result_out[83:64], first_x.result_out[83:64]));
    end
    if (second_x.event_edge < 0 || second_x.event_out[105] || second_x.event_out[104]
        || second_x.event_out[83:64] != second_x.result_out[83:64]) begin
      fail($sformatf("no miss event left for flow X's ID %h (event %h)", second_x.result_out[83:64],
                     second_x.event_out));
    end
    wait_drained();
  endtask

  // ranges and aging as configure_all sets them, with the flow tracker left
  // off after aging, since it holds only while nothing expires
  task automatic restore_configuration();
    for (int p = 0; p < 4; p++) begin
      configure(p, 20'd1000 + 20'(p) * 20'd3000, 20'd1999 + 20'(p) * 20'd3000, 32'h000A_0000);
    end
  endtask

  // Runs

  // mean cycles between the starts taken on each port, the slowest port's
  function real slowest_port(string load);
    real mean;
    real worst;
    worst = 0.0;
    for (int p = 0; p < 4; p++) begin
      mean = real'(start_edges[p][start_edges[p].size() - 1] - start_edges[p][0]) / real'(start_edges[p].size() - 1);
      $display("port %0d: %0.3f cycles between headers, %s", p, mean, load);
      if (mean > worst) begin
        worst = mean;
      end
    end
    return worst;
  endfunction

  // The same flows as one beat of 1 to 32 bytes or as a whole window, even
  // odds, so that short headers follow long ones
  function void send_mixed(int p);
    header_spec spec;
    int index;
    int natural_class;
    if (chance(25)) begin
      index = new_flow(p, random_kind(8));
    end else begin
      index = random_range(0, pool_spec[p].size() - 1);
    end
    spec = pool_spec[p][index].copy();
    spec.length = chance(50) ? random_range(1, 32) : WINDOW;
    natural_class = kind_class(pool_kind[p][index]);

    // A flow of the short kind sent whole shows the IPv4 payload behind its
    // usual cut, so the model alone gives its class.
    if (pool_kind[p][index] == KIND_SHORT && spec.length > 32) begin
      natural_class = 0;
    end
    send(p, spec, pool_tag[p][index], natural_class, 0, 0, -1, chance(30));
  endfunction

  // all four ports at full rate; the power workload
  task automatic run_workload();
    localparam int MIXED_SEED = 32'h6D69_7800;
    localparam int MIXED_HEADERS = 1500;
    real similar;
    real mixed;
    real worst;
    int seed;
    configure_all();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 150; i++) begin
        void'(new_flow(p, random_kind(0)));
      end
    end
    measure_rate = 1'b1;
    for (int i = 0; i < 1200; i++) begin
      for (int p = 0; p < 4; p++) begin
        send_random(p, 25, 0, WINDOW, 8);
      end
    end
    wait_drained(20000);
    measure_rate = 1'b0;
    similar = slowest_port("similar lengths");

    // Mixed lengths with stamps on real time. The load draws its flows from
    // its own seed, so its figure does not move with the traffic before it,
    // and +mixed_seed picks another. That seed lies far from the small run
    // seeds, because a run seeded alike would draw the same new flows again
    // under other tags.
    if (!$value$plusargs("mixed_seed=%d", seed)) begin
      seed = 0;
    end
    void'($urandom(MIXED_SEED + seed));
    real_time_stamps = 1'b1;
    for (int p = 0; p < 4; p++) begin
      pool_spec[p] = {};
      pool_kind[p] = {};
      pool_tag[p] = {};
      for (int i = 0; i < 150; i++) begin
        void'(new_flow(p, random_kind(0)));
      end
      start_edges[p] = {};
    end
    measure_rate = 1'b1;
    for (int i = 0; i < MIXED_HEADERS; i++) begin
      for (int p = 0; p < 4; p++) begin
        send_mixed(p);
      end
    end
    wait_drained(20000);
    measure_rate = 1'b0;
    real_time_stamps = 1'b0;
    mixed = slowest_port("mixed lengths");

    worst = similar > mixed ? similar : mixed;
    $display("FIGURE header_cycles_similar %0.3f", similar);
    $display("FIGURE header_cycles_mixed %0.3f", mixed);
    $display("FIGURE header_cycles %0.3f", worst);
    if (worst > real'(SLOT) + 0.05) begin
      fail($sformatf("a pipe takes a header every %0.3f cycles with all four loaded", worst));
    end
    latency_probe();
    check_counters();
  endtask

  // ties across ports, backpressure on both outputs, every order checked
  task automatic run_merge_order();
    configure_all();
    equal_starts();
    for (int round = 0; round < 6; round++) begin
      case (round)
        0: begin res_ready_percent = 100; evt_ready_percent = 100; end
        1: begin res_ready_percent = 40; evt_ready_percent = 70; end
        2: begin res_ready_percent = 80; evt_ready_percent = 20; end
        3: begin res_ready_percent = 15; evt_ready_percent = 15; end
        default: begin res_ready_percent = random_range(30, 100); evt_ready_percent = random_range(30, 100); end
      endcase
      for (int i = 0; i < 120; i++) begin
        if (round % 2 == 0) begin
          // aligned starts with equal timestamps on every port
          for (int p = 0; p < 4; p++) begin
            send_random(p, 30, 0, WINDOW, 10);
          end
          wait_drained(20000);
          if (i % 8 == 0) begin
            wait_edges(random_range(0, 3));
          end
        end else begin
          for (int p = 0; p < 4; p++) begin
            send_random(p, 30, chance(50) ? 0 : random_range(1, 10), 0, 10);
          end
        end
      end
      wait_drained(20000);
    end
    // Full event paths: the event output held low for 200 cycles while every port sends 12 or
    // 13 new flows back to back, so that each pipe's event lane and both of its output slices
    // fill with miss events and the ports stall; then raised until all drains. Over four rounds
    // each entry of every slice is the older one while the slice is held, and a replaced or lost
    // event differs from the model's.
    res_ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      evt_ready_percent = 0;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 12 + round % 2; i++) begin
          send_flow(p, new_flow(p, random_kind(0)), 0, 64);
        end
      end
      wait_edges(200);
      evt_ready_percent = 100;
      wait_drained(20000);
    end
    res_ready_percent = 100;
    evt_ready_percent = 100;
    stalled_output();
    latency_probe();
    check_counters();
  endtask

  // one output stream held while the other flows, with refused starts
  task automatic run_stalled_output();
    configure_all();
    stalled_output();
    latency_probe();
    check_counters();
  endtask

  // the largest timeout at shift 3, and a lookup held at the input under it
  task automatic run_aging_wait();
    key_solver solver;
    configure_all();
    solver = new(20'd1000, 20'd10999);
    aging_wait(solver);
    restore_configuration();
    latency_probe();
    check_counters();
  endtask

  // Staggered ports: a header on port 0 must not wait for a later header
  // that starts on port 1 sixteen cycles after it.
  task automatic run_staggered();
    configure_all();
    for (int i = 0; i < 20; i++) begin
      send_random(0, 50, 0, 32 * (1 + i % 4));
      wait_edges(16);
      send_random(1, 50, 0, WINDOW);
      wait_drained();
    end
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < 4; p++) begin
        send_random(p, 40, (p == i % 4 ? 0 : 4 * p + random_range(0, 3)) + random_range(10, 40), 0, 15);
      end
      if (i % 10 == 0) begin
        wait_drained();
      end
    end
    wait_drained();
    for (int i = 0; i < 40; i++) begin
      send_random(i % 4, 50, 0, WINDOW, 10);
      send_random((i + 1) % 4, 50, random_range(1, 12), WINDOW, 10);
      wait_drained();
    end
    latency_probe();
    check_counters();
  endtask

  // One port all misses while the others all hit at 148.8 Mpps: the event
  // lanes of the hit ports carry only markers and must still let the
  // misses through.
  task automatic run_one_port_misses();
    int gap;
    configure_all();
    for (int p = 1; p < 4; p++) begin
      for (int i = 0; i < 6; i++) begin
        send_flow(p, new_flow(p, random_kind(0)), 0, 64);
      end
    end
    wait_drained();
    for (int i = 0; i < 700; i++) begin
      gap = (i % 25) < 18 ? 5 : 4;
      send_flow(0, new_flow(0, random_kind(0)), gap, 64, 0);
      for (int p = 1; p < 4; p++) begin
        send_flow(p, random_range(0, 5), gap, 64, 1);
      end
    end
    wait_drained(20000);
    if (tracker[0].misses < 700) begin
      fail("port 0 did not miss on every header");
    end
    latency_probe();
    check_counters();
  endtask

  // core reset alone, in mid-traffic and mid-header; headless tails; AXI
  task automatic run_core_reset();
    logic [15:0] address;
    for (int round = 0; round < 3; round++) begin
      configure_all();
      pipe_write(3, INDEX_CONTROL, 32'd0);
      res_ready_percent = round == 0 ? 100 : 35;
      for (int i = 0; i < 120; i++) begin
        for (int p = 0; p < 4; p++) begin
          send_random(p, 30, chance(70) ? 0 : 2, 0, 10);
        end
      end
      wait_edges(200 + 50 * round);
      for (int i = 0; i < 2000 && !(beat_presented[0] && !beat_queue[0][0].sop); i++) begin
        step();
      end

      // a pipe read pending when the reset starts
      align_register_edge();
      axi_start(1'b0, 16'd0, 32'd0, 1'b1, pipe_address(round, INDEX_PW_LOW));
      step();
      step();
      reset_level = 1'b0;
      wait_axi();

      // during the reset: pipe pages answer SLVERR, the global page works
      if (round != 2) begin
        axi_read(pipe_address(1, INDEX_CONTROL), 1);
        axi_write(pipe_address(2, INDEX_PW_LOW), 32'h1234, 1);
        axi_write(16'h000C, 32'hC0DE_0000 + 32'(round), 1);
        axi_read(16'h000C);
        axi_read(16'h0000);
        axi_read(16'h2400);
        wait_edges(10);
      end

      // the access on the first cycle after the reset ends
      align_register_edge();
      reset_level = 1'b1;
      axi_start(1'b0, 16'd0, 32'd0, 1'b1, pipe_address(3, INDEX_CONTROL));
      wait_axi();
      axi_read(pipe_address(0, INDEX_STATUS));
      axi_read(pipe_address(2, INDEX_PW_LOW));
      for (int p = 0; p < 4; p++) begin
        axi_read(pipe_address(p, INDEX_AGING));
      end
      res_ready_percent = 100;
      wait_drained(4000);

      // traffic on all ports after the clear
      configure_all();
      for (int i = 0; i < 60; i++) begin
        for (int p = 0; p < 4; p++) begin
          send_random(p, 40, chance(70) ? 0 : 2, 0, 10);
        end
      end
      wait_drained(8000);
    end
    latency_probe();
    check_counters();
  endtask

  // Register reset alone in mid-traffic: the pipes keep classifying with
  // their own configuration, and the global page starts again.
  task automatic run_register_reset();
    configure_all();
    pipe_write(2, INDEX_CONTROL, 32'd0);
    pipe_write(1, INDEX_AGING, 32'h0004_0064);
    tracker[1].enabled = 1'b0;
    axi_write(16'h000C, 32'hFEED_F00D);
    axi_read(16'h000C);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 150; i++) begin
        for (int p = 0; p < 4; p++) begin
          send_random(p, 30, chance(70) ? 0 : 2, 0, 10);
        end
      end
      wait_edges(300);
      align_register_edge();
      if (round == 1) begin
        // a global write in flight when the reset starts
        axi_start(1'b1, 16'h000C, 32'h5555_AAAA, 1'b0, 16'd0);
        step();
        step();
      end
      reg_reset_level = 1'b0;
      wait_edges(round == 2 ? 2 : 10);
      align_register_edge();
      reg_reset_level = 1'b1;
      axi_start(1'b0, 16'd0, 32'd0, 1'b1, pipe_address(2, INDEX_CONTROL));
      wait_axi();
      axi_read(16'h000C);
      for (int p = 0; p < 4; p++) begin
        axi_read(pipe_address(p, INDEX_PW_LOW));
        axi_read(pipe_address(p, INDEX_AGING));
      end
      axi_write(16'h000C, 32'h0000_0100 + 32'(round));
      axi_read(16'h000C);
      wait_drained(20000);
    end
    pipe_write(2, INDEX_CONTROL, 32'd1);
    latency_probe();
    check_counters();
  endtask

  // Register reset while a pipe read waits for its acknowledge, then an
  // access on the first cycle after it: the late acknowledge of the first
  // read must not complete the second.
  task automatic run_register_reset_read();
    logic [31:0] marks [4];
    configure_all();
    for (int p = 0; p < 4; p++) begin
      pipe_write(p, INDEX_PW_LOW, 32'h1111 * (p + 1));
      pipe_write(p, INDEX_PW_HIGH, 32'h2222 * (p + 1) + 32'h10000);
      pw_low_now[p] = 20'(32'h1111 * (p + 1));
      pw_high_now[p] = 20'(32'h2222 * (p + 1) + 32'h10000);
    end
    for (int variant = 0; variant < 16; variant++) begin
      if (variant % 4 == 0) begin
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 30; i++) begin
            send_random(p, 30, chance(70) ? 0 : 3, 0, 10);
          end
        end
      end
      align_register_edge();
      if (variant < 12) begin
        axi_start(1'b0, 16'd0, 32'd0, 1'b1, pipe_address(variant % 4, INDEX_PW_LOW));
      end else begin
        axi_start(1'b1, pipe_address(variant % 4, 20), 32'hDEAD_0000 + 32'(variant), 1'b0, 16'd0);
      end
      wait_edges(2 + 2 * (variant % 6));
      align_register_edge();
      reg_reset_level = 1'b0;
      wait_edges(variant % 3 == 0 ? 2 : 6);
      align_register_edge();
      reg_reset_level = 1'b1;
      axi_start(1'b0, 16'd0, 32'd0, 1'b1, pipe_address((variant + 1) % 4, INDEX_PW_HIGH));
      wait_axi();
      axi_read(pipe_address(variant % 4, INDEX_PW_LOW));
      axi_read(16'h0000);
      wait_edges(random_range(0, 20));
    end
    wait_drained();
    latency_probe();
    check_counters();
  endtask

  // global page, decode errors, read and write together, channel skew
  task automatic run_axi();
    logic [15:0] addresses [$];
    configure_all();
    for (int i = 0; i < 4; i++) begin
      axi_read(16'(4 * i));
      axi_read(16'(4 * i + 3));
    end
    // writes to read-only and unnamed words change nothing, SCRATCH included
    axi_write(16'h000C, 32'h3C3C_C3C3);
    axi_write(16'h0000, 32'hFFFF_FFFF);
    axi_write(16'h0004, 32'h0);
    axi_write(16'h0008, 32'h0);
    axi_read(16'h0000);
    axi_read(16'h0004);
    axi_read(16'h0008);
    axi_read(16'h000C);
    axi_write(16'h000E, 32'hA5A5_0F0F);
    axi_read(16'h000C);
    for (int offset = 16'h010; offset < 16'h400; offset += 16'h0F4) begin
      axi_write(16'(offset), random_word(), 3);
      axi_read(16'(offset), 3);
    end
    axi_read(16'h000C);
    addresses = {16'h0400, 16'h07FC, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h2800, 16'h4C00, 16'h5000,
                 16'h6000, 16'h8004, 16'hFFFC, 16'hF000};
    foreach (addresses[i]) begin
      axi_write(addresses[i], random_word(), 2);
      axi_read(addresses[i], 2);
    end
    axi_read(16'h000C);
    for (int p = 0; p < 4; p++) begin
      axi_read(pipe_address(p, INDEX_CONTROL));
      axi_read(pipe_address(p, INDEX_AGING));
      axi_read(pipe_address(p, INDEX_STATUS));
      axi_write(pipe_address(p, 9), random_word());
      axi_read(pipe_address(p, 9));
      axi_write(pipe_address(p, 255), random_word());
      axi_read(pipe_address(p, 255) | 16'h3);
      axi_write(pipe_address(p, INDEX_HITS), random_word());
      axi_write(pipe_address(p, INDEX_PW_HIGH) | 16'h1, 32'hFFF0_0000 + 32'd1999 + 32'(p) * 32'd3000, 3);
      axi_read(pipe_address(p, INDEX_PW_HIGH), 3);
    end

    // a write and a read pending together: the write goes first
    for (int i = 0; i < 24; i++) begin
      wait_axi();
      align_register_edge();
      if (i % 3 == 0) begin
        axi_start(1'b1, 16'h000C, random_word(), 1'b1, 16'h000C, i % 2 == 0 ? 0 : 2);
      end else begin
        axi_start(1'b1, pipe_address(i % 4, INDEX_PW_LOW), {12'hABC, 20'(random_range(16, 999))}, 1'b1,
                  pipe_address(i % 4, INDEX_PW_LOW), i % 2 == 0 ? 0 : 2);
      end
      wait_axi();
    end
    configure_all();

    // AXI traffic while headers flow on every port
    for (int i = 0; i < 80; i++) begin
      for (int p = 0; p < 4; p++) begin
        send_random(p, 30, chance(70) ? 0 : 3, 0, 10);
      end
    end
    for (int i = 0; i < 60; i++) begin
      case (i % 4)
        0: axi_read(pipe_address(random_range(0, 3), random_range(0, 3)), 3);
        1: axi_read(pipe_address(random_range(0, 3), random_range(4, 8)), 3);
        2: axi_write(16'h000C, random_word(), 3);
        default: axi_read(16'(random_range(0, 3) * 4), 3);
      endcase
    end
    wait_drained();
    latency_probe();
    check_counters();
  endtask

  // a disabled pipe keeps the merge moving for the others
  task automatic run_disabled();
    configure_all();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 20; i++) begin
        send_flow(p, new_flow(p, random_kind(0)), 0, WINDOW, 0);
      end
    end
    wait_drained();
    pipe_write(1, INDEX_CONTROL, 32'd0);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 150; i++) begin
        for (int p = 0; p < 4; p++) begin
          send_random(p, 30, 0, 32 * (1 + i % 4), 10);
        end
      end
      wait_drained(20000);
      pipe_write(round % 2 == 0 ? 2 : 1, INDEX_CONTROL, 32'd0);
      pipe_write(round % 2 == 0 ? 1 : 2, INDEX_CONTROL, 32'd1);
    end
    pipe_write(1, INDEX_CONTROL, 32'd1);
    pipe_write(2, INDEX_CONTROL, 32'd1);
    if (class_count[CLASS_DISABLED] < 300) begin
      fail($sformatf("only %0d DISABLED results came out", class_count[CLASS_DISABLED]));
    end
    for (int i = 0; i < 20; i++) begin
      send_flow(1, i, 0, WINDOW, 1);
    end
    wait_drained();
    latency_probe();
    check_counters();
  endtask

  // DR-15: port 0 stays quiet for longer than its timeout while the other
  // ports keep going, then sends one header, which empties its cache. That
  // header and the ones that ports 1 to 3 start 8, 16 and 24 cycles after it
  // are taken without a stall and get their results within the limit.
  task automatic run_quiet_port();
    key_solver solver;
    int natural_class;
    int timeout;
    int quiet;
    int beats;
    int tags [4];
    header_spec spec;
    configure_all();
    for (int round = 0; round < 8; round++) begin
      timeout = round == 7 ? 681 : 50 + 25 * round;
      for (int p = 0; p < 4; p++) begin
        configure(p, pw_low_now[p], pw_high_now[p], {10'd0, 6'd2, 4'd0, 12'(timeout)});
        tracker[p].enabled = 1'b0;
      end
      for (int i = 0; i < 6; i++) begin
        send_random(0, 40, 0, 0, 0);
      end
      wait_drained();

      // the other ports at a header every 8 to 24 cycles
      quiet = 4 * timeout + 100 + random_range(0, 400);
      for (int waited = 0; waited < quiet; ) begin
        send_random(1 + random_range(0, 2), 40, 0, 0, 10);
        wait_edges(random_range(8, 24));
        waited += 24;
      end
      wait_drained();
      wait_edges(40);

      beats = random_range(2, 4);
      spec = sized_flow(0, beats, natural_class);
      tags[0] = next_tag++;
      send(0, spec, tags[0], natural_class, 0, 0, 0);
      for (int p = 1; p < 4; p++) begin
        spec = sized_flow(p, 2, natural_class);
        tags[p] = next_tag++;
        send(p, spec, tags[p], natural_class, 8 * p, 0, 0);
      end
      wait_drained();
      for (int p = 0; p < 4; p++) begin
        check_prompt(tag_record[tags[p]], $sformatf("round %0d after a quiet gap on port 0", round));
      end
    end

    solver = new(20'd1000, 20'd10999);
    wrap_cases(solver, 1'b1);
    restore_configuration();
    latency_probe();
    check_counters();
  endtask

  // Flow cache cases on every pipe: signatures, victims, expiry, label
  // decodes, the two cases across a stamp wrap and a lookup held at the
  // input at the largest timeout
  task automatic run_cache();
    key_solver solver;
    configure_all();
    solver = new(20'd1000, 20'd10999);
    bucket_fill(solver);
    signature_collisions(solver);
    victim_order(solver);
    label_cases();
    outer_lengths();
    configure_all();
    generation_wrap(solver);
    sweeper_collisions(solver);
    expired_entries(solver);
    expiry_bits(solver);
    wrap_cases(solver, 1'b0);
    aging_wait(solver);
    restore_configuration();
    latency_probe();
    check_counters();
  endtask

  // everything at random
  task automatic run_random();
    int p;
    int choice;
    configure_all();
    expect_kinds = 1'b0;
    for (int burst = 0; burst < 10; burst++) begin
      res_ready_percent = chance(50) ? 100 : random_range(30, 100);
      evt_ready_percent = chance(50) ? 100 : random_range(30, 100);
      for (int i = 0; i < 100; i++) begin
        for (int q = 0; q < 4; q++) begin
          if (chance(3)) begin
            make_beats(beat_queue[q], {8'h01, 8'h02}, 64'd0, 1'b1, 0, 0, -1, 0, 1'b0);
            beat_queue[q][beat_queue[q].size() - 1].eop = 1'b0;
          end
          send_random(q, 30, chance(60) ? 0 : random_range(1, 6), 0, 15);
        end
      end
      for (int i = 0; i < 10; i++) begin
        axi_read(pipe_address(random_range(0, 3), random_range(0, 3)), 2);
      end
      wait_drained(20000);
      p = random_range(0, 3);
      tracker[p].enabled = 1'b0;
      choice = random_range(0, 3);
      case (choice)
        0: pipe_write(p, INDEX_AGING, {10'd0, 6'(random_range(4, 12)), 4'd0, 12'(random_range(0, 1500))});
        1: pipe_write(p, INDEX_CONTROL, {31'd0, 1'(chance(70))});
        default: begin
          pw_low_now[p] = 20'(random_range(16, 3000));
          pw_high_now[p] = pw_low_now[p] + 20'(random_range(0, 3000));
          pipe_write(p, INDEX_PW_LOW, {12'd0, pw_low_now[p]});
          pipe_write(p, INDEX_PW_HIGH, {12'd0, pw_high_now[p]});
        end
      endcase
    end
    for (int q = 0; q < 4; q++) begin
      pipe_write(q, INDEX_CONTROL, 32'd1);
    end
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
    scan_en = 1'b0;
    scan_in = 40'd0;
    bring_up();
    case (test_name)
      "workload": run_workload();
      "merge_order": run_merge_order();
      "stalled_output": run_stalled_output();
      "aging_wait": run_aging_wait();
      "staggered": run_staggered();
      "one_port_misses": run_one_port_misses();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "register_reset_read": run_register_reset_read();
      "axi": run_axi();
      "disabled": run_disabled();
      "random": run_random();
      "quiet_port": run_quiet_port();
      "cache": run_cache();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_axi();
    finish_run();
  endtask

endclass

module mfc_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  mfc_top_bench_bus bus (clk, clk_reg);
  mfc_top_bench bench;

  // top inputs, copied from the bench after each of its ticks
  // The bench does not write these through its virtual interface, because
  // the simulator then missed the change in logic that reads them.
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = 40'd0;
  logic [3:0] hdr_valid = 4'd0;
  logic [3:0] hdr_sop = 4'd0;
  logic [3:0] hdr_eop = 4'd0;
  logic [3:0][5:0] hdr_bytes = '0;
  logic [3:0][63:0] hdr_ts = '0;
  logic [3:0][255:0] hdr_data = '0;
  logic res_ready = 1'b0;
  logic evt_ready = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = 16'd0;
  logic [2:0] axi_awprot = 3'd0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0] axi_wstrb = 4'd0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = 16'd0;
  logic [2:0] axi_arprot = 3'd0;
  logic axi_rready = 1'b0;

  mfc_top dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(bus.scan_out),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_ready(bus.hdr_ready[0]),
    .hdr0_sop(hdr_sop[0]),
    .hdr0_eop(hdr_eop[0]),
    .hdr0_bytes(hdr_bytes[0]),
    .hdr0_ts(hdr_ts[0]),
    .hdr0_data(hdr_data[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_ready(bus.hdr_ready[1]),
    .hdr1_sop(hdr_sop[1]),
    .hdr1_eop(hdr_eop[1]),
    .hdr1_bytes(hdr_bytes[1]),
    .hdr1_ts(hdr_ts[1]),
    .hdr1_data(hdr_data[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_ready(bus.hdr_ready[2]),
    .hdr2_sop(hdr_sop[2]),
    .hdr2_eop(hdr_eop[2]),
    .hdr2_bytes(hdr_bytes[2]),
    .hdr2_ts(hdr_ts[2]),
    .hdr2_data(hdr_data[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_ready(bus.hdr_ready[3]),
    .hdr3_sop(hdr_sop[3]),
    .hdr3_eop(hdr_eop[3]),
    .hdr3_bytes(hdr_bytes[3]),
    .hdr3_ts(hdr_ts[3]),
    .hdr3_data(hdr_data[3]),
    .res_valid(bus.res_valid),
    .res_ready(res_ready),
    .res_data(bus.res_data),
    .evt_valid(bus.evt_valid),
    .evt_ready(evt_ready),
    .evt_data(bus.evt_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(bus.axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(bus.axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(bus.axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(bus.axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(bus.axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(bus.axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(bus.axi_rdata),
    .axi_rresp(bus.axi_rresp)
  );

  // clk, and clk_reg at half its rate with rising edges on odd clk edges
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    while (bus.running) begin
      #(period / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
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
    rst_reg_n = bench.rst_reg_n;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
    hdr_valid = bench.hdr_valid;
    hdr_sop = bench.hdr_sop;
    hdr_eop = bench.hdr_eop;
    hdr_bytes = bench.hdr_bytes;
    hdr_ts = bench.hdr_ts;
    hdr_data = bench.hdr_data;
    res_ready = bench.res_ready;
    evt_ready = bench.evt_ready;
    axi_awvalid = bench.axi_awvalid;
    axi_awaddr = bench.axi_awaddr;
    axi_awprot = bench.axi_awprot;
    axi_wvalid = bench.axi_wvalid;
    axi_wdata = bench.axi_wdata;
    axi_wstrb = bench.axi_wstrb;
    axi_bready = bench.axi_bready;
    axi_arvalid = bench.axi_arvalid;
    axi_araddr = bench.axi_araddr;
    axi_arprot = bench.axi_arprot;
    axi_rready = bench.axi_rready;
    -> bench.ticked;
  end

endmodule
