// Lifting controller

module td_lifting_control (
  input  logic            clk,
  input  logic            rst,
  input  logic            transform_start,
  output logic            transform_done,
  output logic            lift_mode,
  output logic [1:0]      bank_enable,
  output logic [1:0]      bank_write,
  output logic [1:0][7:0] bank_address,
  output logic            next_read_bank,
  output logic            next_update_valid,
  output logic            next_update_vertical,
  output logic [2:0]      next_update_level,
  output logic            next_update_odd,
  output logic            next_update_first,
  output logic            next_partial_step,
  output logic [2:0]      next_partial_level,
  output logic            next_partial_last,
  output logic            next_predict_vertical,
  output logic [2:0]      next_predict_level,
  output logic            next_predict_odd,
  output logic            next_predict_last
);

  // Word in flight, with a one-hot level (bit l for level l + 1)
  typedef struct packed {
    logic       valid;
    logic       vertical;
    logic [2:0] level;
    logic       odd;
    logic       first;
    logic       last;
    logic       tail;
    logic       bank;
    logic [7:0] address;
  } word_token_t;

  // A vertical word is written back 9 cycles after its read, a horizontal one 5
  localparam int VERTICAL_DELAY = 9;
  localparam int HORIZONTAL_DELAY = 5;
  localparam int PARTIAL_STAGE = 6;

  logic [2:0]  pass;
  logic [5:0]  row;
  logic [2:0]  group;
  logic        reading;
  logic [2:0]  gap;
  logic        vertical;
  logic [2:0]  level;
  logic [5:0]  step;
  logic [5:0]  last_row;
  logic        issue;
  logic        pass_end;
  word_token_t read_token;
  word_token_t write_token;
  word_token_t predict_token;
  word_token_t stage [VERTICAL_DELAY];
  logic        tail_write;

  // Decode the pass: vertical 3, horizontal 3, vertical 2, ... horizontal 1
  assign vertical = !pass[0];
  assign level = (pass < 3'd2) ? 3'b100 : (pass < 3'd4) ? 3'b010 : 3'b001;
  assign step = {3'b000, level};
  assign last_row = 6'd0 - step;
  assign pass_end = (group == 3'd7) && (row == last_row);

  // Issue one read a cycle, from the start pulse on
  assign issue = transform_start || (reading && (gap == 3'd0));

  always_comb begin
    read_token.valid = issue;
    read_token.vertical = vertical;
    read_token.level = level;
    read_token.odd = vertical && ((row & step) != 6'd0);
    read_token.first = vertical ? (row == step) : (group == 3'd0);
    read_token.last = vertical ? (row == last_row) : (group == 3'd7);
    read_token.tail = (pass == 3'd5) && pass_end;
    read_token.bank = group[0];
    read_token.address = {row, group[2:1]};
  end

  // Step through the words of the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= '0;
      row <= '0;
      group <= '0;
      reading <= 1'b0;
      gap <= '0;
    end else if (issue) begin
      reading <= 1'b1;

      // Walk columns g and g + 1 down together, or a row from left to right
      if (vertical && !group[0]) begin
        group <= group + 3'd1;
      end else if (vertical && (row != last_row)) begin
        group <= group - 3'd1;
        row <= row + step;
      end else if (!vertical && (group != 3'd7)) begin
        group <= group + 3'd1;
      end else if (row != last_row) begin
        group <= '0;
        row <= row + step;
      end else begin
        group <= group + 3'd1;
        row <= '0;
      end

      // Leave four idle cycles before a horizontal pass, since its writes
      // come four cycles sooner than those of the vertical pass ahead of it
      if (pass_end) begin
        pass <= (pass == 3'd5) ? 3'd0 : pass + 3'd1;
        reading <= pass != 3'd5;
        gap <= vertical ? 3'd4 : 3'd0;
      end
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  // Carry each word down the pipeline
  always_ff @(posedge clk) begin
    stage[0] <= read_token;
    for (int index = 1; index < VERTICAL_DELAY; index++) begin
      stage[index] <= stage[index - 1];
    end

    if (rst) begin
      for (int index = 0; index < VERTICAL_DELAY; index++) begin
        stage[index].valid <= 1'b0;
      end
    end
  end

  // Pick the word that writes next cycle, as the two kinds never meet
  always_comb begin
    if (stage[HORIZONTAL_DELAY - 1].valid && !stage[HORIZONTAL_DELAY - 1].vertical) begin
      write_token = stage[HORIZONTAL_DELAY - 1];
    end else begin
      write_token = stage[VERTICAL_DELAY - 1];
      write_token.valid = stage[VERTICAL_DELAY - 1].valid && stage[VERTICAL_DELAY - 1].vertical;
    end
  end

  // Register the bank pins
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (rst) begin
        bank_enable[side] <= 1'b0;
        bank_write[side] <= 1'b0;
      end else begin
        bank_enable[side] <= (read_token.valid && (read_token.bank == 1'(side))) || (write_token.valid && (write_token.bank == 1'(side)));
        bank_write[side] <= write_token.valid && (write_token.bank == 1'(side));
      end
      bank_address[side] <= (write_token.valid && (write_token.bank == 1'(side))) ? write_token.address : read_token.address;
    end
  end

  // Pick the word that finishes next cycle
  always_comb begin
    if (stage[HORIZONTAL_DELAY - 2].valid && !stage[HORIZONTAL_DELAY - 2].vertical) begin
      predict_token = stage[HORIZONTAL_DELAY - 2];
    end else begin
      predict_token = stage[VERTICAL_DELAY - 2];
    end
  end

  // Drive the slices a cycle early, since each registers its own copy
  assign next_read_bank = stage[0].bank;
  assign next_update_valid = stage[1].valid;
  assign next_update_vertical = stage[1].vertical;
  assign next_update_level = stage[1].level;
  assign next_update_odd = stage[1].odd;
  assign next_update_first = stage[1].first;
  assign next_partial_step = stage[PARTIAL_STAGE - 1].valid && stage[PARTIAL_STAGE - 1].odd;
  assign next_partial_level = stage[PARTIAL_STAGE - 1].level;
  assign next_partial_last = stage[PARTIAL_STAGE - 1].last;
  assign next_predict_vertical = predict_token.vertical;
  assign next_predict_level = predict_token.level;
  assign next_predict_odd = predict_token.odd;
  assign next_predict_last = predict_token.last;

  // Signal the end after the last write
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_write <= 1'b0;
      transform_done <= 1'b0;
      lift_mode <= 1'b0;
    end else begin
      tail_write <= write_token.valid && write_token.tail;
      transform_done <= tail_write;
      if (transform_start) begin
        lift_mode <= 1'b1;
      end else if (tail_write) begin
        lift_mode <= 1'b0;
      end
    end
  end

endmodule
