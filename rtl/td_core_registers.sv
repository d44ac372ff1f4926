// Core registers

module td_core_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [2:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  input  logic        hunting,
  input  logic        tile_active,
  input  logic        output_active,
  input  logic        input_hold,

  input  logic        error_sync,
  input  logic        error_check,
  input  logic        error_length,
  input  logic        error_sequence,
  input  logic        error_packet,
  input  logic        error_decode,
  input  logic        tile_done,
  input  logic [15:0] done_tile,
  input  logic        done_error,

  output logic        enable_next,
  output logic        irq
);

  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_TILE_COUNT = 6'h04;
  localparam logic [5:0] ADDRESS_ERR_SYNC = 6'h05;
  localparam logic [5:0] ADDRESS_LAST_TILE = 6'h0B;

  logic        register_clk;
  logic        gate_enable;
  logic        request_seen;
  logic        perform;
  logic        write;

  logic [2:0]  control;
  logic [1:0]  irq_status;
  logic [31:0] tile_count;
  logic [15:0] error_count [6];
  logic [16:0] last_tile;

  logic [5:0]  error_event;
  logic        any_error;
  logic [31:0] read_value;

  // Synchronize the request
  td_sync_2ff u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  assign perform = request_seen & !acknowledge;
  assign write = perform & request_write;

  // Open the gate for transfers and events
  assign error_event = {error_decode, error_packet, error_sequence, error_length, error_check, error_sync};
  assign any_error = |error_event;
  assign gate_enable = rst | request_seen | any_error | tile_done;

  td_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Select the read value
  always_comb begin
    read_value = 32'h0000_0000;
    case (request_address)
      ADDRESS_CTRL: read_value = {29'd0, control};
      ADDRESS_STATUS: read_value = {28'd0, input_hold, output_active, tile_active, hunting};
      ADDRESS_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDRESS_TILE_COUNT: read_value = tile_count;
      ADDRESS_LAST_TILE: read_value = {15'd0, last_tile};
      default: begin
        for (int e = 0; e < 6; e++) begin
          if (request_address == ADDRESS_ERR_SYNC + 6'(e)) begin
            read_value = {16'd0, error_count[e]};
          end
        end
      end
    endcase
  end

  // Answer the register block
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      irq <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      irq <= (irq_status[0] & control[1]) | (irq_status[1] & control[2]);
    end
  end

  // Update registers and counters
  always_ff @(posedge register_clk) begin
    if (rst) begin
      read_data <= 32'h0000_0000;
      control <= 3'b001;
      irq_status <= 2'b00;
      tile_count <= 32'h0000_0000;
      last_tile <= 17'd0;
      for (int e = 0; e < 6; e++) begin
        error_count[e] <= 16'h0000;
      end
    end else begin
      if (perform) begin
        read_data <= read_value;
      end

      if (write && request_address == ADDRESS_CTRL) begin
        control <= request_data[2:0];
      end

      // Clear on write one, keep a new event
      if (write && request_address == ADDRESS_IRQ_STATUS) begin
        irq_status <= (irq_status & ~request_data[1:0]) | {any_error, tile_done};
      end else begin
        irq_status <= irq_status | {any_error, tile_done};
      end

      // Count tiles, wrapping
      if (write && request_address == ADDRESS_TILE_COUNT) begin
        tile_count <= {31'd0, tile_done};
      end else if (tile_done) begin
        tile_count <= tile_count + 32'd1;
      end

      if (tile_done) begin
        last_tile <= {done_error, done_tile};
      end

      // Count errors, saturating
      for (int e = 0; e < 6; e++) begin
        if (write && request_address == ADDRESS_ERR_SYNC + 6'(e)) begin
          error_count[e] <= {15'd0, error_event[e]};
        end else if (error_event[e] && error_count[e] != 16'hFFFF) begin
          error_count[e] <= error_count[e] + 16'd1;
        end
      end
    end
  end

  assign enable_next = (write && request_address == ADDRESS_CTRL) ? request_data[0] : control[0];

endmodule
