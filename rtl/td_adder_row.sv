// Accumulator adder row

module td_adder_row #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic [1:0]          read_select,
  input  logic                acc_sweep,
  input  logic                acc_first,
  input  logic [LANES*16-1:0] acc_products,
  input  logic [1:0][127:0]   read_data,
  output logic [127:0]        write_data
);

  localparam int SWEEPS = 8 / LANES;
  localparam int SPAN = LANES * 16;

  logic [7:0][1:0]   keep_select;
  logic [SWEEPS-1:0] sweep_select;
  logic [7:0][15:0]  old_value;
  logic [7:0][15:0]  product;

  // Mark the sweep of the products
  // Every row holds its own copy, and keep stops synthesis from merging the
  // copies of the three rows.
  if (SWEEPS > 1) begin : g_sweep
    (* keep *)
    always_ff @(posedge clk) begin
      for (int sweep = 0; sweep < SWEEPS; sweep++) begin
        sweep_select[sweep] <= acc_sweep == 1'(sweep);
      end
    end
  end

  // Fold the first-layer clear into the bank select of every position. Each
  // position has its own select registers beside its adder, and keep stops
  // synthesis from merging the copies of one sweep.
  for (genvar position = 0; position < 8; position++) begin : g_select
    localparam int SWEEP = position / LANES;

    (* keep *)
    always_ff @(posedge clk) begin
      keep_select[position] <= read_select & {2{!(acc_first && ((SWEEPS == 1) || (acc_sweep == 1'(SWEEP))))}};
    end
  end

  // Select the old word straight from the pair's outputs
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      old_value[position] = (read_data[0][16*position +: 16] & {16{keep_select[position][0]}})
                          | (read_data[1][16*position +: 16] & {16{keep_select[position][1]}});
    end
  end

  // Place each lane's product on its positions
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      product[position] = acc_products[(16 * position) % SPAN +: 16];
      if (SWEEPS > 1) begin
        product[position] &= {16{sweep_select[position / LANES]}};
      end
    end
  end

  // Add in 16-bit wrapping arithmetic, with a prefix tree for the fixed cycle
  for (genvar position = 0; position < 8; position++) begin : g_adder
    td_prefix_adder #(
      .WIDTH (16)
    ) u_adder (
      .a        (old_value[position]),
      .b        (product[position]),
      .carry_in (1'b0),
      .sum      (write_data[16*position +: 16])
    );
  end

endmodule
