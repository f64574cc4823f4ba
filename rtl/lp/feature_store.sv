// Feature record port and the two ping-pong record stores that the filter reads.
module feature_store (
  input  logic        clk,                       // free-running core clock
  input  logic        gclk,                      // store clock, gated by clock_enable
  input  logic        rst_n,

  input  logic [63:0] feat_data,
  input  logic        feat_valid,
  input  logic        feat_last,
  output logic        feat_ready,

  input  logic        filter_active,             // a pass may read the full store
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  input  logic        clear_stats,
  output logic        clock_enable,
  output logic        frame_end,                 // stores swapped after a feat_last
  output logic [8:0]  record_count,              // records in the newest full store
  output logic        record_drop,
  output logic [31:0] record_drops,

  input  logic        scan_en
);

  // INPUT REGISTER STAGE
  // The store takes a record every cycle, so the stage never holds one back and
  // feat_ready only waits for the first cycle after reset.
  logic        accept;
  logic        slice_valid;
  logic        slice_last;
  logic [63:0] slice_data;

  assign accept = feat_valid && feat_ready;
  assign clock_enable = feat_valid || slice_valid || filter_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feat_ready <= 1'b0;
      slice_valid <= 1'b0;
      slice_last <= 1'b0;
    end else begin
      feat_ready <= 1'b1;
      slice_valid <= accept;
      slice_last <= accept && feat_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      slice_data <= feat_data;
    end
  end

  // WRITE SIDE
  logic       write_bank;
  logic [8:0] write_count;
  logic       store_record;

  assign store_record = slice_valid && !write_count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_count <= 9'd0;
      frame_end <= 1'b0;
      record_count <= 9'd0;
      record_drop <= 1'b0;
    end else begin
      frame_end <= slice_last;
      record_drop <= slice_valid && write_count[8];

      if (slice_last) begin
        write_bank <= !write_bank;
        write_count <= 9'd0;
        record_count <= store_record ? write_count + 9'd1 : write_count;
      end else if (store_record) begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  // DROP COUNTER
  logic drops_clk;

  clock_gate u_clock_gate_drops (
    .CLK(clk),
    .EN(clear_stats || (slice_valid && write_count[8])),
    .TE(scan_en),
    .GCLK(drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_drops <= 32'd0;
    end else if (clear_stats) begin
      record_drops <= 32'd0;
    end else if (record_drops != 32'hFFFF_FFFF) begin
      record_drops <= record_drops + 32'd1;
    end
  end

  // STORES
  // The filter reads the bank that is not being written, so a bank never sees a
  // read and a write in the same cycle.
  logic [1:0]       bank_select;
  logic [1:0][63:0] bank_data;
  logic             read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic writing;
    logic reading;

    assign writing = store_record && (write_bank == 1'(b));
    assign reading = read_enable && (write_bank != 1'(b));
    assign bank_select[b] = writing || reading;

    sram_256x64 u_store (
      .clk(gclk),
      .cs(bank_select[b]),
      .we(writing),
      .addr(writing ? write_count[7:0] : read_address),
      .wdata(slice_data),
      .rdata(bank_data[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (read_enable) begin
      read_bank <= !write_bank;
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
