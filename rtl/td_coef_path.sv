// Coefficient path

module td_coef_path #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                acc_valid,
  input  logic [1:0]          acc_comp,
  input  logic [5:0]          acc_row,
  input  logic [2:0]          acc_group,
  input  logic                acc_sweep,
  input  logic                acc_first,
  input  logic [LANES*16-1:0] acc_products,
  input  logic                transform_start,
  output logic                transform_done,
  input  logic                output_start,
  input  logic                output_error,
  output logic                output_read_done,
  output logic                output_done,
  output logic                output_active,
  output logic [127:0]        px_tdata,
  output logic                px_tvalid,
  output logic                px_tlast,
  output logic [1:0]          px_tuser,
  input  logic                px_tready
);

  logic [5:0][127:0] read_data;
  logic [5:0]        acc_read_select;
  logic [7:0]        acc_read_address;
  logic [5:0]        acc_write_select;
  logic [7:0]        acc_write_address;
  logic [2:0][127:0] acc_write_data;
  logic              lift_mode;
  logic [1:0]        lift_enable;
  logic [1:0]        lift_write;
  logic [1:0][7:0]   lift_address;
  logic [2:0][127:0] lift_write_data;
  logic              next_read_bank;
  logic              next_update_valid;
  logic              next_update_vertical;
  logic [2:0]        next_update_level;
  logic              next_update_odd;
  logic              next_update_first;
  logic              next_partial_step;
  logic [2:0]        next_partial_level;
  logic              next_partial_last;
  logic              next_predict_vertical;
  logic [2:0]        next_predict_level;
  logic              next_predict_odd;
  logic              next_predict_last;
  logic [1:0]        color_enable;
  logic [7:0]        color_address;

  td_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk           (clk),
    .rst           (rst),
    .acc_valid     (acc_valid),
    .acc_comp      (acc_comp),
    .acc_row       (acc_row),
    .acc_group     (acc_group),
    .acc_sweep     (acc_sweep),
    .acc_first     (acc_first),
    .acc_products  (acc_products),
    .read_data     (read_data),
    .read_select   (acc_read_select),
    .read_address  (acc_read_address),
    .write_select  (acc_write_select),
    .write_address (acc_write_address),
    .write_data    (acc_write_data)
  );

  td_coef_banks u_banks (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .acc_read_select   (acc_read_select),
    .acc_read_address  (acc_read_address),
    .acc_write_select  (acc_write_select),
    .acc_write_address (acc_write_address),
    .acc_write_data    (acc_write_data),
    .lift_enable       (lift_enable),
    .lift_write        (lift_write),
    .lift_address      (lift_address),
    .lift_write_data   (lift_write_data),
    .color_enable      (color_enable),
    .color_address     (color_address),
    .read_data         (read_data)
  );

  td_lifting_control u_lifting_control (
    .clk                   (clk),
    .rst                   (rst),
    .transform_start       (transform_start),
    .transform_done        (transform_done),
    .lift_mode             (lift_mode),
    .bank_enable           (lift_enable),
    .bank_write            (lift_write),
    .bank_address          (lift_address),
    .next_read_bank        (next_read_bank),
    .next_update_valid     (next_update_valid),
    .next_update_vertical  (next_update_vertical),
    .next_update_level     (next_update_level),
    .next_update_odd       (next_update_odd),
    .next_update_first     (next_update_first),
    .next_partial_step     (next_partial_step),
    .next_partial_level    (next_partial_level),
    .next_partial_last     (next_partial_last),
    .next_predict_vertical (next_predict_vertical),
    .next_predict_level    (next_predict_level),
    .next_predict_odd      (next_predict_odd),
    .next_predict_last     (next_predict_last)
  );

  // One slice beside each bank pair, all three in lockstep
  for (genvar component = 0; component < 3; component++) begin : g_slice
    td_lifting_slice u_slice (
      .clk                   (clk),
      .rst                   (rst),
      .scan_en               (scan_en),
      .enable                (lift_mode),
      .read_data             (read_data[2*component +: 2]),
      .next_read_bank        (next_read_bank),
      .next_update_valid     (next_update_valid),
      .next_update_vertical  (next_update_vertical),
      .next_update_level     (next_update_level),
      .next_update_odd       (next_update_odd),
      .next_update_first     (next_update_first),
      .next_partial_step     (next_partial_step),
      .next_partial_level    (next_partial_level),
      .next_partial_last     (next_partial_last),
      .next_predict_vertical (next_predict_vertical),
      .next_predict_level    (next_predict_level),
      .next_predict_odd      (next_predict_odd),
      .next_predict_last     (next_predict_last),
      .write_data            (lift_write_data[component])
    );
  end

  td_color_converter u_color_converter (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .output_start     (output_start),
    .output_error     (output_error),
    .read_data        (read_data),
    .read_enable      (color_enable),
    .read_address     (color_address),
    .output_read_done (output_read_done),
    .output_done      (output_done),
    .output_active    (output_active),
    .px_tdata         (px_tdata),
    .px_tvalid        (px_tvalid),
    .px_tlast         (px_tlast),
    .px_tuser         (px_tuser),
    .px_tready        (px_tready)
  );

endmodule
