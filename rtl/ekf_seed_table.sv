// Reciprocal seed for a mantissa in [1, 2), sampled at the middle of each of 64 intervals.
module ekf_seed_table (
  input  logic [5:0]  index,            // mantissa bits below the leading one
  output logic [21:0] seed              // 1/mantissa, 2^-22
);

  always_comb begin
    case (index)
      6'd0: seed = 22'd4161790;
      6'd1: seed = 22'd4098251;
      6'd2: seed = 22'd4036623;
      6'd3: seed = 22'd3976822;
      6'd4: seed = 22'd3918766;
      6'd5: seed = 22'd3862381;
      6'd6: seed = 22'd3807595;
      6'd7: seed = 22'd3754342;
      6'd8: seed = 22'd3702558;
      6'd9: seed = 22'd3652183;
      6'd10: seed = 22'd3603160;
      6'd11: seed = 22'd3555437;
      6'd12: seed = 22'd3508960;
      6'd13: seed = 22'd3463683;
      6'd14: seed = 22'd3419560;
      6'd15: seed = 22'd3376547;
      6'd16: seed = 22'd3334602;
      6'd17: seed = 22'd3293687;
      6'd18: seed = 22'd3253763;
      6'd19: seed = 22'd3214796;
      6'd20: seed = 22'd3176751;
      6'd21: seed = 22'd3139596;
      6'd22: seed = 22'd3103300;
      6'd23: seed = 22'd3067834;
      6'd24: seed = 22'd3033169;
      6'd25: seed = 22'd2999279;
      6'd26: seed = 22'd2966138;
      6'd27: seed = 22'd2933721;
      6'd28: seed = 22'd2902005;
      6'd29: seed = 22'd2870967;
      6'd30: seed = 22'd2840587;
      6'd31: seed = 22'd2810842;
      6'd32: seed = 22'd2781715;
      6'd33: seed = 22'd2753184;
      6'd34: seed = 22'd2725233;
      6'd35: seed = 22'd2697844;
      6'd36: seed = 22'd2671000;
      6'd37: seed = 22'd2644684;
      6'd38: seed = 22'd2618882;
      6'd39: seed = 22'd2593579;
      6'd40: seed = 22'd2568760;
      6'd41: seed = 22'd2544412;
      6'd42: seed = 22'd2520521;
      6'd43: seed = 22'd2497074;
      6'd44: seed = 22'd2474060;
      6'd45: seed = 22'd2451465;
      6'd46: seed = 22'd2429280;
      6'd47: seed = 22'd2407493;
      6'd48: seed = 22'd2386093;
      6'd49: seed = 22'd2365070;
      6'd50: seed = 22'd2344414;
      6'd51: seed = 22'd2324117;
      6'd52: seed = 22'd2304167;
      6'd53: seed = 22'd2284557;
      6'd54: seed = 22'd2265278;
      6'd55: seed = 22'd2246322;
      6'd56: seed = 22'd2227680;
      6'd57: seed = 22'd2209345;
      6'd58: seed = 22'd2191310;
      6'd59: seed = 22'd2173566;
      6'd60: seed = 22'd2156108;
      6'd61: seed = 22'd2138928;
      6'd62: seed = 22'd2122019;
      6'd63: seed = 22'd2105376;
    endcase
  end

endmodule
