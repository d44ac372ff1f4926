// Chunk buffer

module td_chunk_buffer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               write_valid,
  input  logic [2:0]         write_fifo,
  input  logic [127:0]       write_data,
  output logic               write_accept,
  output logic [7:0]         fifo_full,
  output logic [7:0]         fifo_nearly_full,

  input  logic               sweep,
  input  logic [LANES-1:0]   fetch_req,
  output logic [LANES-1:0]   fetch_ack,
  output logic [LANES-1:0]   chunk_valid,
  output logic [LANES*128-1:0] chunk_data
);

  localparam int LANE_BITS = $clog2(LANES);

  // Control flops run on a gated clock
  logic               control_clk;
  logic               gate_enable;

  logic [6:0]         write_pointer [8];
  logic [6:0]         read_pointer [8];
  logic [6:0]         occupancy [8];
  logic [7:0]         fifo_filled;

  logic [1:0]         command_valid;
  logic [7:0]         command_address [2];
  logic [LANE_BITS-1:0] command_lane [2];
  logic [1:0]         return_valid;
  logic [LANE_BITS-1:0] return_lane [2];
  logic [LANE_BITS-1:0] last_grant [2];

  // Lane requests
  logic [2:0]         lane_fifo [LANES];
  logic [6:0]         lane_slot [LANES];
  logic [LANES-1:0]   lane_macro;
  logic [LANES-1:0]   lane_ready;
  logic [LANES-1:0]   candidate [2];
  logic [1:0]         grant_valid;
  logic [LANE_BITS-1:0] grant_lane [2];

  // Router write
  logic [5:0]         write_slot;
  logic               write_macro;
  logic [7:0]         write_address;

  // Macro pins
  logic [1:0]         ram_ce;
  logic [1:0]         ram_we;
  logic [7:0]         ram_address [2];
  logic [127:0]       ram_data [2];

  assign gate_enable = rst | write_valid | (|fetch_req) | (|command_valid) | (|return_valid);

  td_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Map lanes to FIFOs and macros
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (LANES == 8) begin
        lane_fifo[l] = 3'(l);
      end else begin
        lane_fifo[l] = {sweep, 2'(l)};
      end
      lane_slot[l] = read_pointer[lane_fifo[l]];
      lane_macro[l] = lane_slot[l][0] ^ lane_fifo[l][0];
      lane_ready[l] = fetch_req[l] & fifo_filled[lane_fifo[l]];
    end
  end

  // Grant one read a macro, round robin
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      candidate[m] = lane_ready & (m == 0 ? ~lane_macro : lane_macro);
      grant_valid[m] = 1'b0;
      grant_lane[m] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (candidate[m][l]) begin
          grant_valid[m] = 1'b1;
          grant_lane[m] = LANE_BITS'(l);
        end
      end
      for (int l = LANES - 1; l >= 0; l--) begin
        if (candidate[m][l] && LANE_BITS'(l) > last_grant[m]) begin
          grant_lane[m] = LANE_BITS'(l);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fetch_ack[l] = (grant_valid[0] & (grant_lane[0] == LANE_BITS'(l))) | (grant_valid[1] & (grant_lane[1] == LANE_BITS'(l)));
    end
  end

  // Write when the macro has no read this cycle
  assign write_slot = write_pointer[write_fifo][5:0];
  assign write_macro = write_slot[0] ^ write_fifo[0];
  assign write_address = {write_fifo, write_slot[5:1]};
  assign write_accept = write_valid & !command_valid[write_macro];

  // Keep pointers and fill levels
  always_ff @(posedge control_clk) begin
    if (rst) begin
      for (int f = 0; f < 8; f++) begin
        write_pointer[f] <= 7'd0;
        read_pointer[f] <= 7'd0;
        occupancy[f] <= 7'd0;
      end
      fifo_full <= 8'h00;
      fifo_nearly_full <= 8'h00;
      fifo_filled <= 8'h00;
    end else begin
      for (int f = 0; f < 8; f++) begin
        logic written;
        logic taken;
        logic [6:0] level;
        written = write_accept & (write_fifo == 3'(f));
        taken = (grant_valid[0] & (lane_fifo[grant_lane[0]] == 3'(f))) | (grant_valid[1] & (lane_fifo[grant_lane[1]] == 3'(f)));
        level = occupancy[f] + {6'd0, written} - {6'd0, taken};
        if (written) begin
          write_pointer[f] <= write_pointer[f] + 7'd1;
        end
        if (taken) begin
          read_pointer[f] <= read_pointer[f] + 7'd1;
        end
        occupancy[f] <= level;
        fifo_filled[f] <= level != 7'd0;
        fifo_full[f] <= level == 7'd64;
        fifo_nearly_full[f] <= level >= 7'd63;
      end
    end
  end

  // Issue reads one cycle after the grant
  always_ff @(posedge control_clk) begin
    if (rst) begin
      command_valid <= 2'b00;
      return_valid <= 2'b00;
      for (int m = 0; m < 2; m++) begin
        command_address[m] <= 8'd0;
        command_lane[m] <= '0;
        return_lane[m] <= '0;
        last_grant[m] <= '0;
      end
    end else begin
      command_valid <= grant_valid;
      return_valid <= command_valid;
      for (int m = 0; m < 2; m++) begin
        command_address[m] <= {lane_fifo[grant_lane[m]], lane_slot[grant_lane[m]][5:1]};
        command_lane[m] <= grant_lane[m];
        return_lane[m] <= command_lane[m];
        if (grant_valid[m]) begin
          last_grant[m] <= grant_lane[m];
        end
      end
    end
  end

  // Drive the macros
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_ce[m] = command_valid[m] | (write_accept & (write_macro == 1'(m)));
      ram_we[m] = !command_valid[m];
      ram_address[m] = command_valid[m] ? command_address[m] : write_address;
    end
  end

  td_sram_256x128 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we[0]),
    .addr    (ram_address[0]),
    .wdata   (write_data),
    .rdata   (ram_data[0])
  );

  td_sram_256x128 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we[1]),
    .addr    (ram_address[1]),
    .wdata   (write_data),
    .rdata   (ram_data[1])
  );

  // Return chunks two cycles after the grant
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic from_one;
      from_one = return_valid[1] & (return_lane[1] == LANE_BITS'(l));
      chunk_valid[l] = (return_valid[0] & (return_lane[0] == LANE_BITS'(l))) | from_one;
      chunk_data[128*l +: 128] = from_one ? ram_data[1] : ram_data[0];
    end
  end

endmodule
