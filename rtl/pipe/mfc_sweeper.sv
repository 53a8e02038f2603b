// Flow-cache sweeper. It walks the 1,024 words in a loop, reading each on an
// edge that no lookup uses, checks both entries straight from the SRAM output
// against the last lookup's epoch and stamp window, and writes the word back
// with stale signatures zeroed on the next edge that no lookup uses on that
// SRAM. A lookup write to the same word after the read cancels the visit.
module mfc_sweeper
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cache_ready,

  // lookup use of the SRAMs on the coming edge
  input  logic lookup_read,
  input  logic [3:0] lookup_write,
  input  logic [7:0] lookup_write_address,

  // last lookup's view of the cache
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic [STAMP_BITS-1:0] now,
  input  logic [STAMP_BITS-1:0] window_low,
  input  logic window_wraps,
  input  logic aging_on,

  input  logic [3:0][127:0] sram_read_data,
  output logic [3:0] sweep_read,
  output logic [3:0] sweep_write,
  output logic [7:0] sweep_address,
  output logic [127:0] sweep_write_data
);

  typedef enum logic [1:0] {
    SWEEP_READ,
    SWEEP_CHECK,
    SWEEP_WRITE
  } sweep_state_t;

  sweep_state_t state;
  logic [1:0] sram_index;
  logic [7:0] address;
  logic sram_free;
  logic collide;
  logic read_now;
  logic write_now;
  logic advance;
  logic [127:0] word;
  logic [1:0] stale;
  logic [1:0] occupied;
  logic [1:0] live;
  logic [127:0] held_word;
  logic [1:0] held_stale;
  logic word_clock;

  // port use on the coming edge
  assign sram_free = ~lookup_read & ~lookup_write[sram_index];
  assign collide = lookup_write[sram_index] & (lookup_write_address == address);
  assign read_now = cache_ready & (state == SWEEP_READ) & sram_free;
  assign write_now = (state == SWEEP_WRITE) & sram_free;

  always_comb begin
    sweep_read = '0;
    sweep_write = '0;
    sweep_read[sram_index] = read_now;
    sweep_write[sram_index] = write_now;
  end

  assign sweep_address = address;

  // check straight from the SRAM output
  assign word = sram_read_data[sram_index];

  for (genvar entry_index = 0; entry_index < 2; entry_index++) begin : g_entry
    mfc_entry_check u_check (
      .entry(word[64*entry_index +: 64]),
      .epoch(epoch),
      .now(now),
      .window_low(window_low),
      .window_wraps(window_wraps),
      .aging_on(aging_on),
      .occupied(occupied[entry_index]),
      .live(live[entry_index]),
      .after_now()
    );
  end

  assign stale = occupied & ~live;

  // visit sequence
  always_comb begin
    advance = 1'b0;
    case (state)
      SWEEP_CHECK: advance = ~(|stale) | collide;
      SWEEP_WRITE: advance = write_now | collide;
      default: advance = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP_READ;
      sram_index <= '0;
      address <= '0;
    end else begin
      case (state)
        SWEEP_READ: begin
          if (read_now) begin
            state <= SWEEP_CHECK;
          end
        end
        SWEEP_CHECK: begin
          if (advance) begin
            state <= SWEEP_READ;
          end else begin
            state <= SWEEP_WRITE;
          end
        end
        default: begin
          if (advance) begin
            state <= SWEEP_READ;
          end
        end
      endcase
      if (advance) begin
        {sram_index, address} <= {sram_index, address} + 10'd1;
      end
    end
  end

  // word held for the write back
  clock_gate u_word_gate (
    .clk(clk),
    .enable((state == SWEEP_CHECK) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_n) begin
      held_word <= '0;
      held_stale <= '0;
    end else begin
      held_word <= word;
      held_stale <= stale;
    end
  end

  assign sweep_write_data = {
    held_word[127:96] & ~{32{held_stale[1]}},
    held_word[95:64],
    held_word[63:32] & ~{32{held_stale[0]}},
    held_word[31:0]
  };

`ifndef SYNTHESIS
  logic [15:0] pass_cycles;
  logic pass_end;
  logic reset_seen;

  // Nothing is judged until a reset has acted: at the top the pipe's reset arrives through
  // a register, so the first edge can find it high with the count at its power-up value.
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign pass_end = advance & ({sram_index, address} == 10'h3FF);

  always_ff @(posedge clk) begin
    if (!rst_n || !cache_ready || pass_end) begin
      pass_cycles <= '0;
    end else begin
      pass_cycles <= pass_cycles + 16'd1;
    end
  end

  pass_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pass_cycles < 16'(SWEEP_PASS_CYCLES));
`endif

endmodule
