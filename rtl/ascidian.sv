// Density clusterer of radar detections, one frame at a time.
module ascidian #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         det_valid,
  input  logic [63:0]  det_data,
  input  logic         det_last,
  output logic         det_ready,

  output logic         clu_valid,
  output logic [127:0] clu_data,
  output logic         clu_last,
  input  logic         clu_ready,

  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst_n_synced;
  logic rst;
  logic rst_ring_n_synced;
  logic rst_ring;

  sync_2ff u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_synced)
  );

  always_ff @(posedge clk)
    rst <= ~rst_n_synced;

  sync_2ff u_rst_ring_sync (
    .clk(clk_ring),
    .d  (rst_ring_n),
    .q  (rst_ring_n_synced)
  );

  always_ff @(posedge clk_ring)
    rst_ring <= ~rst_ring_n_synced;

  // SCAN
  assign scan_out = 8'd0;

  // STORE REQUESTS
  logic [7:0]   ingest_raw_ce;
  logic [7:0]   ingest_raw_we;
  logic [63:0]  ingest_raw_addr;
  logic [511:0] ingest_raw_wdata;
  logic         ingest_hist_ce;
  logic         ingest_hist_we;
  logic [7:0]   ingest_hist_addr;
  logic [63:0]  ingest_hist_wdata;
  logic [1:0]   ingest_label_ce;
  logic [1:0]   ingest_label_we;
  logic [15:0]  ingest_label_addr;
  logic [255:0] ingest_label_wdata;

  logic [7:0]   sorter_raw_ce;
  logic [63:0]  sorter_raw_addr;
  logic [7:0]   sorter_sorted_ce;
  logic [7:0]   sorter_sorted_we;
  logic [63:0]  sorter_sorted_addr;
  logic [511:0] sorter_sorted_wdata;
  logic         sorter_hist_ce;
  logic         sorter_hist_we;
  logic [7:0]   sorter_hist_addr;
  logic [63:0]  sorter_hist_wdata;
  logic [1:0]   sorter_label_ce;
  logic [1:0]   sorter_label_we;
  logic [15:0]  sorter_label_addr;
  logic [255:0] sorter_label_wdata;

  logic [7:0]   neighbour_sorted_ce;
  logic [63:0]  neighbour_sorted_addr;
  logic [7:0]   neighbour_raw_ce;
  logic [7:0]   neighbour_raw_we;
  logic [63:0]  neighbour_raw_addr;
  logic [511:0] neighbour_raw_wdata;
  logic [1:0]   neighbour_label_ce;
  logic [1:0]   neighbour_label_we;
  logic [15:0]  neighbour_label_addr;
  logic [255:0] neighbour_label_wdata;

  logic [7:0]   expander_raw_ce;
  logic [63:0]  expander_raw_addr;
  logic [1:0]   expander_label_ce;
  logic [1:0]   expander_label_we;
  logic [15:0]  expander_label_addr;
  logic [255:0] expander_label_wdata;
  logic         queue_ce;
  logic         queue_we;
  logic [7:0]   queue_addr;
  logic [127:0] queue_wdata;

  logic [7:0]   reduction_sorted_ce;
  logic [63:0]  reduction_sorted_addr;
  logic         reduction_sums_ce;
  logic         reduction_sums_we;
  logic [7:0]   reduction_sums_addr;
  logic [127:0] reduction_sums_wdata;

  logic         output_sums_ce;
  logic [7:0]   output_sums_addr;

  // STORE READ DATA
  logic [511:0] raw_rdata;
  logic [511:0] sorted_rdata;
  logic [63:0]  hist_rdata;
  logic [255:0] label_rdata;
  logic [127:0] queue_rdata;
  logic [127:0] sums_rdata;

  // RAW STORE
  for (genvar bank = 0; bank < 8; bank++) begin : g_raw
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign ce = ingest_raw_ce[bank] | sorter_raw_ce[bank] | neighbour_raw_ce[bank] | expander_raw_ce[bank];
    assign we = ingest_raw_we[bank] | neighbour_raw_we[bank];
    assign addr = ingest_raw_addr[bank*8 +: 8] | sorter_raw_addr[bank*8 +: 8] | neighbour_raw_addr[bank*8 +: 8] | expander_raw_addr[bank*8 +: 8];
    assign wdata = ingest_raw_wdata[bank*64 +: 64] | neighbour_raw_wdata[bank*64 +: 64];

    sram_256x64 u_raw_ram (
      .clk  (clk),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(wdata),
      .rdata(raw_rdata[bank*64 +: 64])
    );
  end

  // SORTED STORE
  for (genvar bank = 0; bank < 8; bank++) begin : g_sorted
    logic        ce;
    logic [7:0]  addr;

    assign ce = sorter_sorted_ce[bank] | neighbour_sorted_ce[bank] | reduction_sorted_ce[bank];
    assign addr = sorter_sorted_addr[bank*8 +: 8] | neighbour_sorted_addr[bank*8 +: 8] | reduction_sorted_addr[bank*8 +: 8];

    sram_256x64 u_sorted_ram (
      .clk  (clk),
      .ce   (ce),
      .we   (sorter_sorted_we[bank]),
      .addr (addr),
      .wdata(sorter_sorted_wdata[bank*64 +: 64]),
      .rdata(sorted_rdata[bank*64 +: 64])
    );
  end

  // HISTOGRAM
  sram_256x64 u_hist_ram (
    .clk  (clk),
    .ce   (ingest_hist_ce | sorter_hist_ce),
    .we   (ingest_hist_we | sorter_hist_we),
    .addr (ingest_hist_addr | sorter_hist_addr),
    .wdata(ingest_hist_wdata | sorter_hist_wdata),
    .rdata(hist_rdata)
  );

  // LABEL STORE AND ODD HISTOGRAM COPY
  logic [1:0] label_busy;

  assign label_busy = neighbour_label_ce | expander_label_ce;

  for (genvar half = 0; half < 2; half++) begin : g_label
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign ce = ingest_label_ce[half] | sorter_label_ce[half] | neighbour_label_ce[half] | expander_label_ce[half];
    assign we = ingest_label_we[half] | sorter_label_we[half] | neighbour_label_we[half] | expander_label_we[half];
    assign addr = ingest_label_addr[half*8 +: 8] | sorter_label_addr[half*8 +: 8] | neighbour_label_addr[half*8 +: 8] | expander_label_addr[half*8 +: 8];
    assign wdata = ingest_label_wdata[half*128 +: 128] | sorter_label_wdata[half*128 +: 128] | neighbour_label_wdata[half*128 +: 128] | expander_label_wdata[half*128 +: 128];

    sram_256x128 u_label_ram (
      .clk  (clk),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(wdata),
      .rdata(label_rdata[half*128 +: 128])
    );
  end

  // QUEUE
  sram_256x128 u_queue_ram (
    .clk  (clk),
    .ce   (queue_ce),
    .we   (queue_we),
    .addr (queue_addr),
    .wdata(queue_wdata),
    .rdata(queue_rdata)
  );

  // CLUSTER SUMS
  sram_256x128 u_sums_ram (
    .clk  (clk),
    .ce   (reduction_sums_ce | output_sums_ce),
    .we   (reduction_sums_we),
    .addr (reduction_sums_addr | output_sums_addr),
    .wdata(reduction_sums_wdata),
    .rdata(sums_rdata)
  );

  // THRESHOLD RING
  logic        sorter_idle;
  logic [49:0] next_thresholds;

  config_ring u_config_ring (
    .clk            (clk),
    .rst            (rst),
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .next_thresholds(next_thresholds)
  );

  // INGEST
  logic        frame_done;
  logic        trailer_taken;
  logic [11:0] detections;
  logic        detection_overflow;
  logic [31:0] eps2;
  logic [11:0] vmax;
  logic [5:0]  min_pts;

  ingest u_ingest (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .det_valid         (det_valid),
    .det_data          (det_data),
    .det_last          (det_last),
    .det_ready         (det_ready),
    .next_thresholds   (next_thresholds),
    .eps2              (eps2),
    .vmax              (vmax),
    .min_pts           (min_pts),
    .sorter_idle       (sorter_idle),
    .trailer_taken     (trailer_taken),
    .frame_done        (frame_done),
    .detections        (detections),
    .detection_overflow(detection_overflow),
    .raw_ce            (ingest_raw_ce),
    .raw_we            (ingest_raw_we),
    .raw_addr          (ingest_raw_addr),
    .raw_wdata         (ingest_raw_wdata),
    .hist_ce           (ingest_hist_ce),
    .hist_we           (ingest_hist_we),
    .hist_addr         (ingest_hist_addr),
    .hist_wdata        (ingest_hist_wdata),
    .hist_rdata        (hist_rdata),
    .label_ce          (ingest_label_ce),
    .label_we          (ingest_label_we),
    .label_addr        (ingest_label_addr),
    .label_wdata       (ingest_label_wdata),
    .label_rdata       (label_rdata)
  );

  // SORTER
  logic scatter_done;

  sorter u_sorter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame_done  (frame_done),
    .n           (detections),
    .idle        (sorter_idle),
    .scatter_done(scatter_done),
    .label_busy  (label_busy),
    .raw_ce      (sorter_raw_ce),
    .raw_addr    (sorter_raw_addr),
    .raw_rdata   (raw_rdata),
    .sorted_ce   (sorter_sorted_ce),
    .sorted_we   (sorter_sorted_we),
    .sorted_addr (sorter_sorted_addr),
    .sorted_wdata(sorter_sorted_wdata),
    .hist_ce     (sorter_hist_ce),
    .hist_we     (sorter_hist_we),
    .hist_addr   (sorter_hist_addr),
    .hist_wdata  (sorter_hist_wdata),
    .hist_rdata  (hist_rdata),
    .label_ce    (sorter_label_ce),
    .label_we    (sorter_label_we),
    .label_addr  (sorter_label_addr),
    .label_wdata (sorter_label_wdata),
    .label_rdata (label_rdata)
  );

  // NEIGHBOUR PASS
  logic neighbour_done;

  neighbour #(
    .LANES(LANES)
  ) u_neighbour (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (scatter_done),
    .n           (detections),
    .eps2        (eps2),
    .vmax        (vmax),
    .min_pts     (min_pts),
    .done        (neighbour_done),
    .sorted_ce   (neighbour_sorted_ce),
    .sorted_addr (neighbour_sorted_addr),
    .sorted_rdata(sorted_rdata),
    .raw_ce      (neighbour_raw_ce),
    .raw_we      (neighbour_raw_we),
    .raw_addr    (neighbour_raw_addr),
    .raw_wdata   (neighbour_raw_wdata),
    .label_ce    (neighbour_label_ce),
    .label_we    (neighbour_label_we),
    .label_addr  (neighbour_label_addr),
    .label_wdata (neighbour_label_wdata)
  );

  // EXPANSION
  logic        item_valid;
  logic [10:0] item_pos;
  logic [32:0] item_new;
  logic        item_close;
  logic        item_ready;
  logic        expand_done;
  logic [8:0]  clusters;
  logic        cluster_overflow;
  logic        spill;

  expander u_expander (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (neighbour_done),
    .n               (detections),
    .raw_ce          (expander_raw_ce),
    .raw_addr        (expander_raw_addr),
    .raw_rdata       (raw_rdata),
    .lbl_ce          (expander_label_ce),
    .lbl_we          (expander_label_we),
    .lbl_addr        (expander_label_addr),
    .lbl_wdata       (expander_label_wdata),
    .lbl_rdata       (label_rdata),
    .q_ce            (queue_ce),
    .q_we            (queue_we),
    .q_addr          (queue_addr),
    .q_wdata         (queue_wdata),
    .q_rdata         (queue_rdata),
    .item_valid      (item_valid),
    .item_pos        (item_pos),
    .item_new        (item_new),
    .item_close      (item_close),
    .item_ready      (item_ready),
    .done            (expand_done),
    .clusters        (clusters),
    .cluster_overflow(cluster_overflow),
    .spill           (spill)
  );

  // REDUCTION
  logic [8:0] sums_written;

  reduction u_reduction (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (neighbour_done),
    .item_valid  (item_valid),
    .item_pos    (item_pos),
    .item_new    (item_new),
    .item_close  (item_close),
    .item_ready  (item_ready),
    .srt_ce      (reduction_sorted_ce),
    .srt_addr    (reduction_sorted_addr),
    .srt_rdata   (sorted_rdata),
    .sums_ce     (reduction_sums_ce),
    .sums_we     (reduction_sums_we),
    .sums_addr   (reduction_sums_addr),
    .sums_wdata  (reduction_sums_wdata),
    .sums_written(sums_written)
  );

  // OUTPUT
  output_unit u_output (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (neighbour_done),
    .sums_written      (sums_written),
    .sums_busy         (reduction_sums_ce),
    .sums_ce           (output_sums_ce),
    .sums_addr         (output_sums_addr),
    .sums_rdata        (sums_rdata),
    .expand_done       (expand_done),
    .clusters          (clusters),
    .cluster_overflow  (cluster_overflow),
    .spill             (spill),
    .detections        (detections),
    .detection_overflow(detection_overflow),
    .clu_valid         (clu_valid),
    .clu_data          (clu_data),
    .clu_last          (clu_last),
    .clu_ready         (clu_ready),
    .trailer_taken     (trailer_taken)
  );

endmodule
