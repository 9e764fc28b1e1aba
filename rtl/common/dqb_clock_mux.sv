// Functional or scan clock select

module dqb_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // Build the mux from kit cells, so that case analysis on scan_mode
  // reaches the clock pins: a merged OA222 lets the scan clock through
  // in timing even while scan_mode is 0.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
