// Tie-low wrapper

module slsd_tie_low (
  output logic value
);

  TIELOx1_ASAP7_75t_R u_cell (
    .L(value)
  );

endmodule
