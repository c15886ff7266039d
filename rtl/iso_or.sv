// Isolation clamp to 1, one kit OR gate per bit.
module iso_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             clamp,    // high clamps the outputs to 1
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    OR2x2_ASAP7_75t_R u_clamp (
      .A(data_in[i]),
      .B(clamp),
      .Y(data_out[i])
    );
  end

endmodule
