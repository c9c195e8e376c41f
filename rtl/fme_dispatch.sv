// Query dispatch. At a header we reserve a tile with a free query buffer (round
// robin, idle tiles first) and stream the descriptor and candidate beats to it on
// the write bus as its query-pool credits allow. The packet's last beat sends a
// commit, or a discard when the packet turned out malformed. A count of 0 or over
// 256, or a packet that ends at its header, reserves no tile, and its result is
// made here and handed to the collector.

module fme_dispatch
  import fme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             head_valid,
  input  logic [127:0]     head_data,
  input  logic             head_last,
  output logic             pop,

  input  logic             cfg_valid,
  input  logic             cfg_abort_en,
  input  logic             loader_quiet,

  output logic             wr_req,
  output logic [2:0]       wr_tile,
  output logic [1:0]       wr_kind,
  output logic [9:0]       wr_addr,
  output logic [127:0]     wr_data,
  input  logic             wr_grant,

  output logic             local_push,
  output logic [15:0]      local_tag,
  output logic [2:0]       local_error,
  input  logic             local_full,

  input  logic             done_valid,
  input  logic [2:0]       done_tile,

  output logic             idle
);

  typedef enum logic [2:0] {
    HEADER,
    WORDS,
    CANDS,
    DROP,
    CLOSE
  } state_t;

  // error bits as in result beat 1 [52:50]
  localparam logic [2:0] COUNT_ERROR = 3'b001;
  localparam logic [2:0] INDEX_ERROR = 3'b010;
  localparam logic [2:0] LENGTH_ERROR = 3'b100;

  state_t                state;
  state_t                state_next;
  logic                  own_tile;
  logic [2:0]            tile;
  logic [15:0]           tag;
  logic [8:0]            count;
  logic [8:0]            remaining;
  logic [3:0]            word;
  logic [4:0]            beat;
  logic                  abort_en;
  logic [2:0]            error;
  logic                  discard;
  logic [TILES-1:0][1:0] free_buffers;
  logic [TILES-1:0]      turn_mask;

  // header fields
  logic [15:0] head_tag;
  logic [15:0] head_count;
  logic        head_over;
  logic        head_zero;

  assign head_tag = head_data[15:0];
  assign head_count = head_data[31:16];
  assign head_over = head_count > 16'd256;
  assign head_zero = head_count == 16'd0;

  // tile choice
  logic [TILES-1:0] idle_tiles;
  logic [TILES-1:0] open_tiles;
  logic [TILES-1:0] choice_set;
  logic [TILES-1:0] choice_after;
  logic [TILES-1:0] choice_base;
  logic [TILES-1:0] choice;
  logic [2:0]       choice_index;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      idle_tiles[t] = free_buffers[t] == 2'd2;
      open_tiles[t] = free_buffers[t] != 2'd0;
    end
    choice_set = (idle_tiles != '0) ? idle_tiles : open_tiles;
    choice_after = choice_set & turn_mask;
    choice_base = (choice_after != '0) ? choice_after : choice_set;
    choice = choice_base & (~choice_base + 1'b1);
    choice_index = '0;
    for (int t = 0; t < TILES; t++) begin
      if (choice[t]) begin
        choice_index = 3'(t);
      end
    end
  end

  // candidate beat checks
  logic [7:0] entry_bad;
  logic       beat_bad;
  logic       last_cand_beat;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry_bad[k] = ((remaining[8:3] != '0) || (remaining[2:0] > 3'(k)))
                     && (head_data[16*k+9 +: 7] != '0);
    end
  end

  assign beat_bad = entry_bad != '0;
  assign last_cand_beat = remaining <= 9'd8;

  // step
  logic       reserve;
  logic       release_buffer;
  logic       load_header;
  logic       next_beat;
  logic       blocked;
  logic [2:0] error_next;

  always_comb begin
    state_next = state;
    pop = 1'b0;
    wr_req = 1'b0;
    wr_kind = WR_QUERY;
    wr_addr = {6'd0, word};
    wr_data = head_data;
    local_push = 1'b0;
    local_tag = tag;
    local_error = error;
    reserve = 1'b0;
    release_buffer = 1'b0;
    load_header = 1'b0;
    next_beat = 1'b0;
    blocked = 1'b0;
    error_next = error;

    case (state)
      HEADER: begin
        local_tag = head_tag;
        if (head_valid) begin
          if (head_last) begin
            local_error = head_over ? COUNT_ERROR : LENGTH_ERROR;
            if (!local_full) begin
              pop = 1'b1;
              local_push = 1'b1;
            end
          end else if (head_over) begin
            pop = 1'b1;
            load_header = 1'b1;
            error_next = COUNT_ERROR;
            state_next = DROP;
          end else if (head_zero) begin
            pop = 1'b1;
            load_header = 1'b1;
            error_next = '0;
            state_next = WORDS;
          end else if (open_tiles != '0 && cfg_valid && loader_quiet) begin
            pop = 1'b1;
            load_header = 1'b1;
            reserve = 1'b1;
            error_next = '0;
            state_next = WORDS;
          end
        end
      end

      // descriptor words; an empty query runs through here without a tile
      WORDS: begin
        blocked = head_last && local_full;
        wr_req = own_tile && head_valid && !blocked;
        pop = head_valid && !blocked && (!own_tile || wr_grant);
        if (head_last) begin
          local_error = (!own_tile && word == 4'd15) ? 3'b000 : LENGTH_ERROR;
        end
        if (pop) begin
          next_beat = 1'b1;
          if (head_last) begin
            local_push = 1'b1;
            state_next = own_tile ? CLOSE : HEADER;
          end else if (word == 4'd15) begin
            if (own_tile) begin
              state_next = CANDS;
            end else begin
              error_next = LENGTH_ERROR;
              state_next = DROP;
            end
          end
        end
      end

      CANDS: begin
        local_error = error | (beat_bad ? INDEX_ERROR : 3'b000)
                      | (last_cand_beat ? 3'b000 : LENGTH_ERROR);
        blocked = head_last && local_full;
        wr_req = head_valid && !blocked;
        wr_kind = WR_CAND;
        wr_addr = {5'd0, beat};
        pop = wr_grant;
        if (pop) begin
          next_beat = 1'b1;
          error_next = error | (beat_bad ? INDEX_ERROR : 3'b000);
          if (head_last) begin
            local_push = local_error != '0;
            state_next = CLOSE;
          end else if (last_cand_beat) begin
            error_next = error | (beat_bad ? INDEX_ERROR : 3'b000) | LENGTH_ERROR;
            state_next = DROP;
          end
        end
      end

      // beats past a missing tlast, or of a count error
      DROP: begin
        blocked = head_last && local_full;
        pop = head_valid && !blocked;
        if (pop && head_last) begin
          local_push = 1'b1;
          state_next = own_tile ? CLOSE : HEADER;
        end
      end

      CLOSE: begin
        wr_req = 1'b1;
        wr_kind = WR_CTRL;
        wr_addr = {9'd0, discard};
        wr_data = {95'd0, abort_en, 7'd0, count, tag};
        if (wr_grant) begin
          release_buffer = discard;
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  assign wr_tile = tile;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      own_tile <= 1'b0;
      error <= '0;
      turn_mask <= '0;
    end else begin
      state <= state_next;
      error <= error_next;
      if (load_header) begin
        own_tile <= reserve;
      end
      if (reserve) begin
        for (int t = 0; t < TILES; t++) begin
          turn_mask[t] <= t > 32'(choice_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      tag <= head_tag;
      count <= head_count[8:0];
      remaining <= head_count[8:0];
      abort_en <= cfg_abort_en;
      word <= '0;
      beat <= '0;
    end else if (next_beat) begin
      if (state == WORDS) begin
        word <= word + 1'b1;
      end else begin
        beat <= beat + 1'b1;
        remaining <= remaining - 9'd8;
      end
    end
    if (reserve) begin
      tile <= choice_index;
    end
  end

  // The packet is discarded unless its last candidate beat closes it cleanly.
  always_ff @(posedge clk) begin
    if (state_next == CLOSE && state != CLOSE) begin
      discard <= !(state == CANDS && local_error == '0);
    end
  end

  // free query buffers per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        free_buffers[t] <= 2'd2;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        free_buffers[t] <= free_buffers[t]
                           - 2'(reserve && choice_index == 3'(t))
                           + 2'(done_valid && done_tile == 3'(t))
                           + 2'(release_buffer && tile == 3'(t));
      end
    end
  end

  always_comb begin
    idle = state == HEADER;
    for (int t = 0; t < TILES; t++) begin
      if (free_buffers[t] != 2'd2) begin
        idle = 1'b0;
      end
    end
  end

endmodule
