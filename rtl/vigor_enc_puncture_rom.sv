// ============================================================================
// vigor_enc_puncture_rom.sv : puncturing vectors PI_1 to PI_24
// ============================================================================

module vigor_enc_puncture_rom (
  input  logic [4:0]  index,
  output logic [31:0] vector
);

  // ETSI EN 300 401, clause 11.1.2, first bit in bit 31
  always_comb begin
    case (index)
      5'd1:    vector = 32'hC888_8888;
      5'd2:    vector = 32'hC888_C888;
      5'd3:    vector = 32'hC8C8_C888;
      5'd4:    vector = 32'hC8C8_C8C8;
      5'd5:    vector = 32'hCCC8_C8C8;
      5'd6:    vector = 32'hCCC8_CCC8;
      5'd7:    vector = 32'hCCCC_CCC8;
      5'd8:    vector = 32'hCCCC_CCCC;
      5'd9:    vector = 32'hECCC_CCCC;
      5'd10:   vector = 32'hECCC_ECCC;
      5'd11:   vector = 32'hECEC_ECCC;
      5'd12:   vector = 32'hECEC_ECEC;
      5'd13:   vector = 32'hEEEC_ECEC;
      5'd14:   vector = 32'hEEEC_EEEC;
      5'd15:   vector = 32'hEEEE_EEEC;
      5'd16:   vector = 32'hEEEE_EEEE;
      5'd17:   vector = 32'hFEEE_EEEE;
      5'd18:   vector = 32'hFEEE_FEEE;
      5'd19:   vector = 32'hFEFE_FEEE;
      5'd20:   vector = 32'hFEFE_FEFE;
      5'd21:   vector = 32'hFFFE_FEFE;
      5'd22:   vector = 32'hFFFE_FFFE;
      5'd23:   vector = 32'hFFFF_FFFE;
      5'd24:   vector = 32'hFFFF_FFFF;
      default: vector = 32'h0000_0000;
    endcase
  end

endmodule
