// Register port

module td_register_block #(
  parameter int LANES = 8
) (
  input  logic        reg_clk,
  input  logic        reg_rst,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [2:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [31:0] IDENTITY = {24'h544401, 8'(LANES)};

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOCAL,
    PORT_CORE
  } port_t;

  port_t       state;
  logic        request_pin;
  logic        answered;
  logic        acknowledge_seen;
  logic        local_register;
  logic        take;

  // Register the port inputs
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_pin <= 1'b0;
      request_write <= 1'b0;
      request_address <= 6'd0;
      request_data <= 3'd0;
    end else begin
      request_pin <= csr_req;
      request_write <= csr_we;
      request_address <= csr_addr;
      request_data <= csr_wdata[2:0];
    end
  end

  // Synchronize the core answer
  td_sync_2ff u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Skip the two sampled cycles in which the master still shows the answered transfer
  assign take = (state == PORT_IDLE) & request_pin & !csr_ack & !answered;
  assign local_register = (request_address == 6'h00) | (request_address > 6'h0B);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      answered <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      answered <= csr_ack;
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;

      // Answer ID and unused addresses here
      if (take && local_register) begin
        state <= PORT_LOCAL;
      end

      if (state == PORT_LOCAL) begin
        state <= PORT_IDLE;
        csr_ack <= 1'b1;
        if (!request_write && request_address == 6'h00) begin
          csr_rdata <= IDENTITY;
        end
      end

      // Hand every other register to the core, one handshake at a time
      if (take && !local_register && !acknowledge_seen) begin
        state <= PORT_CORE;
        request <= 1'b1;
      end

      if (state == PORT_CORE && acknowledge_seen) begin
        state <= PORT_IDLE;
        request <= 1'b0;
        csr_ack <= 1'b1;
        if (!request_write) begin
          csr_rdata <= read_data;
        end
      end
    end
  end

endmodule
