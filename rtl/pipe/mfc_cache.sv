// Flow cache of the pipe. A lookup reads its bucket word in all four SRAMs on
// the edge after lookup_valid, captures the 512 bits on the next edge,
// compares the eight entries and registers the hit or victim, then writes one
// word back three edges after the read. Emptying the cache is a step of the
// epoch at the lookup that needs it, and the sweeper zeroes stale entries on
// the edges that lookups leave free.
module mfc_cache
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lookup requests from the front
  input  logic lookup_valid,
  input  lookup_t lookup,

  // aging settings
  input  logic [STAMP_BITS-1:0] timeout,
  input  logic [5:0] stamp_shift,
  input  logic aging_change,

  output logic cache_ready,

  // SRAM ports, one word a clock-gated edge
  output logic [3:0] sram_enable,
  output logic [3:0] sram_write,
  output logic [3:0][7:0] sram_address,
  output logic [3:0][127:0] sram_write_data,
  input  logic [3:0][127:0] sram_read_data,

  // one outcome a header, toward the output queue and the counters
  output logic outcome_valid,
  output logic [63:0] outcome_ts,
  output logic [3:0] outcome_class,
  output logic outcome_hit,
  output logic outcome_miss,
  output logic outcome_evicted,
  output logic [19:0] outcome_flow_id,
  output logic [19:0] outcome_evicted_id
);

  localparam int ENTRIES = 8;

  // cache clear after reset
  logic [7:0] clear_address;
  logic clear_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      cache_ready <= 1'b0;
    end else if (!cache_ready) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        cache_ready <= 1'b1;
      end
    end
  end

  // address 0 is also written during the reset itself, which is harmless
  assign clear_write = ~cache_ready;

  // request cycle: bucket read on the coming edge, stamp ticks, config sample
  logic looked_up;
  logic lookup_read;
  logic [63:0] ticks;
  logic change_pending;
  logic change_seen;

  assign looked_up = class_looked_up(lookup.class_code);
  assign lookup_read = lookup_valid & looked_up;
  assign ticks = lookup.ts >> stamp_shift;
  assign change_seen = change_pending | aging_change;

  // an AGING change waits for the next looked-up header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_pending <= 1'b0;
    end else begin
      change_pending <= change_seen & ~lookup_read;
    end
  end

  logic request_valid;
  logic request_looked_up;
  logic request_change;
  lookup_t request;
  logic [63:0] request_ticks;
  logic [STAMP_BITS-1:0] request_timeout;
  logic request_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_valid;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  // held until the next lookup_valid, at least SLOT_CYCLES later
  always_ff @(posedge request_clock) begin
    request <= lookup;
    request_looked_up <= looked_up;
    request_change <= change_seen;
    request_ticks <= ticks;
    request_timeout <= timeout;
  end

  // epoch cycle: cache emptying, stamp window
  logic request_aging_on;
  logic [STAMP_BITS-1:0] request_stamp;
  logic [STAMP_BITS-1:0] request_low;
  logic request_wraps;
  logic commit;
  logic after_previous;
  logic past_end;
  logic before_end;
  logic within_timeout;
  logic jump;
  logic [EPOCH_BITS-1:0] epoch;
  logic [EPOCH_BITS-1:0] epoch_next;
  logic have_previous;
  logic [63:0] previous_ticks;
  logic [63:0] previous_end;
  logic [63:0] end_next;

  assign request_aging_on = |request_timeout;
  assign request_stamp = request_ticks[STAMP_BITS-1:0];
  assign commit = request_valid & request_looked_up;

  // live stamps lie in low .. stamp, modulo 4096
  assign {request_wraps, request_low} = {1'b0, request_stamp} + 13'd1 - {1'b0, request_timeout};

  // ticks within previous .. previous + T, end excluded
  mfc_compare #(.WIDTH(64)) u_after_previous (
    .left(previous_ticks),
    .right(request_ticks),
    .at_most(after_previous)
  );

  mfc_compare #(.WIDTH(64)) u_before_end (
    .left(previous_end),
    .right(request_ticks),
    .at_most(past_end)
  );

  assign before_end = ~past_end;
  assign within_timeout = after_previous & before_end;
  assign jump = request_aging_on & have_previous & ~within_timeout;
  assign epoch_next = epoch + EPOCH_BITS'(request_change | jump);

  // A timeout needs a stamp shift of 2 or more, so ticks stay below 2^62 and the end never
  // wraps.
  assign end_next = request_ticks + {52'd0, request_timeout};

  // the last lookup's view, also the sweeper's reference
  logic [STAMP_BITS-1:0] view_now;
  logic [STAMP_BITS-1:0] view_low;
  logic view_wraps;
  logic view_aging_on;
  logic commit_clock;

  clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    if (!rst_n) begin
      epoch <= '0;
      have_previous <= 1'b0;
      view_aging_on <= 1'b0;
    end else begin
      epoch <= epoch_next;
      have_previous <= 1'b1;
      view_aging_on <= request_aging_on;
    end
  end

  always_ff @(posedge commit_clock) begin
    view_now <= request_stamp;
    view_low <= request_low;
    view_wraps <= request_wraps;
    previous_ticks <= request_ticks;
    previous_end <= end_next;
  end

  logic compare_valid;
  logic compare_looked_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_looked_up <= request_looked_up;
  end

  // capture the bucket words
  logic [3:0][127:0] captured;

  for (genvar sram_index = 0; sram_index < 4; sram_index++) begin : g_capture
    logic capture_clock;
    logic [127:0] word;

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(commit),
      .test_enable(scan_en),
      .gated_clk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      word <= sram_read_data[sram_index];
    end

    assign captured[sram_index] = word;
  end

  // compare cycle: eight entries, table 0 ways 0 to 3 then table 1 ways 0 to 3
  entry_t [ENTRIES-1:0] entries;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] after_now;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] empty;
  logic [ENTRIES-1:0] first_hit;
  logic [ENTRIES-1:0] first_empty;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0][ENTRIES-1:0] stamp_order;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  function automatic logic [ENTRIES-1:0] first_one(logic [ENTRIES-1:0] request_bits);
    logic [ENTRIES-1:0] prefix;
    prefix = request_bits;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return request_bits & ~(prefix << 1);
  endfunction

  for (genvar entry_index = 0; entry_index < ENTRIES; entry_index++) begin : g_entry
    assign entries[entry_index] = captured[entry_index / 2][64*(entry_index % 2) +: 64];

    mfc_entry_check u_check (
      .entry(entries[entry_index]),
      .epoch(epoch),
      .now(view_now),
      .window_low(view_low),
      .window_wraps(view_wraps),
      .aging_on(view_aging_on),
      .occupied(),
      .live(live[entry_index]),
      .after_now(after_now[entry_index])
    );

    assign match[entry_index] = entries[entry_index].signature == request.signature;
  end

  assign hit = live & match;
  assign empty = ~live;
  assign first_hit = first_one(hit);
  assign first_empty = first_one(empty);

  // greatest age, all pairs compared at once
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (row < column) begin : g_pair
        mfc_compare #(.WIDTH(STAMP_BITS)) u_order (
          .left(entries[row].stamp),
          .right(entries[column].stamp),
          .at_most(stamp_order[row][column])
        );

        // ages are now - stamp modulo 4096, so a stamp above now is the older one
        assign older[row][column] = after_now[row] ? (~after_now[column] | stamp_order[row][column]) : (~after_now[column] & stamp_order[row][column]);
      end else begin : g_none
        assign stamp_order[row][column] = 1'b0;
        assign older[row][column] = 1'b0;
      end
    end
  end

  // oldest: older than every entry before it, at least as old as every one after it
  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      oldest[row] = 1'b1;
      for (int column = 0; column < ENTRIES; column++) begin
        if (column < row) begin
          oldest[row] = oldest[row] & ~older[column][row];
        end else if (column > row) begin
          oldest[row] = oldest[row] & older[row][column];
        end
      end
    end
  end

  // decision register
  logic decision_valid;
  logic decision_looked_up;
  logic [ENTRIES-1:0] decision_live;
  logic [ENTRIES-1:0] decision_first_hit;
  logic [ENTRIES-1:0] decision_first_empty;
  logic [ENTRIES-1:0] decision_oldest;
  logic decision_any_hit;
  logic decision_any_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    decision_looked_up <= compare_looked_up;
    decision_live <= live;
    decision_first_hit <= first_hit;
    decision_first_empty <= first_empty;
    decision_oldest <= oldest;
    decision_any_hit <= |hit;
    decision_any_empty <= |empty;
  end

  // write cycle: chosen entry, write words, outcome
  logic decision_write;
  logic [ENTRIES-1:0] chosen;
  logic [2:0] chosen_index;
  logic [GENERATION_BITS-1:0] chosen_generation;
  logic [GENERATION_BITS-1:0] new_generation;
  entry_t new_entry;
  logic [3:0] lookup_write;
  logic [3:0][127:0] lookup_word;
  logic [7:0] write_address;
  logic [10:0] location;

  assign decision_write = decision_valid & decision_looked_up;
  assign chosen = decision_any_hit ? decision_first_hit : (decision_any_empty ? decision_first_empty : decision_oldest);

  always_comb begin
    chosen_index = '0;
    chosen_generation = '0;
    for (int entry_index = 0; entry_index < ENTRIES; entry_index++) begin
      chosen_index = chosen_index | ({3{chosen[entry_index]}} & 3'(entry_index));
      chosen_generation = chosen_generation | ({GENERATION_BITS{chosen[entry_index]}} & entries[entry_index].generation);
    end
  end

  assign new_generation = decision_any_hit ? chosen_generation : chosen_generation + 9'd1;

  assign new_entry.signature = request.signature;
  assign new_entry.generation = new_generation;
  assign new_entry.epoch = epoch;
  assign new_entry.stamp = view_now;

  // the other entry of the written word is emptied unless live
  for (genvar sram_index = 0; sram_index < 4; sram_index++) begin : g_word
    assign lookup_write[sram_index] = decision_write & (chosen[2*sram_index] | chosen[2*sram_index+1]);

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int ENTRY_INDEX = 2 * sram_index + half;

      always_comb begin
        if (chosen[ENTRY_INDEX]) begin
          lookup_word[sram_index][64*half +: 64] = new_entry;
        end else if (decision_live[ENTRY_INDEX]) begin
          lookup_word[sram_index][64*half +: 64] = entries[ENTRY_INDEX];
        end else begin
          lookup_word[sram_index][64*half +: 64] = {32'd0, entries[ENTRY_INDEX][31:0]};
        end
      end
    end
  end

  assign write_address = chosen_index[2] ? request.index2 : request.index1;
  assign location = {chosen_index[2], write_address, chosen_index[1:0]};

  assign outcome_valid = decision_valid;
  assign outcome_ts = request.ts;
  assign outcome_class = request.class_code;
  assign outcome_hit = decision_write & decision_any_hit;
  assign outcome_miss = decision_write & ~decision_any_hit;
  assign outcome_evicted = outcome_miss & ~decision_any_empty;
  assign outcome_flow_id = decision_write ? {new_generation, location} : 20'd0;
  assign outcome_evicted_id = outcome_evicted ? {chosen_generation, location} : 20'd0;

  // sweeper on the edges that lookups leave free
  logic [3:0] sweep_read;
  logic [3:0] sweep_write;
  logic [7:0] sweep_address;
  logic [127:0] sweep_write_data;

  mfc_sweeper u_sweeper (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cache_ready(cache_ready),
    .lookup_read(lookup_read),
    .lookup_write(lookup_write),
    .lookup_write_address(write_address),
    .epoch(epoch),
    .now(view_now),
    .window_low(view_low),
    .window_wraps(view_wraps),
    .aging_on(view_aging_on),
    .sram_read_data(sram_read_data),
    .sweep_read(sweep_read),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .sweep_write_data(sweep_write_data)
  );

  // SRAM ports; the sweeper's held word is zero during the clear
  for (genvar sram_index = 0; sram_index < 4; sram_index++) begin : g_port
    logic [7:0] read_address;
    logic [7:0] written_address;

    assign read_address = (sram_index < 2) ? lookup.index1 : lookup.index2;
    assign written_address = (sram_index < 2) ? request.index1 : request.index2;

    assign sram_enable[sram_index] = lookup_read | lookup_write[sram_index] | sweep_read[sram_index] | sweep_write[sram_index] | clear_write;
    assign sram_write[sram_index] = lookup_write[sram_index] | sweep_write[sram_index] | clear_write;

    always_comb begin
      if (clear_write) begin
        sram_address[sram_index] = clear_address;
      end else if (lookup_read) begin
        sram_address[sram_index] = read_address;
      end else if (lookup_write[sram_index]) begin
        sram_address[sram_index] = written_address;
      end else begin
        sram_address[sram_index] = sweep_address;
      end
    end

    assign sram_write_data[sram_index] = lookup_write[sram_index] ? lookup_word[sram_index] : sweep_write_data;
  end

`ifndef SYNTHESIS
  // Nothing is judged until a reset has acted: at the top the pipe's reset arrives through
  // a register, so the first edge can find it high with the state at its power-up value.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // lookups keep their slots
  for (genvar distance = 1; distance < SLOT_CYCLES; distance++) begin : g_spacing
    lookup_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) lookup_valid |-> !$past(lookup_valid, distance));
  end

  lookup_after_clear: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) lookup_valid |-> cache_ready);

  // one access an edge on every SRAM
  for (genvar sram_index = 0; sram_index < 4; sram_index++) begin : g_single_access
    single_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0({lookup_read, lookup_write[sram_index], sweep_read[sram_index], sweep_write[sram_index], clear_write}));
  end

  clear_zero: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) clear_write |-> sweep_write_data == '0);
`endif

endmodule
