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

  output logic [7:0] rect_tdata,
  output logic       rect_tvalid,
  output logic       rect_tuser,
  output logic       rect_tlast
);

  logic take;
  assign take = pixel_tag.valid && pixel_tag.cam == CAMERA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rect_tvalid <= 1'b0;
      rect_tuser <= 1'b0;
      rect_tlast <= 1'b0;
      rect_tdata <= 8'd0;
    end else begin
      rect_tvalid <= take;
      rect_tuser <= take && pixel_tag.first;
      rect_tlast <= take && pixel_tag.last;
      if (take) begin
        rect_tdata <= pixel;
      end
    end
  end

endmodule
