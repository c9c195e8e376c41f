// Store loader: turns a load packet into 16 store words for the bank that holds
// the index. A packet with an index over 511 writes nothing, one that ends early
// keeps what it wrote, and beats past a missing tlast are dropped. Every such
// packet gives one load_error pulse.

module fme_loader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_last,
  output logic         pop,

  output logic         wr_req,
  output logic [2:0]   wr_tile,
  output logic [9:0]   wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_grant,

  output logic         load_error,
  output logic         idle
);

  typedef enum logic [1:0] {
    HEADER,
    WORDS,
    DROP
  } state_t;

  state_t     state;
  logic [8:0] index;
  logic       bad_index;
  logic [3:0] word;
  logic       malformed;

  always_comb begin
    pop = 1'b0;
    wr_req = 1'b0;
    malformed = 1'b0;
    case (state)
      HEADER: begin
        pop = head_valid;
        malformed = head_last;
      end
      WORDS: begin
        wr_req = head_valid && !bad_index;
        pop = head_valid && (bad_index || wr_grant);
        malformed = head_last && (bad_index || word != 4'd15);
      end
      DROP: begin
        pop = head_valid;
        malformed = head_last;
      end
      default: begin
      end
    endcase
  end

  assign wr_tile = index[8:6];
  assign wr_addr = {index[5:0], word};
  assign wr_data = head_data;
  assign idle = state == HEADER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      load_error <= 1'b0;
    end else begin
      load_error <= pop && malformed;
      if (pop) begin
        case (state)
          HEADER: begin
            if (!head_last) begin
              state <= WORDS;
            end
          end
          WORDS: begin
            if (head_last) begin
              state <= HEADER;
            end else if (word == 4'd15) begin
              state <= DROP;
            end
          end
          DROP: begin
            if (head_last) begin
              state <= HEADER;
            end
          end
          default: begin
            state <= HEADER;
          end
        endcase
      end
    end
  end

  // packet fields
  always_ff @(posedge clk) begin
    if (pop && state == HEADER) begin
      index <= head_data[8:0];
      bad_index <= head_data[15:9] != '0;
      word <= '0;
    end else if (pop && state == WORDS) begin
      word <= word + 1'b1;
    end
  end

endmodule
