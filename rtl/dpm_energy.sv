// Energy unit: leakage lookup, interval energy and the averaged energy budget.
// The leakage word for the current operating point and temperature band is read from
// the table at core reset exit, on a change of either, and after a write to that entry.
// Each valid power sample adds P + L to the interval accumulator, and at the end of an
// interval the total goes out on energy_data and is folded into the budget a cycle later.
module dpm_energy (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        clk_en,

  input  logic [5:0]  op,
  input  logic [1:0]  tband,
  input  logic [15:0] interval,
  input  logic [3:0]  alpha,

  input  logic        power_valid,
  input  logic [15:0] power,

  input  logic        cacc_valid,
  input  logic        cacc_write,
  input  logic [7:0]  cacc_index,
  input  logic [31:0] cacc_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        leak_ready,
  output logic        busy,
  output logic [31:0] leak_word,
  output logic [31:0] energy_data,
  output logic        energy_valid,
  output logic [31:0] budget
);

  logic [7:0]  wanted_index;
  logic [7:0]  lookup_index;
  logic        lookup_index_valid;
  logic        lookup_redo;
  logic        lookup_fetch;
  logic        need_lookup;
  logic        issue_lookup;
  logic        issue_access;
  logic        access_fetch;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_rdata;

  logic [31:0] accumulator;
  logic [15:0] sample_count;
  logic [16:0] interval_length;
  logic        interval_end;
  logic [33:0] energy_sum;
  logic [31:0] energy_next;
  logic        budget_pending;
  logic [31:0] alpha_mask;
  logic [31:0] energy_shifted;
  logic [31:0] budget_shifted;
  logic        budget_borrow;

  // lookup and access arbitration, lookup first
  assign wanted_index = {op, tband};
  assign need_lookup = !lookup_index_valid | (wanted_index != lookup_index) | lookup_redo;
  assign issue_lookup = need_lookup & !rst;
  assign issue_access = cacc_valid & !ack & !access_fetch & !need_lookup & !rst;

  assign sram_ce = issue_lookup | issue_access;
  assign sram_we = issue_access & cacc_write;
  assign sram_addr = issue_lookup ? wanted_index : cacc_index;

  dpm_sram_leak u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (cacc_wdata),
    .rdata (sram_rdata)
  );

  // leakage lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_index_valid <= 1'b0;
      lookup_index <= '0;
      lookup_redo <= 1'b0;
      lookup_fetch <= 1'b0;
      leak_ready <= 1'b0;
      leak_word <= '0;
    end else begin
      lookup_fetch <= issue_lookup;
      if (issue_lookup) begin
        lookup_index_valid <= 1'b1;
        lookup_index <= wanted_index;
        lookup_redo <= 1'b0;
      end
      if (sram_we && cacc_index == wanted_index) begin
        lookup_redo <= 1'b1;
      end
      if (lookup_fetch) begin
        leak_word <= sram_rdata;
        leak_ready <= 1'b1;
      end
    end
  end

  // table access from the cfg side
  always_ff @(posedge clk) begin
    if (rst) begin
      access_fetch <= 1'b0;
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      access_fetch <= issue_access & !cacc_write;
      if (access_fetch) begin
        rdata <= sram_rdata;
      end
      if (access_fetch || (issue_access && cacc_write)) begin
        ack <= 1'b1;
      end else if (!cacc_valid) begin
        ack <= 1'b0;
      end
    end
  end

  // interval accumulator
  assign interval_length = (interval == 16'd0) ? 17'd1 : {1'b0, interval};
  assign interval_end = ({1'b0, sample_count} + 17'd1) >= interval_length;
  assign energy_sum = {2'b00, accumulator} + {18'd0, power} + {2'b00, leak_word};
  assign energy_next = (energy_sum[33:32] != 2'b00) ? 32'hffff_ffff : energy_sum[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
      sample_count <= '0;
      energy_data <= '0;
    end else if (power_valid) begin
      if (interval_end) begin
        accumulator <= '0;
        sample_count <= '0;
        energy_data <= energy_next;
      end else begin
        accumulator <= energy_next;
        sample_count <= sample_count + 16'd1;
      end
    end
  end

  // The pulse sits on the free clock so that it clears while the region is off.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= clk_en & power_valid & interval_end;
    end
  end

  // Budget, B + ((A - B) >>> alpha)
  // We split the shift of the difference into the difference of the shifted
  // operands less a borrow from the low bits, so the loop through B is one
  // three-input add and fits a cycle when every sample ends an interval.
  assign alpha_mask = ~(32'hffff_ffff << alpha);
  assign energy_shifted = energy_data >> alpha;
  assign budget_shifted = budget >> alpha;
  assign budget_borrow = (energy_data & alpha_mask) < (budget & alpha_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      budget_pending <= 1'b0;
      budget <= '0;
    end else begin
      budget_pending <= power_valid & interval_end;
      if (budget_pending) begin
        budget <= budget + energy_shifted - budget_shifted - {31'd0, budget_borrow};
      end
    end
  end

  assign busy = need_lookup | lookup_fetch | budget_pending;

endmodule
