// ============================================================================
// vigor_rs_lane.sv : GF(256) multiply-add lane of the erasure decoder
// ============================================================================

module vigor_rs_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] factor_select,
  input  logic [7:0] data,
  input  logic [1:0] point_select,
  input  logic [7:0] point_value,
  input  logic [7:0] coefficient,
  input  logic [1:0] dot_select,
  output logic [7:0] acc,
  output logic [7:0] dot
);

  // Factor, point and dot selections
  localparam logic [1:0] FACTOR_ONE    = 2'd0;
  localparam logic [1:0] FACTOR_ZERO   = 2'd1;
  localparam logic [1:0] FACTOR_POINT  = 2'd2;
  localparam logic [1:0] FACTOR_SQUARE = 2'd3;
  localparam logic [1:0] POINT_HOLD    = 2'd0;
  localparam logic [1:0] POINT_BASE    = 2'd1;
  localparam logic [1:0] POINT_STEP    = 2'd2;
  localparam logic [1:0] POINT_LOAD    = 2'd3;
  localparam logic [1:0] DOT_HOLD      = 2'd0;
  localparam logic [1:0] DOT_CLEAR     = 2'd1;
  localparam logic [1:0] DOT_ADD       = 2'd2;

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  // Squaring is linear over GF(2): bit i of the input adds alpha^(2i)
  function automatic logic [7:0] square(input logic [7:0] value);
    logic [7:0] result;
    logic [7:0] term;
    result = 8'h00;
    term   = 8'h01;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        result = result ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  localparam logic [7:0] BASE_POINT = alpha_power(INDEX);
  localparam logic [7:0] POINT_STRIDE = alpha_power(LANES);

  logic [7:0] factor;
  logic [7:0] point;
  logic [7:0] point_stepped;
  logic [7:0] horner_product;
  logic [7:0] dot_product;

  // Evaluation point
  vigor_rs_gf_multiplier u_point_step (
    .a       (point),
    .b       (POINT_STRIDE),
    .product (point_stepped)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= 8'h00;
    end else begin
      case (point_select)
        POINT_BASE: point <= BASE_POINT;
        POINT_STEP: point <= point_stepped;
        POINT_LOAD: point <= point_value;
        POINT_HOLD: point <= point;
        default:    point <= point;
      endcase
    end
  end

  // Horner factor, one for a held step and zero for a loading step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= 8'h01;
    end else begin
      case (factor_select)
        FACTOR_ZERO:   factor <= 8'h00;
        FACTOR_POINT:  factor <= point;
        FACTOR_SQUARE: factor <= square(point);
        FACTOR_ONE:    factor <= 8'h01;
        default:       factor <= 8'h01;
      endcase
    end
  end

  // Horner step, the one-cycle loop
  vigor_rs_gf_multiplier u_horner (
    .a       (acc),
    .b       (factor),
    .product (horner_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 8'h00;
    end else begin
      acc <= horner_product ^ data;
    end
  end

  // Product accumulator for the evaluator
  vigor_rs_gf_multiplier u_dot (
    .a       (acc),
    .b       (coefficient),
    .product (dot_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot <= 8'h00;
    end else begin
      case (dot_select)
        DOT_CLEAR: dot <= dot_product;
        DOT_ADD:   dot <= dot ^ dot_product;
        DOT_HOLD:  dot <= dot;
        default:   dot <= dot;
      endcase
    end
  end

endmodule
