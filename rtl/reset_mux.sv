// Reset bypass multiplexer

module reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic select,
  output logic rst_n_out
);

  sg13g2_mux2_2 u_cell (
    .A0(functional_rst_n),
    .A1(test_rst_n),
    .S(select),
    .X(rst_n_out)
  );

endmodule
