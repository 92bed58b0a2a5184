// ---------------------------------------------------------------------------
// avp_slice.sv  AVP decoder and transaction matcher slice
// ---------------------------------------------------------------------------

module avp_slice #(
  parameter int MATCH_ENTRIES = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [4:0]   in_count,
  input  logic [31:0]  in_meta,

  // records
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,

  // timestamp
  input  logic [31:0]  timestamp,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // interrupt
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // resets
  logic         core_rst;
  logic         core_synced_n;
  logic         core_rst_fabric;
  logic         fabric_rst;
  logic         fabric_rst_core;
  logic         fabric_reset_n;

  // ingress to header decoder
  logic         ing_valid;
  logic         ing_ready;
  logic [127:0] ing_data;
  logic         ing_start;
  logic         ing_end;
  logic [4:0]   ing_count;
  logic [31:0]  ing_meta;
  logic         ing_frame_error;
  logic [7:0]   ing_level;

  // header decoder to walker
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         hdr_start;
  logic         hdr_end;
  logic         hdr_error;

  // walker to extractor
  logic         walk_valid;
  logic [127:0] walk_data;
  logic         walk_start;
  logic         walk_end;
  logic         walk_malformed;
  logic         extract_valid;
  logic [2:0]   extract_action;
  logic [15:0]  extract_first;
  logic [15:0]  extract_end;
  logic         msg_sent;
  logic         msg_dropped;

  // extractor to table
  logic         op_valid;
  logic         op_ready;
  logic         op_answer;
  logic [47:0]  op_key;
  logic [127:0] op_summary;

  // table to output
  logic         record_valid;
  logic [255:0] record_data;
  logic         record_credit;

  // configuration
  logic         cfg_scan_enable;
  logic         cfg_unmatched_drop;
  logic [14:0]  cfg_timeout;
  logic         cfg_clear;

  // match table access
  logic         match_we;
  logic [5:0]   match_index;
  logic [31:0]  match_code;
  logic [31:0]  match_vendor;
  logic [5:0]   match_ctrl;
  logic [5:0]   match_rd_index;
  logic [31:0]  match_rd_code;
  logic [31:0]  match_rd_vendor;
  logic [5:0]   match_rd_ctrl;

  // events
  logic         ev_message;
  logic         ev_malformed;
  logic         ev_request;
  logic         ev_answer;
  logic         ev_paired;
  logic         ev_unmatched;
  logic         ev_evicted;
  logic         ev_timeout;
  logic         clear_busy;
  logic         ev_clear_done;
  logic         ev_record;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  avp_reset_sync u_core_reset (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .test_reset_n (core_rst_n),
    .synced_n     (core_synced_n),
    .reset        (core_rst)
  );

  // The AHB reset is released synchronously to fabric_clk and used as it is
  assign fabric_rst = !fabric_rst_n;

  // The core copy starts from a fabric flop, so the pin stays a plain
  // synchronous input of the fabric domain
  always_ff @(posedge fabric_clk) begin
    fabric_reset_n <= fabric_rst_n;
  end

  // Each domain's copy of the other's reset only clears the handshake
  /* verilator lint_off PINCONNECTEMPTY */
  avp_reset_sync u_core_reset_fabric (
    .clk          (fabric_clk),
    .reset_n      (core_synced_n),
    .test_mode    (test_mode),
    .test_reset_n (core_rst_n),
    .synced_n     (),
    .reset        (core_rst_fabric)
  );

  avp_reset_sync u_fabric_reset_core (
    .clk          (core_clk),
    .reset_n      (fabric_reset_n),
    .test_mode    (test_mode),
    .test_reset_n (fabric_rst_n),
    .synced_n     (),
    .reset        (fabric_rst_core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Ingress buffer
  // ---------------------------------------------------------------------------

  avp_ing u_ing (
    .clk             (core_clk),
    .rst             (core_rst),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_start        (in_start),
    .in_end          (in_end),
    .in_count        (in_count),
    .in_meta         (in_meta),
    .clear_busy      (clear_busy),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_start       (ing_start),
    .ing_end         (ing_end),
    .ing_count       (ing_count),
    .ing_meta        (ing_meta),
    .ing_frame_error (ing_frame_error),
    .ing_level       (ing_level)
  );

  // ---------------------------------------------------------------------------
  // Header decoder
  // ---------------------------------------------------------------------------

  avp_hdr u_hdr (
    .clk             (core_clk),
    .rst             (core_rst),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_start       (ing_start),
    .ing_end         (ing_end),
    .ing_count       (ing_count),
    .ing_meta        (ing_meta),
    .ing_frame_error (ing_frame_error),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_start       (hdr_start),
    .hdr_end         (hdr_end),
    .hdr_error       (hdr_error)
  );

  // ---------------------------------------------------------------------------
  // AVP walker
  // ---------------------------------------------------------------------------

  avp_avw #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_avw (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_start       (hdr_start),
    .hdr_end         (hdr_end),
    .hdr_error       (hdr_error),
    .match_we        (match_we),
    .match_index     (match_index),
    .match_code      (match_code),
    .match_vendor    (match_vendor),
    .match_ctrl      (match_ctrl),
    .match_rd_index  (match_rd_index),
    .match_rd_code   (match_rd_code),
    .match_rd_vendor (match_rd_vendor),
    .match_rd_ctrl   (match_rd_ctrl),
    .walk_valid      (walk_valid),
    .walk_data       (walk_data),
    .walk_start      (walk_start),
    .walk_end        (walk_end),
    .walk_malformed  (walk_malformed),
    .extract_valid   (extract_valid),
    .extract_action  (extract_action),
    .extract_first   (extract_first),
    .extract_end     (extract_end),
    .msg_sent        (msg_sent),
    .msg_dropped     (msg_dropped)
  );

  // ---------------------------------------------------------------------------
  // Extractor
  // ---------------------------------------------------------------------------

  avp_ext u_ext (
    .clk            (core_clk),
    .rst            (core_rst),
    .walk_valid     (walk_valid),
    .walk_data      (walk_data),
    .walk_start     (walk_start),
    .walk_end       (walk_end),
    .walk_malformed (walk_malformed),
    .extract_valid  (extract_valid),
    .extract_action (extract_action),
    .extract_first  (extract_first),
    .extract_end    (extract_end),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_answer      (op_answer),
    .op_key         (op_key),
    .op_summary     (op_summary),
    .msg_sent       (msg_sent),
    .msg_dropped    (msg_dropped),
    .ev_message     (ev_message),
    .ev_malformed   (ev_malformed)
  );

  // ---------------------------------------------------------------------------
  // Transaction table
  // ---------------------------------------------------------------------------

  avp_txt u_txt (
    .clk                (core_clk),
    .rst                (core_rst),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_answer          (op_answer),
    .op_key             (op_key),
    .op_summary         (op_summary),
    .timestamp          (timestamp),
    .ing_level          (ing_level),
    .cfg_scan_enable    (cfg_scan_enable),
    .cfg_unmatched_drop (cfg_unmatched_drop),
    .cfg_timeout        (cfg_timeout),
    .cfg_clear          (cfg_clear),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_credit      (record_credit),
    .ev_request         (ev_request),
    .ev_answer          (ev_answer),
    .ev_paired          (ev_paired),
    .ev_unmatched       (ev_unmatched),
    .ev_evicted         (ev_evicted),
    .ev_timeout         (ev_timeout),
    .clear_busy         (clear_busy),
    .ev_clear_done      (ev_clear_done)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  avp_out u_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_credit (record_credit),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .ev_record     (ev_record)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  avp_reg u_reg (
    .fabric_clk         (fabric_clk),
    .fabric_rst         (fabric_rst),
    .core_rst_fabric    (core_rst_fabric),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq),
    .clk                (core_clk),
    .rst                (core_rst),
    .fabric_rst_core    (fabric_rst_core),
    .scan_en            (scan_en),
    .cfg_scan_enable    (cfg_scan_enable),
    .cfg_unmatched_drop (cfg_unmatched_drop),
    .cfg_timeout        (cfg_timeout),
    .cfg_clear          (cfg_clear),
    .match_we           (match_we),
    .match_index        (match_index),
    .match_code         (match_code),
    .match_vendor       (match_vendor),
    .match_ctrl         (match_ctrl),
    .match_rd_index     (match_rd_index),
    .match_rd_code      (match_rd_code),
    .match_rd_vendor    (match_rd_vendor),
    .match_rd_ctrl      (match_rd_ctrl),
    .clear_busy         (clear_busy),
    .ing_level          (ing_level),
    .ev_message         (ev_message),
    .ev_malformed       (ev_malformed),
    .ev_request         (ev_request),
    .ev_answer          (ev_answer),
    .ev_paired          (ev_paired),
    .ev_unmatched       (ev_unmatched),
    .ev_evicted         (ev_evicted),
    .ev_timeout         (ev_timeout),
    .ev_record          (ev_record),
    .ev_clear_done      (ev_clear_done)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
