// STRETCH_CFG of the changed AXI slave, cut out for the ECO on the routed block. Its inputs are the slave's
// registers (inverted outputs) and the AXI inputs after their port buffers; it holds the new HOLD register and
// adds HOLD to the read data of word 0x006, where the release reads 0. The droop unit's hold reads the new
// register's inverted outputs.
module dpm_regs_hold_splice (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        core_busy_n,
  input  logic        aw_full_n,
  input  logic        w_full_n,
  input  logic        b_valid_n,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_wvalid,
  input  logic [11:2] s_axi_awaddr,
  input  logic [11:2] aw_addr_n,
  input  logic [3:0]  s_axi_wdata,
  input  logic [3:0]  w_data_n,
  input  logic        s_axi_wstrb,
  input  logic        w_strb_n,
  input  logic        ar_full_n,
  input  logic [11:2] ar_addr_n,
  input  logic        cacc_ws_valid_n,
  input  logic        cacc_lk_valid_n,
  input  logic        cacc_write_n,
  input  logic        ws_ack_n,
  input  logic        lk_ack_n,
  input  logic        core_rst_n,
  input  logic [3:0]  rdata_next,
  output logic [3:0]  rdata_hold_next
);

  logic        rst;
  logic        aw_full;
  logic        w_full;
  logic        aw_take;
  logic        w_take;
  logic        write_done;
  logic [11:2] write_addr;
  logic [3:0]  write_data;
  logic        write_strb;
  logic        hold_write;
  logic        hold_read;
  logic        pending_ack;
  logic        core_read_done;
  logic [3:0]  stretch_hold;

  assign rst = !cfg_rst_n;
  assign aw_full = !aw_full_n;
  assign w_full = !w_full_n;

  // write as it completes, as in the slave
  assign aw_take = s_axi_awvalid & !rst & core_busy_n & aw_full_n & b_valid_n;
  assign w_take = s_axi_wvalid & !rst & core_busy_n & w_full_n & b_valid_n;
  assign write_done = (aw_full | aw_take) & (w_full | w_take) & (aw_take | w_take);
  assign write_addr = aw_full ? ~aw_addr_n : s_axi_awaddr;
  assign write_data = w_full ? ~w_data_n : s_axi_wdata;
  assign write_strb = w_full ? !w_strb_n : s_axi_wstrb;
  assign hold_write = write_done & write_strb & (write_addr == 10'h006);

  always_ff @(posedge clk) begin
    if (rst) begin
      stretch_hold <= 4'd0;
    end else if (hold_write) begin
      stretch_hold <= write_data;
    end
  end

  // read data of word 0x006, which the release's read mux gives as 0, unless a core read ends at the same edge and
  // its data takes the register, as in the slave
  assign pending_ack = !cacc_ws_valid_n ? !ws_ack_n : !lk_ack_n;
  assign core_read_done = (!cacc_ws_valid_n | !cacc_lk_valid_n) & cacc_write_n & (pending_ack | !core_rst_n);
  assign hold_read = !rst & !ar_full_n & (~ar_addr_n == 10'h006) & !core_read_done;
  assign rdata_hold_next = rdata_next | ({4{hold_read}} & stretch_hold);

endmodule
