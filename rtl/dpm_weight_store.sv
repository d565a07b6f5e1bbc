// Weight store: the eight weight SRAMs, the 2,048-bit active register and the control access port.
// A load reads row op_target from all eight banks in one cycle and fills the active slices in the next.
// Writes come from the refit write-back or, on a WCMD command, from the staging row, and a write to the
// active row also updates that bank's slice in the same cycle. One SRAM operation runs per cycle, and
// the order is write-back, then load, then control command.
module dpm_weight_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          clk_en,
  input  logic [5:0]    op_target,
  input  logic          update_busy,
  output logic [2047:0] active_weights,
  output logic [5:0]    active_op,
  output logic          active_valid,
  output logic          load_busy,
  input  logic          wb_valid,
  input  logic [2:0]    wb_bank,
  input  logic [5:0]    wb_row,
  input  logic [255:0]  wb_data,
  output logic          wb_grant,
  input  logic          cacc_valid,
  input  logic          cacc_write,
  input  logic [11:0]   cacc_addr,
  input  logic [31:0]   cacc_wdata,
  output logic          ack,
  output logic [31:0]   rdata
);

  // word addresses of the access port
  localparam logic [9:0]  AddrSelect = 10'h020;
  localparam logic [9:0]  AddrCommand = 10'h021;
  localparam logic [6:0]  AddrStage = 7'h05;
  localparam logic [31:0] CommandWrite = 32'd1;
  localparam logic [31:0] CommandRead = 32'd2;

  logic load_wait;
  logic load_fill;
  logic [5:0] load_row;
  logic [2:0] select_bank;
  logic [5:0] select_row;
  logic [255:0] staging;
  logic command_fill;

  // access decode
  logic [9:0] word;
  logic request;
  logic is_select;
  logic is_command;
  logic is_stage;
  logic command_write;
  logic command_read;
  logic register_go;

  assign word = cacc_addr[11:2];
  assign request = cacc_valid & ~ack & ~command_fill & ~rst;
  assign is_select = word == AddrSelect;
  assign is_command = word == AddrCommand;
  assign is_stage = cacc_addr[11:5] == AddrStage;
  assign command_write = request & cacc_write & is_command & (cacc_wdata == CommandWrite);
  assign command_read = request & cacc_write & is_command & (cacc_wdata == CommandRead);
  assign register_go = request & ~command_write & ~command_read;

  // arbitration
  logic sram_free;
  logic writeback_go;
  logic need_load;
  logic load_wanted;
  logic load_go;
  logic command_go;
  logic write_go;
  logic read_go;

  assign sram_free = ~rst & ~load_fill;
  assign writeback_go = sram_free & wb_valid;
  assign need_load = load_wait | (op_target != active_op);
  assign load_wanted = need_load & ~update_busy;
  assign load_go = sram_free & ~wb_valid & load_wanted;
  assign command_go = sram_free & ~wb_valid & ~load_wanted & (command_write | command_read);
  assign write_go = writeback_go | (command_go & command_write);
  assign read_go = command_go & command_read;

  // The grant also needs the region enable, because the write happens only on an edge that the
  // enable lets through.
  assign wb_grant = writeback_go & clk_en;
  assign load_busy = need_load | load_fill;

  // write bus and shared address, steered by the requests alone to keep the go terms off these paths
  logic [2:0] write_bank;
  logic [5:0] write_row;
  logic [255:0] write_bus;
  logic [5:0] sram_addr;
  logic slice_write;

  assign write_bank = wb_valid ? wb_bank : select_bank;
  assign write_row = wb_valid ? wb_row : select_row;
  assign write_bus = wb_valid ? wb_data : staging;
  assign sram_addr = (load_wanted & ~wb_valid) ? op_target : write_row;
  assign slice_write = write_go & active_valid & (write_row == active_op);

  // banks
  logic [255:0] read_data [8];

  for (genvar g = 0; g < 8; g++) begin : bank
    logic selected;
    logic sram_ce;
    logic sram_we;
    logic slice_load;
    logic [255:0] slice_data;

    assign selected = write_bank == 3'(g);
    assign sram_ce = load_go | ((write_go | read_go) & selected);
    assign sram_we = write_go & selected;
    assign slice_load = load_fill | (slice_write & selected);
    assign slice_data = load_fill ? read_data[g] : write_bus;

    dpm_sram_weight u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (write_bus),
      .rdata (read_data[g])
    );

    dpm_weight_slice u_slice (
      .clk       (clk),
      .load      (slice_load),
      .load_data (slice_data),
      .weights   (active_weights[256*g +: 256])
    );
  end

  // load sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      load_wait <= 1'b1;
      load_fill <= 1'b0;
      active_valid <= 1'b0;
      active_op <= '0;
    end else if (load_go) begin
      load_wait <= 1'b0;
      load_fill <= 1'b1;
      active_valid <= 1'b0;
    end else if (load_fill) begin
      load_fill <= 1'b0;
      active_valid <= 1'b1;
      active_op <= load_row;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      load_row <= op_target;
    end
  end

  // access port
  logic [31:0] read_value;
  logic [31:0] stage_word;
  logic [255:0] bank_read;

  always_comb begin
    case (cacc_addr[4:2])
      3'd0: stage_word = staging[31:0];
      3'd1: stage_word = staging[63:32];
      3'd2: stage_word = staging[95:64];
      3'd3: stage_word = staging[127:96];
      3'd4: stage_word = staging[159:128];
      3'd5: stage_word = staging[191:160];
      3'd6: stage_word = staging[223:192];
      default: stage_word = staging[255:224];
    endcase
  end

  always_comb begin
    if (is_select) begin
      read_value = {18'd0, select_row, 5'd0, select_bank};
    end else if (is_stage) begin
      read_value = stage_word;
    end else begin
      read_value = '0;
    end
  end

  always_comb begin
    case (select_bank)
      3'd0: bank_read = read_data[0];
      3'd1: bank_read = read_data[1];
      3'd2: bank_read = read_data[2];
      3'd3: bank_read = read_data[3];
      3'd4: bank_read = read_data[4];
      3'd5: bank_read = read_data[5];
      3'd6: bank_read = read_data[6];
      default: bank_read = read_data[7];
    endcase
  end

  // A read command whose request is withdrawn while its data is on the way still fills the
  // staging row, but no acknowledge is raised for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_bank <= '0;
      select_row <= '0;
      command_fill <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (register_go && cacc_write && is_select) begin
        select_bank <= cacc_wdata[2:0];
        select_row <= cacc_wdata[13:8];
      end
      command_fill <= read_go;
      if (register_go || (command_go && command_write)) begin
        ack <= 1'b1;
      end else if (command_fill) begin
        ack <= cacc_valid;
      end else if (!cacc_valid) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_go) begin
      rdata <= read_value;
    end else if (command_go) begin
      rdata <= '0;
    end
  end

  // staging row, one 32-bit word at a time from the port
  logic stage_write;

  assign stage_write = register_go & cacc_write & is_stage;

  for (genvar j = 0; j < 8; j++) begin : stage
    always_ff @(posedge clk) begin
      if (command_fill) begin
        staging[32*j +: 32] <= bank_read[32*j +: 32];
      end else if (stage_write && cacc_addr[4:2] == 3'(j)) begin
        staging[32*j +: 32] <= cacc_wdata;
      end
    end
  end

endmodule
