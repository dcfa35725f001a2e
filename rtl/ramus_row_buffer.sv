// Row-buffer pair of two 256x64 macros with one shared port.
module ramus_row_buffer (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wb_en,
  input  logic [7:0]   wb_addr,
  input  logic [127:0] wb_data,
  output logic         wb_grant,
  input  logic         in_en,
  input  logic [7:0]   in_addr,
  input  logic [127:0] in_data,
  output logic         in_grant,
  output logic [127:0] rd_data
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  // PORT ARBITRATION
  assign wb_grant = wb_en & ~rd_en;
  assign in_grant = in_en & ~rd_en & ~wb_en;

  assign ce    = rd_en | wb_en | in_en;
  assign we    = ~rd_en & (wb_en | in_en);
  assign addr  = rd_en ? rd_addr : (wb_en ? wb_addr : in_addr);
  assign wdata = wb_en ? wb_data : in_data;

  // MACROS
  ramus_sram_256x64 u_lo (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (rd_data[63:0])
  );

  ramus_sram_256x64 u_hi (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:64]),
    .rdata (rd_data[127:64])
  );

endmodule
