// Added terms of the POSITION register, spliced in front of the AXI response flops.
module ramus_position_splice (
  // REGISTER OUTPUTS AS THE LAYOUT HAS THEM (QN)
  input  logic [12:0] out_rows_done_n,
  input  logic [9:0]  step_n,
  input  logic        issue_reference_n,
  input  logic [2:0]  state_n,
  input  logic        strip_start_n,
  input  logic [12:0] in_rows_done_n,
  input  logic        retired_n,
  input  logic [1:0]  mark_count_n,
  input  logic        read_ready_n,
  input  logic        write_ready_n,

  // PORTS BEHIND THEIR INPUT BUFFERS
  input  logic        axi_aresetn,
  input  logic        axi_arvalid,
  input  logic [11:2] axi_araddr,
  input  logic        axi_awvalid,
  input  logic        axi_wvalid,
  input  logic [11:2] axi_awaddr,

  // OLD AND NEW NEXT STATE OF THE RESPONSE FLOPS
  input  logic [25:0] rdata_d,      // rdata 28:16 and 12:0
  input  logic        rresp_d,      // rresp[1]
  input  logic        bresp_d,      // bresp[1]
  output logic [25:0] rdata_next,
  output logic        rresp_next,
  output logic        bresp_next
);

  localparam logic [9:0] ADDR_POSITION = 10'h007;
  localparam logic [2:0] STATE_MAPS    = 3'd1;

  logic [12:0] out_rows;
  logic [12:0] in_rows;

  ramus_position u_position (
    .out_rows_done   (~out_rows_done_n),
    .step            (~step_n),
    .issue_reference (~issue_reference_n),
    .opening         (~state_n == STATE_MAPS || !strip_start_n),
    .in_rows_done    (~in_rows_done_n),
    .retired         (~retired_n),
    .mark_count      (~mark_count_n),
    .out_rows        (out_rows),
    .in_rows         (in_rows)
  );

  // READ AND WRITE OF 0x01C
  // Release 1.0 loads zero data and SLVERR there. The reset term is needed because the flops
  // clear synchronously while read_ready may still be high.
  logic read_position;
  logic write_position;

  assign read_position  = axi_aresetn & ~read_ready_n & axi_arvalid & (axi_araddr == ADDR_POSITION);
  assign write_position = ~write_ready_n & axi_awvalid & axi_wvalid & (axi_awaddr == ADDR_POSITION);

  assign rdata_next = rdata_d | ({26{read_position}} & {in_rows, out_rows});
  assign rresp_next = rresp_d & ~read_position;
  assign bresp_next = bresp_d & ~write_position;

endmodule
