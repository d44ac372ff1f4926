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
  output logic [2:0][127:0]   write_data
);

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

  // Add beside every bank pair
  // Each row serves only its own pair, so the fixed cycle stays at the pair's
  // channel. Only the row of the component being read feeds a write.
  for (genvar component = 0; component < 3; component++) begin : g_row
    td_adder_row #(
      .LANES (LANES)
    ) u_row (
      .clk          (clk),
      .read_select  (read_select[2*component +: 2]),
      .acc_sweep    (acc_sweep),
      .acc_first    (acc_first),
      .acc_products (acc_products),
      .read_data    (read_data[2*component +: 2]),
      .write_data   (write_data[component])
    );
  end

endmodule
