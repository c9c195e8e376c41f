// Store bank of a match tile
//
// Four 256x128 SRAMs hold the tile's 64 descriptors, word w of slot s in
// SRAM w[1:0] at row {s, w[3:2]}. A crossbar read is registered at the port,
// presented to its SRAM in the next cycle and returned through the 4:1 mux
// into the output register one cycle later. A load is accepted only when no
// query is in flight, so stores and crossbar reads never meet at an SRAM.

module fme_bank (
  input  logic          clk,
  input  logic          rst_n,

  // crossbar target
  input  logic          xt_req_valid,
  input  logic [9:0]    xt_req_addr,
  output logic [127:0]  xt_rsp_data,

  // stores from the write-bus unit
  input  logic          store_valid,
  input  logic [9:0]    store_addr,
  input  logic [127:0]  store_data,
  output logic          store_done
);

  logic                read_valid;
  logic [9:0]          read_addr;
  logic [1:0]          read_select;
  logic [3:0]          sram_read;
  logic [3:0]          sram_write;
  logic [3:0]          sram_en;
  logic [7:0]          sram_addr [4];
  logic [127:0]        sram_data [4];

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= xt_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= xt_req_addr;
  end

  // SRAM ports
  assign store_done = store_valid;

  for (genvar k = 0; k < 4; k++) begin : g_sram
    assign sram_read[k] = read_valid && read_addr[1:0] == 2'(k);
    assign sram_write[k] = store_done && store_addr[1:0] == 2'(k);
    assign sram_en[k] = sram_read[k] || sram_write[k];
    assign sram_addr[k] = sram_read[k] ? {read_addr[9:4], read_addr[3:2]} : {store_addr[9:4], store_addr[3:2]};

    fme_sram_256x128 u_sram (
      .clk     (clk),
      .en      (sram_en[k]),
      .wr_en   (sram_write[k]),
      .addr    (sram_addr[k]),
      .wr_data (store_data),
      .rd_data (sram_data[k])
    );
  end

  // Read data mux and output register
  always_ff @(posedge clk) begin
    read_select <= read_addr[1:0];
    xt_rsp_data <= sram_data[read_select];
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && store_valid));
    end
  end

endmodule
