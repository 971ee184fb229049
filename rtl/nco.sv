// Numerically controlled oscillator

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] increment,
  input  logic        in_valid,
  input  logic        in_marker,
  output logic [15:0] out_cosine,
  output logic [15:0] out_minus_sine
);

  logic [31:0] next_phase;
  logic        lookup_sine;
  logic        second;
  logic        marker;
  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [7:0]  entry;
  logic [14:0] magnitude;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative;
  logic        minus_sine_negative;

  // Quarter wave T[i] = round(32767 sin(2 pi (i + 0.5) / 1024)). The entries
  // are printed by scripts/gen_sine_table.py.
  function automatic logic [14:0] quarter_sine(input logic [7:0] entry_index);
    logic [14:0] value;
    case (entry_index)
      8'd0: value = 15'd101;
      8'd1: value = 15'd302;
      8'd2: value = 15'd503;
      8'd3: value = 15'd704;
      8'd4: value = 15'd905;
      8'd5: value = 15'd1106;
      8'd6: value = 15'd1307;
      8'd7: value = 15'd1507;
      8'd8: value = 15'd1708;
      8'd9: value = 15'd1909;
      8'd10: value = 15'd2110;
      8'd11: value = 15'd2310;
      8'd12: value = 15'd2511;
      8'd13: value = 15'd2711;
      8'd14: value = 15'd2911;
      8'd15: value = 15'd3112;
      8'd16: value = 15'd3312;
      8'd17: value = 15'd3512;
      8'd18: value = 15'd3712;
      8'd19: value = 15'd3911;
      8'd20: value = 15'd4111;
      8'd21: value = 15'd4310;
      8'd22: value = 15'd4509;
      8'd23: value = 15'd4708;
      8'd24: value = 15'd4907;
      8'd25: value = 15'd5106;
      8'd26: value = 15'd5305;
      8'd27: value = 15'd5503;
      8'd28: value = 15'd5701;
      8'd29: value = 15'd5899;
      8'd30: value = 15'd6096;
      8'd31: value = 15'd6294;
      8'd32: value = 15'd6491;
      8'd33: value = 15'd6688;
      8'd34: value = 15'd6885;
      8'd35: value = 15'd7081;
      8'd36: value = 15'd7277;
      8'd37: value = 15'd7473;
      8'd38: value = 15'd7669;
      8'd39: value = 15'd7864;
      8'd40: value = 15'd8059;
      8'd41: value = 15'd8254;
      8'd42: value = 15'd8448;
      8'd43: value = 15'd8642;
      8'd44: value = 15'd8836;
      8'd45: value = 15'd9030;
      8'd46: value = 15'd9223;
      8'd47: value = 15'd9416;
      8'd48: value = 15'd9608;
      8'd49: value = 15'd9800;
      8'd50: value = 15'd9992;
      8'd51: value = 15'd10183;
      8'd52: value = 15'd10374;
      8'd53: value = 15'd10564;
      8'd54: value = 15'd10754;
      8'd55: value = 15'd10944;
      8'd56: value = 15'd11133;
      8'd57: value = 15'd11322;
      8'd58: value = 15'd11511;
      8'd59: value = 15'd11699;
      8'd60: value = 15'd11886;
      8'd61: value = 15'd12074;
      8'd62: value = 15'd12260;
      8'd63: value = 15'd12446;
      8'd64: value = 15'd12632;
      8'd65: value = 15'd12817;
      8'd66: value = 15'd13002;
      8'd67: value = 15'd13187;
      8'd68: value = 15'd13370;
      8'd69: value = 15'd13554;
      8'd70: value = 15'd13736;
      8'd71: value = 15'd13919;
      8'd72: value = 15'd14101;
      8'd73: value = 15'd14282;
      8'd74: value = 15'd14462;
      8'd75: value = 15'd14643;
      8'd76: value = 15'd14822;
      8'd77: value = 15'd15001;
      8'd78: value = 15'd15180;
      8'd79: value = 15'd15358;
      8'd80: value = 15'd15535;
      8'd81: value = 15'd15712;
      8'd82: value = 15'd15888;
      8'd83: value = 15'd16063;
      8'd84: value = 15'd16238;
      8'd85: value = 15'd16413;
      8'd86: value = 15'd16586;
      8'd87: value = 15'd16759;
      8'd88: value = 15'd16932;
      8'd89: value = 15'd17104;
      8'd90: value = 15'd17275;
      8'd91: value = 15'd17445;
      8'd92: value = 15'd17615;
      8'd93: value = 15'd17784;
      8'd94: value = 15'd17953;
      8'd95: value = 15'd18121;
      8'd96: value = 15'd18288;
      8'd97: value = 15'd18454;
      8'd98: value = 15'd18620;
      8'd99: value = 15'd18785;
      8'd100: value = 15'd18950;
      8'd101: value = 15'd19113;
      8'd102: value = 15'd19276;
      8'd103: value = 15'd19438;
      8'd104: value = 15'd19600;
      8'd105: value = 15'd19761;
      8'd106: value = 15'd19921;
      8'd107: value = 15'd20080;
      8'd108: value = 15'd20238;
      8'd109: value = 15'd20396;
      8'd110: value = 15'd20553;
      8'd111: value = 15'd20709;
      8'd112: value = 15'd20865;
      8'd113: value = 15'd21019;
      8'd114: value = 15'd21173;
      8'd115: value = 15'd21326;
      8'd116: value = 15'd21479;
      8'd117: value = 15'd21630;
      8'd118: value = 15'd21781;
      8'd119: value = 15'd21930;
      8'd120: value = 15'd22079;
      8'd121: value = 15'd22227;
      8'd122: value = 15'd22375;
      8'd123: value = 15'd22521;
      8'd124: value = 15'd22667;
      8'd125: value = 15'd22812;
      8'd126: value = 15'd22956;
      8'd127: value = 15'd23099;
      8'd128: value = 15'd23241;
      8'd129: value = 15'd23382;
      8'd130: value = 15'd23522;
      8'd131: value = 15'd23662;
      8'd132: value = 15'd23801;
      8'd133: value = 15'd23938;
      8'd134: value = 15'd24075;
      8'd135: value = 15'd24211;
      8'd136: value = 15'd24346;
      8'd137: value = 15'd24480;
      8'd138: value = 15'd24613;
      8'd139: value = 15'd24746;
      8'd140: value = 15'd24877;
      8'd141: value = 15'd25007;
      8'd142: value = 15'd25137;
      8'd143: value = 15'd25265;
      8'd144: value = 15'd25393;
      8'd145: value = 15'd25519;
      8'd146: value = 15'd25645;
      8'd147: value = 15'd25770;
      8'd148: value = 15'd25893;
      8'd149: value = 15'd26016;
      8'd150: value = 15'd26138;
      8'd151: value = 15'd26259;
      8'd152: value = 15'd26378;
      8'd153: value = 15'd26497;
      8'd154: value = 15'd26615;
      8'd155: value = 15'd26732;
      8'd156: value = 15'd26848;
      8'd157: value = 15'd26962;
      8'd158: value = 15'd27076;
      8'd159: value = 15'd27189;
      8'd160: value = 15'd27300;
      8'd161: value = 15'd27411;
      8'd162: value = 15'd27521;
      8'd163: value = 15'd27629;
      8'd164: value = 15'd27737;
      8'd165: value = 15'd27843;
      8'd166: value = 15'd27949;
      8'd167: value = 15'd28053;
      8'd168: value = 15'd28157;
      8'd169: value = 15'd28259;
      8'd170: value = 15'd28360;
      8'd171: value = 15'd28460;
      8'd172: value = 15'd28560;
      8'd173: value = 15'd28658;
      8'd174: value = 15'd28755;
      8'd175: value = 15'd28850;
      8'd176: value = 15'd28945;
      8'd177: value = 15'd29039;
      8'd178: value = 15'd29131;
      8'd179: value = 15'd29223;
      8'd180: value = 15'd29313;
      8'd181: value = 15'd29403;
      8'd182: value = 15'd29491;
      8'd183: value = 15'd29578;
      8'd184: value = 15'd29664;
      8'd185: value = 15'd29749;
      8'd186: value = 15'd29832;
      8'd187: value = 15'd29915;
      8'd188: value = 15'd29997;
      8'd189: value = 15'd30077;
      8'd190: value = 15'd30156;
      8'd191: value = 15'd30234;
      8'd192: value = 15'd30311;
      8'd193: value = 15'd30387;
      8'd194: value = 15'd30462;
      8'd195: value = 15'd30535;
      8'd196: value = 15'd30607;
      8'd197: value = 15'd30679;
      8'd198: value = 15'd30749;
      8'd199: value = 15'd30818;
      8'd200: value = 15'd30885;
      8'd201: value = 15'd30952;
      8'd202: value = 15'd31017;
      8'd203: value = 15'd31082;
      8'd204: value = 15'd31145;
      8'd205: value = 15'd31206;
      8'd206: value = 15'd31267;
      8'd207: value = 15'd31327;
      8'd208: value = 15'd31385;
      8'd209: value = 15'd31442;
      8'd210: value = 15'd31498;
      8'd211: value = 15'd31553;
      8'd212: value = 15'd31607;
      8'd213: value = 15'd31659;
      8'd214: value = 15'd31710;
      8'd215: value = 15'd31760;
      8'd216: value = 15'd31809;
      8'd217: value = 15'd31857;
      8'd218: value = 15'd31903;
      8'd219: value = 15'd31949;
      8'd220: value = 15'd31993;
      8'd221: value = 15'd32036;
      8'd222: value = 15'd32077;
      8'd223: value = 15'd32118;
      8'd224: value = 15'd32157;
      8'd225: value = 15'd32195;
      8'd226: value = 15'd32232;
      8'd227: value = 15'd32267;
      8'd228: value = 15'd32302;
      8'd229: value = 15'd32335;
      8'd230: value = 15'd32367;
      8'd231: value = 15'd32397;
      8'd232: value = 15'd32427;
      8'd233: value = 15'd32455;
      8'd234: value = 15'd32482;
      8'd235: value = 15'd32508;
      8'd236: value = 15'd32533;
      8'd237: value = 15'd32556;
      8'd238: value = 15'd32578;
      8'd239: value = 15'd32599;
      8'd240: value = 15'd32619;
      8'd241: value = 15'd32637;
      8'd242: value = 15'd32655;
      8'd243: value = 15'd32671;
      8'd244: value = 15'd32685;
      8'd245: value = 15'd32699;
      8'd246: value = 15'd32711;
      8'd247: value = 15'd32722;
      8'd248: value = 15'd32732;
      8'd249: value = 15'd32741;
      8'd250: value = 15'd32748;
      8'd251: value = 15'd32755;
      8'd252: value = 15'd32759;
      8'd253: value = 15'd32763;
      8'd254: value = 15'd32766;
      8'd255: value = 15'd32767;
    endcase
    return value;
  endfunction

  // The table is read one set ahead, from the phase that the next set takes
  // if it carries no marker. One table serves both outputs, cosine in the
  // first cycle after in_valid and sine in the second, so in_valid must
  // never be high in two cycles in a row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase <= 32'd0;
      lookup_sine <= 1'b0;
      second <= 1'b0;
      marker <= 1'b0;
    end else begin
      if (in_valid) begin
        next_phase <= (in_marker ? 32'd0 : next_phase) + increment;
        marker <= in_marker;
      end
      lookup_sine <= ~in_valid & ~lookup_sine;
      second <= in_valid;
    end
  end

  // fold the top ten phase bits onto the quarter wave
  assign quadrant = next_phase[31:30];
  assign index = next_phase[29:22];
  assign entry = (quadrant[0] ^ lookup_sine) ? index : ~index;
  assign magnitude = quarter_sine(entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_magnitude <= 15'd0;
      sine_magnitude <= 15'd0;
      cosine_negative <= 1'b0;
      minus_sine_negative <= 1'b0;
    end else if (lookup_sine) begin
      sine_magnitude <= magnitude;
      minus_sine_negative <= ~quadrant[1];
    end else begin
      cosine_magnitude <= magnitude;
      cosine_negative <= quadrant[1] ^ quadrant[0];
    end
  end

  // Apply the signs, or take phase 0 after a marker. The second output is
  // the negated sine, so the mixer forms Q with the same rounding as I.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_cosine <= 16'd0;
      out_minus_sine <= 16'd0;
    end else begin
      if (in_valid && in_marker) begin
        out_cosine <= {1'b0, quarter_sine(8'd255)};
      end else if (in_valid) begin
        out_cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      end
      if (second && marker) begin
        out_minus_sine <= -{1'b0, quarter_sine(8'd0)};
      end else if (second) begin
        out_minus_sine <= minus_sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      end
    end
  end

endmodule
