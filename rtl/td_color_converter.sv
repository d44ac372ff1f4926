// Color converter

module td_color_converter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              output_start,
  input  logic              output_error,
  input  logic [5:0][127:0] read_data,
  output logic [1:0]        read_enable,
  output logic [7:0]        read_address,
  output logic              output_read_done,
  output logic              output_done,
  output logic              output_active,
  output logic [127:0]      px_tdata,
  output logic              px_tvalid,
  output logic              px_tlast,
  output logic [1:0]        px_tuser,
  input  logic              px_tready
);

  // Three words of eight pixels keep one beat a cycle going, because a
  // read is only issued once the buffer has room for its word and a slot
  // turns over in six cycles (issue, read, capture, convert, two beats)
  localparam int DEPTH = 3;

  logic                  color_clk;
  logic                  tile_error;
  logic                  reading;
  logic [8:0]            word_index;
  logic                  read_last;
  logic                  issue;
  logic                  capture;
  logic                  capture_side;
  logic [2:0][127:0]     captured_word;
  logic                  landing;
  logic [7:0][23:0]      landing_pixels;
  logic [7:0][23:0]      buffer [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic                  half;
  logic [1:0]            count;
  logic                  load;
  logic                  pop;
  logic [9:0]            beat;
  logic [3:0][23:0]      pixel;

  function automatic logic [7:0] clamp(input logic [18:0] value);
    if (value[18]) begin
      return 8'd0;
    end else if (value[17:8] != '0) begin
      return 8'd255;
    end else begin
      return value[7:0];
    end
  endfunction

  function automatic logic [18:0] majority(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  td_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (output_start | output_active | output_done | rst),
    .test_enable (scan_en),
    .gated_clk   (color_clk)
  );

  // Read while the buffer has room for the words in flight
  assign issue = reading && ({1'b0, count} + 3'(|read_enable) + 3'(capture) + 3'(landing) < 3'(DEPTH));

  always_ff @(posedge color_clk) begin
    if (rst) begin
      output_active <= 1'b0;
      tile_error <= 1'b0;
      reading <= 1'b0;
      word_index <= '0;
      read_enable <= '0;
      read_last <= 1'b0;
      capture <= 1'b0;
      landing <= 1'b0;
      output_read_done <= 1'b0;
    end else begin
      if (output_start) begin
        output_active <= 1'b1;
        tile_error <= output_error;
        reading <= 1'b1;
      end else if (px_tvalid && px_tready && px_tlast) begin
        output_active <= 1'b0;
      end

      // Walk the words of all three components in raster order
      if (issue) begin
        word_index <= word_index + 9'd1;
        if (word_index == 9'd511) begin
          reading <= 1'b0;
        end
      end
      read_enable[0] <= issue && !word_index[0];
      read_enable[1] <= issue && word_index[0];
      read_last <= issue && (word_index == 9'd511);
      output_read_done <= read_last;
      capture <= |read_enable;
      landing <= capture;
    end
  end

  always_ff @(posedge color_clk) begin
    read_address <= {word_index[8:3], word_index[2:1]};
    capture_side <= read_enable[1];
  end

  // Register the three words before the conversion, off the macros' slow outputs
  always_ff @(posedge color_clk) begin
    for (int component = 0; component < 3; component++) begin
      captured_word[component] <= read_data[{component[1:0], capture_side}];
    end
  end

  // Convert a word of each component
  for (genvar position = 0; position < 8; position++) begin : g_pixel
    logic [18:0] luma;
    logic [18:0] orange;
    logic [18:0] green;
    logic [18:0] minus_half_orange;
    logic [18:0] minus_half_green;
    logic [18:0] green_save;
    logic [18:0] green_carry;
    logic [18:0] green_sum;
    logic [18:0] blue_save;
    logic [18:0] blue_carry;
    logic [18:0] blue_sum;
    logic [18:0] red_save;
    logic [18:0] red_carry;
    logic [18:0] red_sum;

    assign luma = 19'(signed'(captured_word[0][16*position +: 16]));
    assign orange = 19'(signed'(captured_word[1][16*position +: 16]));
    assign green = 19'(signed'(captured_word[2][16*position +: 16]));
    assign minus_half_orange = ~{orange[18], orange[18:1]};
    assign minus_half_green = ~{green[18], green[18:1]};

    // G = Y + Cg - (Cg >> 1), with the +1 of the negation in the free carry bit
    assign green_save = luma ^ green ^ minus_half_green;
    assign green_carry = 19'({majority(luma, green, minus_half_green), 1'b1});

    td_prefix_adder #(
      .WIDTH (19)
    ) u_green_adder (
      .a        (green_save),
      .b        (green_carry),
      .carry_in (1'b0),
      .sum      (green_sum)
    );

    // B = Y - (Cg >> 1) - (Co >> 1)
    assign blue_save = luma ^ minus_half_green ^ minus_half_orange;
    assign blue_carry = 19'({majority(luma, minus_half_green, minus_half_orange), 1'b1});

    td_prefix_adder #(
      .WIDTH (19)
    ) u_blue_adder (
      .a        (blue_save),
      .b        (blue_carry),
      .carry_in (1'b1),
      .sum      (blue_sum)
    );

    // R = B + Co, from the same carry-save pair
    assign red_save = blue_save ^ blue_carry ^ orange;
    assign red_carry = 19'({majority(blue_save, blue_carry, orange), 1'b0});

    td_prefix_adder #(
      .WIDTH (19)
    ) u_red_adder (
      .a        (red_save),
      .b        (red_carry),
      .carry_in (1'b1),
      .sum      (red_sum)
    );

    assign landing_pixels[position] = {clamp(red_sum), clamp(green_sum), clamp(blue_sum)};
  end

  always_ff @(posedge color_clk) begin
    if (landing) begin
      buffer[write_pointer] <= landing_pixels;
    end
  end

  // Move a beat to the port when the port register is free or taken
  assign load = !px_tvalid || px_tready;
  assign pop = load && (count != 2'd0);

  always_ff @(posedge color_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      half <= 1'b0;
      count <= '0;
    end else begin
      if (landing) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        half <= !half;
      end
      if (pop && half) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(landing) - 2'(pop && half);
    end
  end

  // Drive the port flops
  always_ff @(posedge color_clk) begin
    if (rst) begin
      px_tvalid <= 1'b0;
      px_tlast <= 1'b0;
      px_tuser <= '0;
      beat <= '0;
      output_done <= 1'b0;
    end else begin
      if (load) begin
        px_tvalid <= count != 2'd0;
      end
      if (pop) begin
        px_tlast <= beat == 10'd1023;
        px_tuser <= {tile_error, beat == 10'd0};
        beat <= beat + 10'd1;
      end
      output_done <= px_tvalid && px_tready && px_tlast;
    end
  end

  always_ff @(posedge color_clk) begin
    if (pop) begin
      pixel <= half ? buffer[read_pointer][7:4] : buffer[read_pointer][3:0];
    end
  end

  // Bits 31:24 of every pixel are zero
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      px_tdata[32*index +: 32] = {8'h00, pixel[index]};
    end
  end

endmodule
