// Turns a source position into line buffer reads of the needed banks, interpolation weights and the window decision.
module bank_fetch
  import sumbawa_pkg::*;
#(
  parameter int FRAC_BITS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    phase,
  input  logic [1:0][9:0]         active_rows,       // per camera, 0 left

  input  tag_t                    src_tag,
  input  logic [FRAC_BITS+13:0]   src_x,             // signed, FRAC_BITS fraction
  input  logic [FRAC_BITS+13:0]   src_y,

  output logic [3:0]              rd_en_l,          // per bank {row[0], word[0]}
  output logic [3:0][8:0]         rd_addr_l,
  output logic [2:0]              rd_select_l,
  output logic [3:0]              rd_en_r,
  output logic [3:0][8:0]         rd_addr_r,
  output logic [2:0]              rd_select_r,

  output tag_t                    fetch_tag,         // aligned with the line buffer candidates
  output logic [FRAC_BITS-1:0]    fetch_fx,
  output logic [FRAC_BITS-1:0]    fetch_fy,
  output logic [2:0]              fetch_order,       // {yi[0], word[0], word wrap}
  output logic [1:0]              fetch_outside,     // {row yi+1 reads 0, column xi+1 reads 0}
  output logic                    fetch_oow,

  output logic [1:0]              oow
);

  localparam int W = FRAC_BITS + 14;

  // INPUT REGISTERS
  // A pixel is passed on in a cycle of the other camera's phase, so that its
  // bank read in the next cycle falls into its own phase. A stream that
  // arrives one cycle off takes the second register.
  tag_t         in_tag;
  logic [W-1:0] in_x;
  logic [W-1:0] in_y;
  tag_t         late_tag;
  logic [W-1:0] late_x;
  logic [W-1:0] late_y;

  logic take_in;                             // in_tag.cam != phase in this cycle
  logic take_late;                           // late_tag.cam != phase in this cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tag <= '0;
      late_tag <= '0;
      take_in <= 1'b0;
      take_late <= 1'b0;
      in_x <= '0;
      in_y <= '0;
      late_x <= '0;
      late_y <= '0;
    end else begin
      in_tag <= src_tag;
      late_tag <= in_tag;
      take_in <= src_tag.valid && src_tag.cam == phase;
      take_late <= in_tag.valid && in_tag.cam == phase;
      in_x <= src_x;
      in_y <= src_y;
      late_x <= in_x;
      late_y <= in_y;
    end
  end

  tag_t         cur_tag;
  logic [W-1:0] cur_x;
  logic [W-1:0] cur_y;

  always_comb begin
    cur_tag = '0;
    cur_x = in_x;
    cur_y = in_y;
    if (take_late) begin
      cur_tag = late_tag;
      cur_x = late_x;
      cur_y = late_y;
    end else if (take_in) begin
      cur_tag = in_tag;
    end
  end

  // WINDOW DECISION
  logic signed [13:0] xi;
  logic signed [13:0] yi;
  logic [9:0]         rows;
  logic signed [14:0] row_offset;
  logic               x_inside;
  logic               y_inside;
  logic               in_window;
  logic               x_next_outside;
  logic               y_next_outside;

  assign xi = cur_x[W-1:FRAC_BITS];
  assign yi = cur_y[W-1:FRAC_BITS];
  assign rows = active_rows[cur_tag.cam];
  assign row_offset = {yi[13], yi} - {5'd0, cur_tag.row};
  assign x_inside = xi[13:10] == 4'd0;
  assign y_inside = yi[13:10] == 4'd0 && yi[9:0] < rows
                    && row_offset >= -15'sd7 && row_offset <= 15'sd7;
  assign in_window = x_inside && y_inside;
  assign x_next_outside = xi[9:0] == 10'd1023;
  assign y_next_outside = yi[9:0] == rows - 10'd1 || row_offset == 15'sd7;

  // BANK ADDRESSES
  // Bank {row[0], word[0]} holds exactly one of rows yi, yi+1 and one of words w, w+1.
  logic [6:0]       word;
  logic [6:0]       word_next;
  logic [3:0]       slot_next;
  logic [3:0][8:0]  addr;

  assign word = xi[9:3];
  assign word_next = word + 7'd1;
  assign slot_next = yi[3:0] + 4'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      addr[b][8:6] = (yi[0] == b[1]) ? yi[3:1] : slot_next[3:1];
      addr[b][5:0] = (word[0] == b[0]) ? word[6:1] : word_next[6:1];
    end
  end

  // BANKS BY NEED
  // Both row parities of word w are read, and word w+1 only when the right
  // pixel of the neighbourhood lies in it.
  logic [3:0] banks_needed;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      banks_needed[b] = word[0] == b[0] || xi[2:0] == 3'd7;
    end
  end

  // READ ISSUE
  tag_t                 issue_tag;
  logic [FRAC_BITS-1:0] issue_fx;
  logic [FRAC_BITS-1:0] issue_fy;
  logic [2:0]           issue_order;
  logic [1:0]           issue_outside;
  logic                 issue_oow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_l <= 4'b0000;
      rd_en_r <= 4'b0000;
      issue_tag <= '0;
      oow <= 2'b00;
    end else begin
      rd_en_l <= {4{cur_tag.valid && !cur_tag.cam && in_window}} & banks_needed;
      rd_en_r <= {4{cur_tag.valid && cur_tag.cam && in_window}} & banks_needed;
      issue_tag <= cur_tag;
      oow[0] <= cur_tag.valid && !cur_tag.cam && !in_window;
      oow[1] <= cur_tag.valid && cur_tag.cam && !in_window;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_tag.valid && !cur_tag.cam) begin
      rd_addr_l <= addr;
      rd_select_l <= xi[2:0];
    end
    if (cur_tag.valid && cur_tag.cam) begin
      rd_addr_r <= addr;
      rd_select_r <= xi[2:0];
    end
    issue_fx <= cur_x[FRAC_BITS-1:0];
    issue_fy <= cur_y[FRAC_BITS-1:0];
    issue_order <= {yi[0], word[0], xi[2:0] == 3'd7};
    issue_outside <= {y_next_outside, x_next_outside};
    issue_oow <= !in_window;
  end

  // ALIGN WITH THE CANDIDATES
  // Read issue, macro access, capture and select make three cycles.
  tag_t [2:0]                 delay_tag;
  logic [2:0][FRAC_BITS-1:0]  delay_fx;
  logic [2:0][FRAC_BITS-1:0]  delay_fy;
  logic [2:0][2:0]            delay_order;
  logic [2:0][1:0]            delay_outside;
  logic [2:0]                 delay_oow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_tag <= '0;
    end else begin
      delay_tag <= {delay_tag[1:0], issue_tag};
    end
  end

  always_ff @(posedge clk) begin
    delay_fx <= {delay_fx[1:0], issue_fx};
    delay_fy <= {delay_fy[1:0], issue_fy};
    delay_order <= {delay_order[1:0], issue_order};
    delay_outside <= {delay_outside[1:0], issue_outside};
    delay_oow <= {delay_oow[1:0], issue_oow};
  end

  assign fetch_tag = delay_tag[2];
  assign fetch_fx = delay_fx[2];
  assign fetch_fy = delay_fy[2];
  assign fetch_order = delay_order[2];
  assign fetch_outside = delay_outside[2];
  assign fetch_oow = delay_oow[2];

  // CHECKS
  read_in_own_phase_l: assert property (@(posedge clk) disable iff (!rst_n) !(|rd_en_l) || phase == 1'b0);
  read_in_own_phase_r: assert property (@(posedge clk) disable iff (!rst_n) !(|rd_en_r) || phase == 1'b1);
  tag_in_own_phase: assert property (@(posedge clk) disable iff (!rst_n) !issue_tag.valid || issue_tag.cam == phase);
  cameras_alternate: assert property (@(posedge clk) disable iff (!rst_n) !(take_in && take_late));

endmodule
