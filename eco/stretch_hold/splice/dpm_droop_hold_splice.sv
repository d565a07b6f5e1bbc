// Minimum hold of stretch_req, cut out of the changed droop unit for the ECO on the routed block. Its inputs
// are the release's request at the stretch_req flops' D pins and the inverted outputs of the registers that
// the hold reads, as the routed block has them; its registers are the new ones, named as in the RTL.
module dpm_droop_hold_splice (
  input  logic       clk_free,
  input  logic [1:0] request_next,
  input  logic [1:0] stretch_req_n,
  input  logic       core_rst_sync_n,
  input  logic       core_rst_delay_n,
  input  logic       core_rst_n,
  input  logic       meter_on_n,
  input  logic       stage_valid_n,
  input  logic       stage_restart_n,
  input  logic [3:0] stretch_hold_n,
  output logic [1:0] stretch_req_next
);

  logic       rst;
  logic       request_zero;
  logic [1:0] stretch_req;
  logic [3:0] stretch_hold;
  logic [1:0] last_request;
  logic [3:0] hold_count;
  logic       level_reached;
  logic       holding;
  logic [1:0] hold_floor;

  assign rst = !core_rst_sync_n || !core_rst_delay_n || !core_rst_n;
  assign request_zero = rst || meter_on_n || stage_valid_n || !stage_restart_n;
  assign stretch_req = ~stretch_req_n;
  assign stretch_hold = ~stretch_hold_n;

  assign level_reached = last_request == stretch_req;
  assign holding = level_reached ? (stretch_req != 2'd0 && stretch_hold != 4'd0) : (hold_count != 4'd0);
  assign hold_floor = (holding && !request_zero) ? stretch_req : 2'd0;
  // The request arrives last, so it takes the last gate level: the larger of request and floor, bit by bit
  assign stretch_req_next[1] = request_next[1] | hold_floor[1];
  assign stretch_req_next[0] = hold_floor[1] ? (hold_floor[0] | (request_next[1] & request_next[0]))
                                             : (request_next[0] | (hold_floor[0] & !request_next[1]));

  always_ff @(posedge clk_free) begin
    last_request <= request_next;
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      hold_count <= 4'd0;
    end else if (level_reached) begin
      hold_count <= (stretch_hold == 4'd0) ? 4'd0 : stretch_hold - 4'd1;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

endmodule
