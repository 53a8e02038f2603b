// Pipe register page on the request and acknowledge bus
module mfc_regs
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // header outcomes and cache state
  input  logic count_header,
  input  logic count_hit,
  input  logic count_miss,
  input  logic count_eviction,
  input  logic cache_ready,

  // settings
  output logic enable,
  output logic [19:0] pw_low,
  output logic [19:0] pw_high,
  output logic [STAMP_BITS-1:0] timeout,
  output logic [5:0] stamp_shift,
  output logic aging_change
);

  // Registers that change only on an access or an event hold behind clock gates, open on those
  // edges and throughout reset; the pulses, the request and the acknowledge run on every edge.
  // port flops
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic request_clock;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(reg_req),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge request_clock) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // AGING acceptance: H at most 52, and 3T + P(H) < 4096 with P(H) = (8192 >> H) + 2, or T = 0
  logic write_strobe;
  logic [STAMP_BITS-1:0] new_timeout;
  logic [5:0] new_shift;
  logic [14:0] pass_ticks;
  logic [14:0] aging_span;
  logic aging_taken;
  logic aging_differs;

  assign write_strobe = request & request_write;
  assign new_timeout = request_data[11:0];
  assign new_shift = request_data[21:16];
  assign pass_ticks = (new_shift > 6'd13) ? 15'd2 : (15'd8192 >> new_shift) + 15'd2;
  assign aging_span = {2'b00, new_timeout, 1'b0} + {3'b000, new_timeout} + pass_ticks;
  assign aging_taken = write_strobe & (request_address == REG_AGING) & (new_shift <= 6'd52) & ((new_timeout == '0) | (aging_span < 15'd4096));
  assign aging_differs = (new_timeout != timeout) | (new_shift != stamp_shift);

  // settings, written by the register bus alone
  logic settings_clock;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(~rst_n | write_strobe),
    .test_enable(scan_en),
    .gated_clk(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (!rst_n) begin
      enable <= 1'b1;
      pw_low <= '0;
      pw_high <= '0;
      timeout <= '0;
      stamp_shift <= 6'd10;
    end else begin
      if (write_strobe && request_address == REG_CONTROL) begin
        enable <= request_data[0];
      end
      if (write_strobe && request_address == REG_PW_LOW) begin
        pw_low <= request_data[19:0];
      end
      if (write_strobe && request_address == REG_PW_HIGH) begin
        pw_high <= request_data[19:0];
      end
      if (aging_taken) begin
        timeout <= new_timeout;
        stamp_shift <= new_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_change <= 1'b0;
    end else begin
      aging_change <= aging_taken & aging_differs;
    end
  end

  // counters, modulo 2^32
  logic header_pulse;
  logic hit_pulse;
  logic miss_pulse;
  logic eviction_pulse;
  logic [31:0] headers;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] evictions;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pulse <= 1'b0;
      hit_pulse <= 1'b0;
      miss_pulse <= 1'b0;
      eviction_pulse <= 1'b0;
    end else begin
      header_pulse <= count_header;
      hit_pulse <= count_hit;
      miss_pulse <= count_miss;
      eviction_pulse <= count_eviction;
    end
  end

  // each counter behind its own gate, open on the edges that count
  logic [3:0] count_pulse;

  assign count_pulse = {eviction_pulse, miss_pulse, hit_pulse, header_pulse};

  for (genvar counter = 0; counter < 4; counter++) begin : g_count
    logic count_clock;
    logic [31:0] count;

    clock_gate u_count_gate (
      .clk(clk),
      .enable(~rst_n | count_pulse[counter]),
      .test_enable(scan_en),
      .gated_clk(count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end
  end

  assign headers = g_count[0].count;
  assign hits = g_count[1].count;
  assign misses = g_count[2].count;
  assign evictions = g_count[3].count;

  // read data and acknowledge, two cycles after the request
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      REG_CONTROL: read_value = {31'd0, enable};
      REG_PW_LOW: read_value = {12'd0, pw_low};
      REG_PW_HIGH: read_value = {12'd0, pw_high};
      REG_AGING: read_value = {10'd0, stamp_shift, 4'd0, timeout};
      REG_HEADERS: read_value = headers;
      REG_HITS: read_value = hits;
      REG_MISSES: read_value = misses;
      REG_EVICTIONS: read_value = evictions;
      REG_STATUS: read_value = {31'd0, ~cache_ready};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
    end
  end

  // Read data change only on the edge after a request (its value) and on the one after that
  // (back to zero); on the other edges they load the zero that they hold.
  logic read_clock;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(~rst_n | request | reg_ack),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= (request & ~request_write) ? read_value : 32'd0;
    end
  end

endmodule
