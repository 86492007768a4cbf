// ============================================================================
// sincos_table.sv : Q14 phasor from a quarter-wave sine table
// ============================================================================

module sincos_table
  import weevil_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic [9:0]         phase,
  input  logic [2:0]         phase_moved,
  output logic signed [15:0] cos_q,
  output logic signed [15:0] sin_q
);

  // ---- quarter-wave table, round(16384 sin(2 pi i / 1024)) ----------------------
  function automatic logic [14:0] quarter_sine(input logic [8:0] index);
    logic [14:0] value;
    case (index)
      9'd0   : value = 15'd0;
      9'd1   : value = 15'd101;
      9'd2   : value = 15'd201;
      9'd3   : value = 15'd302;
      9'd4   : value = 15'd402;
      9'd5   : value = 15'd503;
      9'd6   : value = 15'd603;
      9'd7   : value = 15'd704;
      9'd8   : value = 15'd804;
      9'd9   : value = 15'd904;
      9'd10  : value = 15'd1005;
      9'd11  : value = 15'd1105;
      9'd12  : value = 15'd1205;
      9'd13  : value = 15'd1306;
      9'd14  : value = 15'd1406;
      9'd15  : value = 15'd1506;
      9'd16  : value = 15'd1606;
      9'd17  : value = 15'd1706;
      9'd18  : value = 15'd1806;
      9'd19  : value = 15'd1906;
      9'd20  : value = 15'd2006;
      9'd21  : value = 15'd2105;
      9'd22  : value = 15'd2205;
      9'd23  : value = 15'd2305;
      9'd24  : value = 15'd2404;
      9'd25  : value = 15'd2503;
      9'd26  : value = 15'd2603;
      9'd27  : value = 15'd2702;
      9'd28  : value = 15'd2801;
      9'd29  : value = 15'd2900;
      9'd30  : value = 15'd2999;
      9'd31  : value = 15'd3098;
      9'd32  : value = 15'd3196;
      9'd33  : value = 15'd3295;
      9'd34  : value = 15'd3393;
      9'd35  : value = 15'd3492;
      9'd36  : value = 15'd3590;
      9'd37  : value = 15'd3688;
      9'd38  : value = 15'd3786;
      9'd39  : value = 15'd3883;
      9'd40  : value = 15'd3981;
      9'd41  : value = 15'd4078;
      9'd42  : value = 15'd4176;
      9'd43  : value = 15'd4273;
      9'd44  : value = 15'd4370;
      9'd45  : value = 15'd4467;
      9'd46  : value = 15'd4563;
      9'd47  : value = 15'd4660;
      9'd48  : value = 15'd4756;
      9'd49  : value = 15'd4852;
      9'd50  : value = 15'd4948;
      9'd51  : value = 15'd5044;
      9'd52  : value = 15'd5139;
      9'd53  : value = 15'd5235;
      9'd54  : value = 15'd5330;
      9'd55  : value = 15'd5425;
      9'd56  : value = 15'd5520;
      9'd57  : value = 15'd5614;
      9'd58  : value = 15'd5708;
      9'd59  : value = 15'd5803;
      9'd60  : value = 15'd5897;
      9'd61  : value = 15'd5990;
      9'd62  : value = 15'd6084;
      9'd63  : value = 15'd6177;
      9'd64  : value = 15'd6270;
      9'd65  : value = 15'd6363;
      9'd66  : value = 15'd6455;
      9'd67  : value = 15'd6547;
      9'd68  : value = 15'd6639;
      9'd69  : value = 15'd6731;
      9'd70  : value = 15'd6823;
      9'd71  : value = 15'd6914;
      9'd72  : value = 15'd7005;
      9'd73  : value = 15'd7096;
      9'd74  : value = 15'd7186;
      9'd75  : value = 15'd7276;
      9'd76  : value = 15'd7366;
      9'd77  : value = 15'd7456;
      9'd78  : value = 15'd7545;
      9'd79  : value = 15'd7635;
      9'd80  : value = 15'd7723;
      9'd81  : value = 15'd7812;
      9'd82  : value = 15'd7900;
      9'd83  : value = 15'd7988;
      9'd84  : value = 15'd8076;
      9'd85  : value = 15'd8163;
      9'd86  : value = 15'd8250;
      9'd87  : value = 15'd8337;
      9'd88  : value = 15'd8423;
      9'd89  : value = 15'd8509;
      9'd90  : value = 15'd8595;
      9'd91  : value = 15'd8680;
      9'd92  : value = 15'd8765;
      9'd93  : value = 15'd8850;
      9'd94  : value = 15'd8935;
      9'd95  : value = 15'd9019;
      9'd96  : value = 15'd9102;
      9'd97  : value = 15'd9186;
      9'd98  : value = 15'd9269;
      9'd99  : value = 15'd9352;
      9'd100 : value = 15'd9434;
      9'd101 : value = 15'd9516;
      9'd102 : value = 15'd9598;
      9'd103 : value = 15'd9679;
      9'd104 : value = 15'd9760;
      9'd105 : value = 15'd9841;
      9'd106 : value = 15'd9921;
      9'd107 : value = 15'd10001;
      9'd108 : value = 15'd10080;
      9'd109 : value = 15'd10159;
      9'd110 : value = 15'd10238;
      9'd111 : value = 15'd10316;
      9'd112 : value = 15'd10394;
      9'd113 : value = 15'd10471;
      9'd114 : value = 15'd10549;
      9'd115 : value = 15'd10625;
      9'd116 : value = 15'd10702;
      9'd117 : value = 15'd10778;
      9'd118 : value = 15'd10853;
      9'd119 : value = 15'd10928;
      9'd120 : value = 15'd11003;
      9'd121 : value = 15'd11077;
      9'd122 : value = 15'd11151;
      9'd123 : value = 15'd11224;
      9'd124 : value = 15'd11297;
      9'd125 : value = 15'd11370;
      9'd126 : value = 15'd11442;
      9'd127 : value = 15'd11514;
      9'd128 : value = 15'd11585;
      9'd129 : value = 15'd11656;
      9'd130 : value = 15'd11727;
      9'd131 : value = 15'd11797;
      9'd132 : value = 15'd11866;
      9'd133 : value = 15'd11935;
      9'd134 : value = 15'd12004;
      9'd135 : value = 15'd12072;
      9'd136 : value = 15'd12140;
      9'd137 : value = 15'd12207;
      9'd138 : value = 15'd12274;
      9'd139 : value = 15'd12340;
      9'd140 : value = 15'd12406;
      9'd141 : value = 15'd12472;
      9'd142 : value = 15'd12537;
      9'd143 : value = 15'd12601;
      9'd144 : value = 15'd12665;
      9'd145 : value = 15'd12729;
      9'd146 : value = 15'd12792;
      9'd147 : value = 15'd12854;
      9'd148 : value = 15'd12916;
      9'd149 : value = 15'd12978;
      9'd150 : value = 15'd13039;
      9'd151 : value = 15'd13100;
      9'd152 : value = 15'd13160;
      9'd153 : value = 15'd13219;
      9'd154 : value = 15'd13279;
      9'd155 : value = 15'd13337;
      9'd156 : value = 15'd13395;
      9'd157 : value = 15'd13453;
      9'd158 : value = 15'd13510;
      9'd159 : value = 15'd13567;
      9'd160 : value = 15'd13623;
      9'd161 : value = 15'd13678;
      9'd162 : value = 15'd13733;
      9'd163 : value = 15'd13788;
      9'd164 : value = 15'd13842;
      9'd165 : value = 15'd13896;
      9'd166 : value = 15'd13949;
      9'd167 : value = 15'd14001;
      9'd168 : value = 15'd14053;
      9'd169 : value = 15'd14104;
      9'd170 : value = 15'd14155;
      9'd171 : value = 15'd14206;
      9'd172 : value = 15'd14256;
      9'd173 : value = 15'd14305;
      9'd174 : value = 15'd14354;
      9'd175 : value = 15'd14402;
      9'd176 : value = 15'd14449;
      9'd177 : value = 15'd14497;
      9'd178 : value = 15'd14543;
      9'd179 : value = 15'd14589;
      9'd180 : value = 15'd14635;
      9'd181 : value = 15'd14680;
      9'd182 : value = 15'd14724;
      9'd183 : value = 15'd14768;
      9'd184 : value = 15'd14811;
      9'd185 : value = 15'd14854;
      9'd186 : value = 15'd14896;
      9'd187 : value = 15'd14937;
      9'd188 : value = 15'd14978;
      9'd189 : value = 15'd15019;
      9'd190 : value = 15'd15059;
      9'd191 : value = 15'd15098;
      9'd192 : value = 15'd15137;
      9'd193 : value = 15'd15175;
      9'd194 : value = 15'd15213;
      9'd195 : value = 15'd15250;
      9'd196 : value = 15'd15286;
      9'd197 : value = 15'd15322;
      9'd198 : value = 15'd15357;
      9'd199 : value = 15'd15392;
      9'd200 : value = 15'd15426;
      9'd201 : value = 15'd15460;
      9'd202 : value = 15'd15493;
      9'd203 : value = 15'd15525;
      9'd204 : value = 15'd15557;
      9'd205 : value = 15'd15588;
      9'd206 : value = 15'd15619;
      9'd207 : value = 15'd15649;
      9'd208 : value = 15'd15679;
      9'd209 : value = 15'd15707;
      9'd210 : value = 15'd15736;
      9'd211 : value = 15'd15763;
      9'd212 : value = 15'd15791;
      9'd213 : value = 15'd15817;
      9'd214 : value = 15'd15843;
      9'd215 : value = 15'd15868;
      9'd216 : value = 15'd15893;
      9'd217 : value = 15'd15917;
      9'd218 : value = 15'd15941;
      9'd219 : value = 15'd15964;
      9'd220 : value = 15'd15986;
      9'd221 : value = 15'd16008;
      9'd222 : value = 15'd16029;
      9'd223 : value = 15'd16049;
      9'd224 : value = 15'd16069;
      9'd225 : value = 15'd16088;
      9'd226 : value = 15'd16107;
      9'd227 : value = 15'd16125;
      9'd228 : value = 15'd16143;
      9'd229 : value = 15'd16160;
      9'd230 : value = 15'd16176;
      9'd231 : value = 15'd16192;
      9'd232 : value = 15'd16207;
      9'd233 : value = 15'd16221;
      9'd234 : value = 15'd16235;
      9'd235 : value = 15'd16248;
      9'd236 : value = 15'd16261;
      9'd237 : value = 15'd16273;
      9'd238 : value = 15'd16284;
      9'd239 : value = 15'd16295;
      9'd240 : value = 15'd16305;
      9'd241 : value = 15'd16315;
      9'd242 : value = 15'd16324;
      9'd243 : value = 15'd16332;
      9'd244 : value = 15'd16340;
      9'd245 : value = 15'd16347;
      9'd246 : value = 15'd16353;
      9'd247 : value = 15'd16359;
      9'd248 : value = 15'd16364;
      9'd249 : value = 15'd16369;
      9'd250 : value = 15'd16373;
      9'd251 : value = 15'd16376;
      9'd252 : value = 15'd16379;
      9'd253 : value = 15'd16381;
      9'd254 : value = 15'd16383;
      9'd255 : value = 15'd16384;
      9'd256 : value = 15'd16384;
      default : value = 15'd16384;
    endcase
    return value;
  endfunction

  // ---- table clock ----
  // Each stage follows the one before it an edge later, so the gate stays
  // open for three edges after the phase moves.
  logic phasor_clk;

  clock_gate u_gate_phasor (
    .clk         (clk),
    .enable      (phase_moved != 3'b000),
    .test_enable (scan_en),
    .gclk        (phasor_clk)
  );

  // ---- quadrant folding, registered ----
  logic [8:0]  index_up;
  logic [8:0]  index_down;
  logic [8:0]  cos_index_q;
  logic [8:0]  sin_index_q;
  logic [1:0]  negative_q;

  assign index_up   = {1'b0, phase[7:0]};
  assign index_down = 9'd256 - index_up;

  always_ff @(posedge phasor_clk) begin
    cos_index_q <= phase[8] ? index_up : index_down;
    sin_index_q <= phase[8] ? index_down : index_up;
    negative_q  <= {phase[9] ^ phase[8], phase[9]};
  end

  // ---- table read, registered ----
  logic [14:0] cos_magnitude_q;
  logic [14:0] sin_magnitude_q;
  logic [1:0]  magnitude_negative_q;

  always_ff @(posedge phasor_clk) begin
    cos_magnitude_q      <= quarter_sine(cos_index_q);
    sin_magnitude_q      <= quarter_sine(sin_index_q);
    magnitude_negative_q <= negative_q;
  end

  // ---- signs, output register ----
  logic signed [15:0] cos_positive;
  logic signed [15:0] sin_positive;

  assign cos_positive = {1'b0, cos_magnitude_q};
  assign sin_positive = {1'b0, sin_magnitude_q};

  always_ff @(posedge phasor_clk) begin
    cos_q <= magnitude_negative_q[1] ? -cos_positive : cos_positive;
    sin_q <= magnitude_negative_q[0] ? -sin_positive : sin_positive;
  end

endmodule
