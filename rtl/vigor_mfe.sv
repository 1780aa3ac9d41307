// ============================================================================
// vigor_mfe.sv : EDI to CIF front end top level
// ============================================================================

module vigor_mfe #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        net_clk,
  input  logic        net_rst_n,
  input  logic        ref_clk,
  input  logic        ref_rst_n,

  input  logic [7:0]  edi_tdata,
  input  logic        edi_tvalid,
  input  logic        edi_tlast,
  input  logic        edi_tuser,
  output logic        edi_tready,

  output logic [7:0]  ret_tdata,
  output logic        ret_tvalid,
  output logic        ret_tlast,
  input  logic        ret_tready,

  output logic [31:0] cif_data,
  output logic        cif_valid,
  output logic        cif_first,
  output logic        cif_last,
  output logic        cif_fic,
  output logic [1:0]  cif_phase,
  input  logic        cif_ready,

  input  logic        pps,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Clocks and resets
  logic         core_clock;
  logic         net_clock;
  logic         ref_clock;
  logic         core_reset_n;
  logic         net_reset_n;
  logic         ref_reset_n;

  // EDI input to the FIFOs
  logic         data_wr_valid;
  logic [73:0]  data_wr_word;
  logic         data_wr_ready;
  logic         data_in_reset;
  logic         cfg_wr_valid;
  logic [10:0]  cfg_wr_word;
  logic         cfg_wr_ready;
  logic         cfg_in_reset;
  logic [19:0]  rx_event_gray;

  // FIFO read sides
  logic         data_rd_valid;
  logic [73:0]  data_rd_word;
  logic         data_rd_ready;
  logic         cfg_rd_valid;
  logic [10:0]  cfg_rd_word;
  logic         cfg_rd_ready;
  logic         cfg_rd_in_reset;
  logic         reply_wr_valid;
  logic [8:0]   reply_wr_word;
  logic         reply_wr_ready;
  logic         reply_wr_in_reset;
  logic         reply_rd_valid;
  logic [8:0]   reply_rd_word;
  logic         reply_rd_ready;
  logic         reply_rd_in_reset;

  // Closed packet
  logic         pkt_valid;
  logic         pkt_ready;
  logic         pkt_store;
  logic         pkt_fec;
  logic [7:0]   pkt_rsk;
  logic [7:0]   pkt_rsz;
  logic [7:0]   pkt_fcount;
  logic [13:0]  pkt_stride;
  logic [13:0]  pkt_last_len;
  logic [13:0]  pkt_length;
  logic [127:0] pkt_map;
  logic         pkt_done;

  // Store access by the decoder
  logic         acc_req;
  logic         acc_we;
  logic [9:0]   acc_addr;
  logic [63:0]  acc_wdata;
  logic [7:0]   acc_bmask;
  logic [63:0]  acc_rdata;
  logic         acc_rvalid;

  // AF packet
  logic         af_valid;
  logic         af_ready;
  logic [7:0]   af_byte;
  logic         af_first;
  logic         af_last;
  logic         decode_busy;

  // Local time
  logic         time_valid;
  logic [31:0]  time_seconds;
  logic [23:0]  time_ticks;
  logic         set_pending;
  logic         set_valid;
  logic [31:0]  set_seconds;

  // Settings
  logic [21:0]  net_delay;
  logic         release_enable;

  // Slots
  logic [15:0]  slot_state;
  logic [103:0] slot_count;
  logic [255:0] slot_seconds;
  logic [191:0] slot_ticks;
  logic         claim_valid;
  logic [2:0]   claim_slot;
  logic         wr_valid;
  logic         wr_ready;
  logic [2:0]   wr_slot;
  logic [9:0]   wr_word;
  logic [63:0]  wr_data;
  logic         commit_valid;
  logic [2:0]   commit_slot;
  logic [12:0]  commit_count;
  logic [31:0]  commit_seconds;
  logic [23:0]  commit_ticks;
  logic         abandon_valid;
  logic [2:0]   abandon_slot;

  // Release buffer read
  logic         rb_rd_req;
  logic [2:0]   rb_rd_slot;
  logic [9:0]   rb_rd_word;
  logic [63:0]  rb_rd_data;
  logic         rb_rd_rvalid;
  logic         read_start_valid;
  logic [2:0]   read_start_slot;
  logic         free_valid;
  logic [2:0]   free_slot;

  // Release to encoder
  logic         enc_rd_req;
  logic [9:0]   enc_rd_word;
  logic         start_valid;
  logic         start_muted;
  logic [12:0]  start_count;
  logic         enc_busy;
  logic         enc_done;
  logic [12:0]  next_count;
  logic         next_valid;
  logic [7:0]   latency;

  // Encoder output
  logic         coded_valid;
  logic         coded_ready;
  logic [31:0]  coded_data;
  logic         coded_first;
  logic         coded_last;
  logic         coded_fic;
  logic [1:0]   coded_phase;

  // Encoder table to the interleaver
  logic         table_valid;
  logic [5:0]   table_id;
  logic         table_used;
  logic [9:0]   table_sad;
  logic [9:0]   table_size;
  logic         interleave_busy;

  // Interleaver output
  logic         cif_out_valid;
  logic         cif_out_ready;
  logic [31:0]  cif_out_data;
  logic         cif_out_first;
  logic         cif_out_last;
  logic         cif_out_fic;
  logic [1:0]   cif_out_phase;

  // Events
  logic         event_fs_dropped;
  logic         event_fs_timeout;
  logic         event_rs_incomplete;
  logic         event_rs_codeword;
  logic         event_rs_uncorrectable;
  logic         event_af_error;
  logic         event_eti_error;
  logic         event_frame_late;
  logic         event_frame_far;
  logic         event_frame_no_slot;
  logic         event_frame_duplicate;
  logic         event_frame_invalid_time;
  logic         event_frames_released;
  logic         event_frames_muted;
  logic         event_frames_stale;
  logic         event_stream_error;

  // Scan chains are stitched after synthesis
  logic         unused_scan_in;
  logic         unused_edi_rd_in_reset;

  assign scan_out       = 8'd0;
  assign unused_scan_in = ^scan_in;

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================

  vigor_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  vigor_clock_mux u_net_clock_mux (
    .clk_func  (net_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (net_clock)
  );

  vigor_clock_mux u_ref_clock_mux (
    .clk_func  (ref_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ref_clock)
  );

  vigor_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  vigor_reset_sync u_net_reset_sync (
    .clk       (net_clock),
    .rst_n_in  (net_rst_n),
    .test_mode (test_mode),
    .rst_n_out (net_reset_n)
  );

  vigor_reset_sync u_ref_reset_sync (
    .clk       (ref_clock),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ref_reset_n)
  );

  // ==========================================================================
  // Net domain and crossings
  // ==========================================================================

  vigor_edi_rx u_edi_rx (
    .clk           (net_clock),
    .rst_n         (net_reset_n),
    .edi_tdata     (edi_tdata),
    .edi_tvalid    (edi_tvalid),
    .edi_tlast     (edi_tlast),
    .edi_tuser     (edi_tuser),
    .edi_tready    (edi_tready),
    .data_wr_valid (data_wr_valid),
    .data_wr_word  (data_wr_word),
    .data_wr_ready (data_wr_ready),
    .data_in_reset (data_in_reset),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_word   (cfg_wr_word),
    .cfg_wr_ready  (cfg_wr_ready),
    .cfg_in_reset  (cfg_in_reset),
    .event_gray    (rx_event_gray)
  );

  vigor_cdc_fifo #(
    .WIDTH      (74),
    .DEPTH_LOG2 (3)
  ) u_edi_fifo (
    .wr_clk      (net_clock),
    .wr_rst_n    (net_reset_n),
    .wr_valid    (data_wr_valid),
    .wr_data     (data_wr_word),
    .wr_ready    (data_wr_ready),
    .wr_in_reset (data_in_reset),
    .rd_clk      (core_clock),
    .rd_rst_n    (core_reset_n),
    .rd_valid    (data_rd_valid),
    .rd_data     (data_rd_word),
    .rd_ready    (data_rd_ready),
    .rd_in_reset (unused_edi_rd_in_reset)
  );

  vigor_cdc_fifo #(
    .WIDTH      (11),
    .DEPTH_LOG2 (4)
  ) u_config_fifo (
    .wr_clk      (net_clock),
    .wr_rst_n    (net_reset_n),
    .wr_valid    (cfg_wr_valid),
    .wr_data     (cfg_wr_word),
    .wr_ready    (cfg_wr_ready),
    .wr_in_reset (cfg_in_reset),
    .rd_clk      (core_clock),
    .rd_rst_n    (core_reset_n),
    .rd_valid    (cfg_rd_valid),
    .rd_data     (cfg_rd_word),
    .rd_ready    (cfg_rd_ready),
    .rd_in_reset (cfg_rd_in_reset)
  );

  vigor_cdc_fifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (4)
  ) u_reply_fifo (
    .wr_clk      (core_clock),
    .wr_rst_n    (core_reset_n),
    .wr_valid    (reply_wr_valid),
    .wr_data     (reply_wr_word),
    .wr_ready    (reply_wr_ready),
    .wr_in_reset (reply_wr_in_reset),
    .rd_clk      (net_clock),
    .rd_rst_n    (net_reset_n),
    .rd_valid    (reply_rd_valid),
    .rd_data     (reply_rd_word),
    .rd_ready    (reply_rd_ready),
    .rd_in_reset (reply_rd_in_reset)
  );

  vigor_reply_tx u_reply_tx (
    .clk           (net_clock),
    .rst_n         (net_reset_n),
    .fifo_valid    (reply_rd_valid),
    .fifo_word     (reply_rd_word),
    .fifo_ready    (reply_rd_ready),
    .fifo_in_reset (reply_rd_in_reset),
    .ret_tdata     (ret_tdata),
    .ret_tvalid    (ret_tvalid),
    .ret_tlast     (ret_tlast),
    .ret_tready    (ret_tready)
  );

  // ==========================================================================
  // Reassembly and decoding
  // ==========================================================================

  vigor_frag_store u_frag_store (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .fifo_valid       (data_rd_valid),
    .fifo_word        (data_rd_word),
    .fifo_ready       (data_rd_ready),
    .pkt_valid        (pkt_valid),
    .pkt_ready        (pkt_ready),
    .pkt_store        (pkt_store),
    .pkt_fec          (pkt_fec),
    .pkt_rsk          (pkt_rsk),
    .pkt_rsz          (pkt_rsz),
    .pkt_fcount       (pkt_fcount),
    .pkt_stride       (pkt_stride),
    .pkt_last_len     (pkt_last_len),
    .pkt_length       (pkt_length),
    .pkt_map          (pkt_map),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_bmask        (acc_bmask),
    .acc_rdata        (acc_rdata),
    .acc_rvalid       (acc_rvalid),
    .pkt_done         (pkt_done),
    .event_dropped    (event_fs_dropped),
    .event_timeout    (event_fs_timeout),
    .event_incomplete (event_rs_incomplete)
  );

  vigor_rs_decoder #(
    .LANES (LANES)
  ) u_rs_decoder (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_store           (pkt_store),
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
    .busy                (decode_busy),
    .event_codeword      (event_rs_codeword),
    .event_uncorrectable (event_rs_uncorrectable)
  );

  vigor_tag_decoder u_tag_decoder (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .af_valid           (af_valid),
    .af_ready           (af_ready),
    .af_byte            (af_byte),
    .af_first           (af_first),
    .af_last            (af_last),
    .time_valid         (time_valid),
    .time_seconds       (time_seconds),
    .time_ticks         (time_ticks),
    .net_delay          (net_delay),
    .slot_state         (slot_state),
    .slot_count         (slot_count),
    .slot_seconds       (slot_seconds),
    .slot_ticks         (slot_ticks),
    .claim_valid        (claim_valid),
    .claim_slot         (claim_slot),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_slot            (wr_slot),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_count       (commit_count),
    .commit_seconds     (commit_seconds),
    .commit_ticks       (commit_ticks),
    .abandon_valid      (abandon_valid),
    .abandon_slot       (abandon_slot),
    .event_af_error     (event_af_error),
    .event_eti_error    (event_eti_error),
    .event_late         (event_frame_late),
    .event_far          (event_frame_far),
    .event_no_slot      (event_frame_no_slot),
    .event_duplicate    (event_frame_duplicate),
    .event_invalid_time (event_frame_invalid_time)
  );

  // ==========================================================================
  // Frame buffering and release
  // ==========================================================================

  vigor_release_buffer u_release_buffer (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .claim_valid      (claim_valid),
    .claim_slot       (claim_slot),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_slot          (wr_slot),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_count     (commit_count),
    .commit_seconds   (commit_seconds),
    .commit_ticks     (commit_ticks),
    .abandon_valid    (abandon_valid),
    .abandon_slot     (abandon_slot),
    .rd_req           (rb_rd_req),
    .rd_slot          (rb_rd_slot),
    .rd_word          (rb_rd_word),
    .rd_data          (rb_rd_data),
    .rd_rvalid        (rb_rd_rvalid),
    .read_start_valid (read_start_valid),
    .read_start_slot  (read_start_slot),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .slot_state       (slot_state),
    .slot_count       (slot_count),
    .slot_seconds     (slot_seconds),
    .slot_ticks       (slot_ticks)
  );

  vigor_local_time u_local_time (
    .ref_clk      (ref_clock),
    .ref_rst_n    (ref_reset_n),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .pps          (pps),
    .set_valid    (set_valid),
    .set_seconds  (set_seconds),
    .time_valid   (time_valid),
    .time_seconds (time_seconds),
    .time_ticks   (time_ticks),
    .set_pending  (set_pending)
  );

  vigor_release u_release (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .enable           (release_enable),
    .time_valid       (time_valid),
    .time_seconds     (time_seconds),
    .time_ticks       (time_ticks),
    .net_delay        (net_delay),
    .slot_state       (slot_state),
    .slot_count       (slot_count),
    .slot_seconds     (slot_seconds),
    .slot_ticks       (slot_ticks),
    .read_start_valid (read_start_valid),
    .read_start_slot  (read_start_slot),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .enc_rd_req       (enc_rd_req),
    .enc_rd_word      (enc_rd_word),
    .rb_rd_req        (rb_rd_req),
    .rb_rd_slot       (rb_rd_slot),
    .rb_rd_word       (rb_rd_word),
    .rb_rd_rvalid     (rb_rd_rvalid),
    .start_valid      (start_valid),
    .start_muted      (start_muted),
    .start_count      (start_count),
    .enc_busy         (enc_busy),
    .enc_done         (enc_done),
    .next_count       (next_count),
    .next_valid       (next_valid),
    .latency          (latency),
    .event_released   (event_frames_released),
    .event_muted      (event_frames_muted),
    .event_stale      (event_frames_stale)
  );

  // ==========================================================================
  // Coding and output
  // ==========================================================================

  vigor_encoder u_encoder (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .start_valid        (start_valid),
    .start_muted        (start_muted),
    .start_count        (start_count),
    .busy               (enc_busy),
    .done               (enc_done),
    .rd_req             (enc_rd_req),
    .rd_word            (enc_rd_word),
    .rd_data            (rb_rd_data),
    .rd_rvalid          (rb_rd_rvalid),
    .out_valid          (coded_valid),
    .out_ready          (coded_ready),
    .out_data           (coded_data),
    .out_first          (coded_first),
    .out_last           (coded_last),
    .out_fic            (coded_fic),
    .out_phase          (coded_phase),
    .table_hold         (interleave_busy),
    .table_valid        (table_valid),
    .table_id           (table_id),
    .table_used         (table_used),
    .table_sad          (table_sad),
    .table_size         (table_size),
    .event_stream_error (event_stream_error)
  );

  vigor_time_interleaver u_time_interleaver (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .table_valid (table_valid),
    .table_id    (table_id),
    .table_used  (table_used),
    .table_sad   (table_sad),
    .table_size  (table_size),
    .busy        (interleave_busy),
    .in_valid    (coded_valid),
    .in_ready    (coded_ready),
    .in_data     (coded_data),
    .in_first    (coded_first),
    .in_last     (coded_last),
    .in_fic      (coded_fic),
    .in_phase    (coded_phase),
    .out_valid   (cif_out_valid),
    .out_ready   (cif_out_ready),
    .out_data    (cif_out_data),
    .out_first   (cif_out_first),
    .out_last    (cif_out_last),
    .out_fic     (cif_out_fic),
    .out_phase   (cif_out_phase)
  );

  vigor_cif_tx u_cif_tx (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (cif_out_valid),
    .in_ready  (cif_out_ready),
    .in_data   (cif_out_data),
    .in_first  (cif_out_first),
    .in_last   (cif_out_last),
    .in_fic    (cif_out_fic),
    .in_phase  (cif_out_phase),
    .cif_data  (cif_data),
    .cif_valid (cif_valid),
    .cif_first (cif_first),
    .cif_last  (cif_last),
    .cif_fic   (cif_fic),
    .cif_phase (cif_phase),
    .cif_ready (cif_ready)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  vigor_config #(
    .LANES (LANES)
  ) u_config (
    .clk                      (core_clock),
    .rst_n                    (core_reset_n),
    .fifo_valid               (cfg_rd_valid),
    .fifo_word                (cfg_rd_word),
    .fifo_ready               (cfg_rd_ready),
    .reply_valid              (reply_wr_valid),
    .reply_word               (reply_wr_word),
    .reply_ready              (reply_wr_ready),
    .reply_in_reset           (reply_wr_in_reset),
    .rx_event_gray            (rx_event_gray),
    .rx_in_reset              (cfg_rd_in_reset),
    .event_fs_dropped         (event_fs_dropped),
    .event_fs_timeout         (event_fs_timeout),
    .event_rs_uncorrectable   (event_rs_uncorrectable),
    .event_rs_incomplete      (event_rs_incomplete),
    .event_af_error           (event_af_error),
    .event_eti_error          (event_eti_error),
    .event_frame_late         (event_frame_late),
    .event_frame_far          (event_frame_far),
    .event_frame_no_slot      (event_frame_no_slot),
    .event_frame_duplicate    (event_frame_duplicate),
    .event_frame_invalid_time (event_frame_invalid_time),
    .event_frames_released    (event_frames_released),
    .event_frames_muted       (event_frames_muted),
    .event_frames_stale       (event_frames_stale),
    .event_stream_error       (event_stream_error),
    .decode_busy              (decode_busy),
    .codeword_event           (event_rs_codeword),
    .time_valid               (time_valid),
    .time_seconds             (time_seconds),
    .time_ticks               (time_ticks),
    .set_pending              (set_pending),
    .latency                  (latency),
    .next_count               (next_count),
    .next_valid               (next_valid),
    .slot_state               (slot_state),
    .set_valid                (set_valid),
    .set_seconds              (set_seconds),
    .net_delay                (net_delay),
    .enable                   (release_enable)
  );

endmodule
