// Lifting slice

module td_lifting_slice (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [1:0][127:0] read_data,
  input  logic              next_read_bank,
  input  logic              next_update_valid,
  input  logic              next_update_vertical,
  input  logic [2:0]        next_update_level,
  input  logic              next_update_odd,
  input  logic              next_update_first,
  input  logic              next_partial_step,
  input  logic [2:0]        next_partial_level,
  input  logic              next_partial_last,
  input  logic              next_predict_vertical,
  input  logic [2:0]        next_predict_level,
  input  logic              next_predict_odd,
  input  logic              next_predict_last,
  output logic [127:0]      write_data
);

  logic             slice_clk;
  logic             read_bank;
  logic             update_valid;
  logic             update_vertical;
  logic [2:0]       update_level;
  logic             update_odd;
  logic             partial_step;
  logic [2:0]       partial_level;
  logic             predict_vertical;
  logic [2:0]       predict_level;
  logic             predict_odd;
  logic [7:0][15:0] word;
  logic [7:0][15:0] low_front;
  logic [7:0][15:0] low_back;
  logic [7:0][15:0] high_front;
  logic [7:0][15:0] high_back;
  logic [7:0][15:0] even_front;
  logic [7:0][15:0] even_back;
  logic [7:0][16:0] partial_front;
  logic [7:0][16:0] partial_back;
  logic [7:0][16:0] partial_word;
  logic [7:0][15:0] even_value;
  logic [7:0][15:0] even_word;
  logic [7:0][15:0] finished_word;

  td_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Register the controls beside the slice to keep the fanout local
  always_ff @(posedge slice_clk) begin
    read_bank <= next_read_bank;
    update_valid <= next_update_valid;
    update_vertical <= next_update_vertical;
    update_level <= next_update_level;
    update_odd <= next_update_odd;
    partial_step <= next_partial_step;
    partial_level <= next_partial_level;
    predict_vertical <= next_predict_vertical;
    predict_level <= next_predict_level;
    predict_odd <= next_predict_odd;
  end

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
    logic             operand_vertical;
    logic             update_left_word;
    logic             update_left_high;
    logic             take_high;
    logic             take_partial;
    logic             take_even;
    logic             left_even;
    logic             right_even;
    logic [15:0]      low_operand;
    logic [15:0]      left_operand;
    logic [15:0]      right_operand;
    logic [16:0]      base_operand;
    logic [15:0]      even_left;
    logic [15:0]      even_right;
    logic             update_used;
    logic             partial_used;
    logic             predict_used;
    logic [17:0]      update_term [3];
    logic [17:0]      update_save;
    logic [17:0]      update_carry;
    logic [17:0]      update_sum;
    logic [16:0]      predict_term [3];
    logic [16:0]      predict_save;
    logic [16:0]      predict_carry;
    logic [16:0]      predict_sum;

    // Register the operand selects in every position, so that no select
    // reaches the whole slice through a buffer tree ahead of the adders. The
    // keep attribute stops synthesis from merging the copies again.
    (* keep *)
    always_ff @(posedge slice_clk) begin
      operand_vertical <= next_update_vertical;
      update_left_word <= next_update_vertical && next_update_first;
      update_left_high <= next_update_vertical && !next_update_first;
      take_high <= next_partial_step;
      take_partial <= !next_partial_step && next_predict_vertical && next_predict_odd;
      take_even <= !next_partial_step && !next_predict_vertical;
      left_even <= next_partial_step || (next_predict_vertical && next_predict_odd && !next_predict_last);
      right_even <= next_partial_step && next_partial_last;
    end

    // Wire the horizontal neighbours of each level (step 2^l at level l + 1)
    for (genvar l = 0; l < 3; l++) begin : g_level
      localparam int STEP = 1 << l;

      assign vertical_fit[l] = (position % STEP) == 0;

      if ((position % (2 * STEP)) == 0) begin : g_even
        logic update_horizontal;

        (* keep *)
        always_ff @(posedge slice_clk) begin
          update_horizontal <= next_update_level[l] && !next_update_vertical;
        end

        assign update_fit[l] = 1'b1;
        assign update_right[l] = word[position + STEP] & {16{update_horizontal}};
        if (position == 0) begin : g_edge
          logic edge_first;

          (* keep *)
          always_ff @(posedge slice_clk) begin
            edge_first <= next_update_first;
          end

          assign update_left[l] = (edge_first ? word[STEP] : even_back[8 - STEP]) & {16{update_horizontal}};
        end else begin : g_inner
          assign update_left[l] = word[position - STEP] & {16{update_horizontal}};
        end
      end else begin : g_even_unused
        assign update_fit[l] = 1'b0;
        assign update_left[l] = '0;
        assign update_right[l] = '0;
      end

      if ((position % (2 * STEP)) == STEP) begin : g_odd
        logic predict_horizontal;

        (* keep *)
        always_ff @(posedge slice_clk) begin
          predict_horizontal <= next_predict_level[l] && !next_partial_step && !next_predict_vertical;
        end

        assign predict_fit[l] = 1'b1;
        assign predict_left[l] = even_front[position - STEP] & {16{predict_horizontal}};
        if (position + STEP == 8) begin : g_edge
          logic edge_last;

          (* keep *)
          always_ff @(posedge slice_clk) begin
            edge_last <= next_predict_last;
          end

          assign predict_right[l] = (edge_last ? even_front[position - STEP] : even_back[0]) & {16{predict_horizontal}};
        end else begin : g_inner
          assign predict_right[l] = even_front[position + STEP] & {16{predict_horizontal}};
        end
      end else begin : g_odd_unused
        assign predict_fit[l] = 1'b0;
        assign predict_left[l] = '0;
        assign predict_right[l] = '0;
      end
    end

    // Undo the update step
    assign low_operand = operand_vertical ? low_front[position] : word[position];
    assign left_operand = (word[position] & {16{update_left_word}})
                        | (high_front[position] & {16{update_left_high}})
                        | update_left[0]
                        | update_left[1]
                        | update_left[2];
    assign right_operand = (word[position] & {16{operand_vertical}})
                         | update_right[0]
                         | update_right[1]
                         | update_right[2];
    assign update_used = |(update_level & (update_vertical ? vertical_fit : update_fit));

    // Form e = floor((4s + 1 - left - right) / 4) as 4s + ~left + ~right + 2 in 18 bits
    assign update_term[0] = {low_operand, 2'b01};
    assign update_term[1] = ~{{2{left_operand[15]}}, left_operand};
    assign update_term[2] = ~{{2{right_operand[15]}}, right_operand};
    assign update_save = update_term[0] ^ update_term[1] ^ update_term[2];
    assign update_carry = {(update_term[0][16:0] & update_term[1][16:0])
                         | (update_term[0][16:0] & update_term[2][16:0])
                         | (update_term[1][16:0] & update_term[2][16:0]), 1'b1};

    td_prefix_adder #(
      .WIDTH (18)
    ) u_update_adder (
      .a        (update_save),
      .b        (update_carry),
      .carry_in (1'b1),
      .sum      (update_sum)
    );

    assign even_value[position] = update_sum[17:2];
    assign even_word[position] = update_used ? even_value[position] : low_operand;

    // Undo the predict step, o = floor((2d + left + right) / 2). A vertical
    // odd word is finished in two steps from registers, P = 2d + left (twice
    // left at the bottom edge) and then o = floor((P + right) / 2), so that
    // the update adder never feeds the predict adder in the same cycle.
    assign base_operand = ({even_front[position], 1'b0} & {17{take_even}})
                        | ({high_front[position], 1'b0} & {17{take_high}})
                        | (partial_front[position] & {17{take_partial}});
    assign even_left = (even_front[position] & {16{left_even}})
                     | predict_left[0]
                     | predict_left[1]
                     | predict_left[2];
    assign even_right = (even_front[position] & {16{right_even}})
                      | predict_right[0]
                      | predict_right[1]
                      | predict_right[2];
    assign partial_used = |(partial_level & vertical_fit);
    assign predict_used = predict_vertical ? (predict_odd && |(predict_level & vertical_fit)) : |(predict_level & predict_fit);

    assign predict_term[0] = base_operand;
    assign predict_term[1] = {even_left[15], even_left};
    assign predict_term[2] = {even_right[15], even_right};
    assign predict_save = predict_term[0] ^ predict_term[1] ^ predict_term[2];
    assign predict_carry = {(predict_term[0][15:0] & predict_term[1][15:0])
                          | (predict_term[0][15:0] & predict_term[2][15:0])
                          | (predict_term[1][15:0] & predict_term[2][15:0]), 1'b0};

    td_prefix_adder #(
      .WIDTH (17)
    ) u_predict_adder (
      .a        (predict_save),
      .b        (predict_carry),
      .carry_in (1'b0),
      .sum      (predict_sum)
    );

    // Keep unused positions of a vertical odd word in the partial register
    assign partial_word[position] = partial_used ? predict_sum : {1'b0, high_front[position]};

    always_comb begin
      if (predict_used) begin
        finished_word[position] = predict_sum[16:1];
      end else if (predict_vertical && predict_odd) begin
        finished_word[position] = partial_front[position][15:0];
      end else begin
        finished_word[position] = even_front[position];
      end
    end
  end

  // Rotate the line registers of columns g and g + 1 every cycle
  always_ff @(posedge slice_clk) begin
    low_front <= low_back;
    high_front <= high_back;
    even_front <= even_back;
    partial_front <= partial_back;
    low_back <= (update_valid && update_vertical && !update_odd) ? word : low_front;
    high_back <= (update_valid && update_odd) ? word : high_front;
    even_back <= (update_valid && (update_odd || !update_vertical)) ? even_word : even_front;
    partial_back <= partial_step ? partial_word : partial_front;
  end

  // Register the write data
  always_ff @(posedge slice_clk) begin
    write_data <= finished_word;
  end

endmodule
