// AXI4-Lite slave on cfg_clk with the configuration registers, the threshold table and
// the group scales. Status reads take core registers directly over the timed 2:1
// crossing. Weight-store and leakage-table accesses go to the core by a four-phase
// request and acknowledge, and end with SLVERR if a core reset cuts them. A write takes
// effect when it is accepted, so a read accepted in the same cycle returns the new value.
module dpm_axi_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_rst,
  input  logic          core_rst_pending,

  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  output logic          meter_on,
  output logic          refit_on,
  output logic [5:0]    op,
  output logic [1:0]    tband,
  output logic [3:0]    step,
  output logic [15:0]   interval,
  output logic [3:0]    alpha,
  output logic [3:0]    err_shift,
  output logic [3:0]    mu_shift,
  output logic [63:0]   scales,
  output logic [15:0]   threshold,

  input  logic [5:0]    active_op,
  input  logic          active_valid,
  input  logic          load_busy,
  input  logic          window_open,
  input  logic          update_busy,
  input  logic          leak_ready,
  input  logic [5:0]    refit_group,
  input  logic [15:0]   refit_updates,
  input  logic [15:0]   win_discards,
  input  logic [15:0]   tlm_drops,
  input  logic [15:0]   win_len,
  input  logic [15:0]   last_tlm,
  input  logic [31:0]   energy_last,
  input  logic [31:0]   budget,
  input  logic [31:0]   leak_active,

  output logic          cacc_ws_valid,
  output logic          cacc_lk_valid,
  output logic          cacc_write,
  output logic [11:0]   cacc_addr,
  output logic [31:0]   cacc_wdata,
  input  logic          ws_ack,
  input  logic [31:0]   ws_rdata,
  input  logic          lk_ack,
  input  logic [31:0]   lk_rdata
);

  // request slots
  logic        aw_take;
  logic        w_take;
  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [1:0]  w_strb;
  logic        ar_full;
  logic [11:2] ar_addr;
  logic        core_busy;
  logic        accept;
  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;
  logic [8:0]  cacc_word;

  // write as it completes
  logic        write_done;
  logic [11:2] write_addr;
  logic [15:0] write_data;
  logic [1:0]  write_strb;
  logic        write_local;

  // execution
  logic        aw_ws;
  logic        aw_lk;
  logic        ar_ws;
  logic        ar_lk;
  logic        write_ws;
  logic        write_lk;
  logic        read_core;
  logic        read_local_go;
  logic        core_write_go;
  logic        core_read_go;
  logic        pending;
  logic        pending_ack;
  logic        core_idle;
  logic [31:0] local_rdata;
  logic [15:0] thresholds [64];
  logic        threshold_read;
  logic [5:0]  threshold_index;
  logic [15:0] threshold_selected;
  logic [7:0]  scale [8];

  // Ready outputs
  // A core register launched on the mid-cycle edge would leave too little of the output budget, so a
  // cfg flop samples the core reset. It takes the synchronizer's output, which leads the core's own
  // reset by two core cycles, so the ports close no later than the core enters reset.
  always_ff @(posedge clk) begin
    core_busy <= core_rst_pending;
  end

  assign accept = !rst & !core_busy;
  assign s_axi_awready = accept & !aw_full & !b_valid;
  assign s_axi_wready = accept & !w_full & !b_valid;
  assign s_axi_arready = accept & !ar_full & !r_valid;
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;

  // Responses are OKAY or SLVERR, and none is shown while cfg is in reset.
  assign s_axi_bvalid = b_valid & !rst;
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rvalid = r_valid & !rst;
  assign s_axi_rresp = {r_error, 1'b0};

  // Write completion
  // A write takes effect on the edge that accepts the last of its address and
  // data, so a read accepted with it already sees the new value.
  assign write_done = (aw_full | aw_take) & (w_full | w_take) & (aw_take | w_take);
  assign write_addr = aw_full ? aw_addr : s_axi_awaddr[11:2];
  assign write_data = w_full ? w_data[15:0] : s_axi_wdata[15:0];
  assign write_strb = w_full ? w_strb : s_axi_wstrb[1:0];

  // core resources: weight store at 0x080, 0x084 and 0x0A0 to 0x0BC, leakage table from 0x400
  assign write_ws = write_addr[11:2] == 10'h020 || write_addr[11:2] == 10'h021 || write_addr[11:5] == 7'h05;
  assign write_lk = write_addr[11:10] == 2'b01;
  assign write_local = write_done & !write_ws & !write_lk;
  assign aw_ws = aw_addr[11:2] == 10'h020 || aw_addr[11:2] == 10'h021 || aw_addr[11:5] == 7'h05;
  assign aw_lk = aw_addr[11:10] == 2'b01;
  assign ar_ws = ar_addr[11:2] == 10'h020 || ar_addr[11:2] == 10'h021 || ar_addr[11:5] == 7'h05;
  assign ar_lk = ar_addr[11:10] == 2'b01;
  assign read_core = ar_ws | ar_lk;

  // One core access runs at a time, and a waiting write goes before a read.
  // Register reads do not wait for a core access.
  assign pending = cacc_ws_valid | cacc_lk_valid;
  assign core_idle = !pending & !ws_ack & !lk_ack;
  assign pending_ack = cacc_ws_valid ? ws_ack : lk_ack;
  assign read_local_go = ar_full & !read_core;
  assign core_write_go = aw_full & w_full & core_idle;
  assign core_read_go = ar_full & read_core & !(aw_full & w_full) & core_idle;

  // Write channel
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else begin
      if (b_valid && s_axi_bready) begin
        b_valid <= 1'b0;
      end
      if (write_local) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        b_valid <= 1'b1;
        b_error <= 1'b0;
      end else begin
        if (aw_take) begin
          aw_full <= 1'b1;
        end
        if (w_take) begin
          w_full <= 1'b1;
        end
      end
      if ((pending && cacc_write && (pending_ack || core_rst)) || (core_write_go && core_rst)) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        b_valid <= 1'b1;
        b_error <= !(pending && pending_ack);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb[1:0];
    end
  end

  // Read channel
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_full <= 1'b0;
      r_valid <= 1'b0;
      r_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_full <= 1'b1;
      end
      if (r_valid && s_axi_rready) begin
        r_valid <= 1'b0;
      end
      if (read_local_go) begin
        ar_full <= 1'b0;
        r_valid <= 1'b1;
        r_error <= 1'b0;
        s_axi_rdata <= local_rdata;
      end
      if ((pending && !cacc_write && (pending_ack || core_rst)) || (core_read_go && core_rst)) begin
        ar_full <= 1'b0;
        r_valid <= 1'b1;
        r_error <= !(pending && pending_ack);
        s_axi_rdata <= !(pending && pending_ack) ? 32'd0 : cacc_ws_valid ? ws_rdata : lk_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_addr <= s_axi_araddr[11:2];
    end
  end

  // Core access request
  // A new request waits until both acknowledges are low, so the core has
  // finished with the previous one.
  always_ff @(posedge clk) begin
    if (rst) begin
      cacc_ws_valid <= 1'b0;
      cacc_lk_valid <= 1'b0;
      cacc_write <= 1'b0;
    end else if (pending) begin
      if (pending_ack || core_rst) begin
        cacc_ws_valid <= 1'b0;
        cacc_lk_valid <= 1'b0;
      end
    end else if (core_write_go && !core_rst) begin
      cacc_ws_valid <= aw_ws;
      cacc_lk_valid <= aw_lk;
      cacc_write <= 1'b1;
    end else if (core_read_go && !core_rst) begin
      cacc_ws_valid <= ar_ws;
      cacc_lk_valid <= ar_lk;
      cacc_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_write_go && !core_rst) begin
      cacc_word <= aw_addr[10:2];
      cacc_wdata <= w_data;
    end else if (core_read_go && !core_rst) begin
      cacc_word <= ar_addr[10:2];
    end
  end

  assign cacc_addr = {1'b0, cacc_word, 2'b00};

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      meter_on <= 1'b0;
      refit_on <= 1'b0;
      op <= '0;
      tband <= '0;
      step <= 4'd8;
      interval <= 16'd1024;
      alpha <= 4'd4;
      err_shift <= 4'd0;
      mu_shift <= 4'd8;
    end else if (write_local) begin
      case (write_addr[11:2])
        10'h000: begin
          if (write_strb[0]) begin
            meter_on <= write_data[0];
            refit_on <= write_data[1];
          end
        end
        10'h001: begin
          if (write_strb[0]) begin
            op <= write_data[5:0];
          end
          if (write_strb[1]) begin
            tband <= write_data[9:8];
          end
        end
        10'h002: begin
          if (write_strb[0]) begin
            step <= write_data[3:0];
          end
        end
        10'h003: begin
          if (write_strb[0]) begin
            interval[7:0] <= write_data[7:0];
          end
          if (write_strb[1]) begin
            interval[15:8] <= write_data[15:8];
          end
        end
        10'h004: begin
          if (write_strb[0]) begin
            alpha <= write_data[3:0];
          end
        end
        10'h005: begin
          if (write_strb[0]) begin
            err_shift <= write_data[3:0];
          end
          if (write_strb[1]) begin
            mu_shift <= write_data[11:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // group scales, 0x020 + 4g
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_scale
      always_ff @(posedge clk) begin
        if (rst) begin
          scale[g] <= '0;
        end else if (write_local && write_addr[11:2] == 10'(8 + g) && write_strb[0]) begin
          scale[g] <= write_data[7:0];
        end
      end

      assign scales[8 * g +: 8] = scale[g];
    end
  endgenerate

  // threshold table, 0x100 + 4r
  genvar r;
  generate
    for (r = 0; r < 64; r = r + 1) begin : g_threshold
      always_ff @(posedge clk) begin
        if (rst) begin
          thresholds[r] <= 16'hffff;
        end else if (write_local && write_addr[11:2] == 10'(64 + r)) begin
          if (write_strb[0]) begin
            thresholds[r][7:0] <= write_data[7:0];
          end
          if (write_strb[1]) begin
            thresholds[r][15:8] <= write_data[15:8];
          end
        end
      end
    end
  endgenerate

  // Threshold of the active operating point
  // One table mux serves both the droop threshold and register reads. A read
  // holds the threshold for one cfg cycle, and it still settles well before the
  // first sample after a reload reaches the droop stage.
  assign threshold_read = read_local_go & ar_addr[11:8] == 4'h1;
  assign threshold_index = threshold_read ? ar_addr[7:2] : active_op;
  assign threshold_selected = thresholds[threshold_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 16'hffff;
    end else if (!threshold_read) begin
      threshold <= threshold_selected;
    end
  end

  // Local read data
  always_comb begin
    local_rdata = '0;
    case (ar_addr[11:2])
      10'h000: local_rdata = {30'd0, refit_on, meter_on};
      10'h001: local_rdata = {22'd0, tband, 2'd0, op};
      10'h002: local_rdata = {28'd0, step};
      10'h003: local_rdata = {16'd0, interval};
      10'h004: local_rdata = {28'd0, alpha};
      10'h005: local_rdata = {20'd0, mu_shift, 4'd0, err_shift};
      10'h010: local_rdata = {18'd0, active_op, 3'd0, leak_ready, update_busy, window_open, load_busy, active_valid};
      10'h011: local_rdata = {26'd0, refit_group};
      10'h012: local_rdata = {16'd0, refit_updates};
      10'h013: local_rdata = {16'd0, win_discards};
      10'h014: local_rdata = {16'd0, tlm_drops};
      10'h015: local_rdata = {16'd0, win_len};
      10'h016: local_rdata = {16'd0, last_tlm};
      10'h017: local_rdata = energy_last;
      10'h018: local_rdata = budget;
      10'h019: local_rdata = leak_active;
      default: begin
        if (ar_addr[11:5] == 7'h01) begin
          local_rdata = {24'd0, scale[ar_addr[4:2]]};
        end else if (ar_addr[11:8] == 4'h1) begin
          local_rdata = {16'd0, threshold_selected};
        end
      end
    endcase
  end

endmodule
