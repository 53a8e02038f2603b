// Sevillanas-MFC transaction-level reference model
package mfc_model_pkg;

  import mfc_pkg::WINDOW_BYTES;

  localparam int SLOT_LENGTH = WINDOW_BYTES / 32;
  localparam int KEY_LENGTH = 44;
  localparam int WALKER_SLOTS = 12;
  localparam int PASS_CYCLES = 8192;

  // classes
  localparam logic [3:0] CLASS_CODE_IPV4 = 4'd1;
  localparam logic [3:0] CLASS_CODE_IPV6 = 4'd2;
  localparam logic [3:0] CLASS_CODE_PW_IPV4 = 4'd3;
  localparam logic [3:0] CLASS_CODE_PW_IPV6 = 4'd4;
  localparam logic [3:0] CLASS_CODE_PW_ETH = 4'd5;
  localparam logic [3:0] CLASS_CODE_NOT_MPLS = 4'd8;
  localparam logic [3:0] CLASS_CODE_NO_BOTTOM = 4'd9;
  localparam logic [3:0] CLASS_CODE_TRUNCATED = 4'd10;
  localparam logic [3:0] CLASS_CODE_OTHER = 4'd11;
  localparam logic [3:0] CLASS_CODE_MALFORMED = 4'd12;
  localparam logic [3:0] CLASS_CODE_DISABLED = 4'd13;

  // pipe page word indices
  localparam int unsigned PIPE_CONTROL = 0;
  localparam int unsigned PIPE_PW_LOW = 1;
  localparam int unsigned PIPE_PW_HIGH = 2;
  localparam int unsigned PIPE_AGING = 3;
  localparam int unsigned PIPE_HEADERS = 4;
  localparam int unsigned PIPE_HITS = 5;
  localparam int unsigned PIPE_MISSES = 6;
  localparam int unsigned PIPE_EVICTIONS = 7;
  localparam int unsigned PIPE_STATUS = 8;

  // global page byte offsets
  localparam int unsigned GLOBAL_ID = 'h000;
  localparam int unsigned GLOBAL_VERSION = 'h004;
  localparam int unsigned GLOBAL_CONFIG = 'h008;
  localparam int unsigned GLOBAL_SCRATCH = 'h00C;

  // register reset values
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] AGING_RESET = 32'h000A_0000;
  localparam logic [31:0] ID_VALUE = 32'h4D46_4331;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  function automatic bit looked_up_class(logic [3:0] code);
    return code >= CLASS_CODE_IPV4 && code <= CLASS_CODE_PW_ETH;
  endfunction

  // CRC-32C, reflected, bytewise
  function automatic logic [31:0] crc32c(input logic [7:0] bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // CRC-32, reflected, bytewise
  function automatic logic [31:0] crc32(input logic [7:0] bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // key bytes, byte 0 first
  function automatic void key_to_bytes(input logic [351:0] key, output logic [7:0] bytes[$]);
    bytes = {};
    for (int i = 0; i < KEY_LENGTH; i++) begin
      bytes.push_back(key[351 - 8 * i -: 8]);
    end
  endfunction

  // signature as stored
  function automatic logic [31:0] key_signature(logic [31:0] hash_one, logic [31:0] hash_two);
    logic [31:0] signature;
    signature = {hash_one[31:8], hash_two[31:24]};
    if (signature == 32'd0) begin
      signature = 32'd1;
    end
    return signature;
  endfunction

  // AGING acceptance; a shift above 52 would take the stamp past bit 63
  function automatic bit aging_acceptable(logic [11:0] timeout, logic [5:0] shift);
    int unsigned pass_ticks;
    if (shift > 6'd52) begin
      return 1'b0;
    end
    if (timeout == 12'd0) begin
      return 1'b1;
    end
    pass_ticks = (PASS_CYCLES >> shift) + 2;
    return 3 * int'(timeout) + pass_ticks < 4096;
  endfunction

  class mfc_pipe_model;

    // pipe page
    logic [31:0] control;
    logic [31:0] pw_low;
    logic [31:0] pw_high;
    logic [31:0] aging;
    logic [31:0] header_count;
    logic [31:0] hit_count;
    logic [31:0] miss_count;
    logic [31:0] eviction_count;

    // flow cache, indexed [table][address][way]
    logic [31:0] entry_signature [2][256][4];
    logic [8:0] entry_generation [2][256][4];
    logic [11:0] entry_stamp [2][256][4];
    logic [63:0] entry_tick [2][256][4];
    int unsigned emptyings;

    // previous looked-up header
    bit have_previous;
    logic [63:0] previous_tick;

    // window of the header being parsed
    logic [7:0] window [WINDOW_BYTES];
    int length;

    // last header
    logic [3:0] last_class_code;
    logic [351:0] last_key_value;
    logic [31:0] last_hash_one;
    logic [31:0] last_hash_two;
    bit last_pseudowire_found;
    bit last_flow_label_found;
    logic [19:0] last_flow_label_value;

    function new();
      reset();
    endfunction

    function void reset();
      control = CONTROL_RESET;
      pw_low = 32'd0;
      pw_high = 32'd0;
      aging = AGING_RESET;
      header_count = 32'd0;
      hit_count = 32'd0;
      miss_count = 32'd0;
      eviction_count = 32'd0;
      for (int table_index = 0; table_index < 2; table_index++) begin
        for (int address = 0; address < 256; address++) begin
          for (int way = 0; way < 4; way++) begin
            entry_signature[table_index][address][way] = 32'd0;
            entry_generation[table_index][address][way] = 9'd0;
            entry_stamp[table_index][address][way] = 12'd0;
            entry_tick[table_index][address][way] = 64'd0;
          end
        end
      end
      emptyings = 0;
      have_previous = 1'b0;
      previous_tick = 64'd0;
      length = 0;
      last_class_code = 4'd0;
      last_key_value = '0;
      last_hash_one = 32'd0;
      last_hash_two = 32'd0;
      last_pseudowire_found = 1'b0;
      last_flow_label_found = 1'b0;
      last_flow_label_value = 20'd0;
    endfunction

    // configuration fields
    function bit enabled();
      return control[0];
    endfunction

    function logic [11:0] timeout();
      return aging[11:0];
    endfunction

    function logic [5:0] stamp_shift();
      return aging[21:16];
    endfunction

    // Emptying zeroes every signature and keeps the generations, which is what
    // the epoch increment looks like to every later lookup.
    function void empty_cache();
      for (int table_index = 0; table_index < 2; table_index++) begin
        for (int address = 0; address < 256; address++) begin
          for (int way = 0; way < 4; way++) begin
            entry_signature[table_index][address][way] = 32'd0;
          end
        end
      end
      emptyings++;
    endfunction

    function void write_register(int unsigned index, logic [31:0] value);
      logic [31:0] new_aging;
      case (index)
        PIPE_CONTROL: control = {31'd0, value[0]};
        PIPE_PW_LOW: pw_low = {12'd0, value[19:0]};
        PIPE_PW_HIGH: pw_high = {12'd0, value[19:0]};
        PIPE_AGING: begin
          new_aging = {10'd0, value[21:16], 4'd0, value[11:0]};
          if (aging_acceptable(value[11:0], value[21:16]) && new_aging != aging) begin
            aging = new_aging;
            empty_cache();
          end
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] read_register(int unsigned index);
      case (index)
        PIPE_CONTROL: return control;
        PIPE_PW_LOW: return pw_low;
        PIPE_PW_HIGH: return pw_high;
        PIPE_AGING: return aging;
        PIPE_HEADERS: return header_count;
        PIPE_HITS: return hit_count;
        PIPE_MISSES: return miss_count;
        PIPE_EVICTIONS: return eviction_count;

        // the model's cache clear takes no time
        PIPE_STATUS: return 32'd0;
        default: return 32'd0;
      endcase
    endfunction

    // header bytes, zero at or beyond the length
    function logic [7:0] header_byte(int offset);
      if (offset < length) begin
        return window[offset];
      end
      return 8'd0;
    endfunction

    function logic [15:0] header_half(int offset);
      return {header_byte(offset), header_byte(offset + 1)};
    endfunction

    function logic [31:0] header_word(int offset);
      return {header_half(offset), header_half(offset + 2)};
    endfunction

    function bit in_pseudowire_range(logic [19:0] label);
      return label >= 20'd16 && label >= pw_low[19:0] && label <= pw_high[19:0];
    endfunction

    function bit port_protocol(logic [7:0] protocol);
      return protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132;
    endfunction

    // Parse one header into its class and key. Changes no state but the
    // window and the last-header fields.
    function void parse_header(input logic [7:0] bytes[$], input bit malformed,
                               output logic [3:0] class_code, output logic [351:0] key);
      int vlans;
      logic [15:0] ethertype;
      int bottom;
      logic [31:0] slot_entry [WALKER_SLOTS];
      int kept [$];
      int slot;
      logic [19:0] service_label;
      logic [19:0] top_label;
      bit pseudowire;
      int payload;
      int ip_start;
      int end_offset;
      logic [7:0] key_bytes [KEY_LENGTH];
      logic [7:0] first_byte;
      logic [15:0] inner_type;
      logic [7:0] protocol;
      logic [7:0] version_ihl;
      logic [15:0] fragment;
      bit with_ports;

      // window
      length = bytes.size() < WINDOW_BYTES ? bytes.size() : WINDOW_BYTES;
      for (int i = 0; i < WINDOW_BYTES; i++) begin
        window[i] = i < length ? bytes[i] : 8'd0;
      end

      key = '0;
      for (int i = 0; i < KEY_LENGTH; i++) begin
        key_bytes[i] = 8'd0;
      end
      last_pseudowire_found = 1'b0;
      last_flow_label_found = 1'b0;
      last_flow_label_value = 20'd0;

      // A disabled pipe reports DISABLED also for a header ended by a start.
      if (!enabled()) begin
        class_code = CLASS_CODE_DISABLED;
        return;
      end
      if (malformed) begin
        class_code = CLASS_CODE_MALFORMED;
        return;
      end
      if (length < 14) begin
        class_code = CLASS_CODE_TRUNCATED;
        return;
      end

      // outer Ethernet and VLAN tags
      vlans = 0;
      ethertype = header_half(12);
      while (vlans < 2 && (ethertype == 16'h8100 || ethertype == 16'h88A8)) begin
        vlans++;
        ethertype = header_half(12 + 4 * vlans);
      end
      if (ethertype != 16'h8847 && ethertype != 16'h8848) begin
        class_code = CLASS_CODE_NOT_MPLS;
        end_offset = 14 + 4 * vlans;
        if (end_offset > length) begin
          class_code = CLASS_CODE_TRUNCATED;
        end
        return;
      end

      // bottom of stack
      bottom = -1;
      for (int i = 0; i < WALKER_SLOTS; i++) begin
        slot_entry[i] = header_word(14 + 4 * vlans + 4 * i);
        if (bottom < 0 && slot_entry[i][8]) begin
          bottom = i;
        end
      end
      if (bottom < 0) begin
        class_code = CLASS_CODE_NO_BOTTOM;
        end_offset = 62 + 4 * vlans;
        if (end_offset > length) begin
          class_code = CLASS_CODE_TRUNCATED;
        end
        return;
      end

      // Entropy label indicator, entropy label and GAL removed. The slot after
      // an indicator is taken as the entropy label whatever its value, and an
      // indicator at the bottom removes only itself.
      slot = 0;
      while (slot <= bottom) begin
        if (slot_entry[slot][31:12] == 20'd7) begin
          slot += 2;
        end else if (slot_entry[slot][31:12] == 20'd13) begin
          slot += 1;
        end else begin
          kept.push_back(slot);
          slot += 1;
        end
      end

      // service and flow labels
      pseudowire = 1'b0;
      service_label = 20'd0;
      if (kept.size() >= 2 && in_pseudowire_range(slot_entry[kept[kept.size() - 2]][31:12])) begin
        pseudowire = 1'b1;
        service_label = slot_entry[kept[kept.size() - 2]][31:12];
        last_flow_label_found = 1'b1;
        last_flow_label_value = slot_entry[kept[kept.size() - 1]][31:12];
      end else if (kept.size() >= 1) begin
        service_label = slot_entry[kept[kept.size() - 1]][31:12];
        pseudowire = in_pseudowire_range(service_label);
      end
      last_pseudowire_found = pseudowire;
      top_label = slot_entry[0][31:12];
      payload = 14 + 4 * vlans + 4 * (bottom + 1);

      // inner decode
      ip_start = 0;
      first_byte = header_byte(payload);
      if (pseudowire) begin
        if (first_byte[7:4] != 4'd0) begin
          class_code = CLASS_CODE_OTHER;
        end else begin
          inner_type = header_half(payload + 16);
          ip_start = payload + 18;
          if (inner_type == 16'h0800) begin
            class_code = CLASS_CODE_PW_IPV4;
          end else if (inner_type == 16'h86DD) begin
            class_code = CLASS_CODE_PW_IPV6;
          end else begin
            class_code = CLASS_CODE_PW_ETH;
          end
        end
      end else begin
        ip_start = payload;
        case (first_byte[7:4])
          4'd4: class_code = CLASS_CODE_IPV4;
          4'd6: class_code = CLASS_CODE_IPV6;
          default: class_code = CLASS_CODE_OTHER;
        endcase
      end

      // fields and end offset
      protocol = 8'd0;
      with_ports = 1'b0;
      case (class_code)
        CLASS_CODE_OTHER: end_offset = payload + 1;
        CLASS_CODE_PW_ETH: begin
          end_offset = payload + 18;
          for (int i = 0; i < 6; i++) begin
            key_bytes[17 + i] = header_byte(payload + 10 + i);
            key_bytes[33 + i] = header_byte(payload + 4 + i);
          end
        end
        CLASS_CODE_IPV4, CLASS_CODE_PW_IPV4: begin
          protocol = header_byte(ip_start + 9);
          version_ihl = header_byte(ip_start);
          fragment = header_half(ip_start + 6);
          with_ports = port_protocol(protocol) && version_ihl[3:0] == 4'd5 && !fragment[13]
                       && fragment[12:0] == 13'd0;
          for (int i = 0; i < 4; i++) begin
            key_bytes[19 + i] = header_byte(ip_start + 12 + i);
            key_bytes[35 + i] = header_byte(ip_start + 16 + i);
          end
          end_offset = ip_start + 20;
        end
        default: begin
          protocol = header_byte(ip_start + 6);
          with_ports = port_protocol(protocol);
          for (int i = 0; i < 16; i++) begin
            key_bytes[7 + i] = header_byte(ip_start + 8 + i);
            key_bytes[23 + i] = header_byte(ip_start + 24 + i);
          end
          end_offset = ip_start + 40;
        end
      endcase
      if (with_ports) begin
        for (int i = 0; i < 4; i++) begin
          key_bytes[40 + i] = header_byte(end_offset + i);
        end
        end_offset += 4;
      end
      if (end_offset > length) begin
        class_code = CLASS_CODE_TRUNCATED;
        return;
      end
      if (class_code == CLASS_CODE_OTHER) begin
        return;
      end

      // key
      key_bytes[0] = {4'd0, class_code};
      key_bytes[1] = {4'd0, service_label[19:16]};
      key_bytes[2] = service_label[15:8];
      key_bytes[3] = service_label[7:0];
      key_bytes[4] = {4'd0, top_label[19:16]};
      key_bytes[5] = top_label[15:8];
      key_bytes[6] = top_label[7:0];
      key_bytes[39] = protocol;
      for (int i = 0; i < KEY_LENGTH; i++) begin
        key[351 - 8 * i -: 8] = key_bytes[i];
      end
    endfunction

    // Liveness takes the age on full tick counts. While hdr_ts follows the core
    // clock the sweeper empties an expired entry long before its 12-bit age
    // wraps, so the pipe reaches the same answer.
    function bit entry_live(int table_index, int address, int way, logic [63:0] now_tick);
      if (entry_signature[table_index][address][way] == 32'd0) begin
        return 1'b0;
      end
      if (timeout() == 12'd0) begin
        return 1'b1;
      end
      return now_tick - entry_tick[table_index][address][way] < {52'd0, timeout()};
    endfunction

    function logic [19:0] flow_id(int table_index, int address, int way);
      logic [7:0] address_bits;
      logic [1:0] way_bits;
      address_bits = address[7:0];
      way_bits = way[1:0];
      return {entry_generation[table_index][address][way], table_index[0], address_bits, way_bits};
    endfunction

    function void process(input logic [7:0] bytes[$], input logic [63:0] ts, input bit malformed,
                          output logic [95:0] result, output logic [127:0] event_entry);
      logic [3:0] class_code;
      logic [351:0] key;
      logic [7:0] key_bytes[$];
      logic [31:0] hash_one;
      logic [31:0] hash_two;
      logic [31:0] signature;
      logic [63:0] now_tick;
      logic [11:0] now_stamp;
      int address [2];
      bit live [8];
      int hit_slot;
      int victim;
      logic [11:0] victim_age;
      logic [11:0] age;
      int table_index;
      int way;
      bit evicted;
      logic [19:0] evicted_id;
      logic [19:0] new_id;

      parse_header(bytes, malformed, class_code, key);
      last_class_code = class_code;
      header_count++;
      result = '0;
      event_entry = '0;
      result[63:0] = ts;
      result[87:84] = class_code;
      event_entry[63:0] = ts;
      if (!looked_up_class(class_code)) begin
        event_entry[105] = 1'b1;
        return;
      end

      // hashes
      key_to_bytes(key, key_bytes);
      hash_one = crc32c(key_bytes);
      hash_two = crc32(key_bytes);
      signature = key_signature(hash_one, hash_two);
      address[0] = int'(hash_one[7:0]);
      address[1] = int'(hash_two[7:0]);
      last_key_value = key;
      last_hash_one = hash_one;
      last_hash_two = hash_two;

      // emptying by tick gap
      now_tick = ts >> stamp_shift();
      now_stamp = now_tick[11:0];
      if (timeout() != 12'd0 && have_previous && now_tick - previous_tick >= {52'd0, timeout()}) begin
        empty_cache();
      end
      have_previous = 1'b1;
      previous_tick = now_tick;

      // hit search
      hit_slot = -1;
      for (int i = 0; i < 8; i++) begin
        live[i] = entry_live(i / 4, address[i / 4], i % 4, now_tick);
        if (hit_slot < 0 && live[i] && entry_signature[i / 4][address[i / 4]][i % 4] == signature) begin
          hit_slot = i;
        end
      end

      if (hit_slot >= 0) begin
        table_index = hit_slot / 4;
        way = hit_slot % 4;
        entry_stamp[table_index][address[table_index]][way] = now_stamp;
        entry_tick[table_index][address[table_index]][way] = now_tick;
        hit_count++;
        result[83:64] = flow_id(table_index, address[table_index], way);
        result[88] = 1'b1;
        event_entry[105] = 1'b1;
      end else begin

        // victim is the first empty entry, else the oldest
        victim = -1;
        for (int i = 0; i < 8; i++) begin
          if (victim < 0 && !live[i]) begin
            victim = i;
          end
        end
        if (victim < 0) begin
          victim = 0;
          victim_age = now_stamp - entry_stamp[0][address[0]][0];
          for (int i = 1; i < 8; i++) begin
            age = now_stamp - entry_stamp[i / 4][address[i / 4]][i % 4];
            if (age > victim_age) begin
              victim = i;
              victim_age = age;
            end
          end
        end
        table_index = victim / 4;
        way = victim % 4;
        evicted = live[victim];
        evicted_id = evicted ? flow_id(table_index, address[table_index], way) : 20'd0;

        // new entry
        entry_signature[table_index][address[table_index]][way] = signature;
        entry_generation[table_index][address[table_index]][way] += 9'd1;
        entry_stamp[table_index][address[table_index]][way] = now_stamp;
        entry_tick[table_index][address[table_index]][way] = now_tick;
        new_id = flow_id(table_index, address[table_index], way);
        miss_count++;
        if (evicted) begin
          eviction_count++;
        end
        result[83:64] = new_id;
        event_entry[83:64] = new_id;
        event_entry[103:84] = evicted_id;
        event_entry[104] = evicted;
        event_entry[109:106] = class_code;
      end

      // other entry of the written word
      if (!live[table_index * 4 + (way ^ 1)]) begin
        entry_signature[table_index][address[table_index]][way ^ 1] = 32'd0;
      end
    endfunction

    function logic [351:0] last_key();
      return last_key_value;
    endfunction

    function logic [3:0] last_class();
      return last_class_code;
    endfunction

    function logic [31:0] last_crc32c();
      return last_hash_one;
    endfunction

    function logic [31:0] last_crc32();
      return last_hash_two;
    endfunction

    function bit last_pseudowire();
      return last_pseudowire_found;
    endfunction

    function bit last_has_flow_label();
      return last_flow_label_found;
    endfunction

    function logic [19:0] last_flow_label();
      return last_flow_label_value;
    endfunction

    function int unsigned emptying_count();
      return emptyings;
    endfunction

  endclass

  class mfc_top_model;

    mfc_pipe_model pipe [4];
    logic [31:0] scratch;

    function new();
      for (int p = 0; p < 4; p++) begin
        pipe[p] = new();
      end
      scratch = 32'd0;
    endfunction

    function void core_reset();
      for (int p = 0; p < 4; p++) begin
        pipe[p].reset();
      end
    endfunction

    function void register_reset();
      scratch = 32'd0;
    endfunction

    // global page by byte offset; bits 1:0 ignored
    function logic [31:0] read_global(int unsigned offset);
      case (offset & 32'h3FC)
        GLOBAL_ID: return ID_VALUE;
        GLOBAL_VERSION: return VERSION_VALUE;
        GLOBAL_CONFIG: return {16'd0, 4'(SLOT_LENGTH), 4'd4, 8'(WINDOW_BYTES)};
        GLOBAL_SCRATCH: return scratch;
        default: return 32'd0;
      endcase
    endfunction

    function void write_global(int unsigned offset, logic [31:0] value);
      if ((offset & 32'h3FC) == GLOBAL_SCRATCH) begin
        scratch = value;
      end
    endfunction

    // whole AXI address map, outside any reset
    function void axi_read(input logic [15:0] address, output logic [31:0] value,
                           output logic [1:0] response);
      value = 32'd0;
      response = RESPONSE_OKAY;
      if (address[15:10] == 6'd0) begin
        value = read_global({22'd0, address[9:0]});
      end else if (address[15:12] >= 4'd1 && address[15:12] <= 4'd4 && address[11:10] == 2'd0) begin
        value = pipe[address[15:12] - 1].read_register({24'd0, address[9:2]});
      end else begin
        response = RESPONSE_DECERR;
      end
    endfunction

    function void axi_write(input logic [15:0] address, input logic [31:0] value,
                            output logic [1:0] response);
      response = RESPONSE_OKAY;
      if (address[15:10] == 6'd0) begin
        write_global({22'd0, address[9:0]}, value);
      end else if (address[15:12] >= 4'd1 && address[15:12] <= 4'd4 && address[11:10] == 2'd0) begin
        pipe[address[15:12] - 1].write_register({24'd0, address[9:2]}, value);
      end else begin
        response = RESPONSE_DECERR;
      end
    endfunction

    // true when (ts_a, pipe_a) must leave the merge before (ts_b, pipe_b)
    function bit merge_before(logic [63:0] ts_a, int pipe_a, logic [63:0] ts_b, int pipe_b);
      return ts_a < ts_b || (ts_a == ts_b && pipe_a < pipe_b);
    endfunction

    // pipe number into a pipe's result or event
    function logic [95:0] top_result(logic [95:0] result, int pipe_number);
      logic [95:0] merged;
      merged = result;
      merged[95:94] = pipe_number[1:0];
      return merged;
    endfunction

    function logic [127:0] top_event(logic [127:0] event_entry, int pipe_number);
      logic [127:0] merged;
      merged = event_entry;
      merged[127:126] = pipe_number[1:0];
      return merged;
    endfunction

  endclass

endpackage
