// Sevillanas-MFC shared sizes, codes and formats
package mfc_pkg;

  // window and slot
  localparam int WINDOW_BYTES = 128;
  localparam int SLOT_CYCLES = WINDOW_BYTES / 32;
  localparam int WINDOW_BEATS = WINDOW_BYTES / 32;

  // label walker
  localparam int LABEL_SLOTS = 12;
  localparam int MAX_VLANS = 2;

  // key
  localparam int KEY_BYTES = 44;
  localparam int KEY_BITS = KEY_BYTES * 8;

  // classes
  localparam logic [3:0] CLASS_IPV4 = 4'd1;
  localparam logic [3:0] CLASS_IPV6 = 4'd2;
  localparam logic [3:0] CLASS_PW_IPV4 = 4'd3;
  localparam logic [3:0] CLASS_PW_IPV6 = 4'd4;
  localparam logic [3:0] CLASS_PW_ETH = 4'd5;
  localparam logic [3:0] CLASS_NOT_MPLS = 4'd8;
  localparam logic [3:0] CLASS_NO_BOTTOM = 4'd9;
  localparam logic [3:0] CLASS_TRUNCATED = 4'd10;
  localparam logic [3:0] CLASS_OTHER = 4'd11;
  localparam logic [3:0] CLASS_MALFORMED = 4'd12;
  localparam logic [3:0] CLASS_DISABLED = 4'd13;

  function automatic logic class_looked_up(logic [3:0] code);
    return code >= CLASS_IPV4 && code <= CLASS_PW_ETH;
  endfunction

  // result and event formats
  localparam int RESULT_BITS = 96;
  localparam int EVENT_BITS = 128;
  localparam int OUTPUT_FIFO_DEPTH = 8;

  typedef struct packed {
    logic [1:0] pipe;
    logic [4:0] reserved;
    logic hit;
    logic [3:0] class_code;
    logic [19:0] flow_id;
    logic [63:0] ts;
  } result_t;

  typedef struct packed {
    logic [1:0] pipe;
    logic [15:0] reserved;
    logic [3:0] class_code;
    logic marker;
    logic evicted;
    logic [19:0] evicted_id;
    logic [19:0] flow_id;
    logic [63:0] ts;
  } event_t;

  // front to cache: one lookup request a slot
  typedef struct packed {
    logic [3:0] class_code;
    logic [63:0] ts;
    logic [7:0] index1;
    logic [7:0] index2;
    logic [31:0] signature;
  } lookup_t;

  // cache entry and aging
  localparam int EPOCH_BITS = 11;
  localparam int GENERATION_BITS = 9;
  localparam int STAMP_BITS = 12;
  localparam int SWEEP_PASS_CYCLES = 8192;

  typedef struct packed {
    logic [31:0] signature;
    logic [8:0] generation;
    logic [10:0] epoch;
    logic [11:0] stamp;
  } entry_t;

  // register page word indices
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_PW_LOW = 8'h01;
  localparam logic [7:0] REG_PW_HIGH = 8'h02;
  localparam logic [7:0] REG_AGING = 8'h03;
  localparam logic [7:0] REG_HEADERS = 8'h04;
  localparam logic [7:0] REG_HITS = 8'h05;
  localparam logic [7:0] REG_MISSES = 8'h06;
  localparam logic [7:0] REG_EVICTIONS = 8'h07;
  localparam logic [7:0] REG_STATUS = 8'h08;

  localparam logic [31:0] DESIGN_ID = 32'h4D46_4331;
  localparam logic [31:0] DESIGN_VERSION = 32'h0001_0000;

endpackage
