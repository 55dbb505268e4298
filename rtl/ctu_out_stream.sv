// Output link streamer

module ctu_out_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Update words from the engine
  input  logic         upd_valid,
  input  logic         upd_first,
  input  logic         upd_last,
  input  logic [127:0] upd_data,
  output logic         upd_credit,

  // Read responses
  input  logic         resp_valid,
  input  logic [127:0] resp_data,
  output logic         resp_ready,

  // Output link
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  localparam int OUT_DEPTH = 8;
  localparam int POINTER   = $clog2(OUT_DEPTH) + 1;

  typedef struct packed {
    logic         first;
    logic         last;
    logic [127:0] data;
  } word_t;

  word_t               entry [OUT_DEPTH];
  logic [POINTER-1:0]  write_pointer;
  logic [POINTER-1:0]  head_base;
  logic [POINTER-1:0]  head;

  logic                ready_seen;
  logic                valid_seen;
  logic                offered_update;
  logic                offered_response;
  logic                packet_open_seen;

  logic                loaded;
  logic                took_update;
  logic                took_response;
  logic                update_waiting;
  logic                packet_open;
  logic                pick_response;
  logic                pick_update;
  logic                next_valid;
  word_t               next_word;
  word_t               head_word;
  word_t               hold_word;
  word_t               out_word;
  logic                hold_valid;

  // Push update words
  always_ff @(posedge clk) begin
    if (upd_valid) begin
      entry[write_pointer[POINTER-2:0]] <= '{first: upd_first, last: upd_last, data: upd_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (upd_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Work out what the last edge took
  // The output register loaded at the last edge if out_ready was high or it
  // was empty. Its choice is settled here, one cycle late, so that out_ready
  // reaches nothing but the output register select and one flop.
  assign loaded        = ready_seen || !valid_seen;
  assign took_update   = loaded && offered_update;
  assign took_response = loaded && offered_response;
  assign head          = head_base + POINTER'(took_update);

  // Offer a response only between update packets
  assign update_waiting = write_pointer != head;
  assign packet_open    = out_valid ? !out_last : packet_open_seen;
  assign pick_response  = resp_valid && !took_response && !packet_open;
  assign pick_update    = !pick_response && update_waiting;
  assign next_valid     = pick_response || pick_update;
  assign head_word      = entry[head[POINTER-2:0]];

  // Clear the flags of an empty word, so that they are never unknown
  always_comb begin
    if (pick_response) begin
      next_word = '{first: 1'b1, last: 1'b1, data: resp_data};
    end else begin
      next_word = '{first: pick_update & head_word.first, last: pick_update & head_word.last, data: head_word.data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_base        <= '0;
      valid_seen       <= 1'b0;
      offered_update   <= 1'b0;
      offered_response <= 1'b0;
      packet_open_seen <= 1'b0;
      upd_credit       <= 1'b0;
    end else begin
      head_base        <= head;
      valid_seen       <= out_valid;
      offered_update   <= pick_update;
      offered_response <= pick_response;
      packet_open_seen <= packet_open;
      upd_credit       <= took_update;
    end
  end

  always_ff @(posedge clk) begin
    ready_seen <= out_ready;
  end

  assign resp_ready = took_response;

  // Load or hold the output register on out_ready alone
  assign hold_valid = out_valid || next_valid;
  assign hold_word  = out_valid ? out_word : next_word;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? next_valid : hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= out_ready ? next_word : hold_word;
  end

  assign out_first = out_word.first;
  assign out_last  = out_word.last;
  assign out_data  = out_word.data;

endmodule
