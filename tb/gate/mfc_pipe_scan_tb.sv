// Scan shift through the pipe's chains in the routed netlist
module mfc_pipe_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime Period = 5.0;
  localparam int Chains = 8;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic hdr_valid;
  logic hdr_ready;
  logic hdr_sop;
  logic hdr_eop;
  logic [5:0] hdr_bytes;
  logic [63:0] hdr_ts;
  logic [255:0] hdr_data;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic evt_valid;
  logic evt_ready;
  logic [127:0] evt_data;
  logic res_valid;
  logic res_ready;
  logic [95:0] res_data;

  mfc_pipe dut (.*);

  // shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #(Period / 2);
      clk = ~clk;
    end
  end

  // Each cycle a quarter period after the rising edge: read scan_out, then drive the next
  // bits. The bits driven in cycle k appear at scan_out in cycle k + L.
  initial begin
    int cycles;
    logic [63:0] state;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("seed=%d", state)) begin
      $fatal(1, "no +seed");
    end
    state = state ^ 64'h9e37_79b9_7f4a_7c15;

    // functional inputs idle, the core in reset
    rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_sop = 1'b0;
    hdr_eop = 1'b0;
    hdr_bytes = '0;
    hdr_ts = '0;
    hdr_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    evt_ready = 1'b1;
    res_ready = 1'b1;

    for (int chain = 0; chain < Chains; chain++) begin
      $display("CHAIN %0d clk", chain);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [Chains-1:0] seen;

      @(posedge clk);
      #(Period / 4);
      seen = scan_out;

      // xorshift64
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[Chains-1:0];
      $display("SHIFT clk %0d %b %b", cycle, scan_in, seen);
    end
    $display("END");
    $finish;
  end

endmodule
