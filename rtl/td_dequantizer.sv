// Delta dequantizer

module td_dequantizer (
  input  logic        clk,
  input  logic [11:0] delta,
  input  logic [79:0] steps,
  input  logic [1:0]  row_class,
  input  logic [2:0]  position,
  output logic [15:0] product
);

  logic [3:0]  subband;
  logic [7:0]  step;
  logic [11:0] delta_held;
  logic [7:0]  step_held;
  logic [15:0] multiplicand;
  logic [10:0] recoded;
  logic [15:0] rows [6];
  logic [15:0] sum_low;
  logic [15:0] carry_low;
  logic [15:0] sum_high;
  logic [15:0] carry_high;
  logic [15:0] sum_mid;
  logic [15:0] carry_mid;
  logic [15:0] sum_last;
  logic [15:0] carry_last;

  // Find the subband of the coefficient
  function automatic logic [3:0] subband_of(input logic [1:0] class_of_row, input logic [2:0] word_position);
    logic [2:0] row_level;
    logic [2:0] column_level;
    logic [2:0] level;
    row_level = 3'd4 - 3'(class_of_row);
    if (word_position[0]) begin
      column_level = 3'd1;
    end else if (word_position[1]) begin
      column_level = 3'd2;
    end else if (word_position[2]) begin
      column_level = 3'd3;
    end else begin
      column_level = 3'd4;
    end
    level = (row_level < column_level) ? row_level : column_level;
    if (level == 3'd4) begin
      subband_of = 4'd0;
    end else if (row_level > level) begin
      subband_of = 4'd1 + 4'd3 * 4'(3'd3 - level);
    end else if (column_level > level) begin
      subband_of = 4'd2 + 4'd3 * 4'(3'd3 - level);
    end else begin
      subband_of = 4'd3 + 4'd3 * 4'(3'd3 - level);
    end
  endfunction

  // Select the step
  assign subband = subband_of(row_class, position);
  assign step = steps[8*subband +: 8];

  always_ff @(posedge clk) begin
    delta_held <= delta;
    step_held <= step;
  end

  // Recode the step in radix 4
  assign multiplicand = {{4{delta_held[11]}}, delta_held};
  assign recoded = {2'b00, step_held, 1'b0};

  // Form the partial products
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic [2:0]  digit;
      logic [15:0] magnitude;
      digit = recoded[2*i +: 3];
      if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = multiplicand << 1;
      end else if (digit == 3'b000 || digit == 3'b111) begin
        magnitude = '0;
      end else begin
        magnitude = multiplicand;
      end
      rows[i] = (digit[2] ? ~magnitude : magnitude) << (2 * i);
    end
  end

  // Add one for every negative row
  always_comb begin
    rows[5] = '0;
    for (int i = 0; i < 4; i++) begin
      rows[5][2*i] = recoded[2*i+2];
    end
  end

  // Reduce six rows to two
  assign sum_low = rows[0] ^ rows[1] ^ rows[2];
  assign carry_low = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_high = rows[3] ^ rows[4] ^ rows[5];
  assign carry_high = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
  assign sum_mid = sum_low ^ carry_low ^ sum_high;
  assign carry_mid = ((sum_low & carry_low) | (sum_low & sum_high) | (carry_low & sum_high)) << 1;
  assign sum_last = sum_mid ^ carry_mid ^ carry_high;
  assign carry_last = ((sum_mid & carry_mid) | (sum_mid & carry_high) | (carry_mid & carry_high)) << 1;

  // Add the last two rows
  always_ff @(posedge clk) begin
    product <= sum_last + carry_last;
  end

endmodule
