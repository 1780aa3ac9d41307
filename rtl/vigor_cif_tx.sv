// ============================================================================
// vigor_cif_tx.sv : CIF port register slice with skid buffer
// ============================================================================

module vigor_cif_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_fic,
  input  logic [1:0]  in_phase,
  output logic [31:0] cif_data,
  output logic        cif_valid,
  output logic        cif_first,
  output logic        cif_last,
  output logic        cif_fic,
  output logic [1:0]  cif_phase,
  input  logic        cif_ready
);

  // Word fields: data, first, last, fic, phase
  localparam int WIDTH = 37;

  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] port_word;
  logic [WIDTH-1:0] skid_word;
  logic             skid_valid;
  logic             port_free;
  logic             take;

  assign in_word   = {in_data, in_first, in_last, in_fic, in_phase};
  assign in_ready  = !skid_valid;
  assign take      = in_valid && !skid_valid;
  assign port_free = !cif_valid || cif_ready;

  // The port register refills from the skid register first, so order holds.
  // in_ready is a register, so the modulator's ready never reaches upstream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cif_valid  <= 1'b0;
      port_word  <= '0;
      skid_valid <= 1'b0;
      skid_word  <= '0;
    end else if (port_free) begin
      if (skid_valid) begin
        cif_valid  <= 1'b1;
        port_word  <= skid_word;
        skid_valid <= 1'b0;
      end else if (take) begin
        cif_valid <= 1'b1;
        port_word <= in_word;
      end else begin
        cif_valid <= 1'b0;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_word  <= in_word;
    end
  end

  assign {cif_data, cif_first, cif_last, cif_fic, cif_phase} = port_word;

endmodule
