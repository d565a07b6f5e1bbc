// One bank's 256 bits of the active weight register.
module dpm_weight_slice (
  input  logic         clk,
  input  logic         load,
  input  logic [255:0] load_data,
  output logic [255:0] weights
);

  always_ff @(posedge clk) begin
    if (load) begin
      weights <= load_data;
    end
  end

endmodule
