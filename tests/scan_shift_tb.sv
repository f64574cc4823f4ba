module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_LENGTH = 16384;
  localparam time HALF_PERIOD = 20ns;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic [7:0] isp_l_tdata = '0;
  logic isp_l_tvalid = 1'b0;
  logic isp_l_tuser = 1'b0;
  logic isp_l_tlast = 1'b0;
  logic [7:0] isp_r_tdata = '0;
  logic isp_r_tvalid = 1'b0;
  logic isp_r_tuser = 1'b0;
  logic isp_r_tlast = 1'b0;
  logic [95:0] pt_in = '0;
  logic [63:0] feat_data = '0;
  logic feat_valid = 1'b0;
  logic feat_last = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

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

  // SHIFT CLOCKS
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD pclk = ~pclk;

  // PATTERN
  logic [31:0] lengths [CHAINS];
  logic [31:0] inversions [CHAINS];
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int compared [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    string lengths_file;
    string inversions_file;
    int longest;
    int index;

    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("inversions=%s", inversions_file)) begin
      $display("SHIFT FAIL no +lengths= or +inversions= file given");
      $fatal(1);
    end
    $readmemh(lengths_file, lengths);
    $readmemh(inversions_file, inversions);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > MAX_LENGTH) begin
        $display("SHIFT FAIL chain %0d length %0d above %0d", chain, lengths[chain], MAX_LENGTH);
        $fatal(1);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      state[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      first_error[chain] = -1;
      compared[chain] = 0;
    end

    // One bit in per cycle, driven and sampled away from the rising edge
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle + 1 - int'(lengths[chain]);
        if (lengths[chain] > 0 && index >= 0 && index < PATTERN_BITS) begin
          compared[chain]++;
          if ((scan_out[chain] ^ inversions[chain][0]) !== sent[chain][index]) begin
            if (errors[chain] == 0) begin
              first_error[chain] = index;
            end
            errors[chain]++;
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("SHIFT chain %0d FAIL no traced length", chain);
      end else if (errors[chain] == 0 && compared[chain] == PATTERN_BITS) begin
        $display("SHIFT chain %0d PASS %0d pattern bits out after %0d shifts, %0s", chain, compared[chain],
                 lengths[chain], inversions[chain][0] ? "inverted" : "same polarity");
      end else begin
        $display("SHIFT chain %0d FAIL %0d of %0d pattern bits wrong, first at bit %0d", chain, errors[chain],
                 compared[chain], first_error[chain]);
      end
    end
    $finish;
  end

endmodule
