module geneva_quarter_wave (
  input  logic [5:0]  index,
  output logic [12:0] value,
  output logic [7:0]  slope
);

  // written by rtl/gen/quarter_wave_tables.py, not to be edited by hand

  // sine at index * pi / 128, full scale 8191, 13 bits unsigned
  always_comb begin
    case (index)
      6'd0: value = 13'd0;
      6'd1: value = 13'd201;
      6'd2: value = 13'd402;
      6'd3: value = 13'd603;
      6'd4: value = 13'd803;
      6'd5: value = 13'd1003;
      6'd6: value = 13'd1202;
      6'd7: value = 13'd1400;
      6'd8: value = 13'd1598;
      6'd9: value = 13'd1795;
      6'd10: value = 13'd1990;
      6'd11: value = 13'd2185;
      6'd12: value = 13'd2378;
      6'd13: value = 13'd2569;
      6'd14: value = 13'd2759;
      6'd15: value = 13'd2948;
      6'd16: value = 13'd3135;
      6'd17: value = 13'd3319;
      6'd18: value = 13'd3502;
      6'd19: value = 13'd3683;
      6'd20: value = 13'd3861;
      6'd21: value = 13'd4037;
      6'd22: value = 13'd4211;
      6'd23: value = 13'd4382;
      6'd24: value = 13'd4551;
      6'd25: value = 13'd4716;
      6'd26: value = 13'd4879;
      6'd27: value = 13'd5039;
      6'd28: value = 13'd5196;
      6'd29: value = 13'd5350;
      6'd30: value = 13'd5501;
      6'd31: value = 13'd5648;
      6'd32: value = 13'd5792;
      6'd33: value = 13'd5932;
      6'd34: value = 13'd6069;
      6'd35: value = 13'd6202;
      6'd36: value = 13'd6332;
      6'd37: value = 13'd6457;
      6'd38: value = 13'd6579;
      6'd39: value = 13'd6697;
      6'd40: value = 13'd6811;
      6'd41: value = 13'd6920;
      6'd42: value = 13'd7026;
      6'd43: value = 13'd7127;
      6'd44: value = 13'd7224;
      6'd45: value = 13'd7316;
      6'd46: value = 13'd7405;
      6'd47: value = 13'd7488;
      6'd48: value = 13'd7567;
      6'd49: value = 13'd7642;
      6'd50: value = 13'd7712;
      6'd51: value = 13'd7778;
      6'd52: value = 13'd7838;
      6'd53: value = 13'd7894;
      6'd54: value = 13'd7946;
      6'd55: value = 13'd7992;
      6'd56: value = 13'd8034;
      6'd57: value = 13'd8070;
      6'd58: value = 13'd8102;
      6'd59: value = 13'd8129;
      6'd60: value = 13'd8152;
      6'd61: value = 13'd8169;
      6'd62: value = 13'd8181;
      6'd63: value = 13'd8189;
    endcase
  end

  // rise to the next sine entry (8191 after index 63), 8 bits unsigned
  always_comb begin
    case (index)
      6'd0: slope = 8'd201;
      6'd1: slope = 8'd201;
      6'd2: slope = 8'd201;
      6'd3: slope = 8'd200;
      6'd4: slope = 8'd200;
      6'd5: slope = 8'd199;
      6'd6: slope = 8'd198;
      6'd7: slope = 8'd198;
      6'd8: slope = 8'd197;
      6'd9: slope = 8'd195;
      6'd10: slope = 8'd195;
      6'd11: slope = 8'd193;
      6'd12: slope = 8'd191;
      6'd13: slope = 8'd190;
      6'd14: slope = 8'd189;
      6'd15: slope = 8'd187;
      6'd16: slope = 8'd184;
      6'd17: slope = 8'd183;
      6'd18: slope = 8'd181;
      6'd19: slope = 8'd178;
      6'd20: slope = 8'd176;
      6'd21: slope = 8'd174;
      6'd22: slope = 8'd171;
      6'd23: slope = 8'd169;
      6'd24: slope = 8'd165;
      6'd25: slope = 8'd163;
      6'd26: slope = 8'd160;
      6'd27: slope = 8'd157;
      6'd28: slope = 8'd154;
      6'd29: slope = 8'd151;
      6'd30: slope = 8'd147;
      6'd31: slope = 8'd144;
      6'd32: slope = 8'd140;
      6'd33: slope = 8'd137;
      6'd34: slope = 8'd133;
      6'd35: slope = 8'd130;
      6'd36: slope = 8'd125;
      6'd37: slope = 8'd122;
      6'd38: slope = 8'd118;
      6'd39: slope = 8'd114;
      6'd40: slope = 8'd109;
      6'd41: slope = 8'd106;
      6'd42: slope = 8'd101;
      6'd43: slope = 8'd97;
      6'd44: slope = 8'd92;
      6'd45: slope = 8'd89;
      6'd46: slope = 8'd83;
      6'd47: slope = 8'd79;
      6'd48: slope = 8'd75;
      6'd49: slope = 8'd70;
      6'd50: slope = 8'd66;
      6'd51: slope = 8'd60;
      6'd52: slope = 8'd56;
      6'd53: slope = 8'd52;
      6'd54: slope = 8'd46;
      6'd55: slope = 8'd42;
      6'd56: slope = 8'd36;
      6'd57: slope = 8'd32;
      6'd58: slope = 8'd27;
      6'd59: slope = 8'd23;
      6'd60: slope = 8'd17;
      6'd61: slope = 8'd12;
      6'd62: slope = 8'd8;
      6'd63: slope = 8'd2;
    endcase
  end

endmodule
