// ==============================================================
// xcd_core.sv   Switched domain: the transcoding pipeline
// ==============================================================

module xcd_core
  import xcd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    port_en,
  input  logic                    drain_req,
  input  cfg_t                    cfg,

  // Stream input
  input  logic                    si_valid,
  output logic                    si_ready,
  input  logic [31:0]             si_data,
  input  logic [1:0]              si_chan,
  input  logic                    si_last,
  input  logic [3:0]              si_keep,

  // Stream output
  output logic                    so_valid,
  input  logic                    so_ready,
  output logic [31:0]             so_data,
  output logic [1:0]              so_chan,
  output logic                    so_last,
  output logic [3:0]              so_keep,

  // Status
  output status_t                 status,
  output logic                    idle,

  // Table reads, two cycles from request to data
  output logic [TABLES-1:0]       tbl_en,
  output logic [TABLES-1:0][7:0]  tbl_addr,
  output logic                    qin_we,
  output logic [15:0]             qin_wdata,
  input  logic [TABLES-1:0][31:0] tbl_rdata,

  // Scan, stitched after placement
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // Words into the header parser
  logic        word_valid, word_ready, word_last;
  logic [31:0] word_data;
  logic [3:0]  word_keep;
  logic [1:0]  word_chan;

  // Bit window and slice hand-over
  logic [31:0] bits_window;
  logic [5:0]  bits_avail;
  logic        bits_take;
  logic [5:0]  bits_count;
  logic        slice_go, slice_done;
  logic [6:0]  slice_mb_y;
  logic [4:0]  slice_qscale_code;

  // Picture
  pic_t        pic;
  cfg_t        pic_cfg;
  logic        pic_valid, pic_ready, pic_end;
  logic        stream_error;
  logic        pic_keep, pic_drop;
  logic        in_idle, hdr_idle;

  // Quant matrix table, written by the header parser and read by the inverse quantizer
  logic        hdr_qin_we;
  logic [7:0]  hdr_qin_addr;
  logic [15:0] hdr_qin_wdata;
  logic        iq_qin_en;
  logic [7:0]  iq_qin_addr;

  // Parser tables
  logic [2:0]       vlc_en;
  logic [2:0][7:0]  vlc_addr;

  // Parser outputs
  logic        mb_valid, mb_ready;
  mb_t         mb;
  logic        mbq_valid, mbq_ready;
  mbinfo_t     mbq;
  logic        coef_valid, coef_ready;
  coef_t       coef;

  // Coefficient rows
  logic        dq_valid, dq_ready;
  dqrow_t      dq;
  mbinfo_t     dq_info;
  logic        cv_valid, cv_ready;
  cvrow_t      cv;
  mbinfo_t     cv_info;

  // Requantizer
  logic        rq_qout_en;
  logic [7:0]  rq_qout_addr;
  logic        res_valid, res_ready;
  mbres_t      res;
  logic        lv_rd_en;
  logic [1:0]  lv_rd_slot;
  logic [6:0]  lv_rd_addr;
  logic [47:0] lv_rd_data;
  logic        lv_release;

  // Remapper
  logic        mbh_valid, mbh_ready;
  mbh_t        mbh;
  logic        rm_qout_en;
  logic [7:0]  rm_qout_addr;

  // Above row, remapper and intra predictor ports
  logic        am_rm_en, am_rm_we, am_rm_gnt;
  logic [7:0]  am_rm_addr;
  logic [63:0] am_rm_wdata, am_rm_rdata;
  logic [7:0]  am_rm_intra_fetched;
  logic        am_ip_en, am_ip_we, am_ip_gnt;
  logic [7:0]  am_ip_addr;
  logic [63:0] am_ip_wdata, am_ip_rdata;

  // Slices
  logic        sl_bin_valid, sl_bin_ready;
  logic        sl_cabac_valid, sl_cabac_ready;
  logic        sl_nal_valid, sl_nal_ready;
  slice_t      slice;

  // Bins and bytes
  logic        bin_valid, bin_ready;
  bin_t        bin;
  logic        ci_en;
  logic [7:0]  ci_addr;
  logic        ci_pb;
  logic        cbyte_valid, cbyte_ready, cbyte_last;
  logic [7:0]  cbyte_data;
  logic        nal_idle, nal_pic_done;

  // --------------------------------------------------------------
  // Reset release by unit
  // --------------------------------------------------------------
  // The switched domain's reset leaves one always-on register and would
  // reach every register of the domain in the same cycle, across the
  // die. Each unit instead leaves reset one cycle later from a register
  // of its own, placed among its loads, so that the long wire carries
  // only the release into these twelve registers.
  localparam int UNITS = 12;

  logic [UNITS-1:0] unit_rst_n;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_release
    xcd_reset_release u_release (
      .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .unit_rst_n(unit_rst_n[unit]));
  end

  // --------------------------------------------------------------
  // Stream input
  // --------------------------------------------------------------
  xcd_stream_in u_stream_in (
    .clk(clk), .rst_n(unit_rst_n[0]), .port_en(port_en), .drain_req(drain_req),
    .si_valid(si_valid), .si_ready(si_ready), .si_data(si_data),
    .si_chan(si_chan), .si_last(si_last), .si_keep(si_keep),
    .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data),
    .word_keep(word_keep), .word_last(word_last), .word_chan(word_chan),
    .idle(in_idle));

  // --------------------------------------------------------------
  // Header parser
  // --------------------------------------------------------------
  xcd_headers u_headers (
    .clk(clk), .rst_n(unit_rst_n[1]), .cfg(cfg),
    .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data),
    .word_keep(word_keep), .word_last(word_last), .word_chan(word_chan),
    .bits_window(bits_window), .bits_avail(bits_avail), .bits_take(bits_take), .bits_count(bits_count),
    .slice_go(slice_go), .slice_done(slice_done), .slice_mb_y(slice_mb_y), .slice_qscale_code(slice_qscale_code),
    .pic(pic), .pic_valid(pic_valid), .pic_ready(pic_ready), .pic_end(pic_end),
    .qin_we(hdr_qin_we), .qin_addr(hdr_qin_addr), .qin_wdata(hdr_qin_wdata),
    .stream_error(stream_error), .idle(hdr_idle));

  // --------------------------------------------------------------
  // Configuration of the picture in flight
  // --------------------------------------------------------------
  // Loaded at the acceptance and held until the next one, which comes only
  // after the picture has left. The requantizer and the packer read this
  // copy, so an update never reaches a picture that has started.
  always_ff @(posedge clk) begin
    if (pic_valid && pic_ready)
      pic_cfg <= cfg;
  end

  // --------------------------------------------------------------
  // Macroblock parser
  // --------------------------------------------------------------
  xcd_mb_parser u_mb_parser (
    .clk(clk), .rst_n(unit_rst_n[2]), .pic(pic),
    .bits_window(bits_window), .bits_avail(bits_avail), .bits_take(bits_take), .bits_count(bits_count),
    .slice_go(slice_go), .slice_done(slice_done), .slice_mb_y(slice_mb_y), .slice_qscale_code(slice_qscale_code),
    .vlc_en(vlc_en), .vlc_addr(vlc_addr),
    .vlc_rdata({tbl_rdata[TBL_VLC_COEF1][15:0], tbl_rdata[TBL_VLC_COEF0][15:0], tbl_rdata[TBL_VLC_MB][15:0]}),
    .mb_valid(mb_valid), .mb_ready(mb_ready), .mb(mb),
    .mbq_valid(mbq_valid), .mbq_ready(mbq_ready), .mbq(mbq),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef(coef));

  // --------------------------------------------------------------
  // Inverse quantizer
  // --------------------------------------------------------------
  xcd_iq u_iq (
    .clk(clk), .rst_n(unit_rst_n[3]), .pic(pic),
    .mbq_valid(mbq_valid), .mbq_ready(mbq_ready), .mbq(mbq),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef(coef),
    .qin_en(iq_qin_en), .qin_addr(iq_qin_addr), .qin_rdata(tbl_rdata[TBL_QMAT_IN][15:0]),
    .dq_valid(dq_valid), .dq_ready(dq_ready), .dq(dq), .dq_info(dq_info));

  // --------------------------------------------------------------
  // Conversion array
  // --------------------------------------------------------------
  xcd_convert #(.DOT_UNITS(DOT_UNITS)) u_convert (
    .clk(clk), .rst_n(unit_rst_n[4]),
    .dq_valid(dq_valid), .dq_ready(dq_ready), .dq(dq), .dq_info(dq_info),
    .cv_valid(cv_valid), .cv_ready(cv_ready), .cv(cv), .cv_info(cv_info));

  // --------------------------------------------------------------
  // Requantizer with the intra predictor behind it
  // --------------------------------------------------------------
  xcd_requant u_requant (
    .clk(clk), .rst_n(unit_rst_n[5]), .pic(pic), .cfg(pic_cfg),
    .cv_valid(cv_valid), .cv_ready(cv_ready), .cv(cv), .cv_info(cv_info),
    .qout_en(rq_qout_en), .qout_addr(rq_qout_addr), .qout_rdata(tbl_rdata[TBL_QMAT_OUT]),
    .am_en(am_ip_en), .am_we(am_ip_we), .am_addr(am_ip_addr), .am_wdata(am_ip_wdata),
    .am_gnt(am_ip_gnt), .am_rdata(am_ip_rdata),
    .res_valid(res_valid), .res_ready(res_ready), .res(res),
    .lv_rd_en(lv_rd_en), .lv_rd_slot(lv_rd_slot), .lv_rd_addr(lv_rd_addr), .lv_rd_data(lv_rd_data),
    .lv_release(lv_release));

  // --------------------------------------------------------------
  // Vector remapper and the above row
  // --------------------------------------------------------------
  xcd_remap u_remap (
    .clk(clk), .rst_n(unit_rst_n[6]), .pic(pic),
    .mb_valid(mb_valid), .mb_ready(mb_ready), .mb(mb),
    .am_en(am_rm_en), .am_we(am_rm_we), .am_addr(am_rm_addr), .am_wdata(am_rm_wdata),
    .am_gnt(am_rm_gnt), .am_rdata(am_rm_rdata), .am_intra_fetched(am_rm_intra_fetched),
    .mbh_valid(mbh_valid), .mbh_ready(mbh_ready), .mbh(mbh));

  xcd_above_store u_above_store (
    .clk(clk), .rst_n(unit_rst_n[7]),
    .rm_en(am_rm_en), .rm_we(am_rm_we), .rm_addr(am_rm_addr), .rm_wdata(am_rm_wdata),
    .rm_gnt(am_rm_gnt), .rm_rdata(am_rm_rdata), .rm_intra_fetched(am_rm_intra_fetched),
    .ip_en(am_ip_en), .ip_we(am_ip_we), .ip_addr(am_ip_addr), .ip_wdata(am_ip_wdata),
    .ip_gnt(am_ip_gnt), .ip_rdata(am_ip_rdata));

  // --------------------------------------------------------------
  // Core control
  // --------------------------------------------------------------
  xcd_core_ctrl u_core_ctrl (
    .clk(clk), .rst_n(unit_rst_n[8]), .cfg(cfg),
    .pic(pic), .pic_valid(pic_valid), .pic_ready(pic_ready), .pic_end(pic_end),
    .stream_error(stream_error),
    .slice(slice),
    .sl_bin_valid(sl_bin_valid), .sl_bin_ready(sl_bin_ready),
    .sl_cabac_valid(sl_cabac_valid), .sl_cabac_ready(sl_cabac_ready),
    .sl_nal_valid(sl_nal_valid), .sl_nal_ready(sl_nal_ready),
    .mb_retired(mbh_valid & mbh_ready),
    .nal_idle(nal_idle), .nal_pic_done(nal_pic_done),
    .pic_keep(pic_keep), .pic_drop(pic_drop), .in_idle(in_idle), .hdr_idle(hdr_idle),
    .status(status), .idle(idle));

  // --------------------------------------------------------------
  // Binarizer and arithmetic coder
  // --------------------------------------------------------------
  xcd_binarize u_binarize (
    .clk(clk), .rst_n(unit_rst_n[9]), .pic(pic),
    .slice(slice), .sl_valid(sl_bin_valid), .sl_ready(sl_bin_ready),
    .mbh_valid(mbh_valid), .mbh_ready(mbh_ready), .mbh(mbh),
    .res_valid(res_valid), .res_ready(res_ready), .res(res),
    .lv_rd_en(lv_rd_en), .lv_rd_slot(lv_rd_slot), .lv_rd_addr(lv_rd_addr), .lv_rd_data(lv_rd_data),
    .lv_release(lv_release),
    .bin_valid(bin_valid), .bin_ready(bin_ready), .bin(bin));

  xcd_cabac u_cabac (
    .clk(clk), .rst_n(unit_rst_n[10]),
    .slice(slice), .sl_valid(sl_cabac_valid), .sl_ready(sl_cabac_ready),
    .ci_en(ci_en), .ci_pb(ci_pb), .ci_addr(ci_addr),
    .ci_rdata(ci_pb ? tbl_rdata[TBL_CTX_INIT_PB] : tbl_rdata[TBL_CTX_INIT_I]),
    .bin_valid(bin_valid), .bin_ready(bin_ready), .bin(bin),
    .byte_valid(cbyte_valid), .byte_ready(cbyte_ready), .byte_data(cbyte_data), .byte_last(cbyte_last));

  // --------------------------------------------------------------
  // NAL packer and stream output
  // --------------------------------------------------------------
  xcd_nal u_nal (
    .clk(clk), .rst_n(unit_rst_n[11]), .port_en(port_en), .cfg(pic_cfg), .pic(pic),
    .slice(slice), .sl_valid(sl_nal_valid), .sl_ready(sl_nal_ready),
    .byte_valid(cbyte_valid), .byte_ready(cbyte_ready), .byte_data(cbyte_data), .byte_last(cbyte_last),
    .pic_keep(pic_keep), .pic_drop(pic_drop),
    .so_valid(so_valid), .so_ready(so_ready), .so_data(so_data), .so_chan(so_chan),
    .so_last(so_last), .so_keep(so_keep),
    .idle(nal_idle), .pic_done(nal_pic_done));

  // --------------------------------------------------------------
  // Table requests
  // --------------------------------------------------------------
  assign tbl_en[TBL_VLC_MB]        = vlc_en[0];
  assign tbl_en[TBL_VLC_COEF0]     = vlc_en[1];
  assign tbl_en[TBL_VLC_COEF1]     = vlc_en[2];
  assign tbl_en[TBL_CTX_INIT_I]    = ci_en & ~ci_pb;
  assign tbl_en[TBL_CTX_INIT_PB]   = ci_en & ci_pb;
  assign tbl_en[TBL_QMAT_IN]       = iq_qin_en | hdr_qin_we;
  assign tbl_en[TBL_QMAT_OUT]      = rq_qout_en;

  assign tbl_addr[TBL_VLC_MB]      = vlc_addr[0];
  assign tbl_addr[TBL_VLC_COEF0]   = vlc_addr[1];
  assign tbl_addr[TBL_VLC_COEF1]   = vlc_addr[2];
  assign tbl_addr[TBL_CTX_INIT_I]  = ci_addr;
  assign tbl_addr[TBL_CTX_INIT_PB] = ci_addr;
  assign tbl_addr[TBL_QMAT_IN]     = hdr_qin_we ? hdr_qin_addr : iq_qin_addr;
  assign tbl_addr[TBL_QMAT_OUT]    = rq_qout_addr;

  assign qin_we    = hdr_qin_we;
  assign qin_wdata = hdr_qin_wdata;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
