// Event capture register at the west edge.
module dpm_capture (
  input  logic         clk,
  input  logic [255:0] evt_vec,
  output logic [255:0] events
);

  always_ff @(posedge clk) begin
    events <= evt_vec;
  end

endmodule
