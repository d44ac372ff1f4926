// Tile sequencer

module td_tile_sequencer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               head_valid,
  input  logic               head_first,
  input  logic               head_last,
  input  logic [15:0]        head_tile,
  input  logic [167:0]       head_lengths,
  input  logic [239:0]       head_steps,
  output logic               head_release,
  input  logic               tile_open,
  input  logic               output_mark,

  output logic               lane_start,
  output logic [LANES*7-1:0] lane_length,
  output logic               sweep,
  input  logic [LANES-1:0]   lane_ready,
  input  logic [LANES-1:0]   lane_done,
  input  logic [LANES-1:0]   lane_overrun,
  output logic               advance,

  output logic [1:0]         token_row_class,
  output logic               token_sweep,
  output logic [79:0]        steps,

  output logic               acc_valid,
  output logic [1:0]         acc_comp,
  output logic [5:0]         acc_row,
  output logic [2:0]         acc_group,
  output logic               acc_sweep,
  output logic               acc_first,

  output logic               transform_start,
  input  logic               transform_done,
  output logic               output_start,
  output logic               output_error,
  input  logic               output_read_done,
  input  logic               output_done,
  input  logic               output_active,

  output logic               outputting,
  output logic               error_decode,
  output logic               tile_done,
  output logic [15:0]        done_tile,
  output logic               done_error
);

  localparam int SWEEPS = 8 / LANES;

  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_RUN,
    SEQUENCE_SET_END,
    SEQUENCE_LAYER_WAIT,
    SEQUENCE_DRAIN,
    SEQUENCE_TRANSFORM,
    SEQUENCE_OUTPUT
  } sequence_t;

  sequence_t    state;
  logic [1:0]   component;
  logic [8:0]   word;
  logic         pass_enable;
  logic         first_layer;
  logic         last_layer;
  logic         layer_overrun;
  logic         decode_mark;
  logic         banks_busy;
  logic         lanes_fresh;
  logic [1:0]   drain_count;
  logic [15:0]  tile_number;

  // Word token stages
  logic         token_valid;
  logic [5:0]   token_row;
  logic [2:0]   token_group;
  logic [1:0]   token_component;
  logic         token_first;

  // Start decisions
  logic         lanes_idle;
  logic         set_done;
  logic         last_set;
  logic         layer_ready;
  logic         tile_ended;
  logic         begin_tile;
  logic         begin_layer;
  logic         begin_set;
  logic [1:0]   next_component;
  logic         next_sweep;
  logic         overrun_seen;
  logic [5:0]   word_row;
  logic [1:0]   word_class;
  logic [5:0]   row_index;

  assign lanes_idle = (&lane_done) | lanes_fresh;
  assign overrun_seen = |lane_overrun;
  assign last_set = (component == 2'd2) & ((SWEEPS == 1) | sweep);
  assign set_done = (state == SEQUENCE_SET_END) & lanes_idle;
  assign layer_ready = head_valid & !head_first;
  assign tile_ended = (head_valid & head_first) | (!head_valid & !tile_open);

  // Choose the next substream set
  assign begin_tile = (state == SEQUENCE_IDLE) & head_valid & !banks_busy & lanes_idle;
  assign begin_layer = begin_tile | (((state == SEQUENCE_LAYER_WAIT) | (set_done & last_set & !last_layer)) & layer_ready);
  assign begin_set = begin_layer | (set_done & !last_set);
  assign lane_start = begin_set;

  always_comb begin
    if (begin_layer) begin
      next_component = 2'd0;
      next_sweep = 1'b0;
    end else if (SWEEPS == 1 || sweep) begin
      next_component = component + 2'd1;
      next_sweep = 1'b0;
    end else begin
      next_component = component;
      next_sweep = 1'b1;
    end
  end

  // Hand out lengths of the new set
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_length[7*l +: 7] = head_lengths[7*(8*next_component + LANES*next_sweep + l) +: 7];
    end
  end

  // Free the slot once its last set has started
  assign head_release = begin_set & (next_component == 2'd2) & ((SWEEPS == 1) | next_sweep);

  // Keep the gate of all lanes on one flop
  assign advance = pass_enable & (&lane_ready);

  // Map the word count to row and group
  assign row_index = word[8:3];

  always_comb begin
    if (row_index[5]) begin
      word_class = 2'd3;
      word_row = {row_index[4:0], 1'b1};
    end else if (row_index[4]) begin
      word_class = 2'd2;
      word_row = {row_index[3:0], 2'b10};
    end else if (row_index[3]) begin
      word_class = 2'd1;
      word_row = {row_index[2:0], 3'b100};
    end else begin
      word_class = 2'd0;
      word_row = {row_index[2:0], 3'b000};
    end
  end

  // Run the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQUENCE_IDLE;
      component <= 2'd0;
      sweep <= 1'b0;
      word <= 9'd0;
      pass_enable <= 1'b0;
      first_layer <= 1'b0;
      last_layer <= 1'b0;
      layer_overrun <= 1'b0;
      decode_mark <= 1'b0;
      banks_busy <= 1'b0;
      lanes_fresh <= 1'b1;
      drain_count <= 2'd0;
      tile_number <= 16'h0000;
      steps <= 80'd0;
      error_decode <= 1'b0;
      transform_start <= 1'b0;
    end else begin
      error_decode <= 1'b0;
      transform_start <= 1'b0;

      // Start a set
      if (begin_set) begin
        state <= SEQUENCE_RUN;
        component <= next_component;
        sweep <= next_sweep;
        word <= 9'd0;
        pass_enable <= 1'b1;
        lanes_fresh <= 1'b0;
        steps <= head_steps[80*next_component +: 80];
      end

      if (begin_layer) begin
        first_layer <= head_first;
        last_layer <= head_last;
        layer_overrun <= 1'b0;
      end

      if (begin_tile) begin
        tile_number <= head_tile;
        decode_mark <= 1'b0;
        banks_busy <= 1'b1;
      end

      // Count words
      if (advance) begin
        word <= word + 9'd1;
      end

      if (advance && word == 9'd511) begin
        pass_enable <= 1'b0;
        state <= SEQUENCE_SET_END;
      end

      // Collect decode errors once a layer
      if (set_done && !last_set) begin
        layer_overrun <= layer_overrun | overrun_seen;
      end

      if (set_done && last_set) begin
        error_decode <= layer_overrun | overrun_seen;
        decode_mark <= decode_mark | layer_overrun | overrun_seen;
      end

      // End the tile after its last layer or on an ending header
      if (set_done && last_set && !begin_layer) begin
        if (last_layer || tile_ended) begin
          state <= SEQUENCE_DRAIN;
        end else begin
          state <= SEQUENCE_LAYER_WAIT;
        end
      end

      if (state == SEQUENCE_LAYER_WAIT && !layer_ready && tile_ended) begin
        state <= SEQUENCE_DRAIN;
      end

      // Let the last words reach the banks
      if (state == SEQUENCE_DRAIN) begin
        drain_count <= drain_count + 2'd1;
      end

      if (state == SEQUENCE_DRAIN && drain_count == 2'd3) begin
        transform_start <= 1'b1;
        state <= SEQUENCE_TRANSFORM;
      end

      if (state == SEQUENCE_TRANSFORM && transform_done) begin
        state <= SEQUENCE_OUTPUT;
      end

      if (output_start) begin
        state <= SEQUENCE_IDLE;
      end

      if (output_read_done) begin
        banks_busy <= 1'b0;
      end
    end
  end

  // Send the tile out when the converter is free
  assign output_start = (state == SEQUENCE_OUTPUT) & !outputting & !output_active;
  assign output_error = output_mark | decode_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      outputting <= 1'b0;
      done_tile <= 16'h0000;
      done_error <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= output_done;

      if (output_start) begin
        outputting <= 1'b1;
        done_tile <= tile_number;
        done_error <= output_error;
      end else if (output_done) begin
        outputting <= 1'b0;
      end
    end
  end

  // Carry the word token to the dequantizers and the accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      token_row_class <= 2'd0;
      token_row <= 6'd0;
      token_group <= 3'd0;
      token_component <= 2'd0;
      token_sweep <= 1'b0;
      token_first <= 1'b0;
      acc_valid <= 1'b0;
      acc_comp <= 2'd0;
      acc_row <= 6'd0;
      acc_group <= 3'd0;
      acc_sweep <= 1'b0;
      acc_first <= 1'b0;
    end else begin
      token_valid <= advance;
      token_row_class <= word_class;
      token_row <= word_row;
      token_group <= word[2:0];
      token_component <= component;
      token_sweep <= sweep;
      token_first <= first_layer;

      acc_valid <= token_valid;
      acc_comp <= token_component;
      acc_row <= token_row;
      acc_group <= token_group;
      acc_sweep <= token_sweep;
      acc_first <= token_first;
    end
  end

endmodule
