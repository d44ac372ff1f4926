// Coefficient banks

module td_coef_banks (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [5:0]        acc_read_select,
  input  logic [7:0]        acc_read_address,
  input  logic [5:0]        acc_write_select,
  input  logic [7:0]        acc_write_address,
  input  logic [2:0][127:0] acc_write_data,
  input  logic [1:0]        lift_enable,
  input  logic [1:0]        lift_write,
  input  logic [1:0][7:0]   lift_address,
  input  logic [2:0][127:0] lift_write_data,
  input  logic [1:0]        color_enable,
  input  logic [7:0]        color_address,
  output logic [5:0][127:0] read_data
);

  // Bank 2c + b holds the words of component c with g mod 2 = b
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    localparam int COMPONENT = bank / 2;
    localparam int SIDE = bank % 2;

    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [7:0]   accumulator_data;
    logic [127:0] write_data;

    // Merge the three users, at most one of which drives a bank in a cycle
    assign enable = acc_read_select[bank] | acc_write_select[bank] | lift_enable[SIDE] | color_enable[SIDE];
    assign write = acc_write_select[bank] | lift_write[SIDE];
    assign address = ({8{acc_read_select[bank]}} & acc_read_address)
                   | ({8{acc_write_select[bank]}} & acc_write_address)
                   | ({8{lift_enable[SIDE]}} & lift_address[SIDE])
                   | ({8{color_enable[SIDE]}} & color_address);

    // Select the write data of every position on its own copy of the
    // accumulator's write select, so that the select stays beside the pins.
    // The keep attribute stops synthesis from merging the copies.
    for (genvar position = 0; position < 8; position++) begin : g_position
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          accumulator_data[position] <= 1'b0;
        end else begin
          accumulator_data[position] <= acc_read_select[bank];
        end
      end

      assign write_data[16*position +: 16] = accumulator_data[position] ? acc_write_data[COMPONENT][16*position +: 16] : lift_write_data[COMPONENT][16*position +: 16];
    end

    td_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (enable),
      .we      (write),
      .addr    (address),
      .wdata   (write_data),
      .rdata   (read_data[bank])
    );
  end

endmodule
