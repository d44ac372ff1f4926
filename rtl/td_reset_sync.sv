// Reset synchronizer

module td_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic captured;
  logic meta;

  // Catch the pin asynchronously so that a pulse shorter than a cycle is kept,
  // then assert and release the domain reset on clock edges only.
  DFFASRHQNx1_ASAP7_75t_L u_capture (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_pin),
    .SETN   (1'b1),
    .QN     (captured)
  );

  always_ff @(posedge clk) begin
    meta <= captured;
    rst  <= meta;
  end

endmodule
