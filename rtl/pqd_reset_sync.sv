module pqd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic port_enable,
  output logic port_ready
);

  logic stage_first;
  logic stage_second;
  logic port_open;

  // assertion and release both pass the two stages, so a reset that
  // falls near an edge reaches every register in the same cycle
  always_ff @(posedge clk) begin
    stage_first <= rst_n_in;
    stage_second <= stage_first;
    port_open <= stage_second;
  end

  // the registered part of the gate is kept apart from the reset tree's
  // root: shared with it, the gate was placed among the root's loads at the
  // east end and the path to s_axis_tready crossed the strip twice
  (* keep *) logic port_term;
  assign port_term = stage_second & port_open;

  // ports close with the raw reset and open a cycle after the registers;
  // stage_second keeps them closed when a two-cycle reset has ended
  // before port_open falls
  assign rst_n_out = scan_mode ? rst_n_in : stage_second;
  assign port_enable = scan_mode ? rst_n_in : (rst_n_in & port_term);

  // the registered part alone, for logic that must not see the raw reset
  assign port_ready = scan_mode ? rst_n_in : port_term;

endmodule
