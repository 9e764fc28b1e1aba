// APB register slave

module dqb_apb (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic [3:0]   ctrl_bundle_size,
  output logic [7:0]   ctrl_chan_enable,
  output logic [1:0]   ctrl_bank_map,
  output logic         clear_saturated,
  input  logic         status_ready,
  input  logic         status_saturated,
  input  logic [7:0]   status_chan_down,
  input  logic [31:0]  status_grants_ignored,
  input  logic [127:0] status_drops
);

  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_GRANTS_IGNORED = 12'h008;
  localparam logic [11:0] ADDR_DROPS_FIRST    = 12'h010;
  localparam logic [11:0] ADDR_DROPS_LAST     = 12'h02C;

  logic        active;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_grants;
  logic        hit_drops;
  logic [2:0]  drops_index;
  logic        mapped;
  logic [31:0] read_value;
  logic        write;
  logic        prepare;
  logic [3:0]  written_size;

  // Decode the offset; only word-aligned offsets of the map respond
  assign hit_ctrl    = (paddr == ADDR_CTRL);
  assign hit_status  = (paddr == ADDR_STATUS);
  assign hit_grants  = (paddr == ADDR_GRANTS_IGNORED);
  assign hit_drops   = (paddr >= ADDR_DROPS_FIRST) && (paddr <= ADDR_DROPS_LAST) && (paddr[1:0] == 2'd0);
  assign drops_index = paddr[4:2] - 3'd4;
  assign mapped      = hit_ctrl || hit_status || hit_grants || hit_drops;

  // Select read data
  always_comb begin
    read_value = 32'd0;
    if (hit_ctrl) begin
      read_value[3:0]   = ctrl_bundle_size;
      read_value[15:8]  = ctrl_chan_enable;
      read_value[17:16] = ctrl_bank_map;
    end else if (hit_status) begin
      read_value[0]    = status_ready;
      read_value[1]    = status_saturated;
      read_value[15:8] = status_chan_down;
    end else if (hit_grants) begin
      read_value = status_grants_ignored;
    end else if (hit_drops) begin
      read_value[15:0] = status_drops[16*drops_index +: 16];
    end
  end

  // Hold pready low for the first cycle out of reset, so that read data taken
  // in that cycle is ready before the access completes
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  assign pready  = active && prst_n;
  assign write   = psel && penable && pwrite && pready && mapped;
  assign prepare = psel && !(penable && pready);

  // Register read data and error ahead of the access phase
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end else if (prepare) begin
      prdata  <= pwrite ? 32'd0 : read_value;
      pslverr <= !mapped;
    end
  end

  // Clamp the bundle size to 1 to 8
  always_comb begin
    written_size = pwdata[3:0];
    if (pwdata[3:0] == 4'd0) begin
      written_size = 4'd1;
    end else if (pwdata[3:0] > 4'd8) begin
      written_size = 4'd8;
    end
  end

  // Write CTRL
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctrl_bundle_size <= 4'd4;
      ctrl_chan_enable <= 8'hFF;
      ctrl_bank_map    <= 2'd0;
    end else if (write && hit_ctrl) begin
      ctrl_bundle_size <= written_size;
      ctrl_chan_enable <= pwdata[15:8];
      ctrl_bank_map    <= pwdata[17:16];
    end
  end

  // Clear saturated on a write of 1
  assign clear_saturated = write && hit_status && pwdata[1];

endmodule
