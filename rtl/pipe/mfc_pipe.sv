// Flow classifier pipe: front, flow cache, output queue and register page
module mfc_pipe
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic hdr_valid,
  output logic hdr_ready,
  input  logic hdr_sop,
  input  logic hdr_eop,
  input  logic [5:0] hdr_bytes,
  input  logic [63:0] hdr_ts,
  input  logic [255:0] hdr_data,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic evt_valid,
  input  logic evt_ready,
  output logic [127:0] evt_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [95:0] res_data
);

  // the chains are stitched after placement
  assign scan_out = '0;

  // settings
  logic enable;
  logic [19:0] pw_low;
  logic [19:0] pw_high;
  logic [STAMP_BITS-1:0] timeout;
  logic [5:0] stamp_shift;
  logic aging_change;

  // front
  logic cache_ready;
  logic result_popped;
  logic event_popped;
  logic lookup_valid;
  lookup_t lookup;

  mfc_front u_front (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hdr_valid(hdr_valid),
    .hdr_sop(hdr_sop),
    .hdr_eop(hdr_eop),
    .hdr_bytes(hdr_bytes),
    .hdr_ts(hdr_ts),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .enable(enable),
    .pw_low(pw_low),
    .pw_high(pw_high),
    .cache_ready(cache_ready),
    .result_popped(result_popped),
    .event_popped(event_popped),
    .lookup_valid(lookup_valid),
    .lookup(lookup)
  );

  // flow cache
  logic [3:0] sram_enable;
  logic [3:0] sram_write;
  logic [3:0][7:0] sram_address;
  logic [3:0][127:0] sram_write_data;
  logic [3:0][127:0] sram_read_data;
  logic outcome_valid;
  logic [63:0] outcome_ts;
  logic [3:0] outcome_class;
  logic outcome_hit;
  logic outcome_miss;
  logic outcome_evicted;
  logic [19:0] outcome_flow_id;
  logic [19:0] outcome_evicted_id;

  mfc_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .timeout(timeout),
    .stamp_shift(stamp_shift),
    .aging_change(aging_change),
    .cache_ready(cache_ready),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .outcome_valid(outcome_valid),
    .outcome_ts(outcome_ts),
    .outcome_class(outcome_class),
    .outcome_hit(outcome_hit),
    .outcome_miss(outcome_miss),
    .outcome_evicted(outcome_evicted),
    .outcome_flow_id(outcome_flow_id),
    .outcome_evicted_id(outcome_evicted_id)
  );

  // SRAMs, each clocked only on its access edges
  logic [3:0] sram_clock;

  clock_gate u_sram_gate0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .test_enable(scan_en),
    .gated_clk(sram_clock[0])
  );

  sram_256x128 u_sram0 (
    .clk(sram_clock[0]),
    .chip_enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  clock_gate u_sram_gate1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .test_enable(scan_en),
    .gated_clk(sram_clock[1])
  );

  sram_256x128 u_sram1 (
    .clk(sram_clock[1]),
    .chip_enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  clock_gate u_sram_gate2 (
    .clk(clk),
    .enable(sram_enable[2]),
    .test_enable(scan_en),
    .gated_clk(sram_clock[2])
  );

  sram_256x128 u_sram2 (
    .clk(sram_clock[2]),
    .chip_enable(sram_enable[2]),
    .write_enable(sram_write[2]),
    .address(sram_address[2]),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  clock_gate u_sram_gate3 (
    .clk(clk),
    .enable(sram_enable[3]),
    .test_enable(scan_en),
    .gated_clk(sram_clock[3])
  );

  sram_256x128 u_sram3 (
    .clk(sram_clock[3]),
    .chip_enable(sram_enable[3]),
    .write_enable(sram_write[3]),
    .address(sram_address[3]),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  // output queue
  mfc_outq u_outq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(outcome_valid),
    .push_ts(outcome_ts),
    .push_class(outcome_class),
    .push_hit(outcome_hit),
    .push_miss(outcome_miss),
    .push_evicted(outcome_evicted),
    .push_flow_id(outcome_flow_id),
    .push_evicted_id(outcome_evicted_id),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .result_popped(result_popped),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .event_popped(event_popped)
  );

  // register page
  mfc_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .count_header(outcome_valid),
    .count_hit(outcome_hit),
    .count_miss(outcome_miss),
    .count_eviction(outcome_evicted),
    .cache_ready(cache_ready),
    .enable(enable),
    .pw_low(pw_low),
    .pw_high(pw_high),
    .timeout(timeout),
    .stamp_shift(stamp_shift),
    .aging_change(aging_change)
  );

endmodule
