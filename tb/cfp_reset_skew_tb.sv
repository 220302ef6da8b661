// ===========================================================================
// cfp_reset_skew_tb.sv: core reset skewed across a status capture
// ===========================================================================
`timescale 1ns / 1ps

module cfp_reset_skew_tb;

  // ---------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------
  localparam real         HPERIOD     = 20.0;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] ERROR       = 12'h010;
  localparam logic [11:0] ERROR_COUNT = 12'h018;
  localparam logic [11:0] COMMIT      = 12'h008;
  localparam logic [11:0] LAT_W0      = 12'h040;
  localparam logic [31:0] CORE_READY  = 32'h4;
  localparam int          POLLS       = 400;

  // Which status flops the assertion reaches after the capture edge
  localparam int LATE_NONE   = 0;
  localparam int LATE_MARK   = 1;
  localparam int LATE_COUNTS = 2;

  real period_ns = 12.5;

  // ---------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------
  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic [63:0] s_corr_tdata;
  logic        s_corr_tvalid;
  wire         s_corr_tready;
  logic        s_corr_tlast;
  logic        s_corr_tuser;
  logic [15:0] s_bmode_tdata;
  logic        s_bmode_tvalid;
  wire         s_bmode_tready;
  logic        s_bmode_tlast;
  logic        s_bmode_tuser;
  wire  [63:0] m_fwr_tdata;
  wire         m_fwr_tvalid;
  wire  [31:0] m_color_tdata;
  wire         m_color_tvalid;
  wire         m_color_tlast;
  wire         m_color_tuser;
  wire         s_frd_tready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [5:0]  scan_out;

  cfp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .s_corr_tdata   (s_corr_tdata),
    .s_corr_tvalid  (s_corr_tvalid),
    .s_corr_tready  (s_corr_tready),
    .s_corr_tlast   (s_corr_tlast),
    .s_corr_tuser   (s_corr_tuser),
    .s_bmode_tdata  (s_bmode_tdata),
    .s_bmode_tvalid (s_bmode_tvalid),
    .s_bmode_tready (s_bmode_tready),
    .s_bmode_tlast  (s_bmode_tlast),
    .s_bmode_tuser  (s_bmode_tuser),
    .s_frd_tdata    (64'd0),
    .s_frd_tvalid   (1'b0),
    .s_frd_tready   (s_frd_tready),
    .m_fwr_tdata    (m_fwr_tdata),
    .m_fwr_tvalid   (m_fwr_tvalid),
    .m_fwr_tready   (1'b1),
    .m_color_tdata  (m_color_tdata),
    .m_color_tvalid (m_color_tvalid),
    .m_color_tready (1'b1),
    .m_color_tlast  (m_color_tlast),
    .m_color_tuser  (m_color_tuser),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (3'd2),
    .hready         (hreadyout),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // Clocks and reporting
  // ---------------------------------------------------------------------
  int failures;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk  = 1'b0;
    hclk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = !clk;
      forever #(HPERIOD / 2.0) hclk = !hclk;
    join_none
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: %s", text);
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time
  // ---------------------------------------------------------------------
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = addr;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) begin
      @(posedge hclk);
      #1;
    end
    rdata = hrdata;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;

    transfer(1'b1, addr, value, unused);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] value);
    transfer(1'b0, addr, 32'd0, value);
  endtask

  task automatic wait_ready(string what);
    logic [31:0] value;

    for (int n = 0; n < POLLS; n++) begin
      read(STATUS, value);
      if (value & CORE_READY) begin
        return;
      end
    end
    fail($sformatf("%s: CORE_READY not set after %0d reads", what, POLLS));
  endtask

  // ---------------------------------------------------------------------
  // Framing error
  // ---------------------------------------------------------------------
  // One beat on each input with tuser and tlast, while LINE_LEN is 512
  task automatic short_line();
    @(posedge clk);
    #1;
    s_corr_tdata   = 64'h0001_0002_0003_0004;
    s_corr_tuser   = 1'b1;
    s_corr_tlast   = 1'b1;
    s_corr_tvalid  = 1'b1;
    s_bmode_tdata  = 16'h0100;
    s_bmode_tuser  = 1'b1;
    s_bmode_tlast  = 1'b1;
    s_bmode_tvalid = 1'b1;
    fork
      begin
        do @(posedge clk); while (!s_corr_tready);
        #1;
        s_corr_tvalid = 1'b0;
      end
      begin
        do @(posedge clk); while (!s_bmode_tready);
        #1;
        s_bmode_tvalid = 1'b0;
      end
    join
  endtask

  // ---------------------------------------------------------------------
  // Core reset across a capture edge
  // ---------------------------------------------------------------------
  // rst_n falls 2 ns before a clk edge at which the core captures a
  // snapshot. Zero-delay simulation clears every flop at once, so a force
  // holds the late flops at their old value over that edge.
  logic       held_fresh;
  logic [7:0] held_errors;

  task automatic skewed_reset(int late);
    do begin
      @(posedge clk);
      #1;
    end while (!dut.u_config.capture);
    #(period_ns - 3.0);
    held_fresh  = dut.u_config.fresh;
    held_errors = dut.framing_errors;
    case (late)
      LATE_MARK:   force dut.u_config.fresh = held_fresh;
      LATE_COUNTS: force dut.framing_errors = held_errors;
      default:     ;
    endcase
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    release dut.u_config.fresh;
    release dut.framing_errors;
    #(4.0 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic run_case(int late, string what);
    logic [31:0] value;

    value = '0;
    short_line();
    for (int n = 0; n < POLLS && value != 32'h1; n++) begin
      read(ERROR, value);
    end
    if (value != 32'h1) begin
      fail($sformatf("%s: ERROR reads %08h after a short line, expected 00000001", what, value));
    end
    write(ERROR, 32'h3);
    read(ERROR, value);
    if (value != 32'h0) begin
      fail($sformatf("%s: ERROR reads %08h after the clear", what, value));
    end

    skewed_reset(late);
    repeat (60) @(posedge hclk);
    wait_ready(what);
    repeat (40) @(posedge hclk);
    read(ERROR, value);
    if (value != 32'h0) begin
      fail($sformatf("%s: ERROR reads %08h after the core reset, expected 0", what, value));
    end
    read(ERROR_COUNT, value);
    if (value != 32'h0) begin
      fail($sformatf("%s: ERROR_COUNT reads %08h after the core reset, expected 0", what, value));
    end
  endtask

  // ---------------------------------------------------------------------
  // AHB reset across the committed set's copy
  // ---------------------------------------------------------------------
  // hresetn falls 2 ns before the edge that copies a commit. The force holds
  // the copy's enable over that edge while the staging set is already reset,
  // so the copy takes a set that was never committed. The core must load
  // nothing until the next commit.
  int loads;

  always @(posedge clk) begin
    if (dut.u_config.load) begin
      loads++;
    end
  end

  task automatic skewed_commit();
    logic [31:0] value;

    write(LAT_W0, 32'h11);
    fork
      write(COMMIT, 32'h1);
    join_none
    do begin
      @(posedge hclk);
      #1;
    end while (!dut.u_regs.copy);
    #(HPERIOD - 3.0);
    force dut.u_regs.copy = 1'b1;
    force dut.u_regs.copy_defaults = 1'b0;
    hresetn = 1'b0;
    loads = 0;
    @(posedge hclk);
    #1;
    release dut.u_regs.copy;
    release dut.u_regs.copy_defaults;
    #(6.0 * HPERIOD);
    hresetn = 1'b1;
    wait fork;
    repeat (200) @(posedge clk);
    if (loads != 0) begin
      fail($sformatf("commit copied across hresetn: the core started %0d loads", loads));
    end
    read(STATUS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("commit copied across hresetn: STATUS reads %08h, expected no commit flags", value));
    end
  endtask

  // ---------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------
  initial begin
    rst_n          = 1'b0;
    hresetn        = 1'b0;
    s_corr_tvalid  = 1'b0;
    s_corr_tdata   = '0;
    s_corr_tlast   = 1'b0;
    s_corr_tuser   = 1'b0;
    s_bmode_tvalid = 1'b0;
    s_bmode_tdata  = '0;
    s_bmode_tlast  = 1'b0;
    s_bmode_tuser  = 1'b0;
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = 2'b00;
    hwrite         = 1'b0;
    hwdata         = '0;
    #(10.0 * HPERIOD + 1.0);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait_ready("start");

    run_case(LATE_NONE, "reset at a capture");
    run_case(LATE_MARK, "mark cleared after the capture edge");
    run_case(LATE_COUNTS, "counts cleared after the capture edge");
    skewed_commit();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
