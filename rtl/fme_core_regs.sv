// Core side of the configuration transfer, the status counters and the snapshot sender

module fme_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        preset_seen_n,

  input  logic        cfg_req,
  input  logic        cfg_abort_en_held,
  output logic        cfg_ack,
  output logic        cfg_valid,
  output logic        cfg_abort_en,

  input  logic        result_sent,
  input  logic        error_sent,
  input  logic        load_error,
  input  logic        idle,

  output logic        snap_req,
  output logic [1:0]  snap_status,
  output logic [31:0] snap_results,
  output logic [31:0] snap_query_errors,
  output logic [31:0] snap_load_errors,
  input  logic        snap_ack
);

  logic cfg_req_sync;
  logic snap_ack_sync;

  fme_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d({cfg_req, snap_ack}),
    .q({cfg_req_sync, snap_ack_sync})
  );

  // Copy only while the APB side is seen out of reset, because its reset may
  // change the held bus at any time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_abort_en <= 1'b1;
    end else if (!preset_seen_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_req_sync != cfg_ack) begin
      cfg_ack <= cfg_req_sync;
      cfg_valid <= 1'b1;
      cfg_abort_en <= cfg_abort_en_held;
    end
  end

  // counters
  logic [31:0] results;
  logic [31:0] query_errors;
  logic [31:0] load_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= '0;
      query_errors <= '0;
      load_errors <= '0;
    end else begin
      if (result_sent) begin
        results <= results + 1'b1;
      end
      if (error_sent) begin
        query_errors <= query_errors + 1'b1;
      end
      if (load_error) begin
        load_errors <= load_errors + 1'b1;
      end
    end
  end

  // snapshot, reloaded as soon as the previous one is acknowledged
  logic snap_load;

  assign snap_load = rst_n && snap_ack_sync == snap_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_load) begin
      snap_req <= !snap_req;
    end
  end

  logic snap_clk;

  fme_clkgate u_snap_clkgate (
    .clk(clk),
    .en(snap_load),
    .test_en(test_mode),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_status <= {idle, cfg_valid};
    snap_results <= results;
    snap_query_errors <= query_errors;
    snap_load_errors <= load_errors;
  end

endmodule
