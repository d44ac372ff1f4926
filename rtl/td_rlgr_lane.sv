// RLGR decode lane

module td_rlgr_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [6:0]   length,
  output logic         fetch_req,
  input  logic         fetch_ack,
  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  output logic         ready,
  input  logic         advance,
  output logic [11:0]  delta,
  output logic         done,
  output logic         overrun
);

  // Chunk registers
  logic [1:0][127:0] chunk_slot;
  logic         write_slot;
  logic [7:0]   word_select;
  logic [1:0]   held;
  logic [1:0]   outstanding;
  logic [6:0]   to_fetch;
  logic         stream_ended;

  // Decode window and code state
  logic [95:0]  window;
  logic [6:0]   fill;
  logic [3:0]   k;
  logic [2:0]   kr;
  logic         run_mode;

  // Zero-run output
  logic         busy;
  logic [5:0]   outputs_left;
  logic         pending;
  logic [11:0]  pending_delta;

  // Substream progress
  logic [9:0]   given;
  logic         finished;
  logic [14:0]  bits_left;
  logic         decoded;
  logic [4:0]   decoded_length;

  logic         lane_enable;
  logic         gated_clk;
  logic         step;
  logic         decode;
  logic         emit;

  logic         run_bit;
  logic [30:0]  code;
  logic [11:0]  first;
  logic [4:0]   value_quotient;
  logic [4:0]   end_quotient;
  logic [4:0]   quotient;
  logic         escape;
  logic [30:0]  after;
  logic [5:0]   run_field;
  logic [10:0]  remainder;
  logic [5:0]   count_field;
  logic [5:0]   run_length;
  logic         run_zeros;
  logic [12:0]  index;
  logic [11:0]  value_delta;
  logic [11:0]  end_delta;
  logic [11:0]  code_delta;
  logic         delta_first;
  logic [3:0]   k_adapted;
  logic         enter_run;
  logic [4:0]   length_base;
  logic [4:0]   length_escape;
  logic [4:0]   length_sum;
  logic [4:0]   code_length;
  logic [6:0]   fill_refilled;
  logic [6:0]   fill_value;
  logic [6:0]   fill_escape;
  logic [6:0]   fill_decoded;

  logic         refill;
  logic [7:0]   word_enable;
  logic [31:0]  word;
  logic [95:0]  incoming;
  logic [95:0]  filled;
  logic         take_last;
  logic [1:0]   held_next;
  logic [1:0]   outstanding_next;
  logic [6:0]   to_fetch_next;
  logic [1:0]   outstanding_after [2];
  logic [6:0]   to_fetch_after [2];
  logic [1:0]   done_after;
  logic [1:0]   fetch_req_after;
  logic [1:0]   stream_ended_after;

  // Gate the lane while idle
  assign lane_enable = rst | start | ~done;

  td_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold ready low while idle, so that no advance meets a start
  assign ready = ~done & (fill[6] | fill[5] | busy | stream_ended);
  assign finished = given[9];
  assign step = advance & ~finished;
  assign decode = step & ~busy;
  assign emit = step & busy;

  // Select the code bits
  assign run_bit = window[95];
  assign code = run_mode ? window[94:64] : window[95:65];

  // Count the quotient in groups of four for both code alignments, so that
  // the mode select comes after the count on the window loop.
  function automatic logic [4:0] count_quotient(input logic [11:0] bits);
    logic [1:0] group_ones [3];
    logic [2:0] group_full;
    for (int g = 0; g < 3; g++) begin
      group_full[g] = &bits[11-4*g -: 4];
      group_ones[g][1] = bits[11-4*g] & bits[10-4*g];
      group_ones[g][0] = bits[11-4*g] & (~bits[10-4*g] | bits[9-4*g]);
    end
    if (~group_full[0]) begin
      count_quotient = {3'b000, group_ones[0]};
    end else if (~group_full[1]) begin
      count_quotient = {3'b001, group_ones[1]};
    end else begin
      count_quotient = {group_full[2], 2'b10, group_ones[2]};
    end
  endfunction

  assign value_quotient = count_quotient(window[95:84]);
  assign end_quotient = count_quotient(window[94:83]);
  assign quotient = run_mode ? end_quotient : value_quotient;
  assign escape = quotient[4];

  // Mark the stop bit
  always_comb begin
    logic ones;
    ones = 1'b1;
    for (int i = 0; i < 12; i++) begin
      first[i] = ones & ~code[30-i];
      ones = ones & code[30-i];
    end
  end

  // Align the bits after the stop bit
  always_comb begin
    after = '0;
    for (int i = 0; i < 12; i++) begin
      if (first[i]) begin
        after = after | (code << (i + 1));
      end
    end
  end

  // Extract remainder and run length
  assign remainder = after[30:20] >> (4'd11 - k);
  assign run_field = 6'((after << k) >> 25);
  assign count_field = escape ? code[6:1] : run_field;
  assign run_length = count_field >> (3'd6 - kr);
  assign run_zeros = run_length != '0;

  // Map the index back to a delta
  assign index = (13'(quotient[3:0]) << k) | 13'(remainder);
  assign value_delta = index[12:1] ^ {12{index[0]}};
  assign end_delta = index[0] ? index[12:1] + 12'd1 : ~index[12:1];

  always_comb begin
    if (escape) begin
      code_delta = code[18:7];
    end else if (run_mode) begin
      code_delta = end_delta;
    end else begin
      code_delta = value_delta;
    end
  end

  assign delta_first = ~run_mode | (run_bit & ~run_zeros);

  // Adapt the Rice parameter
  always_comb begin
    if (first[0]) begin
      k_adapted = (k == 4'd0) ? 4'd0 : k - 4'd1;
    end else if (first[1]) begin
      k_adapted = k;
    end else begin
      k_adapted = (k == 4'd11) ? 4'd11 : k + 4'd1;
    end
  end

  // Enter run mode on a zero delta that leaves k at 0
  assign enter_run = ~code[30] & ((k == 4'd0) | ((k == 4'd1) & ~code[29]));

  // Measure the code
  // Add the quotient to a base from registers, and take an escape or a full
  // run after the sum, to keep the adder short on the window loop.
  always_comb begin
    if (run_mode) begin
      length_base = 5'(k) + 5'(kr) + 5'd2;
      length_escape = 5'(kr) + 5'd25;
    end else begin
      length_base = 5'(k) + 5'd1;
      length_escape = 5'd24;
    end
  end

  assign length_sum = length_base + 5'(quotient[3:0]);

  always_comb begin
    if (run_mode & ~run_bit) begin
      code_length = 5'd1;
    end else if (escape) begin
      code_length = length_escape;
    end else begin
      code_length = length_sum;
    end
  end

  // Merge the next word into the window
  assign incoming = {word, 64'd0} >> fill;
  assign filled = window | incoming;

  // Track the window fill
  // Subtract the early part of the code length first, so that only the
  // quotient is left on the path from the window.
  assign fill_refilled = fill + (refill ? 7'd32 : 7'd0);
  assign fill_value = fill_refilled - 7'(k) - (run_mode ? 7'(kr) + 7'd2 : 7'd1);
  assign fill_escape = fill_refilled - (run_mode ? 7'(kr) + 7'd25 : 7'd24);

  always_comb begin
    if (run_mode & ~run_bit) begin
      fill_decoded = fill_refilled - 7'd1;
    end else if (escape) begin
      fill_decoded = fill_escape;
    end else begin
      fill_decoded = fill_value - 7'(quotient[3:0]);
    end
  end

  // Refill the window from the chunk registers
  assign refill = (~fill[6] | (fill[5:0] == '0)) & (held != '0);
  assign word_enable = word_select & {8{refill}};
  assign take_last = refill & (word_select[3] | word_select[7]);

  // Pick the next word with a one-hot AND-OR from registered selects, so that
  // no select on the refill path fans out to every chunk bit.
  always_comb begin
    word = '0;
    for (int entry = 0; entry < 8; entry++) begin
      word |= chunk_slot[entry / 4][96 - 32 * (entry % 4) +: 32] & {32{word_enable[entry]}};
    end
  end

  // Count chunks held and in flight
  assign held_next = finished ? 2'd0 : held + 2'(chunk_valid) - 2'(take_last);

  // Settle the fetch state for both values of fetch_ack and pick one last,
  // because fetch_ack comes from the arbitration of all lanes late in the cycle.
  always_comb begin
    for (int ack = 0; ack < 2; ack++) begin
      to_fetch_after[ack] = to_fetch - 7'(ack);
      outstanding_after[ack] = outstanding + 2'(ack) - 2'(chunk_valid);
      done_after[ack] = finished & (to_fetch_after[ack] == '0) & (outstanding_after[ack] == '0);
      fetch_req_after[ack] = (to_fetch_after[ack] != '0) & ((held_next + outstanding_after[ack]) < 2'd2);
      stream_ended_after[ack] = finished | ((to_fetch_after[ack] == '0) & (outstanding_after[ack] == '0) & (held_next == '0));
    end
  end

  assign outstanding_next = outstanding_after[fetch_ack];
  assign to_fetch_next = to_fetch_after[fetch_ack];

  // Substream control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      given <= 10'd512;
      done <= 1'b1;
      fetch_req <= 1'b0;
      to_fetch <= '0;
      outstanding <= '0;
      held <= '0;
      stream_ended <= 1'b1;
      busy <= 1'b0;
      decoded <= 1'b0;
      bits_left <= '0;
    end else if (start) begin
      given <= '0;
      done <= 1'b0;
      fetch_req <= length != '0;
      to_fetch <= length;
      outstanding <= '0;
      held <= '0;
      stream_ended <= length == '0;
      busy <= 1'b0;
      decoded <= 1'b0;
      // Give an empty substream the budget of a full one, because its all-zero
      // window decodes to 512 zero deltas within a few bits and must not overrun.
      bits_left <= (length == '0) ? 15'd8192 : {1'b0, length, 7'd0};
    end else begin
      given <= given + 10'(step);
      done <= done_after[fetch_ack];
      fetch_req <= fetch_req_after[fetch_ack];
      to_fetch <= to_fetch_next;
      outstanding <= outstanding_next;
      held <= held_next;
      stream_ended <= stream_ended_after[fetch_ack];
      decoded <= decode;
      if (decode) begin
        busy <= run_mode & (run_bit ? run_zeros : (kr != '0));
      end else if (emit) begin
        busy <= outputs_left != 6'd1;
      end
      if (decoded) begin
        bits_left <= bits_left - 15'(decoded_length);
      end
    end
  end

  assign overrun = bits_left[14];

  // Chunk registers
  always_ff @(posedge gated_clk) begin
    if (start) begin
      write_slot <= 1'b0;
      word_select <= 8'd1;
    end else begin
      if (chunk_valid) begin
        chunk_slot[write_slot] <= chunk_data;
        write_slot <= ~write_slot;
      end

      // Step to the next word, and to the other slot after the fourth
      if (refill) begin
        word_select <= {word_select[6:0], word_select[7]};
      end
    end
  end

  // Window and code state
  always_ff @(posedge gated_clk) begin
    if (start) begin
      window <= '0;
      fill <= '0;
      k <= 4'd2;
      kr <= '0;
      run_mode <= 1'b0;
    end else begin
      window <= decode ? (filled << code_length) : filled;
      fill <= decode ? fill_decoded : fill_refilled;
      if (decode) begin
        if (~run_mode) begin
          k <= k_adapted;
          run_mode <= enter_run;
        end else if (~run_bit) begin
          kr <= (kr == 3'd6) ? 3'd6 : kr + 3'd1;
        end else begin
          k <= k_adapted;
          if (kr == '0) begin
            run_mode <= 1'b0;
          end else begin
            kr <= kr - 3'd1;
          end
        end
      end
    end
  end

  // Delta output
  always_ff @(posedge gated_clk) begin
    decoded_length <= code_length;
    if (decode) begin
      delta <= delta_first ? code_delta : '0;
      pending_delta <= code_delta;
      pending <= run_bit;
      if (~run_mode) begin
        outputs_left <= '0;
      end else if (run_bit) begin
        outputs_left <= run_length;
      end else begin
        outputs_left <= (6'd1 << kr) - 6'd1;
      end
    end else if (emit) begin
      delta <= (pending & (outputs_left == 6'd1)) ? pending_delta : '0;
      outputs_left <= outputs_left - 6'd1;
    end
  end

endmodule
