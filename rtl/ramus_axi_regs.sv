// AXI4-Lite register port of the reconstruction unit.
module ramus_axi_regs #(
  parameter int LANES = 3
) (
  input  logic        axi_aclk,
  input  logic        axi_rst,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        cfg_enable,
  output logic        cfg_pending,
  output logic [7:0]  cfg_gaze_x,
  output logic [7:0]  cfg_gaze_y,
  output logic [7:0]  cfg_r_full,
  output logic [7:0]  cfg_r_half,
  output logic [7:0]  cfg_offset,
  output logic [7:0]  cfg_tile_rows_m1,
  output logic        cfg_eye,
  output logic [11:0] cfg_flat_threshold,
  output logic        cfg_generation,     // toggles with every commit
  input  logic        set_taken,
  input  logic        taken_generation,   // generation of the set the core took
  output logic [1:0]  irq_clear,

  input  logic        status_active,
  input  logic        status_ingest_done,
  input  logic [1:0]  irq_status,
  input  logic [15:0] err_count,
  input  logic [15:0] strip_count
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Register word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] ADDR_ERR_COUNT   = 10'h005;
  localparam logic [9:0] ADDR_STRIP_COUNT = 10'h006;
  localparam logic [9:0] ADDR_GAZE        = 10'h008;
  localparam logic [9:0] ADDR_RADII       = 10'h009;
  localparam logic [9:0] ADDR_STRIP       = 10'h00A;
  localparam logic [9:0] ADDR_FLAT        = 10'h00B;
  localparam logic [9:0] ADDR_COMMIT      = 10'h00C;

  logic [1:0] irq_enable;

  // WRITE CHANNEL
  // Address and data are accepted together, one cycle after both valids are seen. The readies
  // come from a flop because the valids arrive late in the AXI cycle.
  logic       write_ready;
  logic       write_accept;
  logic [9:0] write_word;
  logic       write_mapped;

  assign axi_awready  = write_ready;
  assign axi_wready   = write_ready;
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;
  assign write_word   = axi_awaddr[11:2];

  always_comb begin
    case (write_word)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_ERR_COUNT,
      ADDR_STRIP_COUNT, ADDR_GAZE, ADDR_RADII, ADDR_STRIP, ADDR_FLAT, ADDR_COMMIT:
        write_mapped = 1'b1;
      default:
        write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & (~axi_bvalid | axi_bready);
      if (write_accept) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // LIVE SET
  logic [7:0]  gaze_x;
  logic [7:0]  gaze_y;
  logic [7:0]  r_full;
  logic [7:0]  r_half;
  logic [7:0]  offset;
  logic [7:0]  tile_rows_m1;
  logic        eye;
  logic [11:0] flat_threshold;
  logic [3:0]  write_byte;
  logic        write_commit;

  assign write_byte   = {4{write_accept}} & axi_wstrb;
  assign write_commit = write_byte[0] & (write_word == ADDR_COMMIT) & axi_wdata[0];

  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      cfg_enable     <= 1'b0;
      irq_enable     <= 2'b0;
      gaze_x         <= 8'd0;
      gaze_y         <= 8'd0;
      r_full         <= 8'd0;
      r_half         <= 8'd0;
      offset         <= 8'd0;
      tile_rows_m1   <= 8'd0;
      eye            <= 1'b0;
      flat_threshold <= 12'd0;
    end else begin
      case (write_word)
        ADDR_CTRL: begin
          if (write_byte[0]) cfg_enable <= axi_wdata[0];
        end
        ADDR_IRQ_ENABLE: begin
          if (write_byte[0]) irq_enable <= axi_wdata[1:0];
        end
        ADDR_GAZE: begin
          if (write_byte[0]) gaze_x <= axi_wdata[7:0];
          if (write_byte[1]) gaze_y <= axi_wdata[15:8];
        end
        ADDR_RADII: begin
          if (write_byte[0]) r_full <= axi_wdata[7:0];
          if (write_byte[1]) r_half <= axi_wdata[15:8];
        end
        ADDR_STRIP: begin
          if (write_byte[0]) offset       <= axi_wdata[7:0];
          if (write_byte[1]) tile_rows_m1 <= axi_wdata[15:8];
          if (write_byte[2]) eye          <= axi_wdata[16];
        end
        ADDR_FLAT: begin
          if (write_byte[0]) flat_threshold[7:0]  <= axi_wdata[7:0];
          if (write_byte[1]) flat_threshold[11:8] <= axi_wdata[11:8];
        end
        default: ;
      endcase
    end
  end

  // COMMITTED SET
  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      cfg_gaze_x         <= 8'd0;
      cfg_gaze_y         <= 8'd0;
      cfg_r_full         <= 8'd0;
      cfg_r_half         <= 8'd0;
      cfg_offset         <= 8'd0;
      cfg_tile_rows_m1   <= 8'd0;
      cfg_eye            <= 1'b0;
      cfg_flat_threshold <= 12'd0;
    end else if (write_commit) begin
      cfg_gaze_x         <= gaze_x;
      cfg_gaze_y         <= gaze_y;
      cfg_r_full         <= r_full;
      cfg_r_half         <= r_half;
      cfg_offset         <= offset;
      cfg_tile_rows_m1   <= tile_rows_m1;
      cfg_eye            <= eye;
      cfg_flat_threshold <= flat_threshold;
    end
  end

  // A commit at the edge of the core's copy leaves the core with the older set. The generation
  // it took then differs from the current one, so pending stays set for the newer set.
  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      cfg_pending    <= 1'b0;
      cfg_generation <= 1'b0;
    end else if (write_commit) begin
      cfg_pending    <= 1'b1;
      cfg_generation <= ~cfg_generation;
    end else if (set_taken && taken_generation == cfg_generation) begin
      cfg_pending    <= 1'b0;
    end
  end

  // STATUS CLEAR AND INTERRUPT
  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      irq_clear <= 2'b0;
      irq       <= 1'b0;
    end else begin
      irq_clear <= (write_byte[0] && write_word == ADDR_IRQ_STATUS) ? axi_wdata[1:0] : 2'b0;
      irq       <= |(irq_status & irq_enable);
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_accept;
  logic [31:0] read_value;
  logic        read_mapped;

  assign axi_arready = read_ready;
  assign read_accept = read_ready & axi_arvalid;

  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (axi_araddr[11:2])
      ADDR_ID:          read_value = {24'h524655, 8'(LANES)};
      ADDR_CTRL:        read_value = {31'd0, cfg_enable};
      ADDR_STATUS:      read_value = {29'd0, status_ingest_done, cfg_pending, status_active};
      ADDR_IRQ_STATUS:  read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
      ADDR_ERR_COUNT:   read_value = {16'd0, err_count};
      ADDR_STRIP_COUNT: read_value = {16'd0, strip_count};
      ADDR_GAZE:        read_value = {16'd0, gaze_y, gaze_x};
      ADDR_RADII:       read_value = {16'd0, r_half, r_full};
      ADDR_STRIP:       read_value = {15'd0, eye, tile_rows_m1, offset};
      ADDR_FLAT:        read_value = {20'd0, flat_threshold};
      ADDR_COMMIT:      read_value = {31'd0, cfg_pending};
      default:          read_mapped = 1'b0;
    endcase
  end

  // arready is high whenever the next cycle has no read response waiting.
  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata  <= 32'd0;
      axi_rresp  <= RESP_OKAY;
    end else begin
      read_ready <= ~read_accept & ~(axi_rvalid & ~axi_rready);
      if (read_accept) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_value;
        axi_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
