// Header builders, beat framing, header records and flow tracking shared by the testbenches
package mfc_bench_pkg;

  localparam int WINDOW = mfc_pkg::WINDOW_BYTES;
  localparam int SLOT = WINDOW / 32;

  // pipe page word indices
  localparam int INDEX_CONTROL = 0;
  localparam int INDEX_PW_LOW = 1;
  localparam int INDEX_PW_HIGH = 2;
  localparam int INDEX_AGING = 3;
  localparam int INDEX_HEADERS = 4;
  localparam int INDEX_HITS = 5;
  localparam int INDEX_MISSES = 6;
  localparam int INDEX_EVICTIONS = 7;
  localparam int INDEX_STATUS = 8;

  // classes
  localparam int CLASS_TRUNCATED = 10;
  localparam int CLASS_MALFORMED = 12;
  localparam int CLASS_DISABLED = 13;

  // payload after the label stack
  typedef enum int {
    PAYLOAD_IPV4,
    PAYLOAD_IPV6,
    PAYLOAD_PW_IPV4,
    PAYLOAD_PW_IPV6,
    PAYLOAD_PW_ETH,
    PAYLOAD_RAW
  } payload_t;

  // kinds of random flows
  typedef enum int {
    KIND_IPV4,
    KIND_IPV6,
    KIND_PW_IPV4,
    KIND_PW_IPV6,
    KIND_PW_ETH,
    KIND_PW_OTHER,
    KIND_OTHER,
    KIND_NOT_MPLS,
    KIND_NO_BOTTOM,
    KIND_SHORT
  } kind_t;

  // one beat as the MAC presents it
  typedef struct {
    logic sop;
    logic eop;
    logic [5:0] count;
    logic [63:0] ts;
    logic [255:0] data;
    int gap;
    bit auto_ts;
    int tag;
    int expect_class;
    int expect_hit;
  } beat_t;

  function automatic logic [7:0] random_byte();
    return 8'($urandom);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // A header described by its fields. The outer MACs, VLAN tags and the
  // traffic class and TTL of each label are drawn anew on every build, so
  // repeats of one flow differ outside the key.
  class header_spec;
    logic [15:0] vlan_type [$];
    logic [15:0] ethertype = 16'h8847;
    logic [19:0] labels [$];
    int bottom = -1;
    payload_t payload = PAYLOAD_IPV4;
    logic [3:0] control_nibble = 4'd0;
    logic [47:0] inner_destination = 48'h0200_0000_0001;
    logic [47:0] inner_source = 48'h0200_0000_0002;
    logic [15:0] inner_type = 16'h0806;
    logic [7:0] protocol = 8'd17;
    logic [127:0] source_address = 128'h0a00_0001;
    logic [127:0] destination_address = 128'h0a00_0002;
    logic [15:0] source_port = 16'd1000;
    logic [15:0] destination_port = 16'd2000;
    logic [3:0] ihl = 4'd5;
    logic [15:0] fragment = 16'h4000;
    logic [7:0] raw_first = 8'h55;
    int length = 0;
    int padding = 0;

    // filled by build
    int payload_offset;
    int field_end;

    // Bytes after the label stack come from the flow's own seed, so that a
    // repeat keeps them even where another configuration parses them.
    int unsigned seed = $urandom;
    int unsigned stream;

    function logic [7:0] fixed_byte();
      stream = stream * 32'd1103515245 + 32'd12345;
      return stream[23:16];
    endfunction

    function header_spec copy();
      header_spec other;
      other = new();
      other.vlan_type = vlan_type;
      other.ethertype = ethertype;
      other.labels = labels;
      other.bottom = bottom;
      other.payload = payload;
      other.control_nibble = control_nibble;
      other.inner_destination = inner_destination;
      other.inner_source = inner_source;
      other.inner_type = inner_type;
      other.protocol = protocol;
      other.source_address = source_address;
      other.destination_address = destination_address;
      other.source_port = source_port;
      other.destination_port = destination_port;
      other.ihl = ihl;
      other.fragment = fragment;
      other.raw_first = raw_first;
      other.length = length;
      other.padding = padding;
      other.seed = seed;
      return other;
    endfunction

    function bit port_protocol();
      return protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132;
    endfunction

    function void push_ipv4(ref logic [7:0] bytes [$]);
      int start;
      start = bytes.size();
      bytes.push_back({4'd4, ihl});
      bytes.push_back(fixed_byte());
      bytes.push_back(8'd0);
      bytes.push_back(8'd84);
      bytes.push_back(fixed_byte());
      bytes.push_back(fixed_byte());
      bytes.push_back(fragment[15:8]);
      bytes.push_back(fragment[7:0]);
      bytes.push_back(fixed_byte());
      bytes.push_back(protocol);
      bytes.push_back(fixed_byte());
      bytes.push_back(fixed_byte());
      for (int i = 3; i >= 0; i--) begin
        bytes.push_back(source_address[8 * i +: 8]);
      end
      for (int i = 3; i >= 0; i--) begin
        bytes.push_back(destination_address[8 * i +: 8]);
      end
      field_end = start + 20;
      for (int i = 5; i < int'(ihl); i++) begin
        repeat (4) bytes.push_back(fixed_byte());
      end
      if (port_protocol() && ihl == 4'd5 && !fragment[13] && fragment[12:0] == 13'd0) begin
        field_end += 4;
      end
      push_ports(bytes);
    endfunction

    function void push_ipv6(ref logic [7:0] bytes [$]);
      int start;
      start = bytes.size();
      bytes.push_back({4'd6, 4'(fixed_byte())});
      repeat (3) bytes.push_back(fixed_byte());
      bytes.push_back(8'd0);
      bytes.push_back(8'd20);
      bytes.push_back(protocol);
      bytes.push_back(fixed_byte());
      for (int i = 15; i >= 0; i--) begin
        bytes.push_back(source_address[8 * i +: 8]);
      end
      for (int i = 15; i >= 0; i--) begin
        bytes.push_back(destination_address[8 * i +: 8]);
      end
      field_end = start + 40;
      if (port_protocol()) begin
        field_end += 4;
      end
      push_ports(bytes);
    endfunction

    function void push_ports(ref logic [7:0] bytes [$]);
      bytes.push_back(source_port[15:8]);
      bytes.push_back(source_port[7:0]);
      bytes.push_back(destination_port[15:8]);
      bytes.push_back(destination_port[7:0]);
      repeat (4) bytes.push_back(fixed_byte());
    endfunction

    function void push_inner_ethernet(ref logic [7:0] bytes [$], input logic [15:0] type_value);
      bytes.push_back({control_nibble, 4'(fixed_byte())});
      repeat (3) bytes.push_back(fixed_byte());
      for (int i = 5; i >= 0; i--) begin
        bytes.push_back(inner_destination[8 * i +: 8]);
      end
      for (int i = 5; i >= 0; i--) begin
        bytes.push_back(inner_source[8 * i +: 8]);
      end
      bytes.push_back(type_value[15:8]);
      bytes.push_back(type_value[7:0]);
    endfunction

    // Header bytes, padded or cut to the requested length
    function void build(ref logic [7:0] bytes [$]);
      int last_label;
      logic [31:0] entry;
      bytes = {};
      repeat (12) bytes.push_back(random_byte());
      foreach (vlan_type[i]) begin
        bytes.push_back(vlan_type[i][15:8]);
        bytes.push_back(vlan_type[i][7:0]);
        bytes.push_back(random_byte());
        bytes.push_back(random_byte());
      end
      bytes.push_back(ethertype[15:8]);
      bytes.push_back(ethertype[7:0]);
      field_end = bytes.size();
      last_label = bottom == -1 ? labels.size() - 1 : bottom;
      foreach (labels[i]) begin
        entry = {labels[i], 3'($urandom), 1'(i == last_label), 8'($urandom | 1)};
        for (int k = 3; k >= 0; k--) begin
          bytes.push_back(entry[8 * k +: 8]);
        end
      end
      payload_offset = bytes.size();
      stream = seed;
      if (labels.size() > 0) begin
        case (payload)
          PAYLOAD_IPV4: push_ipv4(bytes);
          PAYLOAD_IPV6: push_ipv6(bytes);
          PAYLOAD_PW_IPV4: begin
            push_inner_ethernet(bytes, 16'h0800);
            push_ipv4(bytes);
          end
          PAYLOAD_PW_IPV6: begin
            push_inner_ethernet(bytes, 16'h86DD);
            push_ipv6(bytes);
          end
          PAYLOAD_PW_ETH: begin
            push_inner_ethernet(bytes, inner_type);
            field_end = bytes.size();
            repeat (8) bytes.push_back(fixed_byte());
          end
          default: begin
            bytes.push_back(raw_first);
            field_end = bytes.size();
            repeat (7) bytes.push_back(fixed_byte());
          end
        endcase
        if (payload != PAYLOAD_RAW && payload != PAYLOAD_IPV4 && payload != PAYLOAD_IPV6
            && control_nibble != 4'd0) begin
          field_end = payload_offset + 1;
        end
      end
      if (vlan_type.size() > 2 || (ethertype != 16'h8847 && ethertype != 16'h8848)) begin
        field_end = vlan_type.size() > 2 ? 22 : 14 + 4 * vlan_type.size();
      end else if (bottom == -2 || bottom >= 12 || labels.size() > 12 && bottom == -1) begin
        field_end = 62 + 4 * vlan_type.size();
      end
      repeat (padding) bytes.push_back(fixed_byte());
      if (length > 0) begin
        while (bytes.size() < length) begin
          bytes.push_back(fixed_byte());
        end
        while (bytes.size() > length) begin
          void'(bytes.pop_back());
        end
      end
    endfunction
  endclass

  // labels outside a pseudowire range and the reserved values
  function automatic logic [19:0] plain_label(logic [19:0] pw_low, logic [19:0] pw_high);
    logic [19:0] label;
    do begin
      label = 20'($urandom_range(16, 20'hFFFFF));
    end while (label >= pw_low && label <= pw_high);
    return label;
  endfunction

  function automatic logic [19:0] pw_label(logic [19:0] pw_low, logic [19:0] pw_high);
    logic [19:0] low;
    low = pw_low < 20'd16 ? 20'd16 : pw_low;
    return 20'($urandom_range(low, pw_high));
  endfunction

  function automatic logic [127:0] random_address(bit ipv6);
    logic [127:0] address;
    address = {random_word(), random_word(), random_word(), random_word()};
    if (!ipv6) begin
      address[127:32] = '0;
    end
    return address;
  endfunction

  function automatic int kind_class(kind_t kind);
    case (kind)
      KIND_IPV4: return 1;
      KIND_IPV6: return 2;
      KIND_PW_IPV4: return 3;
      KIND_PW_IPV6: return 4;
      KIND_PW_ETH: return 5;
      KIND_PW_OTHER, KIND_OTHER: return 11;
      KIND_NOT_MPLS: return 8;
      KIND_NO_BOTTOM: return 9;
      default: return 10;
    endcase
  endfunction

  function automatic bit kind_looked_up(kind_t kind);
    return kind_class(kind) <= 5;
  endfunction

  // a random kind of header, with the given share of kinds not looked up
  function automatic kind_t random_kind(int other_percent);
    int choice;
    choice = random_range(0, 4);
    if (chance(other_percent)) begin
      case (choice)
        0: return KIND_NOT_MPLS;
        1: return KIND_NO_BOTTOM;
        2: return KIND_OTHER;
        3: return KIND_PW_OTHER;
        default: return KIND_SHORT;
      endcase
    end
    case (choice)
      0: return KIND_IPV4;
      1: return KIND_IPV6;
      2: return KIND_PW_IPV4;
      3: return KIND_PW_IPV6;
      default: return KIND_PW_ETH;
    endcase
  endfunction

  // A random header of one kind. Pseudowire kinds need a range of at least
  // one label of 16 or more; the others keep every kept label out of it.
  function automatic header_spec random_flow(kind_t kind, logic [19:0] pw_low, logic [19:0] pw_high);
    header_spec spec;
    int transport;
    logic [127:0] address;
    spec = new();
    repeat (random_range(0, 2)) begin
      spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
    end
    spec.ethertype = chance(80) ? 16'h8847 : 16'h8848;
    spec.protocol = chance(70) ? 8'd17 : (chance(50) ? 8'd6 : (chance(50) ? 8'd132 : 8'd1));
    spec.source_port = 16'($urandom);
    spec.destination_port = 16'($urandom);
    spec.inner_destination = {random_word(), 16'($urandom)};
    spec.inner_source = {random_word(), 16'($urandom)};
    spec.fragment = chance(90) ? 16'h4000 : (chance(50) ? 16'h2000 : 16'h0010);
    spec.ihl = chance(95) ? 4'd5 : 4'd6;
    transport = chance(75) ? random_range(0, 3) : random_range(0, 8);
    case (kind)
      KIND_IPV4, KIND_IPV6, KIND_OTHER: begin
        repeat (transport + 1) spec.labels.push_back(plain_label(pw_low, pw_high));
        if (chance(15)) begin
          spec.labels.insert(random_range(0, spec.labels.size() - 1), 20'd13);
        end
        if (chance(15)) begin
          transport = random_range(0, spec.labels.size() - 1);
          spec.labels.insert(transport, 20'($urandom));
          spec.labels.insert(transport, 20'd7);
        end
        spec.payload = kind == KIND_IPV4 ? PAYLOAD_IPV4 : (kind == KIND_IPV6 ? PAYLOAD_IPV6 : PAYLOAD_RAW);
        spec.raw_first = {4'(random_range(7, 15)), 4'($urandom)};
      end
      KIND_PW_IPV4, KIND_PW_IPV6, KIND_PW_ETH, KIND_PW_OTHER: begin
        repeat (transport) spec.labels.push_back(plain_label(pw_low, pw_high));
        if (chance(20)) begin
          spec.labels.push_back(20'd7);
          spec.labels.push_back(20'($urandom));
        end
        spec.labels.push_back(pw_label(pw_low, pw_high));
        if (chance(40)) begin
          spec.labels.push_back(20'($urandom_range(16, 20'hFFFFF)));
        end else if (chance(20)) begin
          spec.labels.push_back(20'd13);
        end
        case (kind)
          KIND_PW_IPV4: spec.payload = PAYLOAD_PW_IPV4;
          KIND_PW_IPV6: spec.payload = PAYLOAD_PW_IPV6;
          KIND_PW_ETH: begin
            spec.payload = PAYLOAD_PW_ETH;
            spec.inner_type = chance(50) ? 16'h0806 : 16'h8847;
          end
          default: begin
            spec.payload = PAYLOAD_PW_IPV4;
            spec.control_nibble = 4'(random_range(1, 15));
          end
        endcase
      end
      KIND_NOT_MPLS: begin
        spec.ethertype = chance(50) ? 16'h0800 : 16'h86DD;
        spec.labels.push_back(plain_label(pw_low, pw_high));
      end
      KIND_NO_BOTTOM: begin
        repeat (12) spec.labels.push_back(plain_label(pw_low, pw_high));
        spec.bottom = -2;
      end
      default: begin
        spec.labels.push_back(plain_label(pw_low, pw_high));
        spec.length = random_range(1, 13);
      end
    endcase
    address = random_address(kind == KIND_IPV6 || kind == KIND_PW_IPV6);
    spec.source_address = address;
    address = random_address(kind == KIND_IPV6 || kind == KIND_PW_IPV6);
    spec.destination_address = address;
    spec.padding = random_range(0, 24);
    return spec;
  endfunction

  // Beats of one header. Bytes past the length in the last beat are junk,
  // as are the byte count of other beats and the timestamp of later beats.
  // A last beat of 32 bytes may encode its count as 0 or above 32.
  function automatic void make_beats(ref beat_t beats [$], input logic [7:0] bytes [$],
                                     input logic [63:0] ts, input bit auto_ts, input int tag,
                                     input int expect_class, input int expect_hit, input int gap,
                                     input bit odd_count);
    beat_t beat;
    int count;
    int total;
    total = bytes.size() == 0 ? 1 : (bytes.size() + 31) / 32;
    for (int b = 0; b < total; b++) begin
      beat.sop = b == 0;
      beat.eop = b == total - 1;
      beat.ts = b == 0 ? ts : {random_word(), random_word()};
      beat.auto_ts = b == 0 && auto_ts;
      beat.tag = tag;
      beat.expect_class = expect_class;
      beat.expect_hit = expect_hit;
      beat.gap = b == 0 ? gap : 0;
      for (int k = 0; k < 32; k++) begin
        beat.data[8 * k +: 8] = 32 * b + k < bytes.size() ? bytes[32 * b + k] : random_byte();
      end
      count = bytes.size() - 32 * b;
      if (count >= 32) begin
        count = 32;
      end
      if (!beat.eop) begin
        beat.count = 6'($urandom);
      end else if (count == 32 && odd_count) begin
        beat.count = chance(50) ? 6'd0 : 6'(random_range(33, 63));
      end else begin
        beat.count = 6'(count);
      end
      beats.push_back(beat);
    end
  endfunction

  // one started header, from its start beat to its result and event
  class header_record;
    int port;
    int number;
    int tag;
    int expect_class;
    int expect_hit;
    logic [63:0] ts;
    logic [7:0] bytes [$];
    int beats;
    bit malformed;
    bit disabled;
    bit complete;
    longint offer_edge;
    longint first_edge;
    longint last_edge;
    longint start_edge;
    bit slot_wait;
    bit input_stall;
    logic [95:0] result;
    logic [127:0] event_entry;
    bit marker;
    longint first_valid = -1;
    bit qualified;
    bit result_seen;
    bit event_seen;
    longint result_edge = -1;
    longint event_edge = -1;
    logic [95:0] result_out;
    logic [127:0] event_out;
  endclass

  // The framing rule on accepted beats: beats before a start are dropped, a
  // start inside a header ends it as malformed, beats past the window are
  // dropped, and the last beat's count fixes the length.
  class framer;
    int port;
    int started;
    header_record open_record;
    header_record finished [$];
    longint previous_start = -1000;

    function new(int port_number);
      port = port_number;
      started = 0;
      open_record = null;
    endfunction

    function void reset();
      open_record = null;
      finished = {};
      previous_start = -1000;
    endfunction

    function void close(header_record record, longint end_edge);
      record.complete = 1'b1;
      record.start_edge = end_edge > previous_start + SLOT ? end_edge : previous_start + SLOT;
      record.slot_wait = record.start_edge != end_edge;
      previous_start = record.start_edge;
      finished.push_back(record);
    endfunction

    // returns the record of a new header when the beat starts one
    function header_record take(beat_t beat, longint edge_index);
      header_record record;
      int length;
      record = null;
      if (beat.sop) begin
        if (open_record != null) begin
          open_record.malformed = 1'b1;
          close(open_record, edge_index + 1);
        end
        record = new();
        record.port = port;
        record.number = started;
        record.tag = beat.tag;
        record.expect_class = beat.expect_class;
        record.expect_hit = beat.expect_hit;
        record.ts = beat.ts;
        record.first_edge = edge_index;
        record.beats = 0;
        started++;
        open_record = record;
      end
      if (open_record == null) begin
        return null;
      end
      if (32 * open_record.beats < WINDOW) begin
        for (int k = 0; k < 32; k++) begin
          open_record.bytes.push_back(beat.data[8 * k +: 8]);
        end
      end
      open_record.beats++;
      open_record.last_edge = edge_index;
      if (beat.eop) begin
        length = beat.count == 6'd0 || beat.count > 6'd32 ? 32 : int'(beat.count);
        length += 32 * (open_record.beats - 1);
        if (length > WINDOW) begin
          length = WINDOW;
        end
        while (open_record.bytes.size() > length) begin
          void'(open_record.bytes.pop_back());
        end
        close(open_record, edge_index);
        open_record = null;
      end
      return record;
    endfunction
  endclass

  // Flows as the ports show them, checked with no model: a hit names the
  // flow's live ID, a miss takes an ID that no live flow holds, at its
  // location's next generation, and a named victim is live at that location.
  // It holds only while nothing expires, so benches enable it with aging off.
  class flow_tracker;
    bit enabled;
    int id_of_tag [int];
    int tag_of_id [int];
    int misses_of_tag [int];
    int generation_of [2048];
    longint results;
    longint hits;
    longint misses;
    longint evictions;
    string errors [$];

    function new();
      reset();
    endfunction

    function void forget();
      id_of_tag.delete();
      tag_of_id.delete();
    endfunction

    function void reset();
      forget();
      misses_of_tag.delete();
      foreach (generation_of[i]) begin
        generation_of[i] = 0;
      end
    endfunction

    function void clear_counts();
      results = 0;
      hits = 0;
      misses = 0;
      evictions = 0;
    endfunction

    function void check(header_record record);
      int class_code;
      int id;
      int victim;
      int location;
      int generation;
      class_code = int'(record.result_out[87:84]);
      results++;
      if (class_code < 1 || class_code > 5) begin
        if (record.result_out[83:64] != 20'd0 || record.result_out[88]) begin
          errors.push_back($sformatf("header not looked up has flow ID %h or hit", record.result_out[83:64]));
        end
        if (!record.event_out[105]) begin
          errors.push_back("header not looked up has a miss event");
        end
        return;
      end
      id = int'(record.result_out[83:64]);
      if (record.result_out[88]) begin
        hits++;
        if (!record.event_out[105]) begin
          errors.push_back("hit with a miss event");
        end
        if (!enabled) begin
          return;
        end
        if (!id_of_tag.exists(record.tag)) begin
          errors.push_back($sformatf("flow %0d hits with ID %h but is not live", record.tag, id));
        end else if (id_of_tag[record.tag] != id) begin
          errors.push_back($sformatf("flow %0d hits with ID %h, live as %h", record.tag, id, id_of_tag[record.tag]));
        end
        return;
      end
      misses++;
      if (record.event_out[105] || int'(record.event_out[83:64]) != id) begin
        errors.push_back("miss without its miss event");
      end
      if (record.event_out[104]) begin
        evictions++;
      end
      if (!enabled) begin
        return;
      end
      if (misses_of_tag.exists(record.tag)) begin
        misses_of_tag[record.tag]++;
      end else begin
        misses_of_tag[record.tag] = 1;
      end
      location = id % 2048;
      generation = id / 2048;
      if (record.event_out[104]) begin
        victim = int'(record.event_out[103:84]);
        if (!tag_of_id.exists(victim)) begin
          errors.push_back($sformatf("evicted ID %h is not live", victim));
        end else begin
          id_of_tag.delete(tag_of_id[victim]);
          tag_of_id.delete(victim);
        end
        if (victim % 2048 != location) begin
          errors.push_back($sformatf("evicted ID %h is not at the new ID %h's location", victim, id));
        end
      end else if (record.event_out[103:84] != 20'd0) begin
        errors.push_back("evicted ID without the evicted flag");
      end
      if (id_of_tag.exists(record.tag)) begin
        errors.push_back($sformatf("flow %0d (class %0d) misses with ID %h while live as %h (second entry)", record.tag, class_code, id, id_of_tag[record.tag]));
        tag_of_id.delete(id_of_tag[record.tag]);
      end
      if (tag_of_id.exists(id)) begin
        errors.push_back($sformatf("new ID %h is already live for flow %0d", id, tag_of_id[id]));
      end
      if (generation != (generation_of[location] + 1) % 512) begin
        errors.push_back($sformatf("new ID %h has generation %0d after %0d at its location", id, generation,
                       generation_of[location]));
      end
      generation_of[location] = generation;
      id_of_tag[record.tag] = id;
      tag_of_id[id] = record.tag;
    endfunction
  endclass

  // A header with labels of any value at any depth, with entropy labels and
  // GAL at random and any payload, for ranges that take in labels of every
  // bit pattern
  function automatic header_spec any_stack_flow();
    header_spec spec;
    int depth;
    logic [7:0] protocols [5] = '{8'd6, 8'd17, 8'd132, 8'd58, 8'd1};
    spec = random_flow(KIND_IPV4, 20'd0, 20'd15);
    spec.labels = {};
    depth = random_range(1, 12);
    while (spec.labels.size() < depth) begin
      if (chance(8)) begin
        spec.labels.push_back(20'd7);
        spec.labels.push_back(20'($urandom_range(0, 20'hFFFFF)));
      end else if (chance(6)) begin
        spec.labels.push_back(20'd13);
      end else begin
        spec.labels.push_back(20'($urandom_range(16, 20'hFFFFF)));
      end
    end
    while (spec.labels.size() > 12) begin
      void'(spec.labels.pop_back());
    end
    spec.bottom = -1;
    case (random_range(0, 4))
      0: spec.payload = PAYLOAD_IPV4;
      1: spec.payload = PAYLOAD_IPV6;
      2: spec.payload = PAYLOAD_PW_IPV4;
      3: spec.payload = PAYLOAD_PW_IPV6;
      default: spec.payload = PAYLOAD_PW_ETH;
    endcase
    spec.protocol = protocols[random_range(0, 4)];
    spec.control_nibble = chance(90) ? 4'd0 : 4'(random_range(1, 15));
    spec.source_address = random_address(spec.payload == PAYLOAD_IPV6 || spec.payload == PAYLOAD_PW_IPV6);
    spec.destination_address = random_address(spec.payload == PAYLOAD_IPV6 || spec.payload == PAYLOAD_PW_IPV6);
    spec.padding = random_range(0, 40);
    return spec;
  endfunction

  // Labels 7 and 13, and each of them with one of its 20 bits flipped
  localparam int SPECIAL_LABELS = 42;

  function automatic logic [19:0] special_label(int index);
    if (index < 2) begin
      return index == 0 ? 20'd7 : 20'd13;
    end
    return (index < 22 ? 20'd7 : 20'd13) ^ (20'd1 << ((index - 2) % 20));
  endfunction

  // Stacks in which removing label L in slot 'slot' decides the pseudowire
  // or the service label: L at the bottom below a plain label (shape 0), or
  // between a label of the range and a plain bottom label, alone (shape 1)
  // or with one more plain label after it (shape 2). A GAL or an entropy
  // label indicator taken for a plain label, or the reverse, changes the
  // class or the key.
  function automatic bit special_label_fits(int shape, int slot);
    case (shape)
      0: return slot < 12;
      1: return slot >= 1 && slot <= 10;
      default: return slot >= 1 && slot <= 9;
    endcase
  endfunction

  function automatic header_spec special_label_flow(int shape, int slot, logic [19:0] label, logic [19:0] pw_low,
                                                    logic [19:0] pw_high);
    header_spec spec;
    spec = random_flow(KIND_PW_IPV4, pw_low, pw_high);
    spec.labels = {};
    repeat (shape == 0 ? slot : slot - 1) spec.labels.push_back(plain_label(pw_low, pw_high));
    if (shape != 0) begin
      spec.labels.push_back(pw_label(pw_low, pw_high));
    end
    spec.labels.push_back(label);
    if (shape == 2) begin
      spec.labels.push_back(plain_label(pw_low, pw_high));
    end
    if (shape != 0) begin
      spec.labels.push_back(plain_label(pw_low, pw_high));
    end
    spec.bottom = -1;
    spec.payload = shape == 0 ? PAYLOAD_IPV4 : PAYLOAD_PW_IPV4;
    spec.control_nibble = 4'd0;
    spec.ihl = 4'd5;
    spec.fragment = 16'h4000;
    return spec;
  endfunction

  // The MPLS and VLAN ethertypes, and each of them with one bit flipped
  localparam int SPECIAL_ETHERTYPES = 68;

  function automatic logic [15:0] special_ethertype(int index);
    logic [15:0] base;
    case (index / 17)
      0: base = 16'h8847;
      1: base = 16'h8848;
      2: base = 16'h8100;
      default: base = 16'h88A8;
    endcase
    return index % 17 == 0 ? base : base ^ (16'd1 << (index % 17 - 1));
  endfunction

  // An ethertype after 'tags' VLAN tags. The first label begins with 0x8847,
  // so an ethertype taken for a tag by mistake leads on to an MPLS stack.
  function automatic header_spec ethertype_flow(int tags, logic [15:0] ethertype, logic [19:0] pw_low,
                                                logic [19:0] pw_high);
    header_spec spec;
    spec = random_flow(KIND_IPV4, pw_low, pw_high);
    spec.vlan_type = {};
    repeat (tags) spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
    spec.ethertype = ethertype;
    spec.labels = {{16'h8847, 4'($urandom)}, plain_label(pw_low, pw_high)};
    spec.bottom = -1;
    spec.payload = PAYLOAD_IPV4;
    return spec;
  endfunction

  // The header for one candidate payload offset: 'vlans' tags, 'depth'
  // labels and one of nine inner decodes with protocols that take ports or
  // not. Pseudowire variants end in a label of the range. Headers are padded
  // past the window, so that the deepest ones reach its end.
  localparam int CANDIDATE_VARIANTS = 9;

  function automatic header_spec candidate_flow(int vlans, int depth, int variant, logic [19:0] pw_low,
                                                logic [19:0] pw_high);
    header_spec spec;
    spec = random_flow(KIND_IPV4, pw_low, pw_high);
    spec.vlan_type = {};
    repeat (vlans) spec.vlan_type.push_back(chance(50) ? 16'h8100 : 16'h88A8);
    spec.labels = {};
    repeat (depth - 1) spec.labels.push_back(plain_label(pw_low, pw_high));
    spec.labels.push_back(variant >= 4 ? pw_label(pw_low, pw_high) : plain_label(pw_low, pw_high));
    spec.bottom = -1;
    spec.ihl = 4'd5;
    spec.fragment = 16'h4000;
    spec.control_nibble = 4'd0;
    case (variant)
      0, 1: spec.payload = PAYLOAD_IPV4;
      2, 3: spec.payload = PAYLOAD_IPV6;
      4, 5: spec.payload = PAYLOAD_PW_IPV4;
      6, 7: spec.payload = PAYLOAD_PW_IPV6;
      default: spec.payload = PAYLOAD_PW_ETH;
    endcase
    case (variant)
      0, 4: spec.protocol = 8'd6;
      1, 5: spec.protocol = 8'd1;
      2, 6: spec.protocol = 8'd17;
      default: spec.protocol = 8'd58;
    endcase
    spec.source_address = random_address(variant == 2 || variant == 3 || variant == 6 || variant == 7);
    spec.destination_address = random_address(variant == 2 || variant == 3 || variant == 6 || variant == 7);
    spec.padding = WINDOW;
    return spec;
  endfunction

  // IPv6 flows whose CRC bits are chosen. Both CRCs are affine in the key
  // bits, so the bench solves for the address and port bits over GF(2) and
  // draws the bits it leaves free at random. Hashes are packed as
  // {CRC-32C, CRC-32}, so bits 39:32 give index one and 7:0 index two.
  class key_solver;
    localparam int FREE_BITS = 288;
    localparam logic [63:0] INDEX_MASK = 64'h0000_00FF_0000_00FF;
    localparam logic [63:0] SIGNATURE_MASK = 64'hFFFF_FF00_FF00_0000;

    header_spec base;
    logic [351:0] base_key;
    logic [63:0] base_hashes;
    logic [63:0] column [FREE_BITS];
    mfc_model_pkg::mfc_pipe_model parser;

    // key bytes 7 to 38 (addresses) and 40 to 43 (ports)
    function int key_bit(int free_index);
      int byte_index;
      byte_index = free_index / 8 < 32 ? 7 + free_index / 8 : 8 + free_index / 8;
      return 344 - 8 * byte_index + free_index % 8;
    endfunction

    function logic [63:0] hashes(logic [351:0] key);
      logic [7:0] bytes [$];
      mfc_model_pkg::key_to_bytes(key, bytes);
      return {mfc_model_pkg::crc32c(bytes), mfc_model_pkg::crc32(bytes)};
    endfunction

    // the key that the model parses from a header, zero if not looked up
    function logic [351:0] key_of(header_spec spec);
      logic [7:0] bytes [$];
      logic [3:0] class_code;
      logic [351:0] key;
      spec.build(bytes);
      parser.parse_header(bytes, 1'b0, class_code, key);
      return mfc_model_pkg::looked_up_class(class_code) ? key : '0;
    endfunction

    function new(logic [19:0] pw_low, logic [19:0] pw_high);
      logic [351:0] key;
      parser = new();
      parser.pw_low = {12'd0, pw_low};
      parser.pw_high = {12'd0, pw_high};
      base = random_flow(KIND_IPV6, pw_low, pw_high);
      base.vlan_type = {};
      base.labels = {plain_label(pw_low, pw_high)};
      base.bottom = -1;
      base.protocol = 8'd17;
      base.padding = 0;
      base.length = 0;
      base_key = key_of(base);
      base_hashes = hashes(base_key);
      for (int i = 0; i < FREE_BITS; i++) begin
        key = base_key;
        key[key_bit(i)] = ~key[key_bit(i)];
        column[i] = hashes(key) ^ base_hashes;
      end
    endfunction

    // A key whose hash bits under the mask equal the target's, by
    // elimination to reduced row echelon form; zero if there is none.
    function logic [351:0] solve_key(logic [63:0] mask, logic [63:0] target);
      logic [FREE_BITS-1:0] rows [$];
      logic [FREE_BITS-1:0] row;
      logic [FREE_BITS-1:0] swap_row;
      logic [FREE_BITS-1:0] choice;
      bit rhs [$];
      bit swap_bit;
      int pivots [$];
      int rank;
      int found;
      logic [63:0] wanted;
      logic [351:0] key;
      wanted = target ^ base_hashes;
      for (int b = 0; b < 64; b++) begin
        if (mask[b]) begin
          for (int i = 0; i < FREE_BITS; i++) begin
            row[i] = column[i][b];
          end
          rows.push_back(row);
          rhs.push_back(wanted[b]);
        end
      end
      rank = 0;
      for (int col = 0; col < FREE_BITS && rank < rows.size(); col++) begin
        found = -1;
        for (int r = rank; r < rows.size() && found < 0; r++) begin
          if (rows[r][col]) begin
            found = r;
          end
        end
        if (found < 0) begin
          continue;
        end
        swap_row = rows[rank];
        rows[rank] = rows[found];
        rows[found] = swap_row;
        swap_bit = rhs[rank];
        rhs[rank] = rhs[found];
        rhs[found] = swap_bit;
        for (int r = 0; r < rows.size(); r++) begin
          if (r != rank && rows[r][col]) begin
            rows[r] = rows[r] ^ rows[rank];
            rhs[r] = rhs[r] ^ rhs[rank];
          end
        end
        pivots.push_back(col);
        rank++;
      end
      for (int r = rank; r < rows.size(); r++) begin
        if (rhs[r]) begin
          return '0;
        end
      end
      for (int i = 0; i < FREE_BITS; i += 32) begin
        choice[i +: 32] = random_word();
      end
      for (int r = 0; r < rank; r++) begin
        choice[pivots[r]] = 1'b0;
      end
      for (int r = 0; r < rank; r++) begin
        choice[pivots[r]] = rhs[r] ^ (^(rows[r] & choice));
      end
      key = base_key;
      for (int i = 0; i < FREE_BITS; i++) begin
        key[key_bit(i)] = key[key_bit(i)] ^ choice[i];
      end
      if ((hashes(key) & mask) != (target & mask)) begin
        return '0;
      end
      return key;
    endfunction

    // the header of a solved key
    function header_spec spec_of(logic [351:0] key);
      header_spec spec;
      spec = base.copy();
      spec.source_address = key[351 - 8 * 7 -: 128];
      spec.destination_address = key[351 - 8 * 23 -: 128];
      spec.source_port = key[351 - 8 * 40 -: 16];
      spec.destination_port = key[351 - 8 * 42 -: 16];
      return spec;
    endfunction

    // A flow with the given bucket indices and, under the signature mask,
    // the given raw signature; null when the bench could not make it.
    function header_spec flow(logic [63:0] mask, logic [7:0] index_one, logic [7:0] index_two,
                              logic [31:0] signature = 32'd0);
      logic [63:0] target;
      logic [351:0] key;
      header_spec spec;
      target = {signature[31:8], index_one, signature[7:0], 16'd0, index_two};
      key = solve_key(mask, target);
      if (key == '0) begin
        return null;
      end
      spec = spec_of(key);
      if (key_of(spec) != key) begin
        return null;
      end
      return spec;
    endfunction
  endclass

endpackage
