// ===========================================================================
// cfp_top.sv: color-flow post-processor top level
// ===========================================================================
module cfp_top
  import cfp_pkg::*;
#(
  parameter int AXIAL_TAPS = 3
) (
  input  logic [63:0] s_corr_tdata,
  input  logic        s_corr_tvalid,
  output logic        s_corr_tready,
  input  logic        s_corr_tlast,
  input  logic        s_corr_tuser,
  input  logic [15:0] s_bmode_tdata,
  input  logic        s_bmode_tvalid,
  output logic        s_bmode_tready,
  input  logic        s_bmode_tlast,
  input  logic        s_bmode_tuser,
  input  logic [63:0] s_frd_tdata,
  input  logic        s_frd_tvalid,
  output logic        s_frd_tready,
  output logic [63:0] m_fwr_tdata,
  output logic        m_fwr_tvalid,
  input  logic        m_fwr_tready,
  output logic [31:0] m_color_tdata,
  output logic        m_color_tvalid,
  input  logic        m_color_tready,
  output logic        m_color_tlast,
  output logic        m_color_tuser,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  localparam int HALF = (AXIAL_TAPS - 1) / 2;

  // ---------------------------------------------------------------------
  // Test controls and resets
  // ---------------------------------------------------------------------
  logic cg_scan;
  logic cg_test;
  logic core_rst_n;
  logic ahb_rst_n;

  // Core clock gates are held open during a core reset, so that every
  // register behind them sees edges while its reset is low, whatever state
  // the gate latch powered up in. Banks that must keep their contents
  // through a reset (the committed set, the status snapshot) take cg_scan.
  assign cg_scan  = scan_en | test_mode;
  assign cg_test  = cg_scan | !core_rst_n;
  assign scan_out = 6'd0;

  cfp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cfp_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  // ---------------------------------------------------------------------
  // Registers and clock crossings
  // ---------------------------------------------------------------------
  config_t     commit_data;
  config_bus_t config_bus;
  status_t     status;
  status_t     status_data;
  logic        commit_request;
  logic        commit_ack;
  logic        core_ready_sync;
  logic        status_request;
  logic        status_ack;
  logic        status_fresh;
  logic        core_ready;
  logic        load_allowed;
  logic        load_pending;

  cfp_ahb_regs #(
    .AXIAL_TAPS (AXIAL_TAPS)
  ) u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hrst_n          (ahb_rst_n),
    .cg_test         (cg_scan),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .commit_request  (commit_request),
    .commit_data     (commit_data),
    .commit_ack      (commit_ack),
    .core_ready_sync (core_ready_sync),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .status_data     (status_data),
    .status_fresh    (status_fresh)
  );

  cfp_config_sync u_config (
    .hclk            (hclk),
    .hrst_n          (ahb_rst_n),
    .commit_request  (commit_request),
    .commit_data     (commit_data),
    .commit_ack      (commit_ack),
    .core_ready_sync (core_ready_sync),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .status_data     (status_data),
    .status_fresh    (status_fresh),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .raw_rst_n       (rst_n),
    .cg_test         (cg_test),
    .cg_scan         (cg_scan),
    .load_allowed    (load_allowed),
    .status          (status),
    .config_bus      (config_bus),
    .core_ready      (core_ready),
    .load_pending    (load_pending)
  );

  // ---------------------------------------------------------------------
  // Input skid buffers
  // ---------------------------------------------------------------------
  logic        corr_valid;
  logic [65:0] corr_head;
  logic        corr_pop;
  logic        bmode_valid;
  logic [17:0] bmode_head;
  logic        bmode_pop;
  logic        frd_valid;
  logic [63:0] frd_head;
  logic        frd_pop;

  // occupancy outputs that no room check needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  corr_count;
  logic [1:0]  bmode_count;
  logic [1:0]  frd_count;
  logic [1:0]  fwr_count;
  logic        prefetch_full;
  /* verilator lint_on UNUSEDSIGNAL */

  cfp_stream_slice #(
    .WIDTH (66)
  ) u_corr_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (core_ready),
    .in_valid  (s_corr_tvalid),
    .in_ready  (s_corr_tready),
    .in_data   ({s_corr_tuser, s_corr_tlast, s_corr_tdata}),
    .out_valid (corr_valid),
    .out_ready (corr_pop),
    .out_data  (corr_head),
    .count     (corr_count)
  );

  cfp_stream_slice #(
    .WIDTH (18)
  ) u_bmode_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (core_ready),
    .in_valid  (s_bmode_tvalid),
    .in_ready  (s_bmode_tready),
    .in_data   ({s_bmode_tuser, s_bmode_tlast, s_bmode_tdata}),
    .out_valid (bmode_valid),
    .out_ready (bmode_pop),
    .out_data  (bmode_head),
    .count     (bmode_count)
  );

  cfp_stream_slice #(
    .WIDTH (64)
  ) u_frd_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (core_ready),
    .in_valid  (s_frd_tvalid),
    .in_ready  (s_frd_tready),
    .in_data   (s_frd_tdata),
    .out_valid (frd_valid),
    .out_ready (frd_pop),
    .out_data  (frd_head),
    .count     (frd_count)
  );

  // ---------------------------------------------------------------------
  // Frame FIFOs
  // ---------------------------------------------------------------------
  logic        prior_valid;
  logic [63:0] prior_data;
  logic        prior_pop;
  logic [9:0]  prefetch_count;
  logic        word_valid;
  logic [63:0] word_data;
  logic        writeback_push;
  logic        writeback_valid;
  logic [63:0] writeback_data;
  logic        writeback_pop;
  logic [9:0]  writeback_count;
  logic        writeback_full;

  // The skid buffer pops on the FIFO's registered count, the same test that
  // admits a push, so the prefetch side fills all 512 entries.
  assign frd_pop = frd_valid && (prefetch_count != 10'd512);

  cfp_frame_fifo u_prefetch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test     (cg_test),
    .push        (frd_pop),
    .push_data   (frd_head),
    .out_valid   (prior_valid),
    .out_data    (prior_data),
    .pop         (prior_pop),
    .count       (prefetch_count),
    .almost_full (prefetch_full)
  );

  cfp_frame_fifo u_writeback (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test     (cg_test),
    .push        (writeback_push),
    .push_data   (word_data),
    .out_valid   (writeback_valid),
    .out_data    (writeback_data),
    .pop         (writeback_pop),
    .count       (writeback_count),
    .almost_full (writeback_full)
  );

  // ---------------------------------------------------------------------
  // Output skid buffers
  // ---------------------------------------------------------------------
  logic        fwr_ready;
  logic        color_push;
  logic        color_ready;
  logic [33:0] color_word;
  logic [33:0] color_head;
  logic [1:0]  color_count;

  assign writeback_pop = writeback_valid && fwr_ready;

  cfp_stream_slice #(
    .WIDTH (64)
  ) u_fwr_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (writeback_valid),
    .in_ready  (fwr_ready),
    .in_data   (writeback_data),
    .out_valid (m_fwr_tvalid),
    .out_ready (m_fwr_tready),
    .out_data  (m_fwr_tdata),
    .count     (fwr_count)
  );

  cfp_stream_slice #(
    .WIDTH       (34),
    .RESET_WIDTH (2)
  ) u_color_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .in_valid  (color_push),
    .in_ready  (color_ready),
    .in_data   (color_word),
    .out_valid (m_color_tvalid),
    .out_ready (m_color_tready),
    .out_data  (color_head),
    .count     (color_count)
  );

  assign m_color_tuser = color_head[33];
  assign m_color_tlast = color_head[32];
  assign m_color_tdata = color_head[31:0];

  // ---------------------------------------------------------------------
  // Pipeline enable
  // ---------------------------------------------------------------------
  // The enable is registered, so every room check must also cover the push
  // made on this edge. The color slice is counted after this edge's push and
  // pop and may hold one entry. The write-back FIFO raises almost_full at 508
  // words, which leaves room for the two pushes made before advance drops.
  logic       advance;
  logic       hold_next;
  logic       threshold_valid;
  logic [2:0] color_level;
  logic       color_room;
  logic       fwr_room;

  assign color_push  = advance && threshold_valid;
  assign color_level = {1'b0, color_count} + {2'b00, color_push} - {2'b00, m_color_tvalid && m_color_tready};
  assign color_room  = color_level <= 3'd1;
  assign fwr_room    = !writeback_full;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= color_room && fwr_room && !hold_next;
    end
  end

  // Neither output buffer may ever refuse a push once out of reset.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!color_push || color_ready);
      assert (!writeback_push || writeback_count != 10'd512);
    end
  end

  // ---------------------------------------------------------------------
  // Pixel path
  // ---------------------------------------------------------------------
  logic               align_valid;
  side_t              align_side;
  corr_t              align_data;
  logic               framing_error;
  logic               locked;
  logic               axial_valid;
  side_t              axial_side;
  corr_t              axial_data;
  logic               lateral_valid;
  side_t              lateral_side;
  corr_t              lateral_data;
  logic               persist_valid;
  side_t              persist_side;
  logic signed [19:0] persist_re;
  logic signed [19:0] persist_im;
  logic [23:0]        persist_r0;
  logic               prior_error;
  logic               estimate_valid;
  side_t              estimate_side;
  logic [7:0]         estimate_vel;
  logic [7:0]         estimate_var;
  logic [7:0]         estimate_pcode;
  /* verilator lint_off UNUSEDSIGNAL */
  side_t              threshold_side;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        threshold_pixel;

  cfp_input_align u_align (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .cg_test       (cg_test),
    .config_bus    (config_bus),
    .load_pending  (load_pending),
    .corr_valid    (corr_valid),
    .corr_data     (corr_head[63:0]),
    .corr_last     (corr_head[64]),
    .corr_user     (corr_head[65]),
    .corr_pop      (corr_pop),
    .bmode_valid   (bmode_valid),
    .bmode_data    (bmode_head[15:0]),
    .bmode_last    (bmode_head[16]),
    .bmode_user    (bmode_head[17]),
    .bmode_pop     (bmode_pop),
    .out_valid     (align_valid),
    .out_side      (align_side),
    .out_data      (align_data),
    .framing_error (framing_error),
    .locked        (locked)
  );

  cfp_axial_fir #(
    .TAPS (AXIAL_TAPS)
  ) u_axial (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .advance    (advance),
    .cg_test    (cg_test),
    .config_bus (config_bus),
    .in_valid   (align_valid),
    .in_side    (align_side),
    .in_data    (align_data),
    .out_valid  (axial_valid),
    .out_side   (axial_side),
    .out_data   (axial_data)
  );

  cfp_lateral_filter u_lateral (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .advance    (advance),
    .cg_test    (cg_test),
    .config_bus (config_bus),
    .in_valid   (axial_valid),
    .in_side    (axial_side),
    .in_data    (axial_data),
    .out_valid  (lateral_valid),
    .out_side   (lateral_side),
    .out_data   (lateral_data)
  );

  cfp_persistence u_persistence (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .advance        (advance),
    .cg_test        (cg_test),
    .config_bus     (config_bus),
    .in_valid       (lateral_valid),
    .in_side        (lateral_side),
    .in_data        (lateral_data),
    .prior_valid    (prior_valid),
    .prior_data     (prior_data),
    .prior_pop      (prior_pop),
    .out_valid      (persist_valid),
    .out_side       (persist_side),
    .out_re         (persist_re),
    .out_im         (persist_im),
    .out_r0         (persist_r0),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .hold_next      (hold_next),
    .prior_error    (prior_error)
  );

  assign writeback_push = advance && word_valid;

  cfp_velocity_variance #(
    .STAGES (9 - HALF)
  ) u_estimate (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .cg_test   (cg_test),
    .in_valid  (persist_valid),
    .in_side   (persist_side),
    .in_re     (persist_re),
    .in_im     (persist_im),
    .in_r0     (persist_r0),
    .out_valid (estimate_valid),
    .out_side  (estimate_side),
    .out_vel   (estimate_vel),
    .out_var   (estimate_var),
    .out_pcode (estimate_pcode)
  );

  cfp_threshold u_threshold (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .cg_test       (cg_test),
    .config_bus    (config_bus),
    .in_valid      (estimate_valid),
    .in_side       (estimate_side),
    .in_vel        (estimate_vel),
    .in_var        (estimate_var),
    .in_pcode      (estimate_pcode),
    .out_valid     (threshold_valid),
    .out_side      (threshold_side),
    .out_pixel     (threshold_pixel)
  );

  assign color_word = {threshold_side.sof, threshold_side.eol, threshold_pixel};

  // ---------------------------------------------------------------------
  // Configuration load window
  // ---------------------------------------------------------------------
  // sof_count holds the frame-start pixels that have entered the axial FIR
  // but not yet the threshold unit. The inner stages of the FIR and the
  // estimator are not visible here, so a count replaces a flag per unit.
  logic       tuser_accept;
  logic       sof_enter;
  logic       sof_leave;
  logic [4:0] sof_count;

  assign tuser_accept = (corr_pop && corr_head[65]) || (bmode_pop && bmode_head[17]);
  assign sof_enter    = advance && align_valid && align_side.sof;
  assign sof_leave    = advance && estimate_valid && estimate_side.sof;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sof_count <= '0;
    end else begin
      sof_count <= sof_count + {4'd0, sof_enter} - {4'd0, sof_leave};
    end
  end

  assign load_allowed = (sof_count == 5'd0) && !(align_valid && align_side.sof) && !tuser_accept;

  // ---------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------
  logic [15:0] frame_count;
  logic [7:0]  framing_errors;
  logic [7:0]  prior_errors;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count    <= '0;
      framing_errors <= '0;
      prior_errors   <= '0;
    end else begin
      frame_count    <= frame_count + {15'd0, sof_enter};
      framing_errors <= framing_errors + {7'd0, framing_error};
      prior_errors   <= prior_errors + {7'd0, prior_error};
    end
  end

  always_comb begin
    status.core_ready     = core_ready;
    status.locked         = locked;
    status.frame_count    = frame_count;
    status.framing_errors = framing_errors;
    status.prior_errors   = prior_errors;
  end

endmodule
