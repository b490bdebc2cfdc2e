// ============================================================================
// tile_normrot_rsqrt_table.sv : generated reciprocal square root seeds
// ============================================================================
// Written by model/gen_tables.py from bdp_model.py. Edit the generator, not this file.

module tile_normrot_rsqrt_table (
  input  logic [8:0]  index,
  output logic [15:0] seed,
  output logic [16:0] square
);

  always_comb begin
    case (index)
      9'd128 : begin
        seed = 16'd65408;
        square = 17'd130560;
      end
      9'd129 : begin
        seed = 16'd65155;
        square = 17'd129552;
      end
      9'd130 : begin
        seed = 16'd64905;
        square = 17'd128560;
      end
      9'd131 : begin
        seed = 16'd64658;
        square = 17'd127583;
      end
      9'd132 : begin
        seed = 16'd64414;
        square = 17'd126622;
      end
      9'd133 : begin
        seed = 16'd64172;
        square = 17'd125672;
      end
      9'd134 : begin
        seed = 16'd63933;
        square = 17'd124738;
      end
      9'd135 : begin
        seed = 16'd63696;
        square = 17'd123815;
      end
      9'd136 : begin
        seed = 16'd63463;
        square = 17'd122911;
      end
      9'd137 : begin
        seed = 16'd63232;
        square = 17'd122018;
      end
      9'd138 : begin
        seed = 16'd63003;
        square = 17'd121135;
      end
      9'd139 : begin
        seed = 16'd62777;
        square = 17'd120268;
      end
      9'd140 : begin
        seed = 16'd62553;
        square = 17'd119411;
      end
      9'd141 : begin
        seed = 16'd62331;
        square = 17'd118565;
      end
      9'd142 : begin
        seed = 16'd62112;
        square = 17'd117733;
      end
      9'd143 : begin
        seed = 16'd61895;
        square = 17'd116912;
      end
      9'd144 : begin
        seed = 16'd61681;
        square = 17'd116105;
      end
      9'd145 : begin
        seed = 16'd61469;
        square = 17'd115308;
      end
      9'd146 : begin
        seed = 16'd61258;
        square = 17'd114518;
      end
      9'd147 : begin
        seed = 16'd61050;
        square = 17'd113742;
      end
      9'd148 : begin
        seed = 16'd60845;
        square = 17'd112979;
      end
      9'd149 : begin
        seed = 16'd60641;
        square = 17'd112223;
      end
      9'd150 : begin
        seed = 16'd60439;
        square = 17'd111476;
      end
      9'd151 : begin
        seed = 16'd60239;
        square = 17'd110740;
      end
      9'd152 : begin
        seed = 16'd60041;
        square = 17'd110013;
      end
      9'd153 : begin
        seed = 16'd59845;
        square = 17'd109296;
      end
      9'd154 : begin
        seed = 16'd59651;
        square = 17'd108588;
      end
      9'd155 : begin
        seed = 16'd59459;
        square = 17'd107891;
      end
      9'd156 : begin
        seed = 16'd59269;
        square = 17'd107202;
      end
      9'd157 : begin
        seed = 16'd59081;
        square = 17'd106523;
      end
      9'd158 : begin
        seed = 16'd58894;
        square = 17'd105850;
      end
      9'd159 : begin
        seed = 16'd58709;
        square = 17'd105186;
      end
      9'd160 : begin
        seed = 16'd58526;
        square = 17'd104531;
      end
      9'd161 : begin
        seed = 16'd58344;
        square = 17'd103882;
      end
      9'd162 : begin
        seed = 16'd58165;
        square = 17'd103246;
      end
      9'd163 : begin
        seed = 16'd57986;
        square = 17'd102611;
      end
      9'd164 : begin
        seed = 16'd57810;
        square = 17'd101989;
      end
      9'd165 : begin
        seed = 16'd57635;
        square = 17'd101373;
      end
      9'd166 : begin
        seed = 16'd57462;
        square = 17'd100765;
      end
      9'd167 : begin
        seed = 16'd57290;
        square = 17'd100163;
      end
      9'd168 : begin
        seed = 16'd57120;
        square = 17'd99569;
      end
      9'd169 : begin
        seed = 16'd56951;
        square = 17'd98981;
      end
      9'd170 : begin
        seed = 16'd56784;
        square = 17'd98401;
      end
      9'd171 : begin
        seed = 16'd56618;
        square = 17'd97827;
      end
      9'd172 : begin
        seed = 16'd56453;
        square = 17'd97257;
      end
      9'd173 : begin
        seed = 16'd56291;
        square = 17'd96700;
      end
      9'd174 : begin
        seed = 16'd56129;
        square = 17'd96144;
      end
      9'd175 : begin
        seed = 16'd55969;
        square = 17'd95597;
      end
      9'd176 : begin
        seed = 16'd55810;
        square = 17'd95054;
      end
      9'd177 : begin
        seed = 16'd55653;
        square = 17'd94520;
      end
      9'd178 : begin
        seed = 16'd55497;
        square = 17'd93991;
      end
      9'd179 : begin
        seed = 16'd55342;
        square = 17'd93467;
      end
      9'd180 : begin
        seed = 16'd55188;
        square = 17'd92947;
      end
      9'd181 : begin
        seed = 16'd55036;
        square = 17'd92436;
      end
      9'd182 : begin
        seed = 16'd54885;
        square = 17'd91930;
      end
      9'd183 : begin
        seed = 16'd54735;
        square = 17'd91428;
      end
      9'd184 : begin
        seed = 16'd54587;
        square = 17'd90934;
      end
      9'd185 : begin
        seed = 16'd54439;
        square = 17'd90442;
      end
      9'd186 : begin
        seed = 16'd54293;
        square = 17'd89957;
      end
      9'd187 : begin
        seed = 16'd54148;
        square = 17'd89477;
      end
      9'd188 : begin
        seed = 16'd54004;
        square = 17'd89002;
      end
      9'd189 : begin
        seed = 16'd53862;
        square = 17'd88535;
      end
      9'd190 : begin
        seed = 16'd53720;
        square = 17'd88068;
      end
      9'd191 : begin
        seed = 16'd53580;
        square = 17'd87610;
      end
      9'd192 : begin
        seed = 16'd53440;
        square = 17'd87153;
      end
      9'd193 : begin
        seed = 16'd53302;
        square = 17'd86703;
      end
      9'd194 : begin
        seed = 16'd53165;
        square = 17'd86258;
      end
      9'd195 : begin
        seed = 16'd53029;
        square = 17'd85817;
      end
      9'd196 : begin
        seed = 16'd52894;
        square = 17'd85381;
      end
      9'd197 : begin
        seed = 16'd52760;
        square = 17'd84949;
      end
      9'd198 : begin
        seed = 16'd52627;
        square = 17'd84521;
      end
      9'd199 : begin
        seed = 16'd52494;
        square = 17'd84094;
      end
      9'd200 : begin
        seed = 16'd52363;
        square = 17'd83675;
      end
      9'd201 : begin
        seed = 16'd52233;
        square = 17'd83260;
      end
      9'd202 : begin
        seed = 16'd52104;
        square = 17'd82849;
      end
      9'd203 : begin
        seed = 16'd51976;
        square = 17'd82443;
      end
      9'd204 : begin
        seed = 16'd51849;
        square = 17'd82040;
      end
      9'd205 : begin
        seed = 16'd51722;
        square = 17'd81639;
      end
      9'd206 : begin
        seed = 16'd51597;
        square = 17'd81245;
      end
      9'd207 : begin
        seed = 16'd51473;
        square = 17'd80855;
      end
      9'd208 : begin
        seed = 16'd51349;
        square = 17'd80466;
      end
      9'd209 : begin
        seed = 16'd51226;
        square = 17'd80081;
      end
      9'd210 : begin
        seed = 16'd51104;
        square = 17'd79700;
      end
      9'd211 : begin
        seed = 16'd50984;
        square = 17'd79326;
      end
      9'd212 : begin
        seed = 16'd50863;
        square = 17'd78950;
      end
      9'd213 : begin
        seed = 16'd50744;
        square = 17'd78581;
      end
      9'd214 : begin
        seed = 16'd50626;
        square = 17'd78216;
      end
      9'd215 : begin
        seed = 16'd50508;
        square = 17'd77852;
      end
      9'd216 : begin
        seed = 16'd50391;
        square = 17'd77491;
      end
      9'd217 : begin
        seed = 16'd50275;
        square = 17'd77135;
      end
      9'd218 : begin
        seed = 16'd50160;
        square = 17'd76783;
      end
      9'd219 : begin
        seed = 16'd50046;
        square = 17'd76434;
      end
      9'd220 : begin
        seed = 16'd49932;
        square = 17'd76086;
      end
      9'd221 : begin
        seed = 16'd49819;
        square = 17'd75742;
      end
      9'd222 : begin
        seed = 16'd49707;
        square = 17'd75402;
      end
      9'd223 : begin
        seed = 16'd49596;
        square = 17'd75066;
      end
      9'd224 : begin
        seed = 16'd49485;
        square = 17'd74730;
      end
      9'd225 : begin
        seed = 16'd49376;
        square = 17'd74401;
      end
      9'd226 : begin
        seed = 16'd49266;
        square = 17'd74070;
      end
      9'd227 : begin
        seed = 16'd49158;
        square = 17'd73746;
      end
      9'd228 : begin
        seed = 16'd49050;
        square = 17'd73422;
      end
      9'd229 : begin
        seed = 16'd48943;
        square = 17'd73102;
      end
      9'd230 : begin
        seed = 16'd48837;
        square = 17'd72786;
      end
      9'd231 : begin
        seed = 16'd48731;
        square = 17'd72470;
      end
      9'd232 : begin
        seed = 16'd48627;
        square = 17'd72161;
      end
      9'd233 : begin
        seed = 16'd48522;
        square = 17'd71850;
      end
      9'd234 : begin
        seed = 16'd48419;
        square = 17'd71545;
      end
      9'd235 : begin
        seed = 16'd48316;
        square = 17'd71241;
      end
      9'd236 : begin
        seed = 16'd48214;
        square = 17'd70940;
      end
      9'd237 : begin
        seed = 16'd48112;
        square = 17'd70641;
      end
      9'd238 : begin
        seed = 16'd48011;
        square = 17'd70344;
      end
      9'd239 : begin
        seed = 16'd47911;
        square = 17'd70051;
      end
      9'd240 : begin
        seed = 16'd47811;
        square = 17'd69759;
      end
      9'd241 : begin
        seed = 16'd47712;
        square = 17'd69471;
      end
      9'd242 : begin
        seed = 16'd47613;
        square = 17'd69183;
      end
      9'd243 : begin
        seed = 16'd47516;
        square = 17'd68901;
      end
      9'd244 : begin
        seed = 16'd47418;
        square = 17'd68617;
      end
      9'd245 : begin
        seed = 16'd47322;
        square = 17'd68340;
      end
      9'd246 : begin
        seed = 16'd47225;
        square = 17'd68060;
      end
      9'd247 : begin
        seed = 16'd47130;
        square = 17'd67786;
      end
      9'd248 : begin
        seed = 16'd47035;
        square = 17'd67513;
      end
      9'd249 : begin
        seed = 16'd46941;
        square = 17'd67244;
      end
      9'd250 : begin
        seed = 16'd46847;
        square = 17'd66975;
      end
      9'd251 : begin
        seed = 16'd46754;
        square = 17'd66709;
      end
      9'd252 : begin
        seed = 16'd46661;
        square = 17'd66444;
      end
      9'd253 : begin
        seed = 16'd46569;
        square = 17'd66182;
      end
      9'd254 : begin
        seed = 16'd46477;
        square = 17'd65921;
      end
      9'd255 : begin
        seed = 16'd46386;
        square = 17'd65663;
      end
      9'd256 : begin
        seed = 16'd46296;
        square = 17'd65408;
      end
      9'd257 : begin
        seed = 16'd46206;
        square = 17'd65154;
      end
      9'd258 : begin
        seed = 16'd46116;
        square = 17'd64901;
      end
      9'd259 : begin
        seed = 16'd46027;
        square = 17'd64651;
      end
      9'd260 : begin
        seed = 16'd45939;
        square = 17'd64404;
      end
      9'd261 : begin
        seed = 16'd45851;
        square = 17'd64157;
      end
      9'd262 : begin
        seed = 16'd45764;
        square = 17'd63914;
      end
      9'd263 : begin
        seed = 16'd45677;
        square = 17'd63671;
      end
      9'd264 : begin
        seed = 16'd45590;
        square = 17'd63429;
      end
      9'd265 : begin
        seed = 16'd45504;
        square = 17'd63190;
      end
      9'd266 : begin
        seed = 16'd45419;
        square = 17'd62954;
      end
      9'd267 : begin
        seed = 16'd45334;
        square = 17'd62718;
      end
      9'd268 : begin
        seed = 16'd45249;
        square = 17'd62483;
      end
      9'd269 : begin
        seed = 16'd45165;
        square = 17'd62252;
      end
      9'd270 : begin
        seed = 16'd45082;
        square = 17'd62023;
      end
      9'd271 : begin
        seed = 16'd44999;
        square = 17'd61795;
      end
      9'd272 : begin
        seed = 16'd44916;
        square = 17'd61567;
      end
      9'd273 : begin
        seed = 16'd44834;
        square = 17'd61343;
      end
      9'd274 : begin
        seed = 16'd44752;
        square = 17'd61118;
      end
      9'd275 : begin
        seed = 16'd44671;
        square = 17'd60897;
      end
      9'd276 : begin
        seed = 16'd44590;
        square = 17'd60677;
      end
      9'd277 : begin
        seed = 16'd44510;
        square = 17'd60459;
      end
      9'd278 : begin
        seed = 16'd44430;
        square = 17'd60242;
      end
      9'd279 : begin
        seed = 16'd44350;
        square = 17'd60025;
      end
      9'd280 : begin
        seed = 16'd44271;
        square = 17'd59812;
      end
      9'd281 : begin
        seed = 16'd44192;
        square = 17'd59598;
      end
      9'd282 : begin
        seed = 16'd44114;
        square = 17'd59388;
      end
      9'd283 : begin
        seed = 16'd44036;
        square = 17'd59178;
      end
      9'd284 : begin
        seed = 16'd43959;
        square = 17'd58971;
      end
      9'd285 : begin
        seed = 16'd43882;
        square = 17'd58765;
      end
      9'd286 : begin
        seed = 16'd43805;
        square = 17'd58559;
      end
      9'd287 : begin
        seed = 16'd43729;
        square = 17'd58356;
      end
      9'd288 : begin
        seed = 16'd43653;
        square = 17'd58153;
      end
      9'd289 : begin
        seed = 16'd43577;
        square = 17'd57951;
      end
      9'd290 : begin
        seed = 16'd43502;
        square = 17'd57752;
      end
      9'd291 : begin
        seed = 16'd43428;
        square = 17'd57555;
      end
      9'd292 : begin
        seed = 16'd43353;
        square = 17'd57357;
      end
      9'd293 : begin
        seed = 16'd43279;
        square = 17'd57161;
      end
      9'd294 : begin
        seed = 16'd43206;
        square = 17'd56968;
      end
      9'd295 : begin
        seed = 16'd43133;
        square = 17'd56776;
      end
      9'd296 : begin
        seed = 16'd43060;
        square = 17'd56584;
      end
      9'd297 : begin
        seed = 16'd42987;
        square = 17'd56392;
      end
      9'd298 : begin
        seed = 16'd42915;
        square = 17'd56204;
      end
      9'd299 : begin
        seed = 16'd42844;
        square = 17'd56018;
      end
      9'd300 : begin
        seed = 16'd42772;
        square = 17'd55830;
      end
      9'd301 : begin
        seed = 16'd42701;
        square = 17'd55645;
      end
      9'd302 : begin
        seed = 16'd42631;
        square = 17'd55462;
      end
      9'd303 : begin
        seed = 16'd42560;
        square = 17'd55278;
      end
      9'd304 : begin
        seed = 16'd42490;
        square = 17'd55096;
      end
      9'd305 : begin
        seed = 16'd42421;
        square = 17'd54917;
      end
      9'd306 : begin
        seed = 16'd42352;
        square = 17'd54739;
      end
      9'd307 : begin
        seed = 16'd42283;
        square = 17'd54560;
      end
      9'd308 : begin
        seed = 16'd42214;
        square = 17'd54382;
      end
      9'd309 : begin
        seed = 16'd42146;
        square = 17'd54207;
      end
      9'd310 : begin
        seed = 16'd42078;
        square = 17'd54033;
      end
      9'd311 : begin
        seed = 16'd42010;
        square = 17'd53858;
      end
      9'd312 : begin
        seed = 16'd41943;
        square = 17'd53686;
      end
      9'd313 : begin
        seed = 16'd41876;
        square = 17'd53515;
      end
      9'd314 : begin
        seed = 16'd41809;
        square = 17'd53344;
      end
      9'd315 : begin
        seed = 16'd41743;
        square = 17'd53176;
      end
      9'd316 : begin
        seed = 16'd41677;
        square = 17'd53008;
      end
      9'd317 : begin
        seed = 16'd41611;
        square = 17'd52840;
      end
      9'd318 : begin
        seed = 16'd41546;
        square = 17'd52675;
      end
      9'd319 : begin
        seed = 16'd41481;
        square = 17'd52510;
      end
      9'd320 : begin
        seed = 16'd41416;
        square = 17'd52346;
      end
      9'd321 : begin
        seed = 16'd41352;
        square = 17'd52184;
      end
      9'd322 : begin
        seed = 16'd41288;
        square = 17'd52023;
      end
      9'd323 : begin
        seed = 16'd41224;
        square = 17'd51862;
      end
      9'd324 : begin
        seed = 16'd41160;
        square = 17'd51701;
      end
      9'd325 : begin
        seed = 16'd41097;
        square = 17'd51543;
      end
      9'd326 : begin
        seed = 16'd41034;
        square = 17'd51385;
      end
      9'd327 : begin
        seed = 16'd40971;
        square = 17'd51227;
      end
      9'd328 : begin
        seed = 16'd40909;
        square = 17'd51072;
      end
      9'd329 : begin
        seed = 16'd40847;
        square = 17'd50917;
      end
      9'd330 : begin
        seed = 16'd40785;
        square = 17'd50763;
      end
      9'd331 : begin
        seed = 16'd40723;
        square = 17'd50609;
      end
      9'd332 : begin
        seed = 16'd40662;
        square = 17'd50457;
      end
      9'd333 : begin
        seed = 16'd40601;
        square = 17'd50306;
      end
      9'd334 : begin
        seed = 16'd40540;
        square = 17'd50155;
      end
      9'd335 : begin
        seed = 16'd40480;
        square = 17'd50007;
      end
      9'd336 : begin
        seed = 16'd40420;
        square = 17'd49858;
      end
      9'd337 : begin
        seed = 16'd40360;
        square = 17'd49710;
      end
      9'd338 : begin
        seed = 16'd40300;
        square = 17'd49563;
      end
      9'd339 : begin
        seed = 16'd40241;
        square = 17'd49418;
      end
      9'd340 : begin
        seed = 16'd40182;
        square = 17'd49273;
      end
      9'd341 : begin
        seed = 16'd40123;
        square = 17'd49128;
      end
      9'd342 : begin
        seed = 16'd40064;
        square = 17'd48984;
      end
      9'd343 : begin
        seed = 16'd40006;
        square = 17'd48842;
      end
      9'd344 : begin
        seed = 16'd39948;
        square = 17'd48701;
      end
      9'd345 : begin
        seed = 16'd39890;
        square = 17'd48559;
      end
      9'd346 : begin
        seed = 16'd39832;
        square = 17'd48418;
      end
      9'd347 : begin
        seed = 16'd39775;
        square = 17'd48280;
      end
      9'd348 : begin
        seed = 16'd39718;
        square = 17'd48142;
      end
      9'd349 : begin
        seed = 16'd39661;
        square = 17'd48003;
      end
      9'd350 : begin
        seed = 16'd39604;
        square = 17'd47866;
      end
      9'd351 : begin
        seed = 16'd39548;
        square = 17'd47730;
      end
      9'd352 : begin
        seed = 16'd39492;
        square = 17'd47595;
      end
      9'd353 : begin
        seed = 16'd39436;
        square = 17'd47460;
      end
      9'd354 : begin
        seed = 16'd39380;
        square = 17'd47326;
      end
      9'd355 : begin
        seed = 16'd39325;
        square = 17'd47194;
      end
      9'd356 : begin
        seed = 16'd39269;
        square = 17'd47059;
      end
      9'd357 : begin
        seed = 16'd39215;
        square = 17'd46930;
      end
      9'd358 : begin
        seed = 16'd39160;
        square = 17'd46798;
      end
      9'd359 : begin
        seed = 16'd39105;
        square = 17'd46667;
      end
      9'd360 : begin
        seed = 16'd39051;
        square = 17'd46538;
      end
      9'd361 : begin
        seed = 16'd38997;
        square = 17'd46410;
      end
      9'd362 : begin
        seed = 16'd38943;
        square = 17'd46281;
      end
      9'd363 : begin
        seed = 16'd38890;
        square = 17'd46155;
      end
      9'd364 : begin
        seed = 16'd38836;
        square = 17'd46027;
      end
      9'd365 : begin
        seed = 16'd38783;
        square = 17'd45902;
      end
      9'd366 : begin
        seed = 16'd38730;
        square = 17'd45776;
      end
      9'd367 : begin
        seed = 16'd38677;
        square = 17'd45651;
      end
      9'd368 : begin
        seed = 16'd38625;
        square = 17'd45528;
      end
      9'd369 : begin
        seed = 16'd38572;
        square = 17'd45404;
      end
      9'd370 : begin
        seed = 16'd38520;
        square = 17'd45281;
      end
      9'd371 : begin
        seed = 16'd38469;
        square = 17'd45161;
      end
      9'd372 : begin
        seed = 16'd38417;
        square = 17'd45039;
      end
      9'd373 : begin
        seed = 16'd38365;
        square = 17'd44918;
      end
      9'd374 : begin
        seed = 16'd38314;
        square = 17'd44798;
      end
      9'd375 : begin
        seed = 16'd38263;
        square = 17'd44679;
      end
      9'd376 : begin
        seed = 16'd38212;
        square = 17'd44560;
      end
      9'd377 : begin
        seed = 16'd38162;
        square = 17'd44443;
      end
      9'd378 : begin
        seed = 16'd38111;
        square = 17'd44325;
      end
      9'd379 : begin
        seed = 16'd38061;
        square = 17'd44208;
      end
      9'd380 : begin
        seed = 16'd38011;
        square = 17'd44092;
      end
      9'd381 : begin
        seed = 16'd37961;
        square = 17'd43976;
      end
      9'd382 : begin
        seed = 16'd37911;
        square = 17'd43861;
      end
      9'd383 : begin
        seed = 16'd37862;
        square = 17'd43747;
      end
      9'd384 : begin
        seed = 16'd37813;
        square = 17'd43634;
      end
      9'd385 : begin
        seed = 16'd37764;
        square = 17'd43521;
      end
      9'd386 : begin
        seed = 16'd37715;
        square = 17'd43408;
      end
      9'd387 : begin
        seed = 16'd37666;
        square = 17'd43296;
      end
      9'd388 : begin
        seed = 16'd37617;
        square = 17'd43183;
      end
      9'd389 : begin
        seed = 16'd37569;
        square = 17'd43073;
      end
      9'd390 : begin
        seed = 16'd37521;
        square = 17'd42963;
      end
      9'd391 : begin
        seed = 16'd37473;
        square = 17'd42853;
      end
      9'd392 : begin
        seed = 16'd37425;
        square = 17'd42743;
      end
      9'd393 : begin
        seed = 16'd37378;
        square = 17'd42636;
      end
      9'd394 : begin
        seed = 16'd37330;
        square = 17'd42527;
      end
      9'd395 : begin
        seed = 16'd37283;
        square = 17'd42420;
      end
      9'd396 : begin
        seed = 16'd37236;
        square = 17'd42313;
      end
      9'd397 : begin
        seed = 16'd37189;
        square = 17'd42206;
      end
      9'd398 : begin
        seed = 16'd37142;
        square = 17'd42099;
      end
      9'd399 : begin
        seed = 16'd37096;
        square = 17'd41995;
      end
      9'd400 : begin
        seed = 16'd37050;
        square = 17'd41891;
      end
      9'd401 : begin
        seed = 16'd37003;
        square = 17'd41785;
      end
      9'd402 : begin
        seed = 16'd36957;
        square = 17'd41681;
      end
      9'd403 : begin
        seed = 16'd36912;
        square = 17'd41580;
      end
      9'd404 : begin
        seed = 16'd36866;
        square = 17'd41476;
      end
      9'd405 : begin
        seed = 16'd36820;
        square = 17'd41373;
      end
      9'd406 : begin
        seed = 16'd36775;
        square = 17'd41271;
      end
      9'd407 : begin
        seed = 16'd36730;
        square = 17'd41171;
      end
      9'd408 : begin
        seed = 16'd36685;
        square = 17'd41070;
      end
      9'd409 : begin
        seed = 16'd36640;
        square = 17'd40969;
      end
      9'd410 : begin
        seed = 16'd36596;
        square = 17'd40871;
      end
      9'd411 : begin
        seed = 16'd36551;
        square = 17'd40770;
      end
      9'd412 : begin
        seed = 16'd36507;
        square = 17'd40672;
      end
      9'd413 : begin
        seed = 16'd36463;
        square = 17'd40574;
      end
      9'd414 : begin
        seed = 16'd36419;
        square = 17'd40476;
      end
      9'd415 : begin
        seed = 16'd36375;
        square = 17'd40379;
      end
      9'd416 : begin
        seed = 16'd36331;
        square = 17'd40281;
      end
      9'd417 : begin
        seed = 16'd36287;
        square = 17'd40183;
      end
      9'd418 : begin
        seed = 16'd36244;
        square = 17'd40088;
      end
      9'd419 : begin
        seed = 16'd36201;
        square = 17'd39993;
      end
      9'd420 : begin
        seed = 16'd36158;
        square = 17'd39898;
      end
      9'd421 : begin
        seed = 16'd36115;
        square = 17'd39803;
      end
      9'd422 : begin
        seed = 16'd36072;
        square = 17'd39709;
      end
      9'd423 : begin
        seed = 16'd36029;
        square = 17'd39614;
      end
      9'd424 : begin
        seed = 16'd35987;
        square = 17'd39522;
      end
      9'd425 : begin
        seed = 16'd35945;
        square = 17'd39430;
      end
      9'd426 : begin
        seed = 16'd35903;
        square = 17'd39337;
      end
      9'd427 : begin
        seed = 16'd35861;
        square = 17'd39245;
      end
      9'd428 : begin
        seed = 16'd35819;
        square = 17'd39154;
      end
      9'd429 : begin
        seed = 16'd35777;
        square = 17'd39062;
      end
      9'd430 : begin
        seed = 16'd35735;
        square = 17'd38970;
      end
      9'd431 : begin
        seed = 16'd35694;
        square = 17'd38881;
      end
      9'd432 : begin
        seed = 16'd35653;
        square = 17'd38792;
      end
      9'd433 : begin
        seed = 16'd35612;
        square = 17'd38702;
      end
      9'd434 : begin
        seed = 16'd35571;
        square = 17'd38613;
      end
      9'd435 : begin
        seed = 16'd35530;
        square = 17'd38524;
      end
      9'd436 : begin
        seed = 16'd35489;
        square = 17'd38435;
      end
      9'd437 : begin
        seed = 16'd35448;
        square = 17'd38347;
      end
      9'd438 : begin
        seed = 16'd35408;
        square = 17'd38260;
      end
      9'd439 : begin
        seed = 16'd35368;
        square = 17'd38174;
      end
      9'd440 : begin
        seed = 16'd35327;
        square = 17'd38085;
      end
      9'd441 : begin
        seed = 16'd35287;
        square = 17'd37999;
      end
      9'd442 : begin
        seed = 16'd35247;
        square = 17'd37913;
      end
      9'd443 : begin
        seed = 16'd35208;
        square = 17'd37829;
      end
      9'd444 : begin
        seed = 16'd35168;
        square = 17'd37743;
      end
      9'd445 : begin
        seed = 16'd35129;
        square = 17'd37660;
      end
      9'd446 : begin
        seed = 16'd35089;
        square = 17'd37574;
      end
      9'd447 : begin
        seed = 16'd35050;
        square = 17'd37490;
      end
      9'd448 : begin
        seed = 16'd35011;
        square = 17'd37407;
      end
      9'd449 : begin
        seed = 16'd34972;
        square = 17'd37324;
      end
      9'd450 : begin
        seed = 16'd34933;
        square = 17'd37241;
      end
      9'd451 : begin
        seed = 16'd34894;
        square = 17'd37157;
      end
      9'd452 : begin
        seed = 16'd34856;
        square = 17'd37077;
      end
      9'd453 : begin
        seed = 16'd34817;
        square = 17'd36994;
      end
      9'd454 : begin
        seed = 16'd34779;
        square = 17'd36913;
      end
      9'd455 : begin
        seed = 16'd34741;
        square = 17'd36832;
      end
      9'd456 : begin
        seed = 16'd34703;
        square = 17'd36752;
      end
      9'd457 : begin
        seed = 16'd34665;
        square = 17'd36671;
      end
      9'd458 : begin
        seed = 16'd34627;
        square = 17'd36591;
      end
      9'd459 : begin
        seed = 16'd34589;
        square = 17'd36511;
      end
      9'd460 : begin
        seed = 16'd34552;
        square = 17'd36433;
      end
      9'd461 : begin
        seed = 16'd34514;
        square = 17'd36353;
      end
      9'd462 : begin
        seed = 16'd34477;
        square = 17'd36275;
      end
      9'd463 : begin
        seed = 16'd34440;
        square = 17'd36197;
      end
      9'd464 : begin
        seed = 16'd34403;
        square = 17'd36119;
      end
      9'd465 : begin
        seed = 16'd34366;
        square = 17'd36041;
      end
      9'd466 : begin
        seed = 16'd34329;
        square = 17'd35964;
      end
      9'd467 : begin
        seed = 16'd34292;
        square = 17'd35886;
      end
      9'd468 : begin
        seed = 16'd34255;
        square = 17'd35809;
      end
      9'd469 : begin
        seed = 16'd34219;
        square = 17'd35734;
      end
      9'd470 : begin
        seed = 16'd34183;
        square = 17'd35659;
      end
      9'd471 : begin
        seed = 16'd34146;
        square = 17'd35581;
      end
      9'd472 : begin
        seed = 16'd34110;
        square = 17'd35506;
      end
      9'd473 : begin
        seed = 16'd34074;
        square = 17'd35432;
      end
      9'd474 : begin
        seed = 16'd34038;
        square = 17'd35357;
      end
      9'd475 : begin
        seed = 16'd34002;
        square = 17'd35282;
      end
      9'd476 : begin
        seed = 16'd33967;
        square = 17'd35209;
      end
      9'd477 : begin
        seed = 16'd33931;
        square = 17'd35135;
      end
      9'd478 : begin
        seed = 16'd33896;
        square = 17'd35062;
      end
      9'd479 : begin
        seed = 16'd33860;
        square = 17'd34988;
      end
      9'd480 : begin
        seed = 16'd33825;
        square = 17'd34916;
      end
      9'd481 : begin
        seed = 16'd33790;
        square = 17'd34843;
      end
      9'd482 : begin
        seed = 16'd33755;
        square = 17'd34771;
      end
      9'd483 : begin
        seed = 16'd33720;
        square = 17'd34699;
      end
      9'd484 : begin
        seed = 16'd33685;
        square = 17'd34627;
      end
      9'd485 : begin
        seed = 16'd33650;
        square = 17'd34555;
      end
      9'd486 : begin
        seed = 16'd33616;
        square = 17'd34485;
      end
      9'd487 : begin
        seed = 16'd33581;
        square = 17'd34414;
      end
      9'd488 : begin
        seed = 16'd33547;
        square = 17'd34344;
      end
      9'd489 : begin
        seed = 16'd33513;
        square = 17'd34274;
      end
      9'd490 : begin
        seed = 16'd33478;
        square = 17'd34203;
      end
      9'd491 : begin
        seed = 16'd33444;
        square = 17'd34133;
      end
      9'd492 : begin
        seed = 16'd33410;
        square = 17'd34064;
      end
      9'd493 : begin
        seed = 16'd33377;
        square = 17'd33997;
      end
      9'd494 : begin
        seed = 16'd33343;
        square = 17'd33928;
      end
      9'd495 : begin
        seed = 16'd33309;
        square = 17'd33858;
      end
      9'd496 : begin
        seed = 16'd33276;
        square = 17'd33791;
      end
      9'd497 : begin
        seed = 16'd33242;
        square = 17'd33722;
      end
      9'd498 : begin
        seed = 16'd33209;
        square = 17'd33655;
      end
      9'd499 : begin
        seed = 16'd33175;
        square = 17'd33587;
      end
      9'd500 : begin
        seed = 16'd33142;
        square = 17'd33520;
      end
      9'd501 : begin
        seed = 16'd33109;
        square = 17'd33453;
      end
      9'd502 : begin
        seed = 16'd33076;
        square = 17'd33386;
      end
      9'd503 : begin
        seed = 16'd33043;
        square = 17'd33320;
      end
      9'd504 : begin
        seed = 16'd33011;
        square = 17'd33255;
      end
      9'd505 : begin
        seed = 16'd32978;
        square = 17'd33189;
      end
      9'd506 : begin
        seed = 16'd32945;
        square = 17'd33122;
      end
      9'd507 : begin
        seed = 16'd32913;
        square = 17'd33058;
      end
      9'd508 : begin
        seed = 16'd32881;
        square = 17'd32994;
      end
      9'd509 : begin
        seed = 16'd32848;
        square = 17'd32928;
      end
      9'd510 : begin
        seed = 16'd32816;
        square = 17'd32864;
      end
      9'd511 : begin
        seed = 16'd32784;
        square = 17'd32800;
      end
      default : begin
        seed = 16'd0;
        square = 17'd0;
      end
    endcase
  end

endmodule
