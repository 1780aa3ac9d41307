// ============================================================================
// scan_shift_tb.sv : shifts patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int ALTERNATE  = 64;
  localparam int MARGIN     = 64;
  localparam real PERIOD_NS = 40.0;

  // Device ports
  logic        core_clk;
  logic        core_rst_n;
  logic        net_clk;
  logic        net_rst_n;
  logic        ref_clk;
  logic        ref_rst_n;
  logic [7:0]  edi_tdata;
  logic        edi_tvalid;
  logic        edi_tlast;
  logic        edi_tuser;
  logic        edi_tready;
  logic [7:0]  ret_tdata;
  logic        ret_tvalid;
  logic        ret_tlast;
  logic        ret_tready;
  logic [31:0] cif_data;
  logic        cif_valid;
  logic        cif_first;
  logic        cif_last;
  logic        cif_fic;
  logic [1:0]  cif_phase;
  logic        cif_ready;
  logic        pps;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  vigor_mfe u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .net_clk    (net_clk),
    .net_rst_n  (net_rst_n),
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .edi_tdata  (edi_tdata),
    .edi_tvalid (edi_tvalid),
    .edi_tlast  (edi_tlast),
    .edi_tuser  (edi_tuser),
    .edi_tready (edi_tready),
    .ret_tdata  (ret_tdata),
    .ret_tvalid (ret_tvalid),
    .ret_tlast  (ret_tlast),
    .ret_tready (ret_tready),
    .cif_data   (cif_data),
    .cif_valid  (cif_valid),
    .cif_first  (cif_first),
    .cif_last   (cif_last),
    .cif_fic    (cif_fic),
    .cif_phase  (cif_phase),
    .cif_ready  (cif_ready),
    .pps        (pps),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic unused_outputs;
  assign unused_outputs = ^{edi_tready, ret_tdata, ret_tvalid, ret_tlast, cif_data, cif_valid, cif_first, cif_last,
                            cif_fic, cif_phase};

  // Chain lengths from the netlist trace
  int length [CHAINS];
  int longest;
  int pattern_cycles;
  int total_cycles;

  bit sent     [CHAINS][MAX_CYCLES];
  bit received [CHAINS][MAX_CYCLES];
  int unknown  [CHAINS];

  // Pseudo-random sequence per chain
  logic [22:0] lfsr [CHAINS];

  function automatic bit next_bit(ref logic [22:0] state);
    bit feedback;
    feedback = state[22] ^ state[17];
    state    = {state[21:0], feedback};
    return feedback;
  endfunction

  // PRBS first, then an alternating run, then PRBS again to flush it out
  function automatic bit pattern_bit(int chain, int cycle);
    int prbs_cycles;
    prbs_cycles = longest + MARGIN;
    if (cycle >= prbs_cycles && cycle < prbs_cycles + ALTERNATE) begin
      return bit'((cycle + chain) % 2);
    end
    return next_bit(lfsr[chain]);
  endfunction

  // Delay at which a chain's output best matches its input, for the report
  function automatic void diagnose(int chain);
    int window;
    int best_delay;
    int best_errors;
    bit best_inverted;
    int errors;
    window        = pattern_cycles / 2;
    best_delay    = -1;
    best_errors   = window;
    best_inverted = 0;
    for (int delay = 0; delay + window <= total_cycles; delay++) begin
      errors = 0;
      for (int cycle = 0; cycle < window; cycle++) begin
        if (received[chain][cycle + delay] != sent[chain][cycle]) begin
          errors++;
        end
      end
      if (errors < best_errors) begin
        best_errors   = errors;
        best_delay    = delay;
        best_inverted = 0;
      end
      if (window - errors < best_errors) begin
        best_errors   = window - errors;
        best_delay    = delay;
        best_inverted = 1;
      end
    end
    if (best_errors * 20 < window) begin
      $display("SCAN chain %0d: output follows scan_in[%0d]%s after %0d cycles (%0d of %0d bits differ), trace gives %0d",
               chain, chain, best_inverted ? " inverted" : "", best_delay, best_errors, window, length[chain]);
    end else begin
      $display("SCAN chain %0d: output follows scan_in[%0d] at no delay", chain, chain);
    end
  endfunction

  // Scan clock
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    end
  end

  initial begin
    int failures;
    int seed;
    int value;

    // Functional clocks idle, resets released, shift mode
    core_clk   = 1'b0;
    net_clk    = 1'b0;
    ref_clk    = 1'b0;
    core_rst_n = 1'b1;
    net_rst_n  = 1'b1;
    ref_rst_n  = 1'b1;
    edi_tdata  = '0;
    edi_tvalid = 1'b0;
    edi_tlast  = 1'b0;
    edi_tuser  = 1'b0;
    ret_tready = 1'b0;
    cif_ready  = 1'b0;
    pps        = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain]    = 23'h5a5a5 + 23'(chain * 7919);
      unknown[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = lfsr[chain] ^ 23'(seed * 104729);
    end
    pattern_cycles = longest + MARGIN + ALTERNATE + MARGIN;
    total_cycles   = longest + pattern_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's %0d", total_cycles, MAX_CYCLES);
      $finish;
    end

    // Shift: sample scan_out, then drive scan_in, on each falling edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain]) && cycle >= length[chain]) begin
          unknown[chain]++;
        end
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle]     = cycle < pattern_cycles ? pattern_bit(chain, cycle) : 1'b0;
        scan_in[chain]         = sent[chain][cycle];
      end
    end

    // Compare each output with its input one chain length earlier
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first  = -1;
      for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
        if (received[chain][cycle + length[chain]] != sent[chain][cycle]) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors != 0 || unknown[chain] != 0) begin
        failures++;
        $display("SCAN chain %0d FAIL: length %0d, %0d of %0d bits wrong (first at pattern bit %0d), %0d unknown",
                 chain, length[chain], errors, pattern_cycles, first, unknown[chain]);
        diagnose(chain);
      end else begin
        $display("SCAN chain %0d ok: length %0d, %0d bits matched",
                 chain, length[chain], pattern_cycles);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, total_cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
