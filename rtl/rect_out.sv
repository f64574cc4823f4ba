// AXI4-Stream master for one camera's rectified pixels.
module rect_out
  import sumbawa_pkg::*;
#(
  parameter logic CAMERA = 1'b0              // 0 left, 1 right
) (
  input  logic       clk,
  input  logic       rst_n,

  input  tag_t       pixel_tag,
  input  logic [7:0] pixel,
  input  logic [9:0] active_rows,

  output logic [7:0] rect_tdata,
  output logic       rect_tvalid,
  output logic       rect_tuser,
  output logic       rect_tlast,
  output logic       frame_sent                // with the last beat of the last row
);

  logic take;
  logic [9:0] last_row;

  assign take = pixel_tag.valid && pixel_tag.cam == CAMERA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rect_tvalid <= 1'b0;
      rect_tuser <= 1'b0;
      rect_tlast <= 1'b0;
      rect_tdata <= 8'd0;
      frame_sent <= 1'b0;
      last_row <= 10'd0;
    end else begin
      rect_tvalid <= take;
      rect_tuser <= take && pixel_tag.first;
      rect_tlast <= take && pixel_tag.last;
      frame_sent <= take && pixel_tag.last && pixel_tag.row == last_row;
      last_row <= active_rows - 10'd1;
      if (take) begin
        rect_tdata <= pixel;
      end
    end
  end

endmodule
