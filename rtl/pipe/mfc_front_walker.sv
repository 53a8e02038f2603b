// Label walker: bottom of stack, removed labels and the pseudowire rule
//
// The first stage lines the 12 label slots up behind the VLAN tags, finds the
// bottom of the stack and the payload offset, marks the entropy label
// indicators, entropy labels and GAL that are removed, range-checks every slot
// and registers every slot. The second stage takes the last two kept slots
// (k1 and k2) and registers the pseudowire flag, the service label and the
// flow label.
module mfc_front_walker
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic header_valid,
  input  logic header_parse,
  input  logic [MAX_VLANS:0] header_vlans,
  input  logic [8*(14+4*(MAX_VLANS+LABEL_SLOTS))-1:112] stack_bytes,
  input  logic [19:0] pw_low,
  input  logic [19:0] pw_high,
  output logic slots_valid,
  output logic [MAX_VLANS+LABEL_SLOTS-1:0] payload_select,
  output logic no_bottom,
  output logic [19:0] top_label,
  output logic labels_valid,
  output logic pseudowire,
  output logic [19:0] service_label,
  output logic [19:0] flow_label,
  output logic flow_present
);

  localparam int SLOTS = LABEL_SLOTS;
  localparam int CANDIDATES = MAX_VLANS + LABEL_SLOTS;
  localparam int STACK_FIRST = 14;
  localparam int STACK_LAST = STACK_FIRST + 4 * (MAX_VLANS + SLOTS) - 1;

  // label slots behind the tags
  logic [STACK_LAST:STACK_FIRST][7:0] stack;
  logic [SLOTS-1:0][19:0] slot_label;
  logic [SLOTS-1:0] slot_bottom;

  assign stack = stack_bytes;

  always_comb begin
    slot_label = '0;
    slot_bottom = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int v = 0; v <= MAX_VLANS; v++) begin
        slot_label[i] |= {20{header_vlans[v]}} & {stack[STACK_FIRST+4*(v+i)], stack[STACK_FIRST+4*(v+i)+1],
                                                  stack[STACK_FIRST+4*(v+i)+2][7:4]};
        slot_bottom[i] |= header_vlans[v] & stack[STACK_FIRST+4*(v+i)+2][0];
      end
    end
  end

  // bottom of stack and payload offset
  logic [SLOTS-1:0] above_bottom;
  logic [SLOTS-1:0] bottom;
  logic [CANDIDATES-1:0] payload_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      above_bottom[i] = (slot_bottom & SLOTS'((1 << i) - 1)) == '0;
    end
  end

  assign bottom = slot_bottom & above_bottom;

  always_comb begin
    payload_next = '0;
    for (int v = 0; v <= MAX_VLANS; v++) begin
      for (int i = 0; i < SLOTS; i++) begin
        payload_next[v+i] |= header_vlans[v] & bottom[i];
      end
    end
  end

  // removed labels
  logic [SLOTS-1:0] indicator;
  logic [SLOTS:0] indicator_before;
  logic [SLOTS-1:0] entropy;
  logic [SLOTS-1:0] gal;
  logic [SLOTS-1:0] kept_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      indicator[i] = slot_label[i] == 20'd7;
      gal[i] = slot_label[i] == 20'd13;
    end
  end

  assign indicator_before = {indicator, 1'b0};

  // An indicator right after an indicator is its entropy label, so slot i is
  // an entropy label when the run of indicators ending at slot i-1 has an odd
  // length. The runs are matched in parallel rather than rippled.
  logic [SLOTS:0] run_mask;
  logic [SLOTS:0] run_pattern;

  always_comb begin
    entropy = '0;
    run_mask = '0;
    run_pattern = '0;
    for (int i = 1; i < SLOTS; i++) begin
      for (int n = 1; n <= i; n += 2) begin
        run_mask = ((SLOTS + 1)'(1) << (n + 1)) - 1'b1;
        run_pattern = run_mask - 1'b1;
        if (((indicator_before >> (i - n)) & run_mask) == run_pattern) begin
          entropy[i] = 1'b1;
        end
      end
    end
  end

  assign kept_next = above_bottom & ~entropy & ~indicator & ~gal;

  // pseudowire range
  logic [SLOTS-1:0] in_range_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      in_range_next[i] = slot_label[i] >= 20'd16 && slot_label[i] >= pw_low && slot_label[i] <= pw_high;
    end
  end

  // slot registers
  logic slots_clk;
  logic [SLOTS-1:0][19:0] label;
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] in_range;

  clock_gate u_slots_gate (
    .clk(clk),
    .enable(header_valid & header_parse),
    .test_enable(scan_en),
    .gated_clk(slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    label <= slot_label;
    kept <= kept_next;
    in_range <= in_range_next;
    payload_select <= payload_next;
    no_bottom <= slot_bottom == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_valid <= 1'b0;
    end else begin
      slots_valid <= header_valid;
    end
  end

  assign top_label = label[0];

  // last two kept slots
  logic [SLOTS-1:0] kept_after;
  logic [SLOTS-1:0] pair_after;
  logic [SLOTS-1:0] pair;
  logic [SLOTS-1:0] last_kept;
  logic [SLOTS-1:0] second_kept;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      kept_after[i] = (kept & ~SLOTS'((2 << i) - 1)) != '0;
    end
  end

  assign pair = kept & kept_after;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pair_after[i] = (pair & ~SLOTS'((2 << i) - 1)) != '0;
    end
  end

  assign last_kept = kept & ~kept_after;
  assign second_kept = kept & kept_after & ~pair_after;

  // pseudowire rule
  logic second_in_range;
  logic last_in_range;
  logic [19:0] second_label;
  logic [19:0] last_label;

  assign second_in_range = (second_kept & in_range) != '0;
  assign last_in_range = (last_kept & in_range) != '0;

  always_comb begin
    second_label = '0;
    last_label = '0;
    for (int i = 0; i < SLOTS; i++) begin
      second_label |= {20{second_kept[i]}} & label[i];
      last_label |= {20{last_kept[i]}} & label[i];
    end
  end

  // label registers
  logic labels_clk;

  clock_gate u_labels_gate (
    .clk(clk),
    .enable(slots_valid & header_parse),
    .test_enable(scan_en),
    .gated_clk(labels_clk)
  );

  always_ff @(posedge labels_clk) begin
    pseudowire <= second_in_range | last_in_range;
    service_label <= second_in_range ? second_label : last_label;
    flow_label <= last_label;
    flow_present <= second_in_range;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      labels_valid <= 1'b0;
    end else begin
      labels_valid <= slots_valid;
    end
  end

endmodule
