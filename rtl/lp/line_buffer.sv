// Sixteen-line window of one camera in four banks read by need, with capture flops and pixel select at the banks.
module line_buffer (
  input  logic                 clk,

  input  logic                 wr_en,
  input  logic [1:0]           wr_bank,
  input  logic [8:0]           wr_addr,
  input  logic [63:0]          wr_data,

  input  logic [3:0]           rd_en,        // per bank
  input  logic [3:0][8:0]      rd_addr,      // per bank {row[3:1], word[6:1]}
  input  logic [2:0]           rd_select,    // pixel of the word, xi[2:0]

  output logic [3:0][1:0][7:0] candidates    // per bank, pixels at rd_select and rd_select + 1 mod 8
);

  logic [3:0][63:0] bank_dout;
  logic [3:0][63:0] capture;
  logic [2:0]       select_read;
  logic [2:0]       select_capture;
  logic             valid_read;
  logic             valid_capture;

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write;
    assign write = wr_en && wr_bank == b;

    sram_512x64 bank (
      .clk(clk),
      .cs(rd_en[b] || write),
      .we(write),
      .addr(write ? wr_addr : rd_addr[b]),
      .wdata(wr_data),
      .rdata(bank_dout[b])
    );
  end

  // CAPTURE
  // Each A_DOUT bit goes straight into its flop, because the macro's
  // clock-to-output leaves about 1 ns of the period. No enable, no reset. A
  // bank that was not read holds its output, so its capture flops keep their
  // value.
  always_ff @(posedge clk) begin
    capture <= bank_dout;
  end

  // PIXEL SELECT
  always_ff @(posedge clk) begin
    valid_read <= |rd_en;
    valid_capture <= valid_read;
    select_read <= rd_select;
    select_capture <= select_read;
  end

  for (genvar b = 0; b < 4; b++) begin : g_select
    logic [2:0] next;
    assign next = select_capture + 3'd1;

    always_ff @(posedge clk) begin
      if (valid_capture) begin
        candidates[b][0] <= capture[b][8*select_capture +: 8];
        candidates[b][1] <= capture[b][8*next +: 8];
      end
    end
  end

  // CHECKS
  read_write_exclusive: assert property (@(posedge clk) (|rd_en && wr_en) !== 1'b1);

endmodule
