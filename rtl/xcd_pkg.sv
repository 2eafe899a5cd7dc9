// ==============================================================
// xcd_pkg.sv   Shared parameters and inter-unit records
// ==============================================================

package xcd_pkg;

  // Sizing
  localparam int DOT_UNITS    = 2;
  localparam int CHANNELS     = 3;
  localparam int MB_WIDTH_MAX = 120;
  localparam int MB_ROWS_MAX  = 68;

  // Picture coding types
  localparam logic [1:0] PIC_I = 2'd1;
  localparam logic [1:0] PIC_P = 2'd2;
  localparam logic [1:0] PIC_B = 2'd3;

  // Table numbers, also the AHB window order
  localparam int TBL_VLC_MB      = 0;
  localparam int TBL_VLC_COEF0   = 1;
  localparam int TBL_VLC_COEF1   = 2;
  localparam int TBL_CTX_INIT_I  = 3;
  localparam int TBL_CTX_INIT_PB = 4;
  localparam int TBL_QMAT_IN     = 5;
  localparam int TBL_QMAT_OUT    = 6;
  localparam int TABLES          = 7;

  // --------------------------------------------------------------
  // Configuration and status across the always-on boundary
  // --------------------------------------------------------------
  typedef struct packed {
    logic              enable;
    logic [2:0]        chan_enable;
    logic [7:0]        level_idc;
    logic signed [5:0] qp_offset;
  } cfg_t;

  typedef struct packed {
    logic        toggle;
    logic        busy;
    logic [1:0]  chan;
    logic [31:0] mb_count;
    logic [15:0] pic_count;
    logic [15:0] error_count;
  } status_t;

  // --------------------------------------------------------------
  // Picture parameters, header parser to every later unit
  // --------------------------------------------------------------
  typedef struct packed {
    logic [1:0] chan;
    logic [1:0] coding_type;
    logic [6:0] mb_width;
    logic [6:0] mb_height;
    logic [3:0] f_code_fwd_h;
    logic [3:0] f_code_fwd_v;
    logic [3:0] f_code_bwd_h;
    logic [3:0] f_code_bwd_v;
    logic [1:0] intra_dc_precision;
    logic       frame_pred_frame_dct;
    logic       q_scale_type;
    logic       intra_vlc_format;
    logic       alternate_scan;
    logic [9:0] temporal_reference;
    logic [7:0] frame_num;
    logic       idr;
    logic       gop_start;
    logic       concealment_motion_vectors;
  } pic_t;

  // --------------------------------------------------------------
  // Macroblock header, parser to remapper and inverse quantizer
  // --------------------------------------------------------------
  typedef struct packed {
    logic [6:0]       mb_x;
    logic [6:0]       mb_y;
    logic             slice_first;
    logic [6:0]       skip_run;
    logic             intra;
    logic             motion_fwd;
    logic             motion_bwd;
    logic             pattern;
    logic [1:0]       motion_type;
    logic             dct_type;
    logic [4:0]       qscale_code;
    logic [5:0]       cbp;
    logic [3:0]       field_select;
    logic [7:0][4:0]  motion_code;
    logic [7:0][7:0]  motion_residual;
    logic [7:0]       motion_code_msb;
  } mb_t;

  // --------------------------------------------------------------
  // Run-level token, parser to inverse quantizer
  // --------------------------------------------------------------
  typedef struct packed {
    logic               mb_start;
    logic               mb_last;
    logic [2:0]         block;
    logic               dc;
    logic               eob;
    logic [5:0]         run;
    logic signed [11:0] level;
  } coef_t;

  // --------------------------------------------------------------
  // Macroblock side data travelling with coefficient rows
  // --------------------------------------------------------------
  typedef struct packed {
    logic [1:0] chan;
    logic [6:0] mb_x;
    logic [6:0] mb_y;
    logic       intra;
    logic       dct_type;
    logic [5:0] cbp;
    logic [4:0] qscale_code;
    logic       slice_first;
  } mbinfo_t;

  // Dequantized row, inverse quantizer to conversion array
  typedef struct packed {
    logic                    mb_first;
    logic                    mb_last;
    logic [2:0]              block;
    logic [2:0]              row;
    logic [7:0][11:0]        data;
  } dqrow_t;

  // Converted row, conversion array to requantizer
  typedef struct packed {
    logic                    mb_first;
    logic                    mb_last;
    logic [2:0]              block;
    logic [2:0]              row;
    logic [7:0][17:0]        data;
  } cvrow_t;

  // --------------------------------------------------------------
  // H.264 macroblock header, remapper to binarizer
  // --------------------------------------------------------------
  localparam logic [2:0] MBT_P_SKIP = 3'd0;
  localparam logic [2:0] MBT_P_L0   = 3'd1;
  localparam logic [2:0] MBT_B_L0   = 3'd2;
  localparam logic [2:0] MBT_B_L1   = 3'd3;
  localparam logic [2:0] MBT_B_BI   = 3'd4;
  localparam logic [2:0] MBT_I_NXN  = 3'd5;

  typedef struct packed {
    logic [6:0]          mb_x;
    logic [6:0]          mb_y;
    logic [2:0]          mb_type;
    logic                residual;
    logic signed [13:0]  mvd_l0_x;
    logic signed [13:0]  mvd_l0_y;
    logic signed [13:0]  mvd_l1_x;
    logic signed [13:0]  mvd_l1_y;
    logic [1:0]          mvd_inc_l0_x;
    logic [1:0]          mvd_inc_l0_y;
    logic [1:0]          mvd_inc_l1_x;
    logic [1:0]          mvd_inc_l1_y;
    logic                pic_last;
  } mbh_t;

  // Residual summary of one coded macroblock, requantizer to binarizer
  typedef struct packed {
    logic [1:0] slot;
    logic [5:0] qp;
    logic [3:0] cbp_luma;
    logic [1:0] cbp_chroma;
    logic [1:0] cbf_chroma_dc;
    logic [7:0] cbf_chroma_ac;
  } mbres_t;

  // --------------------------------------------------------------
  // Bins, binarizer to arithmetic coder
  // --------------------------------------------------------------
  localparam logic [1:0] BIN_REGULAR   = 2'd0;
  localparam logic [1:0] BIN_BYPASS    = 2'd1;
  localparam logic [1:0] BIN_TERMINATE = 2'd2;

  typedef struct packed {
    logic [1:0] mode;
    logic       value;
    logic [9:0] ctx;
    logic       slice_last;
  } bin_t;

  // Slice start, core control to coder and NAL packer
  typedef struct packed {
    logic [1:0] chan;
    logic [1:0] slice_type;
    logic [5:0] slice_qp;
    logic [7:0] frame_num;
    logic [9:0] poc_lsb;
    logic       idr;
    logic       sps_pps;
  } slice_t;

endpackage
