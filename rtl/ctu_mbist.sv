// Memory BIST controller

module ctu_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_start,

  // Broadcast to the collars
  output logic        bist_sel,
  output logic [1:0]  bist_group,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [19:0] bist_fail,

  // Status
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [19:0] mbist_fail,
  output logic [15:0] mbist_cycles
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LEAD,
    STATE_RUN,
    STATE_DRAIN,
    STATE_TAIL
  } state_t;

  state_t      state;
  logic [1:0]  gap;
  logic [2:0]  element;
  logic [7:0]  step;
  logic        phase;
  logic        group_b;

  logic        start;
  logic        op_read;
  logic        op_data;
  logic        op_down;
  logic        op_last;
  logic        element_done;
  logic        run_done;

  assign start = state == STATE_IDLE && mbist_start;

  // Decode the March C- operation
  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
  // and up r0, and a read carries its expected value as data.
  assign op_read      = element == 3'd5 || (element != 3'd0 && !phase);
  assign op_data      = element != 3'd0 && element != 3'd5 && (element[0] ? phase : !phase);
  assign op_down      = element == 3'd3 || element == 3'd4;
  assign op_last      = element == 3'd0 || element == 3'd5 || phase;
  assign element_done = op_last && step == 8'hff;
  assign run_done     = element_done && element == 3'd5 && group_b;

  // Step the controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= STATE_IDLE;
      gap      <= '0;
      bist_sel <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_LEAD;
            gap   <= 2'd1;
          end
        end
        STATE_LEAD: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            state    <= STATE_RUN;
            bist_sel <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (run_done) begin
            state <= STATE_DRAIN;
            gap   <= 2'd3;
          end
        end
        STATE_DRAIN: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            state    <= STATE_TAIL;
            gap      <= 2'd1;
            bist_sel <= 1'b0;
          end
        end
        default: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Walk elements, addresses and groups
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      element <= '0;
      step    <= '0;
      phase   <= 1'b0;
      group_b <= 1'b0;
    end else if (state == STATE_RUN) begin
      phase <= !op_last;
      if (op_last) begin
        step <= step + 8'd1;
      end
      if (element_done) begin
        element <= element == 3'd5 ? 3'd0 : element + 3'd1;
      end
      if (element_done && element == 3'd5) begin
        group_b <= 1'b1;
      end
    end
  end

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce    <= 1'b0;
      bist_group <= '0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_ce    <= state == STATE_RUN;
      bist_group <= state == STATE_RUN ? {group_b, !group_b} : 2'b00;
      bist_check <= bist_ce && !bist_we;
      bist_clear <= start;
    end
  end

  always_ff @(posedge clk) begin
    bist_we     <= !op_read;
    bist_addr   <= op_down ? ~step : step;
    bist_data   <= op_data;
    bist_expect <= bist_data;
  end

  // Report status and run length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_busy   <= 1'b0;
      mbist_done   <= 1'b0;
      mbist_cycles <= '0;
    end else if (start) begin
      mbist_busy   <= 1'b1;
      mbist_done   <= 1'b0;
      mbist_cycles <= 16'd1;
    end else if (mbist_busy) begin
      mbist_cycles <= mbist_cycles + 16'd1;
      if (state == STATE_TAIL && gap == 2'd0) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

  assign mbist_fail = bist_fail;

endmodule
