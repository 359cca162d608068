// ============================================================================
// bf_tile_quarter_wave.sv   Cosine and sine from the accumulator phase
// ============================================================================

module bf_tile_quarter_wave (
  input  logic [7:0]        phase,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  // Quarter wave, round(511 sin(pi i / 128))
  function automatic logic [8:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0  : return 9'd0;
      7'd1  : return 9'd13;
      7'd2  : return 9'd25;
      7'd3  : return 9'd38;
      7'd4  : return 9'd50;
      7'd5  : return 9'd63;
      7'd6  : return 9'd75;
      7'd7  : return 9'd87;
      7'd8  : return 9'd100;
      7'd9  : return 9'd112;
      7'd10 : return 9'd124;
      7'd11 : return 9'd136;
      7'd12 : return 9'd148;
      7'd13 : return 9'd160;
      7'd14 : return 9'd172;
      7'd15 : return 9'd184;
      7'd16 : return 9'd196;
      7'd17 : return 9'd207;
      7'd18 : return 9'd218;
      7'd19 : return 9'd230;
      7'd20 : return 9'd241;
      7'd21 : return 9'd252;
      7'd22 : return 9'd263;
      7'd23 : return 9'd273;
      7'd24 : return 9'd284;
      7'd25 : return 9'd294;
      7'd26 : return 9'd304;
      7'd27 : return 9'd314;
      7'd28 : return 9'd324;
      7'd29 : return 9'd334;
      7'd30 : return 9'd343;
      7'd31 : return 9'd352;
      7'd32 : return 9'd361;
      7'd33 : return 9'd370;
      7'd34 : return 9'd379;
      7'd35 : return 9'd387;
      7'd36 : return 9'd395;
      7'd37 : return 9'd403;
      7'd38 : return 9'd410;
      7'd39 : return 9'd418;
      7'd40 : return 9'd425;
      7'd41 : return 9'd432;
      7'd42 : return 9'd438;
      7'd43 : return 9'd445;
      7'd44 : return 9'd451;
      7'd45 : return 9'd456;
      7'd46 : return 9'd462;
      7'd47 : return 9'd467;
      7'd48 : return 9'd472;
      7'd49 : return 9'd477;
      7'd50 : return 9'd481;
      7'd51 : return 9'd485;
      7'd52 : return 9'd489;
      7'd53 : return 9'd492;
      7'd54 : return 9'd496;
      7'd55 : return 9'd499;
      7'd56 : return 9'd501;
      7'd57 : return 9'd503;
      7'd58 : return 9'd505;
      7'd59 : return 9'd507;
      7'd60 : return 9'd509;
      7'd61 : return 9'd510;
      7'd62 : return 9'd510;
      7'd63 : return 9'd511;
      7'd64 : return 9'd511;
      default: return 9'd0;
    endcase
  endfunction

  logic [1:0] quadrant;
  logic [5:0] remainder;
  logic [8:0] near;
  logic [8:0] far;
  logic [9:0] cosine_magnitude;
  logic [9:0] sine_magnitude;
  logic       cosine_negative;
  logic       sine_negative;

  assign quadrant  = phase[7:6];
  assign remainder = phase[5:0];

  // Table reads Q[r] and Q[64 - r]
  assign near = quarter_wave({1'b0, remainder});
  assign far  = quarter_wave(7'd64 - {1'b0, remainder});

  // Quadrant swap and signs
  assign cosine_magnitude = {1'b0, quadrant[0] ? near : far};
  assign sine_magnitude   = {1'b0, quadrant[0] ? far : near};
  assign cosine_negative  = quadrant[0] ^ quadrant[1];
  assign sine_negative    = quadrant[1];

  assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;
  assign sine   = sine_negative ? -sine_magnitude : sine_magnitude;

endmodule
