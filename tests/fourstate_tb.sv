`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF = 4.34;
  localparam real PCLK_HALF = 10.0;
  localparam int RUN_CYCLES = 600;
  localparam logic [31:0] ID_VALUE = 32'h5245_4354;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Data buses carry X while their valid or select is low, because nothing
  // may depend on them then.
  logic [7:0] isp_l_tdata = 'x;
  logic isp_l_tvalid = 1'b0;
  logic isp_l_tuser = 1'b0;
  logic isp_l_tlast = 1'b0;
  logic [7:0] isp_r_tdata = 'x;
  logic isp_r_tvalid = 1'b0;
  logic isp_r_tuser = 1'b0;
  logic isp_r_tlast = 1'b0;
  logic [95:0] pt_in = '0;
  logic [63:0] feat_data = 'x;
  logic feat_valid = 1'b0;
  logic feat_last = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;

  wire [7:0] rect_l_tdata;
  wire rect_l_tvalid;
  wire rect_l_tuser;
  wire rect_l_tlast;
  wire [7:0] rect_r_tdata;
  wire rect_r_tvalid;
  wire rect_r_tuser;
  wire rect_r_tlast;
  wire [95:0] pt_out;
  wire feat_ready;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire irq;

  sumbawa_rect dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // CONTROL OUTPUT MONITOR
  // Sampled on the falling edges, away from the registers' updates.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("FOURSTATE %0.1f ns: %s = %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(rect_l_tvalid)) report_unknown("rect_l_tvalid", $sformatf("%b", rect_l_tvalid));
      if ($isunknown(rect_l_tuser)) report_unknown("rect_l_tuser", $sformatf("%b", rect_l_tuser));
      if ($isunknown(rect_l_tlast)) report_unknown("rect_l_tlast", $sformatf("%b", rect_l_tlast));
      if ($isunknown(rect_r_tvalid)) report_unknown("rect_r_tvalid", $sformatf("%b", rect_r_tvalid));
      if ($isunknown(rect_r_tuser)) report_unknown("rect_r_tuser", $sformatf("%b", rect_r_tuser));
      if ($isunknown(rect_r_tlast)) report_unknown("rect_r_tlast", $sformatf("%b", rect_r_tlast));
      if ($isunknown(feat_ready)) report_unknown("feat_ready", $sformatf("%b", feat_ready));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_ready)) report_unknown("apb_ready", $sformatf("%b", apb_ready));
      if ($isunknown(apb_slverr)) report_unknown("apb_slverr", $sformatf("%b", apb_slverr));
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
    end
  end

  // APB ACCESS
  int apb_errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1) break;
      waits++;
      if (waits > 8) begin
        $display("FOURSTATE no apb_ready for address %03h", address);
        apb_errors++;
        break;
      end
    end
    read_data = apb_rdata;
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;

    // Both resets fall before the first clock edge, so that their falling
    // edges reach every asynchronous reset. The checks begin once the reset
    // synchronizers have had two edges of their own clock.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    core_checked = 1'b1;
    apb_checked = 1'b1;
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;

    // Idle inputs, then a few register accesses
    repeat (50) @(posedge clk);
    apb_access(1'b0, 12'h000, 'x, value);
    if (value !== ID_VALUE) begin
      $display("FOURSTATE ID read %h, expected %h", value, ID_VALUE);
      apb_errors++;
    end
    apb_access(1'b1, 12'h00C, 32'h0000_07fc, value);
    apb_access(1'b0, 12'h00C, 'x, value);
    if (value !== 32'h0000_07fc) begin
      $display("FOURSTATE IRQ_ENABLE read %h, expected 000007fc", value);
      apb_errors++;
    end
    apb_access(1'b1, 12'h010, 32'd2100, value);
    apb_access(1'b0, 12'h008, 'x, value);
    apb_access(1'b0, 12'h3F0, 'x, value);
    apb_access(1'b1, 12'h004, 32'h0000_0002, value);
    repeat (RUN_CYCLES) @(posedge clk);

    // RESULT
    if (unknowns == 0 && apb_errors == 0 && core_samples > RUN_CYCLES && apb_samples > RUN_CYCLES / 3) begin
      $display("FOURSTATE PASS control outputs known in %0d clk and %0d pclk samples after reset", core_samples,
               apb_samples);
    end else begin
      $error("FOURSTATE FAIL %0d unknown control output samples, %0d APB errors, %0d clk and %0d pclk samples",
             unknowns, apb_errors, core_samples, apb_samples);
    end
    $finish;
  end

endmodule
