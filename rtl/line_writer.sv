// Packs one camera's ISP pixels into 64-bit words and writes them into its line buffer.
module line_writer #(
  parameter logic CAMERA = 1'b0              // 0 left, 1 right
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic [7:0]  isp_tdata,
  input  logic        isp_tvalid,
  input  logic        isp_tuser,
  input  logic        isp_tlast,

  output logic        wr_en,
  output logic [1:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        line_err,
  output logic        frame_err
);

  logic        tracking;                     // a frame is being written
  logic [9:0]  pixel_count;                  // beats of the current line
  logic        line_full;                    // 1,024 beats seen without tlast
  logic [3:0]  row_slot;                     // input row mod 16
  logic [55:0] pack;
  logic        word_ready;
  logic [1:0]  word_bank;
  logic [8:0]  word_addr;
  logic [63:0] word_data;

  // PORT REGISTERS
  logic [7:0] beat_data;
  logic       beat_valid;
  logic       beat_user;
  logic       beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_user <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= isp_tvalid;
      beat_user <= isp_tuser;
      beat_last <= isp_tlast;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= isp_tdata;
  end

  // BEAT CLASSIFICATION
  logic beat;
  logic frame_start;
  logic frame_restart;
  logic length_error;
  logic accept;
  logic [9:0] pixel;
  logic [3:0] row_of_beat;

  assign beat = beat_valid;
  assign frame_start = beat && beat_user;
  assign frame_restart = frame_start && tracking && (pixel_count != 10'd0 || line_full);
  assign pixel = frame_start ? 10'd0 : pixel_count;
  assign row_of_beat = frame_start ? 4'd0 : row_slot;
  assign length_error = beat && (tracking || frame_start)
                        && ((beat_last && pixel != 10'd1023) || (!frame_start && line_full));
  assign accept = beat && (tracking || frame_start) && !length_error;

  // FRAME AND LINE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      pixel_count <= 10'd0;
      line_full <= 1'b0;
      row_slot <= 4'd0;
      line_err <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      line_err <= length_error;
      frame_err <= frame_restart;

      if (length_error) begin
        tracking <= 1'b0;
        pixel_count <= 10'd0;
        line_full <= 1'b0;
      end else if (accept) begin
        tracking <= 1'b1;
        if (beat_last) begin
          pixel_count <= 10'd0;
          line_full <= 1'b0;
          row_slot <= row_of_beat + 4'd1;
        end else begin
          pixel_count <= pixel + 10'd1;
          line_full <= (pixel == 10'd1023);
          row_slot <= row_of_beat;
        end
      end
    end
  end

  // WORD PACKING
  // Each byte lane is written through a constant select. Yosys writes a
  // variable part-select back with a negative start index, which Verilator
  // then reads as 0, so the mutant runs would lose the packed pixels.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 7; lane++) begin
      if (accept && pixel[2:0] == 3'(lane)) begin
        pack[8*lane +: 8] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && pixel[2:0] == 3'd7) begin
      word_data <= {beat_data, pack};
      word_bank <= {row_of_beat[0], pixel[3]};
      word_addr <= {row_of_beat[3:1], pixel[9:4]};
    end
  end

  // BANK WRITE
  // A finished word waits at most two cycles for the other camera's phase.
  // The word registers drive the bank inputs directly, because the next word
  // is at least 14 cycles away and they stay stable through the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      wr_en <= 1'b0;
      if (accept && pixel[2:0] == 3'd7) begin
        word_ready <= 1'b1;
      end else if (word_ready && phase == CAMERA) begin
        word_ready <= 1'b0;
        wr_en <= 1'b1;
      end
    end
  end

  assign wr_bank = word_bank;
  assign wr_addr = word_addr;
  assign wr_data = word_data;

endmodule
