// ============================================================================
// vigor_enc_profile.sv : EEP puncturing profile and size from n
// ============================================================================

module vigor_enc_profile (
  input  logic        option_b,
  input  logic [1:0]  level,
  input  logic [7:0]  n,
  output logic [10:0] l1,
  output logic [4:0]  pi1,
  output logic [9:0]  l2,
  output logic [4:0]  pi2,
  output logic [12:0] size
);

  logic [12:0] n2;
  logic [12:0] n4;
  logic [12:0] n6;
  logic [12:0] n24;

  assign n2  = {4'd0, n, 1'b0};
  assign n4  = {3'd0, n, 2'b0};
  assign n6  = n4 + n2;
  assign n24 = {n6[10:0], 2'b0};

  // ETSI EN 300 401, clause 11.3.2, tables 15 and 16
  always_comb begin
    l1   = 11'd0;
    pi1  = 5'd0;
    l2   = 10'd3;
    pi2  = 5'd0;
    size = 13'd0;
    if (!option_b) begin
      case (level)
        2'd0: begin
          l1   = n6[10:0] - 11'd3;
          pi1  = 5'd24;
          pi2  = 5'd23;
          size = {n6[11:0], 1'b0};
        end
        2'd1: begin
          if (n == 8'd1) begin
            l1  = 11'd5;
            pi1 = 5'd13;
            l2  = 10'd1;
            pi2 = 5'd12;
          end else begin
            l1  = n2[10:0] - 11'd3;
            pi1 = 5'd14;
            l2  = n4[9:0] + 10'd3;
            pi2 = 5'd13;
          end
          size = {n4[11:0], 1'b0};
        end
        2'd2: begin
          l1   = n6[10:0] - 11'd3;
          pi1  = 5'd8;
          pi2  = 5'd7;
          size = n6;
        end
        default: begin
          l1   = n4[10:0] - 11'd3;
          pi1  = 5'd3;
          l2   = n2[9:0] + 10'd3;
          pi2  = 5'd2;
          size = n4;
        end
      endcase
    end else begin
      l1 = n24[10:0] - 11'd3;
      case (level)
        2'd0: begin
          pi1  = 5'd10;
          pi2  = 5'd9;
          size = n24 + n2 + {5'd0, n};
        end
        2'd1: begin
          pi1  = 5'd6;
          pi2  = 5'd5;
          size = n24 - n4 + {5'd0, n};
        end
        2'd2: begin
          pi1  = 5'd4;
          pi2  = 5'd3;
          size = n24 - n6;
        end
        default: begin
          pi1  = 5'd2;
          pi2  = 5'd1;
          size = n24 - n6 - n4 + {5'd0, n};
        end
      endcase
    end
  end

endmodule
