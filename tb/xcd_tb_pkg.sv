// ==============================================================
// xcd_tb_pkg.sv   Testbench constants, register map, link words
// ==============================================================

package xcd_tb_pkg;

  // --------------------------------------------------------------
  // Link words as held in the case files
  // --------------------------------------------------------------
  // A case word is chan[38:37], last[36], keep[35:32], data[31:0]. Bit 39
  // is never set in a file, so an all-ones word marks the end of a load.
  typedef logic [39:0] word_t;

  localparam word_t WORD_NONE  = 40'hFF_FFFF_FFFF;
  localparam int    CASE_WORDS = 1 << 16;

  function automatic logic [1:0] word_chan(word_t word);
    return word[38:37];
  endfunction

  function automatic logic word_last(word_t word);
    return word[36];
  endfunction

  function automatic logic [3:0] word_keep(word_t word);
    return word[35:32];
  endfunction

  function automatic logic [31:0] word_data(word_t word);
    return word[31:0];
  endfunction

  function automatic word_t make_word(logic [1:0] chan, logic last, logic [3:0] keep, logic [31:0] data);
    return {1'b0, chan, last, keep, data};
  endfunction

  // --------------------------------------------------------------
  // Tables, in AHB window order
  // --------------------------------------------------------------
  localparam int TABLES      = 7;
  localparam int TABLE_WORDS = 256;

  function automatic string table_name(int table_index);
    case (table_index)
      0:       return "vlc_mb";
      1:       return "vlc_coef0";
      2:       return "vlc_coef1";
      3:       return "ctx_init_i";
      4:       return "ctx_init_pb";
      5:       return "qmat_in";
      default: return "qmat_out";
    endcase
  endfunction

  // Data bits that each table keeps
  function automatic logic [31:0] table_mask(int table_index);
    case (table_index)
      0, 1, 2, 5: return 32'h0000_FFFF;
      default:    return 32'hFFFF_FFFF;
    endcase
  endfunction

  // --------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_CONFIG      = 16'h0008;
  localparam logic [15:0] REG_PD_TIMEOUT  = 16'h000C;
  localparam logic [15:0] REG_UPDATE      = 16'h0010;
  localparam logic [15:0] REG_STATUS      = 16'h0014;
  localparam logic [15:0] REG_INT_STATUS  = 16'h0018;
  localparam logic [15:0] REG_INT_ENABLE  = 16'h001C;
  localparam logic [15:0] REG_MB_COUNT    = 16'h0020;
  localparam logic [15:0] REG_PIC_COUNT   = 16'h0024;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h0028;

  localparam logic [15:0] TABLE_BASE      = 16'h2000;
  localparam logic [15:0] TABLE_STRIDE    = 16'h0400;

  function automatic logic [15:0] table_addr(int table_index, int word_index);
    return TABLE_BASE + 16'(table_index) * TABLE_STRIDE + 16'(word_index * 4);
  endfunction

  // Fields
  localparam logic [31:0] CTRL_ENABLE       = 32'h0000_0001;
  localparam logic [31:0] CTRL_CHAN_ALL     = 32'h0000_0070;
  localparam logic [31:0] CTRL_CHAN_0_2     = 32'h0000_0050;
  localparam logic [31:0] CONFIG_DEFAULT    = 32'h0000_0028;
  localparam logic [31:0] UPDATE_SEND       = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY       = 32'h0000_0001;
  localparam logic [31:0] STATUS_ABORT      = 32'h0000_1000;
  localparam logic [31:0] STATUS_PENDING    = 32'h0001_0000;
  localparam logic [31:0] STATUS_CORE_READY = 32'h0002_0000;
  localparam logic [31:0] INT_PICTURE       = 32'h0000_0001;
  localparam logic [31:0] INT_ERROR         = 32'h0000_0002;
  localparam logic [31:0] INT_ABORT         = 32'h0000_0004;
  localparam logic [31:0] INT_POWER         = 32'h0000_0008;
  localparam logic [31:0] INT_UPDATE        = 32'h0000_0010;
  localparam logic [31:0] INT_ALL           = 32'h0000_001F;

  function automatic logic [2:0] power_state(logic [31:0] status);
    return status[10:8];
  endfunction

  localparam logic [2:0] POWER_OFF = 3'd0;
  localparam logic [2:0] POWER_ON  = 3'd3;

  // Power sequence in core_clk edges
  localparam int POWER_UP_EDGES   = 35;
  localparam int CORE_RESET_EDGES = 2;

  // Access types of the register test
  typedef enum int {ACCESS_RO, ACCESS_RW, ACCESS_W1C, ACCESS_WO} access_t;

  typedef struct {
    logic [15:0] addr;
    string       name;
    access_t     access;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } reg_entry_t;

  localparam int REGISTERS = 11;

  function automatic reg_entry_t reg_entry(int index);
    reg_entry_t entry;
    case (index)
      0:       entry = '{REG_ID,          "ID",          ACCESS_RO,  32'h5843_4431, 32'h0};
      1:       entry = '{REG_CTRL,        "CTRL",        ACCESS_RW,  32'h0,         32'h0000_0071};
      2:       entry = '{REG_CONFIG,      "CONFIG",      ACCESS_RW,  32'h0000_0028, 32'h0000_3FFF};
      3:       entry = '{REG_PD_TIMEOUT,  "PD_TIMEOUT",  ACCESS_RW,  32'h0000_1000, 32'h0000_FFFF};
      4:       entry = '{REG_UPDATE,      "UPDATE",      ACCESS_WO,  32'h0,         32'h0};
      5:       entry = '{REG_STATUS,      "STATUS",      ACCESS_RO,  32'h0,         32'h0};
      6:       entry = '{REG_INT_STATUS,  "INT_STATUS",  ACCESS_W1C, 32'h0,         32'h0000_001F};
      7:       entry = '{REG_INT_ENABLE,  "INT_ENABLE",  ACCESS_RW,  32'h0,         32'h0000_001F};
      8:       entry = '{REG_MB_COUNT,    "MB_COUNT",    ACCESS_RO,  32'h0,         32'h0};
      9:       entry = '{REG_PIC_COUNT,   "PIC_COUNT",   ACCESS_RO,  32'h0,         32'h0};
      default: entry = '{REG_ERROR_COUNT, "ERROR_COUNT", ACCESS_RO,  32'h0,         32'h0};
    endcase
    return entry;
  endfunction

  // Addresses that answer ERROR
  localparam int UNMAPPED = 5;

  function automatic logic [15:0] unmapped_addr(int index);
    case (index)
      0:       return 16'h002C;
      1:       return 16'h1000;
      2:       return 16'h1FFC;
      3:       return 16'h3C00;
      default: return 16'hFFFC;
    endcase
  endfunction

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HBURST_SINGLE = 3'b000;
  localparam logic [3:0] HPROT_DATA    = 4'b0011;

  // --------------------------------------------------------------
  // Link byte order
  // --------------------------------------------------------------
  // The first byte of a word in stream order is data[31:24], with keep[3]
  function automatic logic [7:0] word_byte(word_t word, int position);
    return word[31 - 8 * position -: 8];
  endfunction

  function automatic logic byte_kept(word_t word, int position);
    return word[35 - position];
  endfunction

  // --------------------------------------------------------------
  // Picture scan of an MPEG-2 input case
  // --------------------------------------------------------------
  // Finds the pictures of each channel and their macroblock counts from the
  // sequence header and sequence extension, so that the throughput figure
  // does not depend on anything that the design reports.
  class picture_scan;
    int          picture_mbs   [$];
    int          picture_chan  [$];
    int          picture_word  [$];
    int          unit_end_word [$];
    logic [23:0] history       [4];
    int          width         [4];
    int          height        [4];
    bit          progressive   [4];
    int          header_left   [4];
    logic [7:0]  header_code   [4];
    int          header_byte   [4];
    logic [7:0]  header_bytes  [4][8];

    function new();
      foreach (history[i]) begin
        history[i]     = 24'hFFFFFF;
        width[i]       = 0;
        height[i]      = 0;
        progressive[i] = 1'b1;
        header_left[i] = 0;
      end
    endfunction

    function void take_byte(int chan, logic [7:0] value, int word_index);
      if (header_left[chan] > 0) begin
        header_bytes[chan][header_byte[chan]] = value;
        header_byte[chan]++;
        header_left[chan]--;
        if (header_left[chan] == 0)
          header_done(chan);
      end
      if (history[chan] == 24'h000001) begin
        if (value == 8'hB3 || value == 8'hB5) begin
          header_code[chan] = value;
          header_left[chan] = 3;
          header_byte[chan] = 0;
        end else if (value == 8'h00) begin
          picture_chan.push_back(chan);
          picture_word.push_back(word_index);
          picture_mbs.push_back(mb_count(chan));
        end
      end
      history[chan] = {history[chan][15:0], value};
    endfunction

    function void header_done(int chan);
      logic [7:0] b0, b1, b2;
      b0 = header_bytes[chan][0];
      b1 = header_bytes[chan][1];
      b2 = header_bytes[chan][2];
      if (header_code[chan] == 8'hB3) begin
        width[chan]  = {b0, b1[7:4]};
        height[chan] = {b1[3:0], b2};
      end else if (b0[7:4] == 4'h1) begin
        progressive[chan] = b1[3];
      end
    endfunction

    function int mb_count(int chan);
      int rows;
      if (progressive[chan])
        rows = (height[chan] + 15) / 16;
      else
        rows = 2 * ((height[chan] + 31) / 32);
      return ((width[chan] + 15) / 16) * rows;
    endfunction

    function void take_word(word_t word, int word_index);
      for (int k = 0; k < 4; k++)
        if (byte_kept(word, k))
          take_byte(word_chan(word), word_byte(word, k), word_index);
      if (word_last(word))
        unit_end_word.push_back(word_index);
    endfunction

    function longint total_mbs();
      longint total;
      total = 0;
      foreach (picture_mbs[i])
        total += picture_mbs[i];
      return total;
    endfunction
  endclass

endpackage
