// Foveated reconstruction unit of the headset display processor.
module ramus_fru #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_sync,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic rst_n_sync;
  logic rst;
  logic axi_rst;

  ramus_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  always_ff @(posedge clk)
    rst <= ~rst_n_sync;

  assign axi_rst = ~axi_aresetn;

  // REGISTER PORT
  logic        cfg_enable;
  logic        cfg_pending;
  logic [7:0]  cfg_gaze_x;
  logic [7:0]  cfg_gaze_y;
  logic [7:0]  cfg_r_full;
  logic [7:0]  cfg_r_half;
  logic [7:0]  cfg_offset;
  logic [7:0]  cfg_tile_rows_m1;
  logic        cfg_eye;
  logic [11:0] cfg_flat_threshold;
  logic        set_taken;
  logic        cfg_generation;
  logic        taken_generation;
  logic [1:0]  irq_clear;
  logic        status_active;
  logic        status_ingest_done;
  logic [1:0]  irq_status;
  logic [15:0] err_count;
  logic [15:0] strip_count;

  ramus_axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .axi_aclk           (axi_aclk),
    .axi_rst            (axi_rst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .irq                (irq),
    .cfg_enable         (cfg_enable),
    .cfg_pending        (cfg_pending),
    .cfg_gaze_x         (cfg_gaze_x),
    .cfg_gaze_y         (cfg_gaze_y),
    .cfg_r_full         (cfg_r_full),
    .cfg_r_half         (cfg_r_half),
    .cfg_offset         (cfg_offset),
    .cfg_tile_rows_m1   (cfg_tile_rows_m1),
    .cfg_eye            (cfg_eye),
    .cfg_flat_threshold (cfg_flat_threshold),
    .cfg_generation     (cfg_generation),
    .set_taken          (set_taken),
    .taken_generation   (taken_generation),
    .irq_clear          (irq_clear),
    .status_active      (status_active),
    .status_ingest_done (status_ingest_done),
    .irq_status         (irq_status),
    .err_count          (err_count),
    .strip_count        (strip_count)
  );

  // SEQUENCER
  logic [7:0]        tile_rows_m1;
  logic              eye;
  logic [11:0]       flat_threshold;
  logic [127:0]      map_cur;
  logic [127:0]      map_next;
  logic [7:0]        out_tile_row;
  logic              strip_start;
  logic              strip_active;
  logic [12:0]       out_rows_done;
  logic [12:0]       in_rows_done;
  logic              ingest_done;
  logic              tile_error;
  logic [5:0]        rd_en;
  logic [47:0]       rd_addr;
  logic              sync_raw;
  logic              step_valid;
  logic [5:0]        step_read;
  logic [4:0]        step_shift;
  logic              step_form;
  logic signed [9:0] step_newest;
  logic [10:0]       step_first_x;
  logic [5:0]        step_tile_a;
  logic [3:0]        step_phase;
  logic              step_first_row;
  logic              step_last_row;
  logic              step_last_tile_row;
  logic              word_popped;
  logic              strip_last_taken;

  ramus_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .cfg_enable         (cfg_enable),
    .cfg_pending        (cfg_pending),
    .cfg_gaze_x         (cfg_gaze_x),
    .cfg_gaze_y         (cfg_gaze_y),
    .cfg_r_full         (cfg_r_full),
    .cfg_r_half         (cfg_r_half),
    .cfg_offset         (cfg_offset),
    .cfg_tile_rows_m1   (cfg_tile_rows_m1),
    .cfg_eye            (cfg_eye),
    .cfg_flat_threshold (cfg_flat_threshold),
    .cfg_generation     (cfg_generation),
    .set_taken          (set_taken),
    .taken_generation   (taken_generation),
    .irq_clear          (irq_clear),
    .status_active      (status_active),
    .status_ingest_done (status_ingest_done),
    .irq_status         (irq_status),
    .err_count          (err_count),
    .strip_count        (strip_count),
    .tile_rows_m1       (tile_rows_m1),
    .eye                (eye),
    .flat_threshold     (flat_threshold),
    .map_cur            (map_cur),
    .map_next           (map_next),
    .out_tile_row       (out_tile_row),
    .strip_start        (strip_start),
    .strip_active       (strip_active),
    .out_rows_done      (out_rows_done),
    .in_rows_done       (in_rows_done),
    .ingest_done        (ingest_done),
    .tile_error         (tile_error),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .pix_sync           (sync_raw),
    .step_valid         (step_valid),
    .step_read          (step_read),
    .step_shift         (step_shift),
    .step_form          (step_form),
    .step_newest        (step_newest),
    .step_first_x       (step_first_x),
    .step_tile_a        (step_tile_a),
    .step_phase         (step_phase),
    .step_first_row     (step_first_row),
    .step_last_row      (step_last_row),
    .step_last_tile_row (step_last_tile_row),
    .word_popped        (word_popped),
    .strip_last_taken   (strip_last_taken)
  );

  // INGEST
  logic         ready_raw;
  logic [5:0]   in_en;
  logic [7:0]   in_addr;
  logic [127:0] in_data;
  logic [5:0]   in_grant;

  ramus_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .tile_valid    (tile_valid),
    .tile_ready    (ready_raw),
    .tile_data     (tile_data),
    .strip_start   (strip_start),
    .strip_active  (strip_active),
    .tile_rows_m1  (tile_rows_m1),
    .map_cur       (map_cur),
    .map_next      (map_next),
    .out_tile_row  (out_tile_row),
    .out_rows_done (out_rows_done),
    .in_rows_done  (in_rows_done),
    .ingest_done   (ingest_done),
    .tile_error    (tile_error),
    .in_en         (in_en),
    .in_addr       (in_addr),
    .in_data       (in_data),
    .in_grant      (in_grant)
  );

  // ROW BUFFERS
  logic [767:0]      rd_data;
  logic [3:0]        wb_en;
  logic [1:0][7:0]   wb_addr;    // by row parity
  logic [1:0][127:0] wb_data;
  logic [3:0]        wb_grant;

  logic [5:0]        wb_grant_pair;

  assign wb_grant = wb_grant_pair[3:0];

  ramus_row_buffer u_rb0 (
    .clk      (clk),
    .rd_en    (rd_en[0]),
    .rd_addr  (rd_addr[0 +: 8]),
    .wb_en    (wb_en[0]),
    .wb_addr  (wb_addr[0]),
    .wb_data  (wb_data[0]),
    .wb_grant (wb_grant_pair[0]),
    .in_en    (in_en[0]),
    .in_addr  (in_addr),
    .in_data  (in_data),
    .in_grant (in_grant[0]),
    .rd_data  (rd_data[0 +: 128])
  );

  ramus_row_buffer u_rb1 (
    .clk      (clk),
    .rd_en    (rd_en[1]),
    .rd_addr  (rd_addr[8 +: 8]),
    .wb_en    (wb_en[1]),
    .wb_addr  (wb_addr[1]),
    .wb_data  (wb_data[1]),
    .wb_grant (wb_grant_pair[1]),
    .in_en    (in_en[1]),
    .in_addr  (in_addr),
    .in_data  (in_data),
    .in_grant (in_grant[1]),
    .rd_data  (rd_data[128 +: 128])
  );

  ramus_row_buffer u_rb2 (
    .clk      (clk),
    .rd_en    (rd_en[2]),
    .rd_addr  (rd_addr[16 +: 8]),
    .wb_en    (wb_en[2]),
    .wb_addr  (wb_addr[0]),
    .wb_data  (wb_data[0]),
    .wb_grant (wb_grant_pair[2]),
    .in_en    (in_en[2]),
    .in_addr  (in_addr),
    .in_data  (in_data),
    .in_grant (in_grant[2]),
    .rd_data  (rd_data[256 +: 128])
  );

  ramus_row_buffer u_rb3 (
    .clk      (clk),
    .rd_en    (rd_en[3]),
    .rd_addr  (rd_addr[24 +: 8]),
    .wb_en    (wb_en[3]),
    .wb_addr  (wb_addr[1]),
    .wb_data  (wb_data[1]),
    .wb_grant (wb_grant_pair[3]),
    .in_en    (in_en[3]),
    .in_addr  (in_addr),
    .in_data  (in_data),
    .in_grant (in_grant[3]),
    .rd_data  (rd_data[384 +: 128])
  );

  // The coarse pairs take no write-back.
  ramus_row_buffer u_rb4 (
    .clk      (clk),
    .rd_en    (rd_en[4]),
    .rd_addr  (rd_addr[32 +: 8]),
    .wb_en    (1'b0),
    .wb_addr  (8'd0),
    .wb_data  (128'd0),
    .wb_grant (wb_grant_pair[4]),
    .in_en    (in_en[4]),
    .in_addr  (in_addr),
    .in_data  (in_data),
    .in_grant (in_grant[4]),
    .rd_data  (rd_data[512 +: 128])
  );

  ramus_row_buffer u_rb5 (
    .clk      (clk),
    .rd_en    (rd_en[5]),
    .rd_addr  (rd_addr[40 +: 8]),
    .wb_en    (1'b0),
    .wb_addr  (8'd0),
    .wb_data  (128'd0),
    .wb_grant (wb_grant_pair[5]),
    .in_en    (in_en[5]),
    .in_addr  (in_addr),
    .in_data  (in_data),
    .in_grant (in_grant[5]),
    .rd_data  (rd_data[640 +: 128])
  );

  // WINDOW
  logic [LANES*270-1:0]   neighbours;
  logic [LANES*2-1:0]     level;
  logic [LANES*2-1:0]     phase_x;
  logic [LANES*2-1:0]     phase_y;
  logic                   side_valid;
  logic [LANES-1:0]       side_lane_valid;
  logic                   side_word_done;
  logic [1:0]             side_word_offset;
  logic [7:0]             side_word_index;
  logic                   side_last_row;
  logic [1:0]             side_pair;
  logic [LANES*2-1:0]     side_level;
  logic [LANES-1:0]       side_dropped;

  ramus_window #(
    .LANES (LANES)
  ) u_window (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .rd_data            (rd_data),
    .step_valid         (step_valid),
    .step_read          (step_read),
    .step_shift         (step_shift),
    .step_form          (step_form),
    .step_newest        (step_newest),
    .step_first_x       (step_first_x),
    .step_tile_a        (step_tile_a),
    .step_phase         (step_phase),
    .step_first_row     (step_first_row),
    .step_last_row      (step_last_row),
    .step_last_tile_row (step_last_tile_row),
    .map_cur            (map_cur),
    .map_next           (map_next),
    .neighbours         (neighbours),
    .level              (level),
    .phase_x            (phase_x),
    .phase_y            (phase_y),
    .side_valid         (side_valid),
    .side_lane_valid    (side_lane_valid),
    .side_word_done     (side_word_done),
    .side_word_offset   (side_word_offset),
    .side_word_index    (side_word_index),
    .side_last_row      (side_last_row),
    .side_pair          (side_pair),
    .side_level         (side_level),
    .side_dropped       (side_dropped)
  );

  // LANES
  logic [LANES*30-1:0] pixels;
  logic [LANES-1:0]    lane_busy;

  for (genvar index = 0; index < LANES; index++) begin : lane
    logic        lane_clk;
    logic [26:0] class_onehot;

    ramus_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_busy[index] | rst),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    ramus_orient u_orient (
      .clk            (lane_clk),
      .neighbours     (neighbours[index*270 +: 270]),
      .flat_threshold (flat_threshold),
      .class_onehot   (class_onehot)
    );

    ramus_interp u_interp (
      .clk          (lane_clk),
      .taps         (neighbours[index*270+90 +: 180]),
      .level        (level[2*index +: 2]),
      .phase_x      (phase_x[2*index +: 2]),
      .phase_y      (phase_y[2*index +: 2]),
      .class_onehot (class_onehot),
      .pixel        (pixels[index*30 +: 30])
    );
  end

  // PACKER
  logic valid_raw;

  ramus_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .pixels           (pixels),
    .lane_busy        (lane_busy),
    .side_valid       (side_valid),
    .side_lane_valid  (side_lane_valid),
    .side_word_done   (side_word_done),
    .side_word_offset (side_word_offset),
    .side_word_index  (side_word_index),
    .side_last_row    (side_last_row),
    .side_pair        (side_pair),
    .side_level       (side_level),
    .side_dropped     (side_dropped),
    .eye              (eye),
    .pix_valid        (valid_raw),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .word_popped      (word_popped),
    .strip_last_taken (strip_last_taken),
    .wb_en            (wb_en),
    .wb_addr          (wb_addr),
    .wb_data          (wb_data),
    .wb_grant         (wb_grant)
  );

  // PORT HANDSHAKES
  // The distributed reset closes the handshakes one cycle before the flops behind them clear,
  // so that no transfer completes from the second edge after rst_n falls.
  assign tile_ready = ready_raw & ~rst;
  assign pix_valid  = valid_raw & ~rst;
  assign pix_sync   = sync_raw & ~rst;

endmodule
