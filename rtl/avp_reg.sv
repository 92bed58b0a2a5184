// ---------------------------------------------------------------------------
// avp_reg.sv  register block across the fabric and core clocks
// ---------------------------------------------------------------------------

module avp_reg
  import avp_pkg::*;
(
  // fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_rst_fabric,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // core domain
  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_rst_core,
  input  logic        scan_en,

  // configuration
  output logic        cfg_scan_enable,
  output logic        cfg_unmatched_drop,
  output logic [14:0] cfg_timeout,
  output logic        cfg_clear,

  // match table
  output logic        match_we,
  output logic [5:0]  match_index,
  output logic [31:0] match_code,
  output logic [31:0] match_vendor,
  output logic [5:0]  match_ctrl,
  output logic [5:0]  match_rd_index,
  input  logic [31:0] match_rd_code,
  input  logic [31:0] match_rd_vendor,
  input  logic [5:0]  match_rd_ctrl,

  // status and events
  input  logic        clear_busy,
  input  logic [7:0]  ing_level,
  input  logic        ev_message,
  input  logic        ev_malformed,
  input  logic        ev_request,
  input  logic        ev_answer,
  input  logic        ev_paired,
  input  logic        ev_unmatched,
  input  logic        ev_evicted,
  input  logic        ev_timeout,
  input  logic        ev_record,
  input  logic        ev_clear_done
);

  logic                      request;
  logic                      ack;
  logic [CORE_ADDR_BITS-1:0] cross_index;
  logic                      cross_write;
  logic [31:0]               cross_wdata;
  logic [31:0]               core_rdata;
  logic                      irq_core;

  avp_reg_fabric u_fabric (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .core_rst      (core_rst_fabric),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (request),
    .ack           (ack),
    .cross_index   (cross_index),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .match_code    (match_code),
    .match_vendor  (match_vendor),
    .core_rdata    (core_rdata),
    .irq_core      (irq_core),
    .irq           (irq)
  );

  avp_reg_core u_core (
    .clk                (clk),
    .rst                (rst),
    .fabric_rst         (fabric_rst_core),
    .scan_en            (scan_en),
    .request            (request),
    .ack                (ack),
    .cross_index        (cross_index),
    .cross_write        (cross_write),
    .cross_wdata        (cross_wdata),
    .core_rdata         (core_rdata),
    .irq_core           (irq_core),
    .cfg_scan_enable    (cfg_scan_enable),
    .cfg_unmatched_drop (cfg_unmatched_drop),
    .cfg_timeout        (cfg_timeout),
    .cfg_clear          (cfg_clear),
    .match_we           (match_we),
    .match_index        (match_index),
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

endmodule
