// Tile decoder

`ifndef TD_LANES
`define TD_LANES 8
`endif

module tile_decoder #(
  parameter int LANES = `TD_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [127:0] bs_tdata,
  input  logic         bs_tvalid,
  input  logic         bs_tlast,
  output logic         bs_tready,

  output logic [127:0] px_tdata,
  output logic         px_tvalid,
  output logic         px_tlast,
  output logic [1:0]   px_tuser,
  input  logic         px_tready,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  output logic         irq,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                 rst;
  logic                 reg_rst;

  // Input to chunk buffer
  logic                 write_valid;
  logic [2:0]           write_fifo;
  logic [127:0]         write_data;
  logic                 write_accept;
  logic [7:0]           fifo_full;
  logic [7:0]           fifo_nearly_full;

  // Header slots
  logic                 head_valid;
  logic                 head_first;
  logic                 head_last;
  logic [15:0]          head_tile;
  logic [167:0]         head_lengths;
  logic [239:0]         head_steps;
  logic                 head_release;
  logic                 tile_open;
  logic                 output_mark;
  logic                 tile_pending;
  logic                 hunting;
  logic                 input_hold;

  // Lanes
  logic                 lane_start;
  logic [LANES*7-1:0]   lane_length;
  logic                 sweep;
  logic [LANES-1:0]     fetch_req;
  logic [LANES-1:0]     fetch_ack;
  logic [LANES-1:0]     chunk_valid;
  logic [LANES*128-1:0] chunk_data;
  logic [LANES-1:0]     lane_ready;
  logic [LANES-1:0]     lane_done;
  logic [LANES-1:0]     lane_overrun;
  logic                 advance;
  logic [11:0]          delta [LANES];

  // Dequantizers and accumulator
  logic [1:0]           token_row_class;
  logic                 token_sweep;
  logic [79:0]          steps;
  logic [LANES*16-1:0]  acc_products;
  logic                 acc_valid;
  logic [1:0]           acc_comp;
  logic [5:0]           acc_row;
  logic [2:0]           acc_group;
  logic                 acc_sweep;
  logic                 acc_first;

  // Transform and output
  logic                 transform_start;
  logic                 transform_done;
  logic                 output_start;
  logic                 output_error;
  logic                 output_read_done;
  logic                 output_done;
  logic                 output_active;
  logic                 outputting;

  // Registers and events
  logic                 request;
  logic                 request_write;
  logic [5:0]           request_address;
  logic [2:0]           request_data;
  logic                 acknowledge;
  logic [31:0]          read_data;
  logic                 enable_next;
  logic                 error_sync;
  logic                 error_check;
  logic                 error_length;
  logic                 error_sequence;
  logic                 error_packet;
  logic                 error_decode;
  logic                 tile_done;
  logic [15:0]          done_tile;
  logic                 done_error;

  // Scan chains are stitched by the flow
  assign scan_out = 12'd0;

  td_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  td_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst       (reg_rst)
  );

  td_bitstream_in u_input (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bs_tdata         (bs_tdata),
    .bs_tvalid        (bs_tvalid),
    .bs_tlast         (bs_tlast),
    .bs_tready        (bs_tready),
    .enable_next      (enable_next),
    .output_start     (output_start),
    .write_valid      (write_valid),
    .write_fifo       (write_fifo),
    .write_data       (write_data),
    .write_accept     (write_accept),
    .fifo_full        (fifo_full),
    .fifo_nearly_full (fifo_nearly_full),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_tile        (head_tile),
    .head_lengths     (head_lengths),
    .head_steps       (head_steps),
    .head_release     (head_release),
    .tile_open        (tile_open),
    .output_mark      (output_mark),
    .tile_pending     (tile_pending),
    .hunting          (hunting),
    .input_hold       (input_hold),
    .error_sync       (error_sync),
    .error_check      (error_check),
    .error_length     (error_length),
    .error_sequence   (error_sequence),
    .error_packet     (error_packet)
  );

  td_chunk_buffer #(
    .LANES (LANES)
  ) u_chunks (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_fifo       (write_fifo),
    .write_data       (write_data),
    .write_accept     (write_accept),
    .fifo_full        (fifo_full),
    .fifo_nearly_full (fifo_nearly_full),
    .sweep            (sweep),
    .fetch_req        (fetch_req),
    .fetch_ack        (fetch_ack),
    .chunk_valid      (chunk_valid),
    .chunk_data       (chunk_data)
  );

  td_tile_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_tile        (head_tile),
    .head_lengths     (head_lengths),
    .head_steps       (head_steps),
    .head_release     (head_release),
    .tile_open        (tile_open),
    .output_mark      (output_mark),
    .lane_start       (lane_start),
    .lane_length      (lane_length),
    .sweep            (sweep),
    .lane_ready       (lane_ready),
    .lane_done        (lane_done),
    .lane_overrun     (lane_overrun),
    .advance          (advance),
    .token_row_class  (token_row_class),
    .token_sweep      (token_sweep),
    .steps            (steps),
    .acc_valid        (acc_valid),
    .acc_comp         (acc_comp),
    .acc_row          (acc_row),
    .acc_group        (acc_group),
    .acc_sweep        (acc_sweep),
    .acc_first        (acc_first),
    .transform_start  (transform_start),
    .transform_done   (transform_done),
    .output_start     (output_start),
    .output_error     (output_error),
    .output_read_done (output_read_done),
    .output_done      (output_done),
    .output_active    (output_active),
    .outputting       (outputting),
    .error_decode     (error_decode),
    .tile_done        (tile_done),
    .done_tile        (done_tile),
    .done_error       (done_error)
  );

  // Decode lanes and their multipliers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0] position;

    assign position = 3'(LANES * token_sweep + l);

    td_rlgr_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .start       (lane_start),
      .length      (lane_length[7*l +: 7]),
      .fetch_req   (fetch_req[l]),
      .fetch_ack   (fetch_ack[l]),
      .chunk_valid (chunk_valid[l]),
      .chunk_data  (chunk_data[128*l +: 128]),
      .ready       (lane_ready[l]),
      .advance     (advance),
      .delta       (delta[l]),
      .done        (lane_done[l]),
      .overrun     (lane_overrun[l])
    );

    td_dequantizer u_dequantizer (
      .clk       (clk),
      .delta     (delta[l]),
      .steps     (steps),
      .row_class (token_row_class),
      .position  (position),
      .product   (acc_products[16*l +: 16])
    );
  end

  td_coef_path #(
    .LANES (LANES)
  ) u_coef (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_comp         (acc_comp),
    .acc_row          (acc_row),
    .acc_group        (acc_group),
    .acc_sweep        (acc_sweep),
    .acc_first        (acc_first),
    .acc_products     (acc_products),
    .transform_start  (transform_start),
    .transform_done   (transform_done),
    .output_start     (output_start),
    .output_error     (output_error),
    .output_read_done (output_read_done),
    .output_done      (output_done),
    .output_active    (output_active),
    .px_tdata         (px_tdata),
    .px_tvalid        (px_tvalid),
    .px_tlast         (px_tlast),
    .px_tuser         (px_tuser),
    .px_tready        (px_tready)
  );

  td_register_block #(
    .LANES (LANES)
  ) u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  td_core_registers u_core_registers (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .hunting         (hunting),
    .tile_active     (tile_pending | outputting),
    .output_active   (output_active),
    .input_hold      (input_hold),
    .error_sync      (error_sync),
    .error_check     (error_check),
    .error_length    (error_length),
    .error_sequence  (error_sequence),
    .error_packet    (error_packet),
    .error_decode    (error_decode),
    .tile_done       (tile_done),
    .done_tile       (done_tile),
    .done_error      (done_error),
    .enable_next     (enable_next),
    .irq             (irq)
  );

endmodule
