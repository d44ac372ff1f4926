// Bitstream input

module td_bitstream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] bs_tdata,
  input  logic         bs_tvalid,
  input  logic         bs_tlast,
  output logic         bs_tready,

  input  logic         enable_next,
  input  logic         output_start,

  output logic         write_valid,
  output logic [2:0]   write_fifo,
  output logic [127:0] write_data,
  input  logic         write_accept,
  input  logic [7:0]   fifo_full,
  input  logic [7:0]   fifo_nearly_full,

  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic [15:0]  head_tile,
  output logic [167:0] head_lengths,
  output logic [239:0] head_steps,
  input  logic         head_release,
  output logic         tile_open,
  output logic         output_mark,

  output logic         tile_pending,
  output logic         hunting,
  output logic         input_hold,
  output logic         error_sync,
  output logic         error_check,
  output logic         error_length,
  output logic         error_sequence,
  output logic         error_packet
);

  localparam logic [63:0] SYNC_WORD = 64'hD57A_C31E_964B_E02F;

  typedef enum logic [2:0] {
    PHASE_HUNT,
    PHASE_HEADER,
    PHASE_BEATS,
    PHASE_EVALUATE,
    PHASE_CHUNKS,
    PHASE_DISCARD
  } phase_t;

  // Input queue
  logic         a_valid;
  logic [127:0] a_data;
  logic         a_last;
  logic         b_valid;
  logic [127:0] b_data;
  logic         b_last;
  logic         accept;
  logic         consume;
  logic         a_valid_next;
  logic         b_valid_next;
  logic         settle;
  logic         settle_next;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  // Parser state
  phase_t       phase;
  phase_t       phase_next;
  logic [2:0]   beat_index;
  logic [15:0]  check;
  logic [15:0]  beat_fold;
  logic         length_bad;
  logic         beat_length_bad;
  logic [15:0]  header_tile;
  logic [7:0]   header_layer;
  logic         header_last;
  logic         header_ended;
  logic         beat_sync;
  logic         header_start;
  logic         header_beat;

  // Header slots
  logic [1:0]   slot_full;
  logic [1:0]   slot_first;
  logic [1:0]   slot_last;
  logic [15:0]  slot_tile [2];
  logic [6:0]   slot_length [2][24];
  logic [79:0]  slot_steps [2][3];
  logic         write_slot;
  logic         read_slot;
  logic         route_slot;
  logic         slot_enable;
  logic         slot_clk;

  // Tile tracking
  logic [15:0]  current_tile;
  logic [7:0]   current_layer;
  logic [1:0]   input_count;
  logic [1:0]   output_count;
  logic [1:0]   output_count_next;
  logic [3:0]   marks;
  logic         mark_open_tile;
  logic         sync_error;
  logic         header_cut;
  logic         mark_packet_tile;
  logic         hold_next;
  logic         between_tiles;

  // Header evaluation
  logic         evaluate;
  logic         check_good;
  logic         header_good;
  logic         next_layer;
  logic         first_layer;
  logic         push;
  logic         start_tile;
  logic         end_tile;

  // Router
  logic         router_active;
  logic [1:0]   router_component;
  logic [5:0]   router_round;
  logic [7:0]   router_mask;
  logic [7:0]   router_more;
  logic         packet_ended;
  logic         packet_flagged;
  logic [2:0]   target;
  logic [7:0]   mask_rest;
  logic         target_room;
  logic         write_free;
  logic         chunk_due;
  logic         route;
  logic         step;
  logic         fill_error;
  logic         late_error;
  logic [1:0]   load_component;
  logic [6:0]   more_bound;
  logic [7:0]   round_more;
  logic [7:0]   load_mask;
  logic [7:0]   load_more;

  // Queue head
  assign accept = bs_tvalid & bs_tready;
  assign beat_valid = a_valid | b_valid;
  assign beat_data = b_valid ? b_data : a_data;
  assign beat_last = b_valid ? b_last : a_last;

  // Fold one beat into the header check
  always_comb begin
    beat_fold = 16'h0000;
    for (int h = 0; h < 8; h++) begin
      beat_fold = beat_fold ^ beat_data[16*h +: 16];
    end
  end

  // Flag lengths above 64
  always_comb begin
    beat_length_bad = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (beat_index == 3'd1 || j < 8) begin
        beat_length_bad = beat_length_bad | beat_data[127 - 8*j] | (beat_data[126 - 8*j] & (|beat_data[125 - 8*j -: 6]));
      end
    end
  end

  assign beat_sync = beat_data[127:64] == SYNC_WORD;

  // Check the finished header
  assign evaluate = phase == PHASE_EVALUATE;
  assign check_good = check == 16'h0000;
  assign header_good = check_good & !length_bad;
  assign next_layer = tile_open & (header_tile == current_tile) & (header_layer == current_layer + 8'd1);
  assign first_layer = header_layer == 8'd0;
  assign push = evaluate & header_good & (next_layer | first_layer);
  assign start_tile = evaluate & header_good & !next_layer & first_layer;
  assign end_tile = evaluate & tile_open & !(header_good & next_layer);

  // Pick the next chunk target
  always_comb begin
    target = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (router_mask[j]) begin
        target = 3'(j);
      end
    end
  end

  assign mask_rest = router_mask & (router_mask - 8'd1);
  assign target_room = !fifo_full[target] & !(fifo_nearly_full[target] & write_valid & (write_fifo == target));
  assign write_free = !write_valid | write_accept;
  assign chunk_due = (phase == PHASE_CHUNKS) & router_active & (router_mask != 8'd0);
  assign route = chunk_due & (packet_ended | beat_valid) & write_free & target_room;
  assign step = route | ((phase == PHASE_CHUNKS) & router_active & (router_mask == 8'd0));
  assign fill_error = route & packet_ended & !packet_flagged;
  assign late_error = (phase == PHASE_CHUNKS) & !router_active & !packet_ended;

  // Compare the routed lengths with the next rounds
  assign load_component = router_component + 2'd1;
  assign more_bound = {1'b0, router_round} + 7'd2;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      round_more[j] = 1'b0;
      load_mask[j] = 1'b0;
      load_more[j] = 1'b0;
      for (int c = 0; c < 3; c++) begin
        if (router_component == 2'(c)) begin
          round_more[j] = slot_length[route_slot][8*c + j] > more_bound;
        end
        if (load_component == 2'(c)) begin
          load_mask[j] = slot_length[route_slot][8*c + j] != 7'd0;
          load_more[j] = slot_length[route_slot][8*c + j] > 7'd1;
        end
      end
    end
  end

  // Take beats
  assign header_start = ((phase == PHASE_HUNT) || (phase == PHASE_HEADER)) & beat_valid & !slot_full[write_slot];
  assign header_beat = (phase == PHASE_BEATS) & beat_valid;

  always_comb begin
    case (phase)
      PHASE_HUNT: consume = header_start;
      PHASE_HEADER: consume = header_start;
      PHASE_BEATS: consume = beat_valid;
      PHASE_CHUNKS: consume = route & !packet_ended;
      PHASE_DISCARD: consume = beat_valid;
      default: consume = 1'b0;
    endcase
  end

  // Step the parser
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_HUNT: begin
        if (header_start && beat_sync && !beat_last) begin
          phase_next = PHASE_BEATS;
        end else if (header_start && beat_last) begin
          phase_next = PHASE_HEADER;
        end
      end
      PHASE_HEADER: begin
        if (header_start && beat_sync && !beat_last) begin
          phase_next = PHASE_BEATS;
        end else if (header_start && !beat_sync && !beat_last) begin
          phase_next = PHASE_HUNT;
        end
      end
      PHASE_BEATS: begin
        if (header_beat && beat_index == 3'd5) begin
          phase_next = PHASE_EVALUATE;
        end else if (header_beat && beat_last) begin
          phase_next = PHASE_HEADER;
        end
      end
      PHASE_EVALUATE: begin
        if (push) begin
          phase_next = PHASE_CHUNKS;
        end else if (header_ended) begin
          phase_next = PHASE_HEADER;
        end else begin
          phase_next = PHASE_DISCARD;
        end
      end
      PHASE_CHUNKS: begin
        if (!router_active && packet_ended) begin
          phase_next = PHASE_HEADER;
        end else if (!router_active) begin
          phase_next = PHASE_DISCARD;
        end
      end
      PHASE_DISCARD: begin
        if (beat_valid && beat_last) begin
          phase_next = PHASE_HEADER;
        end
      end
      default: phase_next = PHASE_HUNT;
    endcase
  end

  // Update the queue
  always_comb begin
    if (b_valid) begin
      b_valid_next = !consume;
      a_valid_next = a_valid | accept;
    end else begin
      b_valid_next = accept & a_valid & !consume;
      a_valid_next = accept | (a_valid & !consume);
    end
  end

  // Hold a new tile's first beat
  assign output_count_next = output_count + {1'b0, output_start};
  assign hold_next = !enable_next | (input_count != output_count_next);
  assign between_tiles = !tile_open & ((phase == PHASE_HUNT) || (phase == PHASE_HEADER));

  // Stop after every last beat until the parser has seen it, so that the
  // hold-off is decided on a settled state.
  assign settle_next = settle ? (beat_valid | !((phase == PHASE_HUNT) || (phase == PHASE_HEADER))) : (accept & bs_tlast);

  always_ff @(posedge clk) begin
    if (rst) begin
      bs_tready <= 1'b0;
      settle <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      a_data <= '0;
      a_last <= 1'b0;
      b_data <= '0;
      b_last <= 1'b0;
    end else begin
      bs_tready <= !(a_valid_next & b_valid_next) & !settle_next & !(between_tiles & hold_next);
      settle <= settle_next;
      a_valid <= a_valid_next;
      b_valid <= b_valid_next;

      // Load the port register from the pins only
      if (accept) begin
        a_data <= bs_tdata;
        a_last <= bs_tlast;
      end

      // Copy the port register aside whenever a beat arrives behind it, so that
      // the load does not wait for the parser's decision
      if (!b_valid && accept && a_valid) begin
        b_data <= a_data;
        b_last <= a_last;
      end
    end
  end

  // Parse headers
  assign sync_error = (phase == PHASE_HEADER) & header_start & !beat_sync;
  assign header_cut = (header_start & beat_sync & beat_last) | (header_beat & beat_last & (beat_index != 3'd5));
  assign mark_open_tile = (sync_error | header_cut) & tile_open;
  assign mark_packet_tile = fill_error | late_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_HUNT;
      beat_index <= 3'd0;
      check <= 16'h0000;
      length_bad <= 1'b0;
      header_tile <= 16'h0000;
      header_layer <= 8'h00;
      header_last <= 1'b0;
      header_ended <= 1'b0;
      route_slot <= 1'b0;
      error_sync <= 1'b0;
      error_check <= 1'b0;
      error_length <= 1'b0;
      error_sequence <= 1'b0;
      error_packet <= 1'b0;
    end else begin
      phase <= phase_next;

      // Start a header
      if (header_start && beat_sync) begin
        beat_index <= 3'd1;
        check <= beat_fold;
        length_bad <= 1'b0;
        header_tile <= beat_data[63:48];
        header_layer <= beat_data[47:40];
        header_last <= beat_data[32];
        route_slot <= write_slot;
      end

      // Collect the header beats
      if (header_beat) begin
        beat_index <= beat_index + 3'd1;
        check <= check ^ beat_fold;
        header_ended <= beat_last;
      end

      if (header_beat && (beat_index == 3'd1 || beat_index == 3'd2)) begin
        length_bad <= length_bad | beat_length_bad;
      end

      // Report errors
      error_sync <= sync_error;
      error_check <= evaluate & !check_good;
      error_length <= evaluate & check_good & length_bad;
      error_sequence <= evaluate & header_good & !next_layer & (tile_open | !first_layer);
      error_packet <= fill_error | late_error | header_cut;
    end
  end

  // Gate the header slots between headers
  // The lengths, steps and tile of a slot load only on header beats and on the
  // push, a few cycles a layer, and are read while the clock is stopped.
  assign slot_enable = rst | header_beat | push;

  td_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Fill the slots
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        slot_tile[s] <= 16'h0000;
        for (int i = 0; i < 24; i++) begin
          slot_length[s][i] <= 7'd0;
        end
        for (int c = 0; c < 3; c++) begin
          slot_steps[s][c] <= 80'd0;
        end
      end
    end else begin
      // Write lengths and steps as they pass
      if (header_beat && beat_index == 3'd1) begin
        for (int j = 0; j < 8; j++) begin
          slot_length[write_slot][j] <= beat_data[126 - 8*j -: 7];
          slot_length[write_slot][8 + j] <= beat_data[62 - 8*j -: 7];
        end
      end

      if (header_beat && beat_index == 3'd2) begin
        for (int j = 0; j < 8; j++) begin
          slot_length[write_slot][16 + j] <= beat_data[126 - 8*j -: 7];
        end
      end

      for (int c = 0; c < 3; c++) begin
        if (header_beat && beat_index == 3'(3 + c)) begin
          for (int b = 0; b < 10; b++) begin
            slot_steps[write_slot][c][8*b +: 8] <= beat_data[127 - 8*b -: 8];
          end
        end
      end

      if (push) begin
        slot_tile[write_slot] <= header_tile;
      end
    end
  end

  // Commit and free the slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 2'b00;
      slot_first <= 2'b00;
      slot_last <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      // Commit a good header
      if (push) begin
        slot_full[write_slot] <= 1'b1;
        slot_first[write_slot] <= !next_layer;
        slot_last[write_slot] <= header_last;
        write_slot <= !write_slot;
      end

      // Release the slot of the sequencer
      if (head_release) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // Track tiles at the input
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
      current_tile <= 16'h0000;
      current_layer <= 8'h00;
      input_count <= 2'd0;
      output_count <= 2'd0;
      marks <= 4'b0000;
    end else begin
      output_count <= output_count_next;

      if (push) begin
        tile_open <= !header_last;
        current_layer <= header_layer;
      end else if (end_tile) begin
        tile_open <= 1'b0;
      end

      if (start_tile) begin
        current_tile <= header_tile;
        input_count <= input_count + 2'd1;
        marks[input_count + 2'd1] <= 1'b0;
      end

      // Mark the tile that the error belongs to
      if (end_tile || mark_open_tile || mark_packet_tile) begin
        marks[input_count] <= 1'b1;
      end
    end
  end

  // Route chunks by the lengths alone
  always_ff @(posedge clk) begin
    if (rst) begin
      router_active <= 1'b0;
      router_component <= 2'd0;
      router_round <= 6'd0;
      router_mask <= 8'h00;
      router_more <= 8'h00;
      packet_ended <= 1'b0;
      packet_flagged <= 1'b0;
      write_valid <= 1'b0;
      write_fifo <= 3'd0;
      write_data <= '0;
    end else begin
      // Start before component 0, so that the first step loads it
      if (push) begin
        router_active <= 1'b1;
        router_component <= 2'd3;
        router_round <= 6'd0;
        router_mask <= 8'h00;
        router_more <= 8'h00;
        packet_ended <= header_ended;
        packet_flagged <= 1'b0;
      end

      if (route && !packet_ended) begin
        packet_ended <= beat_last;
      end

      if (fill_error) begin
        packet_flagged <= 1'b1;
      end

      // Advance round and component
      if (step) begin
        if (mask_rest != 8'h00) begin
          router_mask <= mask_rest;
        end else if (router_more != 8'h00) begin
          router_round <= router_round + 6'd1;
          router_mask <= router_more;
          router_more <= round_more;
        end else begin
          router_component <= load_component;
          router_round <= 6'd0;
          router_mask <= load_mask;
          router_more <= load_more;
          router_active <= router_component != 2'd2;
        end
      end

      // Pass the chunk to the buffer, zero for a chunk cut off by bs_tlast
      if (route) begin
        write_valid <= 1'b1;
        write_fifo <= target;
        write_data <= packet_ended ? 128'd0 : beat_data;
      end else if (write_accept) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Present the head slot
  assign head_valid = slot_full[read_slot];
  assign head_first = slot_first[read_slot];
  assign head_last = slot_last[read_slot];
  assign head_tile = slot_tile[read_slot];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      head_lengths[7*i +: 7] = slot_length[read_slot][i];
    end
    for (int c = 0; c < 3; c++) begin
      head_steps[80*c +: 80] = slot_steps[read_slot][c];
    end
  end

  // Report status
  assign output_mark = marks[output_count + 2'd1];
  assign tile_pending = input_count != output_count;
  assign hunting = phase == PHASE_HUNT;
  assign input_hold = between_tiles & !settle & !beat_valid & hold_next;

endmodule
