// Configuration registers

module ctu_config (
  input  logic         clk,
  input  logic         rst_n,

  // Accesses from the ingress
  input  logic         cfg_wr_valid,
  input  logic         cfg_rd_valid,
  input  logic [7:0]   cfg_addr,
  // Only the two CONTROL bits of the write data are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   cfg_tag,
  output logic         cfg_ready,

  // Read responses
  output logic         resp_valid,
  output logic [127:0] resp_data,
  input  logic         resp_ready,

  // Status
  input  logic         bad_packet,
  input  logic         dropped_delta,
  input  logic         overrun_set,
  input  logic         strobe_seen,
  input  logic         ingress_half,
  input  logic         engine_busy,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [19:0]  mbist_fail,
  input  logic [15:0]  mbist_cycles,
  output logic         mbist_request
);

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_BAD     = 8'h03;
  localparam logic [7:0]  ADDR_DROPPED = 8'h04;
  localparam logic [7:0]  ADDR_FAIL    = 8'h05;
  localparam logic [7:0]  ADDR_SYMBOLS = 8'h06;
  localparam logic [7:0]  ADDR_CYCLES  = 8'h07;
  localparam logic [31:0] ID_VALUE     = 32'h4354_0001;
  localparam logic [7:0]  TYPE_READ    = 8'h84;

  logic        write_taken;
  logic        read_taken;
  logic        control_write;
  logic        clear_status;
  logic        overrun;
  logic [15:0] bad_count;
  logic [15:0] dropped_count;
  logic [15:0] symbol_count;
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic [7:0]  resp_addr;
  logic [7:0]  resp_tag;
  logic [31:0] resp_value;

  assign cfg_ready     = !resp_valid;
  assign write_taken   = cfg_wr_valid && cfg_ready;
  assign read_taken    = cfg_rd_valid && cfg_ready;
  assign control_write = write_taken && cfg_addr == ADDR_CONTROL;
  assign clear_status  = control_write && cfg_wr_data[1];

  // Start MBIST one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= control_write && cfg_wr_data[0];
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n || clear_status) begin
      overrun       <= 1'b0;
      bad_count     <= '0;
      dropped_count <= '0;
    end else begin
      if (overrun_set) begin
        overrun <= 1'b1;
      end
      if (bad_packet && bad_count != 16'hffff) begin
        bad_count <= bad_count + 16'd1;
      end
      if (dropped_delta && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (strobe_seen) begin
      symbol_count <= symbol_count + 16'd1;
    end
  end

  // Select the register that a read returns
  assign status_word = {26'd0, ingress_half, engine_busy, |mbist_fail, mbist_done, mbist_busy, overrun};

  always_comb begin
    case (cfg_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_STATUS:  read_value = status_word;
      ADDR_BAD:     read_value = {16'd0, bad_count};
      ADDR_DROPPED: read_value = {16'd0, dropped_count};
      ADDR_FAIL:    read_value = {12'd0, mbist_fail};
      ADDR_SYMBOLS: read_value = {16'd0, symbol_count};
      ADDR_CYCLES:  read_value = {16'd0, mbist_cycles};
      default:      read_value = 32'd0;
    endcase
  end

  // Hold one response until the streamer takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else if (read_taken) begin
      resp_valid <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      resp_addr  <= cfg_addr;
      resp_tag   <= cfg_tag;
      resp_value <= read_value;
    end
  end

  assign resp_data = {64'd0, resp_value, resp_tag, resp_addr, 8'd0, TYPE_READ};

endmodule
