// Four-state reset of the routed top and its four pipes, from unknown flops and SRAMs
module mfc_top_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime Period = 1.0;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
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

  // An SRAM's enable, write and address as one bit, unknown if the model would read an X
  function automatic logic macro_state(logic enable, logic write, logic [7:0] address);
    if (enable === 1'b0) begin
      return 1'b0;
    end
    if (enable === 1'b1 && !$isunknown({write, address})) begin
      return 1'b1;
    end
    return 1'bx;
  endfunction

  logic [15:0] macros;
  assign macros[0] = macro_state(dut.u_pipe0.\u_sram0.u_macro .ce_in, dut.u_pipe0.\u_sram0.u_macro .we_in,
                                 dut.u_pipe0.\u_sram0.u_macro .addr_in);
  assign macros[1] = macro_state(dut.u_pipe0.\u_sram1.u_macro .ce_in, dut.u_pipe0.\u_sram1.u_macro .we_in,
                                 dut.u_pipe0.\u_sram1.u_macro .addr_in);
  assign macros[2] = macro_state(dut.u_pipe0.\u_sram2.u_macro .ce_in, dut.u_pipe0.\u_sram2.u_macro .we_in,
                                 dut.u_pipe0.\u_sram2.u_macro .addr_in);
  assign macros[3] = macro_state(dut.u_pipe0.\u_sram3.u_macro .ce_in, dut.u_pipe0.\u_sram3.u_macro .we_in,
                                 dut.u_pipe0.\u_sram3.u_macro .addr_in);
  assign macros[4] = macro_state(dut.u_pipe1.\u_sram0.u_macro .ce_in, dut.u_pipe1.\u_sram0.u_macro .we_in,
                                 dut.u_pipe1.\u_sram0.u_macro .addr_in);
  assign macros[5] = macro_state(dut.u_pipe1.\u_sram1.u_macro .ce_in, dut.u_pipe1.\u_sram1.u_macro .we_in,
                                 dut.u_pipe1.\u_sram1.u_macro .addr_in);
  assign macros[6] = macro_state(dut.u_pipe1.\u_sram2.u_macro .ce_in, dut.u_pipe1.\u_sram2.u_macro .we_in,
                                 dut.u_pipe1.\u_sram2.u_macro .addr_in);
  assign macros[7] = macro_state(dut.u_pipe1.\u_sram3.u_macro .ce_in, dut.u_pipe1.\u_sram3.u_macro .we_in,
                                 dut.u_pipe1.\u_sram3.u_macro .addr_in);
  assign macros[8] = macro_state(dut.u_pipe2.\u_sram0.u_macro .ce_in, dut.u_pipe2.\u_sram0.u_macro .we_in,
                                 dut.u_pipe2.\u_sram0.u_macro .addr_in);
  assign macros[9] = macro_state(dut.u_pipe2.\u_sram1.u_macro .ce_in, dut.u_pipe2.\u_sram1.u_macro .we_in,
                                 dut.u_pipe2.\u_sram1.u_macro .addr_in);
  assign macros[10] = macro_state(dut.u_pipe2.\u_sram2.u_macro .ce_in, dut.u_pipe2.\u_sram2.u_macro .we_in,
                                  dut.u_pipe2.\u_sram2.u_macro .addr_in);
  assign macros[11] = macro_state(dut.u_pipe2.\u_sram3.u_macro .ce_in, dut.u_pipe2.\u_sram3.u_macro .we_in,
                                  dut.u_pipe2.\u_sram3.u_macro .addr_in);
  assign macros[12] = macro_state(dut.u_pipe3.\u_sram0.u_macro .ce_in, dut.u_pipe3.\u_sram0.u_macro .we_in,
                                  dut.u_pipe3.\u_sram0.u_macro .addr_in);
  assign macros[13] = macro_state(dut.u_pipe3.\u_sram1.u_macro .ce_in, dut.u_pipe3.\u_sram1.u_macro .we_in,
                                  dut.u_pipe3.\u_sram1.u_macro .addr_in);
  assign macros[14] = macro_state(dut.u_pipe3.\u_sram2.u_macro .ce_in, dut.u_pipe3.\u_sram2.u_macro .we_in,
                                  dut.u_pipe3.\u_sram2.u_macro .addr_in);
  assign macros[15] = macro_state(dut.u_pipe3.\u_sram3.u_macro .ce_in, dut.u_pipe3.\u_sram3.u_macro .we_in,
                                  dut.u_pipe3.\u_sram3.u_macro .addr_in);

  // clk_reg rises on every other clk rising edge; one process sets both, so their rising
  // edges fall in the same time step
  initial begin
    clk = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #(Period / 2);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(Period / 2);
      clk = 1'b0;
    end
  end

  // Both resets are low at the first reset_cycles rising edges of clk, counted from 0, and
  // high at the next run_cycles. They rise at a falling edge of clk, which no edge of clk_reg
  // meets. The outputs are read before the first edge and at each falling edge of clk after
  // it, so the record of cycle k holds what rising edge k + 1 sees.
  initial begin
    int reset_cycles;
    int run_cycles;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $fatal(1, "no +reset_cycles");
    end
    if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
      $fatal(1, "no +run_cycles");
    end

    // idle inputs, sinks ready
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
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

    $display({"OUTPUTS hdr0_ready hdr1_ready hdr2_ready hdr3_ready res_valid evt_valid",
              " axi_awready axi_wready axi_bvalid axi_arready axi_rvalid"});
    $display("MACROS 16");

    // the outputs before the first edge, which must still be unknown
    #(Period / 4);
    $display("STATE start %b%b%b%b%b%b%b%b%b%b%b", hdr0_ready, hdr1_ready, hdr2_ready, hdr3_ready,
             res_valid, evt_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
    $display("SRAM start %b", macros);

    for (int cycle = 0; cycle < reset_cycles + run_cycles; cycle++) begin
      @(negedge clk);
      $display("STATE %0d %b%b%b%b%b%b%b%b%b%b%b", cycle, hdr0_ready, hdr1_ready, hdr2_ready, hdr3_ready,
               res_valid, evt_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
      $display("SRAM %0d %b", cycle, macros);
      if (cycle == reset_cycles - 1) begin
        rst_n = 1'b1;
        rst_reg_n = 1'b1;
        $display("RELEASE %0d", cycle + 1);
      end
    end
    $display("END");
    $finish;
  end

endmodule
