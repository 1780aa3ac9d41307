// ============================================================================
// vigor_rs_decoder_tb.sv : self-checking unit testbench of the erasure decoder
// ============================================================================

module vigor_rs_decoder_tb #(
  parameter int LANES = 4
);

  logic         clk;
  logic         rst_n;
  logic         pkt_valid;
  logic         pkt_ready;
  logic         pkt_fec;
  logic [7:0]   pkt_rsk;
  logic [7:0]   pkt_rsz;
  logic [7:0]   pkt_fcount;
  logic [13:0]  pkt_stride;
  logic [13:0]  pkt_last_len;
  logic [13:0]  pkt_length;
  logic [127:0] pkt_map;
  logic         acc_req;
  logic         acc_we;
  logic [9:0]   acc_addr;
  logic [63:0]  acc_wdata;
  logic [7:0]   acc_bmask;
  logic [63:0]  acc_rdata;
  logic         acc_rvalid;
  logic         pkt_done;
  logic         af_valid;
  logic         af_ready;
  logic [7:0]   af_byte;
  logic         af_first;
  logic         af_last;
  logic         busy;
  logic         event_codeword;
  logic         event_uncorrectable;

  vigor_rs_decoder #(
    .LANES (LANES)
  ) u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_store           (1'b0),
    .pkt_fec             (pkt_fec),
    .pkt_rsk             (pkt_rsk),
    .pkt_rsz             (pkt_rsz),
    .pkt_fcount          (pkt_fcount),
    .pkt_stride          (pkt_stride),
    .pkt_last_len        (pkt_last_len),
    .pkt_length          (pkt_length),
    .pkt_map             (pkt_map),
    .acc_req             (acc_req),
    .acc_we              (acc_we),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_bmask           (acc_bmask),
    .acc_rdata           (acc_rdata),
    .acc_rvalid          (acc_rvalid),
    .pkt_done            (pkt_done),
    .af_valid            (af_valid),
    .af_ready            (af_ready),
    .af_byte             (af_byte),
    .af_first            (af_first),
    .af_last             (af_last),
    .busy                (busy),
    .event_codeword      (event_codeword),
    .event_uncorrectable (event_uncorrectable)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // GF(256) and the RS(255,207) encoder
  // ==========================================================================

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] term;
    result = 8'h00;
    term   = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        result = result ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  function automatic logic [7:0] gf_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // Generator coefficients, highest power first
  logic [7:0] generator [49];

  task automatic build_generator();
    logic [7:0] low [49];
    logic [7:0] next [49];
    for (int k = 0; k < 49; k++) begin
      low[k] = 8'h00;
    end
    low[0] = 8'h01;
    for (int i = 0; i < 48; i++) begin
      for (int k = 0; k < 49; k++) begin
        next[k] = gf_mul(gf_pow(i), low[k]) ^ ((k > 0) ? low[k-1] : 8'h00);
      end
      low = next;
    end
    for (int k = 0; k < 49; k++) begin
      generator[k] = low[48 - k];
    end
  endtask

  // 255 positions: data, zeros up to 207, 48 parity bytes
  task automatic encode(input logic [7:0] data [207], input int data_length, output logic [7:0] codeword [255]);
    logic [7:0] register [48];
    logic [7:0] feedback;
    for (int i = 0; i < 48; i++) begin
      register[i] = 8'h00;
    end
    for (int j = 0; j < 207; j++) begin
      codeword[j] = (j < data_length) ? data[j] : 8'h00;
      feedback = codeword[j] ^ register[0];
      for (int i = 0; i < 47; i++) begin
        register[i] = register[i+1] ^ gf_mul(feedback, generator[i+1]);
      end
      register[47] = gf_mul(feedback, generator[48]);
    end
    for (int i = 0; i < 48; i++) begin
      codeword[207 + i] = register[i];
    end
  endtask

  function automatic logic syndromes_clear(input logic [7:0] codeword [255]);
    logic [7:0] value;
    for (int i = 0; i < 48; i++) begin
      value = 8'h00;
      for (int j = 0; j < 255; j++) begin
        value = gf_mul(value, gf_pow(i)) ^ codeword[j];
      end
      if (value != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Fragment store model, reads return two cycles after the request
  // ==========================================================================

  logic [63:0] store [1024];
  logic [63:0] macro_out;
  logic        read_pending;
  int          store_writes;

  always @(posedge clk) begin
    if (acc_req && acc_we) begin
      store_writes <= store_writes + 1;
      for (int b = 0; b < 8; b++) begin
        if (acc_bmask[b]) begin
          store[acc_addr][8*b +: 8] <= acc_wdata[8*b +: 8];
        end
      end
    end
    if (acc_req && !acc_we) begin
      macro_out <= store[acc_addr];
    end
    read_pending <= acc_req && !acc_we;
    acc_rvalid   <= read_pending;
    if (read_pending) begin
      acc_rdata <= macro_out;
    end
  end

  function automatic logic [7:0] store_byte(input int address);
    return store[address / 8][8*(address % 8) +: 8];
  endfunction

  task automatic store_put(input int address, input logic [7:0] value);
    store[address / 8][8*(address % 8) +: 8] = value;
  endtask

  // ==========================================================================
  // Packet under test
  // ==========================================================================

  logic [7:0]  af_packet [8192];
  logic [7:0]  stream [8192];
  logic [63:0] expected_store [1024];
  logic        lost [128];
  int          af_length;
  int          stream_length;
  int          rows;
  int          fragments;
  int          stride;
  int          last_length;
  int          data_length;
  int          padding;
  logic        with_fec;
  logic        stall_output;
  logic        corrupt_store;
  int          errors;
  int          seed;

  // Output monitor
  int          received;
  int          codeword_events;
  int          uncorrectable_events;
  int          busy_cycles;
  int          done_events;

  always @(posedge clk) begin
    if (rst_n) begin
      if (busy) begin
        busy_cycles <= busy_cycles + 1;
      end
      if (event_codeword) begin
        codeword_events <= codeword_events + 1;
      end
      if (event_uncorrectable) begin
        uncorrectable_events <= uncorrectable_events + 1;
      end
      if (pkt_done) begin
        done_events <= done_events + 1;
      end
      if (af_valid && af_ready) begin
        received <= received + 1;
        if (received >= af_length) begin
          $display("ERROR af byte %0d beyond the packet of %0d", received, af_length);
          errors++;
        end else begin
          if (af_byte !== af_packet[received]) begin
            if (errors < 10) begin
              $display("ERROR af byte %0d is %02h, expected %02h", received, af_byte, af_packet[received]);
            end
            errors++;
          end
          if (af_first !== (received == 0)) begin
            $display("ERROR af_first wrong at byte %0d", received);
            errors++;
          end
          if (af_last !== (received == af_length - 1)) begin
            $display("ERROR af_last wrong at byte %0d", received);
            errors++;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    af_ready = stall_output ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  function automatic int fragment_of(input int q);
    int index;
    index = q / stride;
    return (index > fragments - 1) ? fragments - 1 : index;
  endfunction

  function automatic int address_of(input int q);
    if ((fragments > 1) && (q >= (fragments - 1) * stride)) begin
      return q - (fragments - 1) * stride + 8192 - last_length;
    end
    return q;
  endfunction

  function automatic int erasures_of(input int row);
    int count;
    count = 0;
    for (int column = 0; column < data_length + 48; column++) begin
      if (lost[fragment_of(column * rows + row)]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int worst_erasures();
    int worst;
    worst = 0;
    for (int r = 0; r < rows; r++) begin
      if (erasures_of(r) > worst) begin
        worst = erasures_of(r);
      end
    end
    return worst;
  endfunction

  // AF bytes, rows and the column-wise stream
  task automatic build_packet(input logic fec, input int k, input int c, input int z, input int length);
    logic [7:0] data [207];
    logic [7:0] codeword [255];
    with_fec    = fec;
    data_length = k;
    rows        = c;
    padding     = z;
    af_length   = fec ? c * k - z : length;
    for (int n = 0; n < af_length; n++) begin
      af_packet[n] = 8'($urandom);
    end
    if (!fec) begin
      stream_length = af_length;
      for (int n = 0; n < af_length; n++) begin
        stream[n] = af_packet[n];
      end
      return;
    end
    stream_length = c * (k + 48);
    for (int r = 0; r < c; r++) begin
      for (int j = 0; j < k; j++) begin
        data[j] = (r * k + j < af_length) ? af_packet[r * k + j] : 8'h00;
      end
      for (int j = k; j < 207; j++) begin
        data[j] = 8'h00;
      end
      encode(data, k, codeword);
      if (!syndromes_clear(codeword)) begin
        $display("ERROR testbench encoder gives a codeword with syndromes");
        errors++;
      end
      for (int column = 0; column < k + 48; column++) begin
        stream[column * c + r] = codeword[(column < k) ? column : column + 207 - k];
      end
    end
  endtask

  task automatic set_fragments(input int s);
    stride      = s;
    fragments   = (stream_length + s - 1) / s;
    last_length = stream_length - (fragments - 1) * s;
    for (int i = 0; i < 128; i++) begin
      lost[i] = 1'b0;
    end
  endtask

  // Received fragments over random contents, lost ones stay random
  task automatic fill_store();
    for (int w = 0; w < 1024; w++) begin
      store[w] = {$urandom, $urandom};
    end
    for (int q = 0; q < stream_length; q++) begin
      if (!lost[fragment_of(q)]) begin
        store_put(address_of(q), stream[q]);
      end
    end
    if (corrupt_store) begin
      for (int q = 0; q < stream_length; q++) begin
        if (!lost[fragment_of(q)]) begin
          store_put(address_of(q), stream[q] ^ 8'h01);
          break;
        end
      end
    end
    for (int w = 0; w < 1024; w++) begin
      expected_store[w] = store[w];
    end
    for (int q = 0; q < stream_length; q++) begin
      expected_store[address_of(q) / 8][8*(address_of(q) % 8) +: 8] = stream[q];
    end
  endtask

  // Hand the packet over, wait for pkt_done and check everything seen
  task automatic run_packet(input string name, input logic expect_drop, output int cycles);
    logic [127:0] map;
    int           timeout;
    fill_store();
    for (int i = 0; i < 128; i++) begin
      map[i] = (i < fragments) && !lost[i];
    end
    received             = 0;
    codeword_events      = 0;
    uncorrectable_events = 0;
    busy_cycles          = 0;
    done_events          = 0;
    store_writes         = 0;
    // Inputs change on the falling edge, away from the sampling edge
    @(negedge clk);
    pkt_valid    = 1'b1;
    pkt_fec      = with_fec;
    pkt_rsk      = with_fec ? 8'(data_length) : 8'd0;
    pkt_rsz      = with_fec ? 8'(padding) : 8'd0;
    pkt_fcount   = 8'(fragments);
    pkt_stride   = 14'(stride);
    pkt_last_len = 14'(last_length);
    pkt_length   = 14'(stream_length);
    pkt_map      = map;
    while (!pkt_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    pkt_valid  = 1'b0;
    pkt_map    = {4{$urandom}};
    pkt_stride = 14'($urandom);
    timeout = 0;
    while (done_events == 0 && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
    cycles = busy_cycles;
    if (timeout >= 400000) begin
      $display("ERROR %s: no pkt_done", name);
      errors++;
    end
    if (done_events != 1) begin
      $display("ERROR %s: %0d pkt_done pulses", name, done_events);
      errors++;
    end
    if (expect_drop) begin
      if (uncorrectable_events != 1 || received != 0) begin
        $display("ERROR %s: drop expected, %0d uncorrectable pulses, %0d bytes out", name, uncorrectable_events, received);
        errors++;
      end
    end else begin
      if (uncorrectable_events != 0) begin
        $display("ERROR %s: unexpected uncorrectable pulse", name);
        errors++;
      end
      if (received != af_length) begin
        $display("ERROR %s: %0d of %0d AF bytes out", name, received, af_length);
        errors++;
      end
      if (codeword_events != (with_fec ? rows : 0)) begin
        $display("ERROR %s: %0d codeword pulses for %0d rows", name, codeword_events, rows);
        errors++;
      end
      for (int w = 0; w < 1024; w++) begin
        if (store[w] !== expected_store[w]) begin
          if (errors < 10) begin
            $display("ERROR %s: store word %0d is %016h, expected %016h", name, w, store[w], expected_store[w]);
          end
          errors++;
        end
      end
    end
    if (!with_fec && busy_cycles != 0) begin
      $display("ERROR %s: busy during a packet without FEC", name);
      errors++;
    end
    $display("packet %-22s rsk %3d rows %2d stride %4d fragments %3d worst %2d writes %4d busy %6d %s", name,
             data_length, rows, stride, fragments, with_fec ? worst_erasures() : 0, store_writes, busy_cycles,
             expect_drop ? "dropped" : "decoded");
  endtask

  // Lose whole fragments at random while every codeword stays correctable
  task automatic lose_random(input int attempts);
    int pick;
    for (int a = 0; a < attempts; a++) begin
      pick = $urandom_range(0, fragments - 1);
      if (!lost[pick]) begin
        lost[pick] = 1'b1;
        if (worst_erasures() > 48) begin
          lost[pick] = 1'b0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int cycles;
  int total_cycles;
  int total_rows;
  int picked;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    corrupt_store = $test$plusargs("corrupt");
    errors        = 0;
    stall_output  = 1'b0;
    rst_n         = 1'b0;
    pkt_valid     = 1'b0;
    pkt_fec       = 1'b0;
    pkt_rsk       = 8'd0;
    pkt_rsz       = 8'd0;
    pkt_fcount    = 8'd0;
    pkt_stride    = 14'd0;
    pkt_last_len  = 14'd0;
    pkt_length    = 14'd0;
    pkt_map       = '0;
    build_generator();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Throughput: every codeword has exactly 48 erasures
    total_cycles = 0;
    total_rows   = 0;
    for (int p = 0; p < 2; p++) begin
      build_packet(1'b1, 207, 32, 5, 0);
      set_fragments(512);
      picked = 0;
      while (picked < 3) begin
        int pick;
        pick = $urandom_range(0, fragments - 2);
        if (!lost[pick]) begin
          lost[pick] = 1'b1;
          picked++;
        end
      end
      if (worst_erasures() != 48 || erasures_of(0) != 48) begin
        $display("ERROR throughput packet does not hold 48 erasures a codeword");
        errors++;
      end
      run_packet("erasures_48", 1'b0, cycles);
      total_cycles += cycles;
      total_rows   += rows;
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE codeword_cycles %0d", total_cycles / total_rows);
    $display("FIGURE codeword_budget %0d", 24000 / LANES);
    if (total_cycles / total_rows > 24000 / LANES) begin
      $display("ERROR %0d cycles a codeword exceed the budget of %0d", total_cycles / total_rows, 24000 / LANES);
      errors++;
    end

    // Short chunks with padding and a short final fragment
    build_packet(1'b1, 100, 12, 37, 0);
    set_fragments(70);
    lose_random(6);
    run_packet("padded_rsk_100", 1'b0, cycles);

    build_packet(1'b1, 1, 32, 0, 0);
    set_fragments(13);
    lose_random(30);
    run_packet("rsk_1_narrow_stride", 1'b0, cycles);

    // Parity columns lost as a block
    build_packet(1'b1, 150, 4, 3, 0);
    set_fragments(4 * 24);
    lost[(150 * 4) / 96 + 1] = 1'b1;
    lost[(150 * 4) / 96 + 2] = 1'b1;
    run_packet("parity_lost", 1'b0, cycles);

    // Single fragment and single codeword
    build_packet(1'b1, 207, 1, 0, 0);
    set_fragments(255);
    run_packet("single_fragment_fec", 1'b0, cycles);

    // One erasure too many
    build_packet(1'b1, 207, 8, 2, 0);
    set_fragments(8 * 7);
    for (int i = 0; i < 7; i++) begin
      lost[2 * i + 1] = 1'b1;
    end
    if (worst_erasures() != 49) begin
      $display("ERROR drop packet holds %0d erasures, not 49", worst_erasures());
      errors++;
    end
    run_packet("erasures_49", 1'b1, cycles);

    // Without FEC, with output stalls
    stall_output = 1'b1;
    build_packet(1'b0, 0, 1, 0, 1500);
    set_fragments(1500);
    run_packet("plain_single", 1'b0, cycles);
    build_packet(1'b0, 0, 1, 0, 3001);
    set_fragments(400);
    run_packet("plain_fragments", 1'b0, cycles);

    // Random protected packets, output stalled in every other one
    for (int p = 0; p < 10; p++) begin
      int k;
      int c;
      int s;
      int minimum;
      stall_output = p[0];
      k = $urandom_range(1, 207);
      c = $urandom_range(1, 8160 / (k + 48) > 32 ? 32 : 8160 / (k + 48));
      build_packet(1'b1, k, c, $urandom_range(0, k - 1), 0);
      minimum = (stream_length + 127) / 128;
      s = $urandom_range(minimum, stream_length);
      set_fragments(s);
      lose_random($urandom_range(0, 3 * fragments));
      run_packet("random", 1'b0, cycles);
    end
    stall_output = 1'b0;

    if (errors == 0) begin
      $display("PASS vigor_rs_decoder LANES %0d", LANES);
    end else begin
      $display("FAIL vigor_rs_decoder LANES %0d, %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
