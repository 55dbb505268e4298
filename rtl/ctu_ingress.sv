// Input link and packet parser

module ctu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Input link
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_ready,
  input  logic         sym_strobe,

  // Work queue
  output logic         work_push,
  output logic [6:0]   work_subband,
  output logic         work_half,
  input  logic         work_window,
  input  logic [1:0]   queue_valid,
  input  logic [6:0]   queue_subband0,
  input  logic [6:0]   queue_subband1,
  input  logic         slot_release,
  input  logic         slot_release_half,
  input  logic [6:0]   slot_release_subband,
  input  logic         engine_idle,

  // Anchor writes
  output logic         anchor_valid,
  output logic [3:0]   anchor_bank,
  output logic [7:0]   anchor_addr,
  output logic [127:0] anchor_data,
  input  logic         anchor_ready,

  // Factor and weight writes
  output logic         delta_wr_valid,
  output logic         delta_wr_half,
  output logic [9:0]   delta_wr_index,
  output logic [127:0] delta_wr_data,
  input  logic         delta_wr_ready,
  output logic         weight_wr_valid,
  output logic         weight_wr_half,
  output logic [6:0]   weight_wr_subband,
  output logic [31:0]  weight_wr_data,
  input  logic         weight_wr_ready,

  // Configuration
  output logic         cfg_wr_valid,
  output logic         cfg_rd_valid,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wr_data,
  output logic [7:0]   cfg_tag,
  input  logic         cfg_ready,

  // Status
  output logic         bad_packet,
  output logic         dropped_delta,
  output logic         overrun_set,
  output logic         strobe_seen,
  output logic         ingress_half,

  // Memory BIST
  input  logic         mbist_request,
  output logic         mbist_start,
  input  logic         mbist_busy
);

  localparam logic [7:0] TYPE_ANCHOR = 8'h01;
  localparam logic [7:0] TYPE_DELTA  = 8'h02;
  localparam logic [7:0] TYPE_WRITE  = 8'h03;
  localparam logic [7:0] TYPE_READ   = 8'h04;
  localparam int         SUBBANDS    = 91;
  localparam int         TILES       = 36;
  localparam int         BANKS       = 13;

  typedef struct packed {
    logic         first;
    logic         last;
    logic [127:0] data;
  } word_t;

  // Port registers
  logic                port_valid;
  word_t               port_word;
  logic                strobe;
  logic                ready_seen;
  logic                word_valid;

  // Skid buffer
  word_t               skid0;
  word_t               skid1;
  logic [1:0]          skid_count;
  logic [1:0]          kept_count;
  logic [1:0]          skid_count_next;
  logic                head_valid;
  word_t               head;
  logic                take;
  logic                pop;
  logic                push;

  // Last word hold
  logic                track_delta;
  logic [3:0]          track_count;
  logic                track_delta_next;
  logic [3:0]          track_count_next;
  logic                last_hold;
  logic                room;

  // Header register
  logic                header_valid;
  logic                header_last;
  logic                header_anchor;
  logic                header_delta;
  logic                header_write;
  logic                header_read;
  logic                header_subband_ok;
  logic [6:0]          header_subband;
  logic [7:0]          header_addr;
  logic [7:0]          header_tag;
  logic [31:0]         header_word;

  // Packet body
  logic                in_anchor;
  logic                in_delta;
  logic [5:0]          tile;
  logic [2:0]          factor;
  logic [3:0]          next_bank;
  logic [7:0]          next_addr;
  logic [2:0]          anchor_row;
  logic [3:0]          row_bank;
  logic [7:0]          row_base;
  logic [127:0]        write_data;

  // Slot and sub-band state
  logic                half;
  logic [SUBBANDS-1:0] anchored;
  logic [SUBBANDS-1:0] pending [2];
  logic [127:0]        anchored_padded;
  logic [127:0]        pending_padded;
  logic                push_pending;
  logic                bist_wait;

  // Decisions of this cycle
  logic                header_bad;
  logic                bist_hold;
  logic                anchor_hazard;
  logic                accept_anchor;
  logic                accept_delta;
  logic                accept_config;
  logic                write_free;
  logic                cut;
  logic                load_header;
  logic                load_tile;
  logic                load_factor;
  logic                tile_end;
  logic                factor_end;
  logic                bad_now;
  logic                drop_now;
  logic                queue_now;
  logic                push_now;
  logic                start_now;

  // Register the input port
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_word  <= '{first: in_first, last: in_last, data: in_data};
    strobe     <= sym_strobe;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  assign word_valid = port_valid && ready_seen;

  // Serve the parser from the skid buffer, else from the port register
  assign head_valid = skid_count != 2'd0 || word_valid;
  assign head       = skid_count != 2'd0 ? skid0 : port_word;
  assign pop        = take && skid_count != 2'd0;
  assign push       = word_valid && !(take && skid_count == 2'd0);
  assign kept_count = skid_count - 2'(pop);

  assign skid_count_next = kept_count + 2'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && skid_count == 2'd2) begin
      skid0 <= skid1;
    end else if (kept_count == 2'd0) begin
      skid0 <= port_word;
    end
    if (kept_count == 2'd1) begin
      skid1 <= port_word;
    end
  end

  // Follow deltas at the port
  // in_ready is decided two edges ahead of the word it admits, so it falls
  // one word early whenever the next word can be the last of a delta and
  // the engine could not start that update in time.
  always_comb begin
    track_delta_next = track_delta;
    track_count_next = track_count;
    if (word_valid && port_word.first) begin
      track_delta_next = port_word.data[7:0] == TYPE_DELTA && !port_word.last;
      track_count_next = 4'd1;
    end else if (word_valid && track_delta) begin
      track_delta_next = !port_word.last && track_count != 4'd8;
      track_count_next = track_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_delta <= 1'b0;
      track_count <= '0;
    end else begin
      track_delta <= track_delta_next;
      track_count <= track_count_next;
    end
  end

  assign last_hold = track_delta_next && !work_window
                     && track_count_next >= (in_ready ? 4'd7 : 4'd8);

  // Leave room for the word in flight and the one behind it
  assign room = 3'(skid_count_next) + 3'(in_ready) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= rst_n && room && !last_hold;
    end
  end

  // Pad the bit vectors to the reach of a 7-bit index
  assign anchored_padded = 128'(anchored);
  assign pending_padded  = 128'(pending[half]);

  // Decide on the header
  assign header_bad = !(header_anchor || header_delta || header_write || header_read)
                      || ((header_anchor || header_delta) && !header_subband_ok)
                      || (header_delta && header_last)
                      || ((header_write || header_read) && !header_last);

  // Hold anchor and delta headers behind a configuration write until its
  // MBIST request, if it makes one, has reached the wait flag.
  assign bist_hold = bist_wait || mbist_start || mbist_busy || mbist_request || cfg_wr_valid;

  assign anchor_hazard = (queue_valid[0] && queue_subband0 == header_subband)
                         || (queue_valid[1] && queue_subband1 == header_subband)
                         || ((push_pending || work_push) && work_subband == header_subband);

  assign accept_anchor = header_valid && !header_bad && header_anchor
                         && !bist_hold && !anchor_hazard;
  assign accept_delta  = header_valid && !header_bad && header_delta
                         && !bist_hold && !push_pending && !weight_wr_valid && !delta_wr_valid
                         && !pending_padded[header_subband];
  assign accept_config = header_valid && !header_bad && (header_write || header_read)
                         && (!(cfg_wr_valid || cfg_rd_valid) || cfg_ready);

  // Decide on the head word
  assign write_free  = (!anchor_valid || anchor_ready) && (!delta_wr_valid || delta_wr_ready);
  assign cut         = !header_valid && head_valid && head.first && (in_anchor || in_delta);
  assign load_header = !header_valid && head_valid && head.first && !in_anchor && !in_delta;
  assign load_tile   = !header_valid && head_valid && !head.first && in_anchor && write_free;
  assign load_factor = !header_valid && head_valid && !head.first && in_delta && write_free;
  assign take        = load_header || load_tile || load_factor
                       || (!header_valid && head_valid && !head.first && !in_anchor && !in_delta);

  assign tile_end   = head.last || tile == 6'(TILES - 1);
  assign factor_end = head.last || factor == 3'd7;

  assign queue_now = load_factor && head.last && factor == 3'd7 && anchored_padded[work_subband];
  assign drop_now  = load_factor && head.last && factor == 3'd7 && !anchored_padded[work_subband];
  assign bad_now   = (header_valid && header_bad)
                     || (accept_anchor && header_last)
                     || cut
                     || (load_tile && tile_end && !(head.last && tile == 6'(TILES - 1)))
                     || (load_factor && factor_end && !(head.last && factor == 3'd7));

  // Capture the header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (load_header) begin
      header_valid <= 1'b1;
    end else if (header_bad || accept_anchor || accept_delta || accept_config) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      header_last       <= head.last;
      header_anchor     <= head.data[7:0] == TYPE_ANCHOR;
      header_delta      <= head.data[7:0] == TYPE_DELTA;
      header_write      <= head.data[7:0] == TYPE_WRITE;
      header_read       <= head.data[7:0] == TYPE_READ;
      header_subband_ok <= head.data[15:8] < 8'(SUBBANDS);
      header_subband    <= head.data[14:8];
      header_addr       <= head.data[23:16];
      header_tag        <= head.data[31:24];
      header_word       <= head.data[63:32];
    end
  end

  // Place the sub-band in the inverse store
  // Sub-band s lies in bank s mod 13 from word (s div 13) x 36.
  always_comb begin
    anchor_row = '0;
    for (int row = 1; row * BANKS < SUBBANDS; row++) begin
      if (header_subband >= 7'(row * BANKS)) begin
        anchor_row = 3'(row);
      end
    end
    row_bank = 4'(header_subband - 7'(anchor_row * BANKS));
    row_base = 8'(anchor_row * TILES);
  end

  // Walk the packet body
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_anchor <= 1'b0;
      in_delta  <= 1'b0;
    end else begin
      if (accept_anchor) begin
        in_anchor <= !header_last;
      end else if (cut || (load_tile && tile_end)) begin
        in_anchor <= 1'b0;
      end
      if (accept_delta) begin
        in_delta <= 1'b1;
      end else if (cut || (load_factor && factor_end)) begin
        in_delta <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_anchor) begin
      tile      <= '0;
      next_bank <= row_bank;
      next_addr <= row_base;
    end else if (load_tile) begin
      tile      <= tile + 6'd1;
      next_addr <= next_addr + 8'd1;
    end
    if (accept_delta) begin
      factor <= '0;
    end else if (load_factor) begin
      factor <= factor + 3'd1;
    end
  end

  // Write tiles and factor words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_valid   <= 1'b0;
      delta_wr_valid <= 1'b0;
    end else begin
      if (load_tile) begin
        anchor_valid <= 1'b1;
      end else if (anchor_ready) begin
        anchor_valid <= 1'b0;
      end
      if (load_factor) begin
        delta_wr_valid <= 1'b1;
      end else if (delta_wr_ready) begin
        delta_wr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_tile || load_factor) begin
      write_data <= head.data;
    end
    if (load_tile) begin
      anchor_bank <= next_bank;
      anchor_addr <= next_addr;
    end
    if (load_factor) begin
      delta_wr_index <= {work_subband, factor};
    end
  end

  assign anchor_data   = write_data;
  assign delta_wr_data = write_data;
  assign delta_wr_half = work_half;

  // Write the weights from the delta header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_wr_valid <= 1'b0;
    end else if (accept_delta) begin
      weight_wr_valid <= 1'b1;
    end else if (weight_wr_ready) begin
      weight_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_delta) begin
      work_subband   <= header_subband;
      work_half      <= half;
      weight_wr_data <= header_word;
    end
  end

  assign weight_wr_half    = work_half;
  assign weight_wr_subband = work_subband;

  // Queue a complete delta once its words are stored
  assign push_now = push_pending && !delta_wr_valid && !weight_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
      work_push    <= 1'b0;
    end else begin
      push_pending <= queue_now || (push_pending && !push_now);
      work_push    <= push_now;
    end
  end

  // Keep the anchored bits
  // An anchor header with in_last still clears its bit, as the first word of
  // every anchor does, before it counts as malformed.
  always_ff @(posedge clk) begin
    if (!rst_n || start_now) begin
      anchored <= '0;
    end else begin
      if (accept_anchor) begin
        anchored[header_subband] <= 1'b0;
      end
      if (load_tile && head.last && tile == 6'(TILES - 1)) begin
        anchored[header_subband] <= 1'b1;
      end
    end
  end

  // Keep the pending bits of the factor slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending[0] <= '0;
      pending[1] <= '0;
    end else begin
      if (push_now) begin
        pending[work_half][work_subband] <= 1'b1;
      end
      if (slot_release) begin
        pending[slot_release_half][slot_release_subband] <= 1'b0;
      end
    end
  end

  // Flip the half at each symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (strobe) begin
      half <= !half;
    end
  end

  assign ingress_half = half;
  assign strobe_seen  = strobe;

  // Send configuration accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_valid <= 1'b0;
      cfg_rd_valid <= 1'b0;
    end else if (accept_config) begin
      cfg_wr_valid <= header_write;
      cfg_rd_valid <= header_read;
    end else if (cfg_ready) begin
      cfg_wr_valid <= 1'b0;
      cfg_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_config) begin
      cfg_addr    <= header_addr;
      cfg_tag     <= header_tag;
      cfg_wr_data <= header_word;
    end
  end

  // Start MBIST once the engine and the writes are idle
  assign start_now = bist_wait && engine_idle && !push_pending && !work_push
                     && !anchor_valid && !delta_wr_valid && !weight_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_wait   <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      bist_wait   <= (bist_wait && !start_now) || (mbist_request && !mbist_busy && !mbist_start);
      mbist_start <= start_now;
    end
  end

  // Report events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_packet    <= 1'b0;
      dropped_delta <= 1'b0;
      overrun_set   <= 1'b0;
    end else begin
      bad_packet    <= bad_now;
      dropped_delta <= drop_now;
      overrun_set   <= strobe && (pending[0] != '0 || pending[1] != '0);
    end
  end

endmodule
