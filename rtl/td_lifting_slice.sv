// Lifting slice

module td_lifting_slice (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [1:0][127:0] read_data,
  input  logic              read_bank,
  input  logic              update_valid,
  input  logic              update_vertical,
  input  logic [2:0]        update_level,
  input  logic              update_odd,
  input  logic              update_first,
  input  logic              predict_vertical,
  input  logic [2:0]        predict_level,
  input  logic              predict_odd,
  input  logic              predict_last,
  output logic [127:0]      write_data
);

  logic             slice_clk;
  logic [7:0][15:0] word;
  logic [7:0][15:0] low_front;
  logic [7:0][15:0] low_back;
  logic [7:0][15:0] high_front;
  logic [7:0][15:0] high_back;
  logic [7:0][15:0] even_front;
  logic [7:0][15:0] even_back;
  logic [7:0][15:0] even_value;
  logic [7:0][15:0] even_word;
  logic [7:0][15:0] finished_word;

  // e = s - floor((left + right + 2) / 4), as one 18-bit sum
  function automatic logic [15:0] undo_update(input logic [15:0] low, input logic [15:0] left, input logic [15:0] right);
    logic [17:0] sum;
    sum = {low, 2'b01} - {{2{left[15]}}, left} - {{2{right[15]}}, right};
    return sum[17:2];
  endfunction

  // o = d + floor((left + right) / 2), as one 17-bit sum
  function automatic logic [15:0] undo_predict(input logic [15:0] high, input logic [15:0] left, input logic [15:0] right);
    logic [16:0] sum;
    sum = {high, 1'b0} + {left[15], left} + {right[15], right};
    return sum[16:1];
  endfunction

  function automatic logic [15:0] pick(input logic [2:0] level, input logic [2:0][15:0] choice);
    logic [15:0] value;
    value = '0;
    for (int index = 0; index < 3; index++) begin
      value |= choice[index] & {16{level[index]}};
    end
    return value;
  endfunction

  td_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Capture the word read from the pair
  always_ff @(posedge slice_clk) begin
    word <= read_data[read_bank];
  end

  for (genvar position = 0; position < 8; position++) begin : g_position
    logic [2:0]       vertical_fit;
    logic [2:0]       update_fit;
    logic [2:0]       predict_fit;
    logic [2:0][15:0] update_left;
    logic [2:0][15:0] update_right;
    logic [2:0][15:0] predict_left;
    logic [2:0][15:0] predict_right;
    logic [15:0]      low_operand;
    logic [15:0]      left_operand;
    logic [15:0]      right_operand;
    logic [15:0]      high_operand;
    logic [15:0]      even_left;
    logic [15:0]      even_right;
    logic             update_used;
    logic             predict_used;

    // Wire the horizontal neighbours of each level; step 2^l at level l + 1
    for (genvar l = 0; l < 3; l++) begin : g_level
      localparam int STEP = 1 << l;

      assign vertical_fit[l] = (position % STEP) == 0;

      if ((position % (2 * STEP)) == 0) begin : g_even
        assign update_fit[l] = 1'b1;
        assign update_right[l] = word[position + STEP];
        if (position == 0) begin : g_edge
          assign update_left[l] = update_first ? word[STEP] : even_back[8 - STEP];
        end else begin : g_inner
          assign update_left[l] = word[position - STEP];
        end
      end else begin : g_even_unused
        assign update_fit[l] = 1'b0;
        assign update_left[l] = '0;
        assign update_right[l] = '0;
      end

      if ((position % (2 * STEP)) == STEP) begin : g_odd
        assign predict_fit[l] = 1'b1;
        assign predict_left[l] = even_front[position - STEP];
        if (position + STEP == 8) begin : g_edge
          assign predict_right[l] = predict_last ? even_front[position - STEP] : even_back[0];
        end else begin : g_inner
          assign predict_right[l] = even_front[position + STEP];
        end
      end else begin : g_odd_unused
        assign predict_fit[l] = 1'b0;
        assign predict_left[l] = '0;
        assign predict_right[l] = '0;
      end
    end

    // Undo the update step
    assign low_operand = update_vertical ? low_front[position] : word[position];
    assign left_operand = !update_vertical ? pick(update_level, update_left) : update_first ? word[position] : high_front[position];
    assign right_operand = update_vertical ? word[position] : pick(update_level, update_right);
    assign update_used = |(update_level & (update_vertical ? vertical_fit : update_fit));
    assign even_value[position] = undo_update(low_operand, left_operand, right_operand);
    assign even_word[position] = update_used ? even_value[position] : low_operand;

    // Undo the predict step; a vertical word takes the even row just computed
    assign high_operand = (predict_vertical && predict_odd) ? high_front[position] : even_front[position];
    assign even_left = predict_vertical ? even_front[position] : pick(predict_level, predict_left);
    assign even_right = !predict_vertical ? pick(predict_level, predict_right) : predict_last ? even_front[position] : even_value[position];
    assign predict_used = predict_vertical ? (predict_odd && |(predict_level & vertical_fit)) : |(predict_level & predict_fit);
    assign finished_word[position] = predict_used ? undo_predict(high_operand, even_left, even_right) : high_operand;
  end

  // Rotate the line registers of columns g and g + 1 every cycle
  always_ff @(posedge slice_clk) begin
    low_front <= low_back;
    high_front <= high_back;
    even_front <= even_back;
    low_back <= (update_valid && update_vertical && !update_odd) ? word : low_front;
    high_back <= (update_valid && update_odd) ? word : high_front;
    even_back <= (update_valid && (update_odd || !update_vertical)) ? even_word : even_front;
  end

  // Register the write data
  always_ff @(posedge slice_clk) begin
    write_data <= finished_word;
  end

endmodule
