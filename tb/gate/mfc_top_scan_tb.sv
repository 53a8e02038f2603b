// Scan shift through the top's chains and its four pipes in the routed netlists
module mfc_top_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime Period = 5.0;
  localparam int Chains = 40;
  localparam int RegisterChain = 39;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;
  logic scan_en;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic hdr0_valid;
  logic hdr0_ready;
  logic hdr0_sop;
  logic hdr0_eop;
  logic [5:0] hdr0_bytes;
  logic [63:0] hdr0_ts;
  logic [255:0] hdr0_data;
  logic hdr1_valid;
  logic hdr1_ready;
  logic hdr1_sop;
  logic hdr1_eop;
  logic [5:0] hdr1_bytes;
  logic [63:0] hdr1_ts;
  logic [255:0] hdr1_data;
  logic hdr2_valid;
  logic hdr2_ready;
  logic hdr2_sop;
  logic hdr2_eop;
  logic [5:0] hdr2_bytes;
  logic [63:0] hdr2_ts;
  logic [255:0] hdr2_data;
  logic hdr3_valid;
  logic hdr3_ready;
  logic hdr3_sop;
  logic hdr3_eop;
  logic [5:0] hdr3_bytes;
  logic [63:0] hdr3_ts;
  logic [255:0] hdr3_data;
  logic res_valid;
  logic res_ready;
  logic [95:0] res_data;
  logic evt_valid;
  logic evt_ready;
  logic [127:0] evt_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  mfc_top dut (.*);

  // clk at the shift rate and clk_reg at half of it, rising on every other clk rising edge,
  // so a clk_reg chain that held a clk flop would show another length. One process sets
  // both, so their rising edges fall in the same time step.
  logic register_edge;
  initial begin
    clk = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #(Period / 2);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      register_edge = clk_reg;
      #(Period / 2);
      clk = 1'b0;
    end
  end

  // Each cycle a quarter period after the rising edge of clk: read scan_out, then drive the
  // next bits, those of the clk_reg chain only after a rising edge of clk_reg. The bits
  // driven in cycle k appear at scan_out in cycle k + L of the chain's clock.
  initial begin
    int cycles;
    int register_cycle;
    logic [63:0] state;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("seed=%d", state)) begin
      $fatal(1, "no +seed");
    end
    state = state ^ 64'h9e37_79b9_7f4a_7c15;

    // functional inputs idle, both domains in reset
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    {hdr0_valid, hdr0_sop, hdr0_eop, hdr0_bytes, hdr0_ts, hdr0_data} = '0;
    {hdr1_valid, hdr1_sop, hdr1_eop, hdr1_bytes, hdr1_ts, hdr1_data} = '0;
    {hdr2_valid, hdr2_sop, hdr2_eop, hdr2_bytes, hdr2_ts, hdr2_data} = '0;
    {hdr3_valid, hdr3_sop, hdr3_eop, hdr3_bytes, hdr3_ts, hdr3_data} = '0;
    res_ready = 1'b1;
    evt_ready = 1'b1;
    {axi_awvalid, axi_awaddr, axi_awprot} = '0;
    {axi_wvalid, axi_wdata, axi_wstrb} = '0;
    axi_bready = 1'b1;
    {axi_arvalid, axi_araddr, axi_arprot} = '0;
    axi_rready = 1'b1;

    for (int chain = 0; chain < Chains; chain++) begin
      $display("CHAIN %0d %s", chain, chain == RegisterChain ? "clk_reg" : "clk");
    end
    register_cycle = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [Chains-1:0] seen;
      logic [Chains-1:0] driven;

      @(posedge clk);
      #(Period / 4);
      seen = scan_out;

      // xorshift64
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      driven = state[Chains-1:0];
      if (!register_edge) begin
        driven[RegisterChain] = scan_in[RegisterChain];
      end
      scan_in = driven;
      $display("SHIFT clk %0d %b %b", cycle, scan_in, seen);
      if (register_edge) begin
        $display("SHIFT clk_reg %0d %b %b", register_cycle, scan_in, seen);
        register_cycle++;
      end
    end
    $display("END");
    $finish;
  end

endmodule
