// Coefficient accumulator

module td_accumulator #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                acc_valid,
  input  logic [1:0]          acc_comp,
  input  logic [5:0]          acc_row,
  input  logic [2:0]          acc_group,
  input  logic                acc_sweep,
  input  logic                acc_first,
  input  logic [LANES*16-1:0] acc_products,
  input  logic [5:0][127:0]   read_data,
  output logic [5:0]          read_select,
  output logic [7:0]          read_address,
  output logic [5:0]          write_select,
  output logic [7:0]          write_address,
  output logic [127:0]        write_data
);

  localparam int SWEEPS = 8 / LANES;
  localparam int SPAN = LANES * 16;

  logic [7:0][5:0]        keep_select;
  logic [SWEEPS-1:0]      sweep_select;
  logic [7:0][15:0]       old_value;
  logic [7:0][15:0]       product;

  // Decode the bank of the word read this cycle
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      read_select[bank] = acc_valid && (acc_comp == 2'(bank / 2)) && (acc_group[0] == 1'(bank % 2));
    end
  end

  assign read_address = {acc_row, acc_group[2:1]};

  // Hold the write of the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
    end else begin
      write_select <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= read_address;
  end

  // Mark the sweep of the products
  always_ff @(posedge clk) begin
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      sweep_select[sweep] <= acc_sweep == 1'(sweep);
    end
  end

  // Fold the first-layer clear into the bank select of every position. Each
  // position has its own select registers beside its adder, and keep stops
  // synthesis from merging the copies of one sweep.
  for (genvar position = 0; position < 8; position++) begin : g_select
    localparam int SWEEP = position / LANES;

    (* keep *)
    always_ff @(posedge clk) begin
      keep_select[position] <= read_select & {6{!(acc_first && ((SWEEPS == 1) || (acc_sweep == 1'(SWEEP))))}};
    end
  end

  // Select the old word straight from the macro outputs
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      old_value[position] = '0;
      for (int bank = 0; bank < 6; bank++) begin
        old_value[position] |= read_data[bank][16*position +: 16] & {16{keep_select[position][bank]}};
      end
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
