// ============================================================================
// vigor_mfe_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module vigor_mfe_xcheck_tb;

  logic        core_clk;
  logic        net_clk;
  logic        ref_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        net_rst_n;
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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  vigor_mfe dut (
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

  integer errors   = 0;
  reg     checking = 1'b0;
  reg     clocks_on = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'bx;
    wait (clocks_on);
    forever begin
      core_clk = 1'b1;
      #5.812;
      core_clk = 1'b0;
      #5.813;
    end
  end

  initial begin
    net_clk = 1'bx;
    wait (clocks_on);
    forever begin
      net_clk = 1'b1;
      #4.0;
      net_clk = 1'b0;
      #4.0;
    end
  end

  initial begin
    ref_clk = 1'bx;
    wait (clocks_on);
    forever begin
      ref_clk = 1'b1;
      #30.517;
      ref_clk = 1'b0;
      #30.518;
    end
  end

  initial begin
    scan_clk = 1'bx;
    wait (clocks_on);
    forever begin
      scan_clk = 1'b1;
      #20.0;
      scan_clk = 1'b0;
      #20.0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic bit unknown(input logic [15:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic check_outputs(input string domain);
    if (unknown({edi_tready, ret_tvalid}) || (ret_tvalid === 1'b1 && unknown({ret_tlast, ret_tdata}))) begin
      $display("BENCH FAIL %0t %s: edi_tready %b ret_tvalid %b ret_tlast %b ret_tdata %h", $time, domain,
               edi_tready, ret_tvalid, ret_tlast, ret_tdata);
      errors = errors + 1;
    end
    if (unknown({cif_valid, cif_first, cif_last, cif_fic})) begin
      $display("BENCH FAIL %0t %s: cif_valid %b cif_first %b cif_last %b cif_fic %b", $time, domain,
               cif_valid, cif_first, cif_last, cif_fic);
      errors = errors + 1;
    end
    if (unknown({8'h00, scan_out})) begin
      $display("BENCH FAIL %0t %s: scan_out %b", $time, domain, scan_out);
      errors = errors + 1;
    end
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  always @(posedge net_clk) if (checking) check_outputs("net_clk");
  always @(posedge core_clk) if (checking) check_outputs("core_clk");
  always @(posedge scan_clk) if (checking) check_outputs("scan_clk");

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_byte(input logic [7:0] data, input logic last);
    @(negedge net_clk);
    edi_tdata  = data;
    edi_tlast  = last;
    edi_tvalid = 1'b1;
    @(posedge net_clk);
    while (edi_tready !== 1'b1) @(posedge net_clk);
    @(negedge net_clk);
    edi_tvalid = 1'b0;
    edi_tlast  = 1'b0;
  endtask

  initial begin
    // Every input unknown, clocks included
    {core_rst_n, net_rst_n, ref_rst_n} = 3'bxxx;
    {edi_tdata, edi_tvalid, edi_tlast, edi_tuser} = 'x;
    {ret_tready, cif_ready, pps, scan_en, test_mode} = 'x;
    scan_in = 'x;
    #50;
    clocks_on = 1'b1;
    #200;

    // Resets asserted, functional mode, data still unknown
    {core_rst_n, net_rst_n, ref_rst_n} = 3'b000;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    edi_tvalid = 1'b0;
    edi_tlast  = 1'b0;
    edi_tuser  = 1'b0;
    ret_tready = 1'b1;
    cif_ready  = 1'b1;
    pps        = 1'b0;
    #200;
    checking = 1'b1;
    #1000;
    {core_rst_n, net_rst_n, ref_rst_n} = 3'b111;
    #2000;

    // One configuration read of ID, whose reply must be known
    edi_tuser = 1'b0;
    send_byte("C", 1'b0);
    send_byte("F", 1'b0);
    send_byte(8'h01, 1'b0);
    send_byte(8'h01, 1'b0);
    send_byte(8'h00, 1'b0);
    send_byte(8'h00, 1'b0);
    send_byte(8'h00, 1'b0);
    send_byte(8'h00, 1'b0);
    send_byte(8'h00, 1'b1);
    fork
      begin
        @(posedge net_clk);
        while (!(ret_tvalid === 1'b1 && ret_tlast === 1'b1)) @(posedge net_clk);
      end
      begin
        #20000;
        $display("BENCH FAIL no reply to a read of ID");
        errors = errors + 1;
      end
    join_any
    disable fork;
    #2000;

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
