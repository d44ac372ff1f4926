// Parallel-prefix adder

module td_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] carry;

  // Fold the carry-in into bit 0 so that the tree yields every carry
  assign propagate = a ^ b;
  assign generate_bit = (a & b) | {{(WIDTH - 1){1'b0}}, carry_in & propagate[0]};

  // Combine blocks of doubling size (Sklansky), log2(WIDTH) levels deep
  always_comb begin
    group_propagate = propagate;
    group_generate = generate_bit;
    for (int level = 0; level < LEVELS; level++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          group_generate[bit_index] = group_generate[bit_index]
                                    | (group_propagate[bit_index] & group_generate[((bit_index >> level) << level) - 1]);
          group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[((bit_index >> level) << level) - 1];
        end
      end
    end
  end

  assign carry = {group_generate[WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;

endmodule
