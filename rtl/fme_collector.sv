// Result collector. Packets from the row-0 link and results made by the north
// station (errors and empty queries) are sent whole on res, in turn. res_* come
// from a skid buffer, so res_tready only enables its registers and the logic
// behind it sees a registered ready.

module fme_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        link_valid,
  input  logic        link_last,
  input  logic [63:0] link_data,
  input  logic [2:0]  link_tile,
  output logic        link_credit,

  input  logic        local_push,
  input  logic [15:0] local_tag,
  input  logic [2:0]  local_error,
  output logic        local_full,

  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,

  output logic        done_valid,
  output logic [2:0]  done_tile,
  output logic        result_sent,
  output logic        error_sent,
  output logic        idle
);

  // a tile's query is finished once its last beat is here
  assign done_valid = link_valid && link_last;
  assign done_tile = link_tile;

  // link buffer, one packet
  logic [64:0]      link_head;
  logic [1:0]       link_count;
  logic             link_pop;
  logic [1:0][64:0] link_entries;
  logic [1:0]       link_select;

  fme_fifo #(
    .WIDTH(65),
    .DEPTH(2)
  ) u_link_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(link_valid),
    .push_data({link_last, link_data}),
    .pop(link_pop),
    .count(link_count),
    .entries(link_entries),
    .read_select(link_select)
  );

  assign link_head = link_select[0] ? link_entries[0] : link_entries[1];

  // north station results
  logic [18:0]      local_head;
  logic [1:0]       local_count;
  logic             local_pop;
  logic [1:0][18:0] local_entries;
  logic [1:0]       local_select;

  fme_fifo #(
    .WIDTH(19),
    .DEPTH(2)
  ) u_local_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(local_push),
    .push_data({local_error, local_tag}),
    .pop(local_pop),
    .count(local_count),
    .entries(local_entries),
    .read_select(local_select)
  );

  assign local_head = local_select[0] ? local_entries[0] : local_entries[1];

  assign local_full = local_count == 2'd2;

  // packet selection
  logic        busy;
  logic        from_local;
  logic        local_turn;
  logic        out_ready;
  logic        link_packet;
  logic        local_packet;
  logic        start;
  logic        start_local;
  logic        send;
  logic        send_local;
  logic        send_last;
  logic [63:0] send_data;
  logic        send_error;
  logic [2:0]  head_error;
  logic [15:0] head_tag;

  assign link_packet = link_count == 2'd2;
  assign local_packet = local_count != 2'd0;
  assign start = out_ready && !busy && (link_packet || local_packet);
  assign start_local = local_packet && (local_turn || !link_packet);
  assign send = start || (out_ready && busy);
  assign send_local = busy ? from_local : start_local;
  assign link_pop = send && !send_local;
  assign local_pop = send && send_local && busy;
  assign {head_error, head_tag} = local_head;

  // local results carry both places empty
  always_comb begin
    if (send_local) begin
      send_last = busy;
      send_error = head_error != 3'd0;
      if (busy) begin
        send_data = {11'd0, head_error, 50'd0};
      end else begin
        send_data = {head_tag, 48'd0};
      end
    end else begin
      send_last = link_head[64];
      send_error = 1'b0;
      send_data = link_head[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      from_local <= 1'b0;
      local_turn <= 1'b0;
      link_credit <= 1'b0;
    end else begin
      link_credit <= link_pop;
      if (start) begin
        busy <= 1'b1;
        from_local <= start_local;
        local_turn <= !start_local;
      end else if (send) begin
        busy <= 1'b0;
      end
    end
  end

  // output skid buffer
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_error;
  logic        res_error;

  assign out_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!res_tvalid || res_tready) begin
      res_tvalid <= skid_valid || send;
      skid_valid <= 1'b0;
    end else if (send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!res_tvalid || res_tready) begin
      if (skid_valid) begin
        res_tdata <= skid_data;
        res_tlast <= skid_last;
        res_error <= skid_error;
      end else begin
        res_tdata <= send_data;
        res_tlast <= send && send_last;
        res_error <= send_error;
      end
    end
    if (send) begin
      skid_data <= send_data;
      skid_last <= send_last;
      skid_error <= send_error;
    end
  end

  // events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
      error_sent <= 1'b0;
    end else begin
      result_sent <= res_tvalid && res_tready && res_tlast;
      error_sent <= res_tvalid && res_tready && res_tlast && res_error;
    end
  end

  assign idle = link_count == 2'd0 && local_count == 2'd0 && !busy && !res_tvalid
                && !skid_valid;

endmodule
