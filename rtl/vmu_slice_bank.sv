// One bank: address and write data chosen by the arbiter's one-hot select,
// and the merge of a read-modify-write over the word read in the cycle before.
module vmu_slice_bank
  import vmu_pkg::*;
(
  input  logic                         clk,
  input  logic [TAGS:0]                select,
  input  logic [TAGS:0][ROW_W-1:0]     row,
  input  logic [TAGS:0][BE_W-1:0]      be,
  input  logic [TAGS:0][DATA_W-1:0]    data,
  input  logic                         ce,
  input  logic                         we,
  input  logic                         merge,
  output logic [DATA_W-1:0]            rdata
);

  logic [ROW_W-1:0]  address;
  logic [BE_W-1:0]   select_be;
  logic [DATA_W-1:0] select_data;
  logic [DATA_W-1:0] byte_mask;
  logic [DATA_W-1:0] wdata;

  // source select
  always_comb begin
    address = '0;
    select_be = '0;
    select_data = '0;
    for (int i = 0; i <= TAGS; i++) begin
      address |= {ROW_W{select[i]}} & row[i];
      select_be |= {BE_W{select[i]}} & be[i];
      select_data |= {DATA_W{select[i]}} & data[i];
    end
  end

  // merge over the word read in the cycle before
  always_comb begin
    for (int i = 0; i < BE_W; i++) begin
      byte_mask[8*i +: 8] = {8{select_be[i]}};
    end
  end

  assign wdata = merge ? (rdata & ~byte_mask) | (select_data & byte_mask) : select_data;

  vmu_bank_sram u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
