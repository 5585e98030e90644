`ifdef SYNTHESIS
// missing from the black-box library that synthesis reads
(* blackbox *)
module FD1S3AX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  CK,
  output Q
);
endmodule
`endif
