// ==============================================================
// xcd_binarize_levels.sv   Level loader and residual block buffers
// ==============================================================

module xcd_binarize_levels (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  slot,
  input  logic [13:0] mask,
  output logic        lv_rd_en,
  output logic [1:0]  lv_rd_slot,
  output logic [6:0]  lv_rd_addr,
  input  logic [47:0] lv_rd_data,
  output logic        lv_release,
  output logic        ready,
  input  logic        consume,
  output logic [65:0] map,
  output logic [6:0]  last_q,
  output logic [4:0]  last_word,
  output logic [1:0]  last_lane,
  input  logic [4:0]  fetch_word,
  input  logic [1:0]  fetch_lane,
  output logic [15:0] fetch_level
);

  // --------------------------------------------------------------
  // Block geometry: blocks 0-3 luma, 4-5 chroma DC, 6-13 chroma AC
  // --------------------------------------------------------------
  function automatic logic [6:0] first_word(input logic [3:0] id);
    case (id)
      4'd0: first_word = 7'd0;
      4'd1: first_word = 7'd21;
      4'd2: first_word = 7'd42;
      4'd3: first_word = 7'd64;
      4'd4: first_word = 7'd85;
      4'd5: first_word = 7'd86;
      default: first_word = 7'd58 + {id, 2'b00} + {3'd0, id};
    endcase
  endfunction

  function automatic logic [1:0] first_lane(input logic [3:0] id);
    case (id)
      4'd1: first_lane = 2'd1;
      4'd2: first_lane = 2'd2;
      4'd4: first_lane = 2'd1;
      4'd5: first_lane = 2'd2;
      default: first_lane = 2'd0;
    endcase
  endfunction

  function automatic logic [6:0] block_levels(input logic [3:0] id);
    if (id < 4'd4) begin
      block_levels = 7'd64;
    end else if (id < 4'd6) begin
      block_levels = 7'd4;
    end else begin
      block_levels = 7'd15;
    end
  endfunction

  function automatic logic [4:0] block_words(input logic [3:0] id);
    if (id < 4'd4) begin
      block_words = 5'd22;
    end else if (id < 4'd6) begin
      block_words = 5'd2;
    end else begin
      block_words = 5'd5;
    end
  endfunction

  function automatic logic [3:0] lowest(input logic [13:0] bits);
    lowest = 4'd0;
    for (int i = 13; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // --------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------
  logic [13:0] pending;
  logic [3:0]  issue_id;
  logic [4:0]  issue_word;
  logic        issue_buf;
  logic        issue_go;
  logic        issue_end;
  logic [1:0]  claimed;
  logic [1:0]  landed;
  logic        read_buf;

  assign issue_id = lowest(pending);
  assign issue_go = (pending != 14'd0) & ~claimed[issue_buf];
  assign issue_end = issue_word == block_words(issue_id) - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 14'd0;
      issue_word <= 5'd0;
      issue_buf <= 1'b0;
      lv_rd_en <= 1'b0;
      lv_rd_slot <= 2'd0;
      lv_rd_addr <= 7'd0;
    end else begin
      lv_rd_en <= issue_go;
      if (start) begin
        pending <= mask;
        issue_word <= 5'd0;
        lv_rd_slot <= slot;
      end else if (issue_go) begin
        lv_rd_addr <= first_word(issue_id) + {2'd0, issue_word};
        if (issue_end) begin
          pending[issue_id] <= 1'b0;
          issue_word <= 5'd0;
          issue_buf <= ~issue_buf;
        end else begin
          issue_word <= issue_word + 5'd1;
        end
      end
    end
  end

  // Request tags, aligned with the read data three cycles after issue
  logic [2:0]  tag_valid;
  logic [4:0]  tag_word [3];
  logic [3:0]  tag_id [3];
  logic [2:0]  tag_buf;
  logic [2:0]  tag_end;
  logic [2:0]  tag_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[1:0], issue_go & ~start};
    end
  end

  always_ff @(posedge clk) begin
    tag_word[0] <= issue_word;
    tag_word[1] <= tag_word[0];
    tag_word[2] <= tag_word[1];
    tag_id[0] <= issue_id;
    tag_id[1] <= tag_id[0];
    tag_id[2] <= tag_id[1];
    tag_buf <= {tag_buf[1:0], issue_buf};
    tag_end <= {tag_end[1:0], issue_end};
    tag_final <= {tag_final[1:0], issue_end & ((pending & ~(14'd1 << issue_id)) == 14'd0)};
  end

  // --------------------------------------------------------------
  // Buffers: words, significance map and last position
  // --------------------------------------------------------------
  logic [47:0] words [2][22];
  logic [65:0] maps [2];
  logic [6:0]  lasts [2];
  logic [4:0]  last_words [2];
  logic [1:0]  last_lanes [2];
  logic [6:0]  lane_q [3];
  logic [2:0]  lane_nonzero;
  logic [6:0]  low_q;
  logic [6:0]  high_q;

  assign low_q = {5'd0, first_lane(tag_id[2])};
  assign high_q = low_q + block_levels(tag_id[2]);

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      lane_q[l] = 7'(3 * tag_word[2] + l);
      lane_nonzero[l] = (lv_rd_data[16 * l +: 16] != 16'd0) & (lane_q[l] >= low_q) & (lane_q[l] < high_q);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      words[tag_buf[2]][tag_word[2]] <= lv_rd_data;
      for (int q = 0; q < 66; q++) begin
        if (q / 3 == 32'(tag_word[2])) begin
          maps[tag_buf[2]][q] <= lane_nonzero[q % 3];
        end else if (tag_word[2] == 5'd0) begin
          maps[tag_buf[2]][q] <= 1'b0;
        end
      end
      for (int l = 0; l < 3; l++) begin
        if (lane_nonzero[l]) begin
          lasts[tag_buf[2]] <= lane_q[l];
          last_words[tag_buf[2]] <= tag_word[2];
          last_lanes[tag_buf[2]] <= 2'(l);
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Buffer hand-over and slot release
  // --------------------------------------------------------------
  // A buffer is claimed when its last read is issued and landed when
  // that read returns, so a fast block cannot overwrite one in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 2'b00;
      landed <= 2'b00;
      read_buf <= 1'b0;
      lv_release <= 1'b0;
    end else begin
      lv_release <= (start & (mask == 14'd0)) | (tag_valid[2] & tag_final[2]);
      if (issue_go & issue_end) begin
        claimed[issue_buf] <= 1'b1;
      end
      if (tag_valid[2] & tag_end[2]) begin
        landed[tag_buf[2]] <= 1'b1;
      end
      if (consume) begin
        claimed[read_buf] <= 1'b0;
        landed[read_buf] <= 1'b0;
        read_buf <= ~read_buf;
      end
    end
  end

  assign ready = landed[read_buf];
  assign map = maps[read_buf];
  assign last_q = lasts[read_buf];
  assign last_word = last_words[read_buf];
  assign last_lane = last_lanes[read_buf];

  // Level at a word and lane of the block being coded
  logic [47:0] fetch_data;

  assign fetch_data = words[read_buf][fetch_word];

  always_comb begin
    case (fetch_lane)
      2'd0: fetch_level = fetch_data[15:0];
      2'd1: fetch_level = fetch_data[31:16];
      default: fetch_level = fetch_data[47:32];
    endcase
  end

endmodule
