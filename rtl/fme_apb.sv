// APB slave on pclk. CTRL lives here and is sent to the core on a request toggle
// with a held bus, and status comes back as snapshots by the same kind of
// handshake, so no access ever waits on the core clock. Every access completes without wait
// states, and apb_pready is the synchronized reset itself.

module fme_apb
  import fme_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req,
  output logic        cfg_abort_en_held,
  input  logic        cfg_ack,
  input  logic        cfg_valid,

  input  logic        snap_req,
  input  logic [1:0]  snap_status,
  input  logic [31:0] snap_results,
  input  logic [31:0] snap_query_errors,
  input  logic [31:0] snap_load_errors,
  output logic        snap_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4746_4D45;
  localparam logic [31:0] PARAM_VALUE = {8'h00, 8'h01, 4'h0, 4'(TILES), 4'h0, 4'(LANES)};

  logic cfg_ack_sync;
  logic cfg_valid_sync;
  logic snap_req_sync;

  fme_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(pclk),
    .d({cfg_ack, cfg_valid, snap_req}),
    .q({cfg_ack_sync, cfg_valid_sync, snap_req_sync})
  );

  assign apb_pready = rst_n;

  // register decode
  logic [9:0]  word;
  logic        select_id;
  logic        select_param;
  logic        select_ctrl;
  logic        select_status;
  logic        select_results;
  logic        select_query_errors;
  logic        select_load_errors;
  logic        access_error;
  logic [31:0] read_value;
  logic        ctrl_write;

  assign word = apb_paddr[11:2];
  assign select_id = word == 10'd0;
  assign select_param = word == 10'd1;
  assign select_ctrl = word == 10'd2;
  assign select_status = word == 10'd3;
  assign select_results = word == 10'd4;
  assign select_query_errors = word == 10'd5;
  assign select_load_errors = word == 10'd6;
  assign access_error = (word > 10'd6) || (apb_pwrite && !select_ctrl);
  assign ctrl_write = apb_psel && apb_penable && apb_pready && apb_pwrite && select_ctrl;

  // CTRL and the snapshot copies
  logic        ctrl_abort_en;
  logic [1:0]  status_copy;
  logic [31:0] results_copy;
  logic [31:0] query_errors_copy;
  logic [31:0] load_errors_copy;
  logic        transfer_busy;
  logic        send_needed;
  logic        core_ready;

  assign transfer_busy = cfg_req != cfg_ack_sync;
  assign core_ready = status_copy[0] && !transfer_busy && !send_needed;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_param) begin
      read_value = PARAM_VALUE;
    end
    if (select_ctrl) begin
      read_value = {31'd0, ctrl_abort_en};
    end
    if (select_status) begin
      read_value = {30'd0, status_copy[1], core_ready};
    end
    if (select_results) begin
      read_value = results_copy;
    end
    if (select_query_errors) begin
      read_value = query_errors_copy;
    end
    if (select_load_errors) begin
      read_value = load_errors_copy;
    end
  end

  // Response registers are loaded in the setup phase and in any access phase still
  // waiting for pready. They have no reset, so a read that waits through the reset
  // returns the reset values.
  always_ff @(posedge pclk) begin
    if (apb_psel && !(apb_penable && apb_pready)) begin
      apb_prdata <= (apb_pwrite || access_error) ? 32'd0 : read_value;
      apb_pslverr <= access_error;
    end else begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // configuration sender
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_abort_en <= 1'b1;
      cfg_abort_en_held <= 1'b1;
      cfg_req <= 1'b0;
      send_needed <= 1'b1;
    end else begin
      if (ctrl_write) begin
        ctrl_abort_en <= apb_pwdata[0];
      end
      if (!transfer_busy && (send_needed || !cfg_valid_sync)) begin
        cfg_abort_en_held <= ctrl_abort_en;
        cfg_req <= !cfg_req;
        send_needed <= ctrl_write;
      end else if (ctrl_write) begin
        send_needed <= 1'b1;
      end
    end
  end

  // Snapshot receiver. The copies load on a gated clock, which also runs during
  // reset so that they clear.
  logic snap_new;
  logic copy_clk;

  assign snap_new = snap_req_sync != snap_ack;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_new) begin
      snap_ack <= snap_req_sync;
    end
  end

  fme_clkgate u_copy_clkgate (
    .clk(pclk),
    .en(snap_new || !rst_n),
    .test_en(test_mode),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      status_copy <= '0;
      results_copy <= '0;
      query_errors_copy <= '0;
      load_errors_copy <= '0;
    end else begin
      status_copy <= snap_status;
      results_copy <= snap_results;
      query_errors_copy <= snap_query_errors;
      load_errors_copy <= snap_load_errors;
    end
  end

endmodule
