// ============================================================================
// hiz_reset_stage.sv  --  local copy of the synchronized core reset
// ============================================================================

module hiz_reset_stage (
  input  logic clk,
  input  logic rst_in,
  input  logic scan_mode,
  output logic rst
);

  // Asserts with its input and releases one edge after it. The flop is a kit
  // cell with keep, since synthesis would merge the identical copies into
  // one and bring back the reset's long single-cycle paths.
  logic held_n;

  (* keep *)
  DFFASRHQNx1_ASAP7_75t_L u_flop (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (~rst_in),
    .SETN   (1'b1),
    .QN     (held_n)
  );

  // The tester drives the reset directly in scan mode
  assign rst = scan_mode ? rst_in : held_n;

endmodule
