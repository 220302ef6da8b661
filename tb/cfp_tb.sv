// ===========================================================================
// cfp_tb.sv: self-checking top-level testbench of cfp_top
// ===========================================================================
`timescale 1ns/1ps

// Delays come from +period_ns at run time
/* verilator lint_off ZERODLY */

module cfp_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Axial kernel length of the design's default AXIAL_TAPS
  localparam int  TAPS      = 3;
  localparam int  HALF      = (TAPS - 1) / 2;
  localparam int  LATENCY   = 21;
  localparam real HPERIOD   = 20.0;
  localparam real HPHASE    = 4.93;
  localparam real DRIVE_NS  = 1.0;
  localparam real SAMPLE_NS = 0.2;

  localparam int CASE_MAX   = 65536;
  localparam int BEAT_MAX   = 32768;
  localparam int PREFIX_MAX = 4096;
  localparam int SEG_MAX    = 64;
  localparam int SET_MAX    = 16;
  localparam int SET_REGS   = 14;
  localparam int META_MAX   = 256;
  localparam int GROUP_MAX  = 256;
  localparam int PLAY_MAX   = 65536;
  localparam int ERROR_SHOW = 20;
  localparam int ERROR_STOP = 200;

  // Register offsets
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] COMMIT      = 12'h008;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] ERROR       = 12'h010;
  localparam logic [11:0] FRAME_COUNT = 12'h014;
  localparam logic [11:0] ERROR_COUNT = 12'h018;
  localparam logic [11:0] AXIAL_COEF0 = 12'h020;
  localparam logic [11:0] AXIAL_COEF1 = 12'h024;
  localparam logic [11:0] AXIAL_COEF2 = 12'h028;
  localparam logic [11:0] AXIAL_COEF3 = 12'h02C;
  localparam logic [11:0] LAT_W0      = 12'h040;
  localparam logic [11:0] LAT_W1      = 12'h044;
  localparam logic [11:0] LAT_W2      = 12'h048;
  localparam logic [11:0] PERSIST_W   = 12'h050;
  localparam logic [11:0] POWER_MIN   = 12'h060;
  localparam logic [11:0] VAR_MAX     = 12'h064;
  localparam logic [11:0] WALL_MIN    = 12'h068;
  localparam logic [11:0] BMODE_MAX   = 12'h06C;
  localparam logic [11:0] LINE_LEN    = 12'h070;

  localparam logic [31:0] ID_VALUE    = {16'h0CF0, 8'(TAPS), 8'h01};
  localparam logic [31:0] ALL         = 32'hFFFF_FFFF;

  localparam logic [31:0] PENDING     = 32'h1;
  localparam logic [31:0] QUEUED      = 32'h2;
  localparam logic [31:0] CORE_READY  = 32'h4;
  localparam logic [31:0] LOCKED      = 32'h8;

  // Axial tap reset values for K = 3, 5 and 7
  localparam int TAP_RESET [0:2][0:3] = '{'{128, 64, 0, 0}, '{96, 64, 16, 0}, '{80, 56, 24, 8}};

  // Case record tags
  localparam logic [3:0] TAG_CORR    = 4'd1;
  localparam logic [3:0] TAG_BMODE   = 4'd2;
  localparam logic [3:0] TAG_COLOR   = 4'd3;
  localparam logic [3:0] TAG_FWR     = 4'd4;
  localparam logic [3:0] TAG_PREFIX  = 4'd5;
  localparam logic [3:0] TAG_META    = 4'd6;
  localparam logic [3:0] TAG_SEGMENT = 4'd7;
  localparam logic [3:0] TAG_SET     = 4'd8;
  localparam logic [3:0] TAG_END     = 4'd15;

  // AHB transfer kinds
  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_OWN   = 2'd1;
  localparam logic [1:0] OP_OTHER = 2'd2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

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
  logic [63:0] s_frd_tdata;
  logic        s_frd_tvalid;
  wire         s_frd_tready;
  wire  [63:0] m_fwr_tdata;
  wire         m_fwr_tvalid;
  logic        m_fwr_tready;
  wire  [31:0] m_color_tdata;
  wire         m_color_tvalid;
  logic        m_color_tready;
  wire         m_color_tlast;
  wire         m_color_tuser;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  wire         hready;
  logic [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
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
    .s_frd_tdata    (s_frd_tdata),
    .s_frd_tvalid   (s_frd_tvalid),
    .s_frd_tready   (s_frd_tready),
    .m_fwr_tdata    (m_fwr_tdata),
    .m_fwr_tvalid   (m_fwr_tvalid),
    .m_fwr_tready   (m_fwr_tready),
    .m_color_tdata  (m_color_tdata),
    .m_color_tvalid (m_color_tvalid),
    .m_color_tready (m_color_tready),
    .m_color_tlast  (m_color_tlast),
    .m_color_tuser  (m_color_tuser),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run control and reporting
  // ===========================================================================

  string       test_name;
  string       case_dir;
  int unsigned seed;
  real         period_ns;
  real         watchdog_ns;
  int          errors;
  bit          finished;
  bit          armed;
  longint      cyc;
  longint      hcyc;
  logic [63:0] prng;

  // $finish takes effect at the end of the time step, so later reports are muted
  function automatic void finish_fail(string why);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %0d errors", why, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= ERROR_SHOW && !finished) begin
      $display("ERROR %s cycle %0d hcycle %0d: %s", test_name, cyc, hcyc, msg);
    end
    if (errors >= ERROR_STOP) begin
      finish_fail("too many errors");
    end
  endfunction

  function automatic void info(string msg);
    if (!finished) begin
      $display("INFO %s: %s", test_name, msg);
    end
  endfunction

  // xorshift generator, seeded from +seed
  function automatic logic [31:0] rnd();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 32'd100) < percent;
  endfunction

  function automatic bit chance_pm(int permille);
    return int'(rnd() % 32'd1000) < permille;
  endfunction

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [71:0] case_mem   [0:CASE_MAX-1];
  logic [65:0] corr_mem   [0:BEAT_MAX-1];
  logic [17:0] bmode_mem  [0:BEAT_MAX-1];
  logic [33:0] color_mem  [0:BEAT_MAX-1];
  logic [63:0] fwr_mem    [0:BEAT_MAX-1];
  logic [63:0] prefix_mem [0:PREFIX_MAX-1];
  int          meta       [0:META_MAX-1];
  logic [31:0] set_value  [0:SET_MAX-1][0:SET_REGS-1];

  int corr_total;
  int bmode_total;
  int color_total;
  int fwr_total;
  int prefix_total;
  int meta_total;
  int seg_total;
  int set_total;

  int seg_corr0   [0:SEG_MAX-1];
  int seg_ncorr   [0:SEG_MAX-1];
  int seg_bmode0  [0:SEG_MAX-1];
  int seg_nbmode  [0:SEG_MAX-1];
  int seg_color0  [0:SEG_MAX-1];
  int seg_ncolor  [0:SEG_MAX-1];
  int seg_fwr0    [0:SEG_MAX-1];
  int seg_nfwr    [0:SEG_MAX-1];
  int seg_prefix0 [0:SEG_MAX-1];
  int seg_nprefix [0:SEG_MAX-1];
  int seg_frames  [0:SEG_MAX-1];
  int seg_framing [0:SEG_MAX-1];
  int seg_prior   [0:SEG_MAX-1];
  int seg_skip    [0:SEG_MAX-1];

  // Configuration register order of a set record
  function automatic logic [11:0] set_addr(int index);
    case (index)
      0:       return CTRL;
      1:       return AXIAL_COEF0;
      2:       return AXIAL_COEF1;
      3:       return AXIAL_COEF2;
      4:       return AXIAL_COEF3;
      5:       return LAT_W0;
      6:       return LAT_W1;
      7:       return LAT_W2;
      8:       return PERSIST_W;
      9:       return POWER_MIN;
      10:      return VAR_MAX;
      11:      return WALL_MIN;
      12:      return BMODE_MAX;
      default: return LINE_LEN;
    endcase
  endfunction

  function automatic logic [31:0] set_default(int index);
    case (index)
      0:       return 32'h3;
      1:       return 32'(TAP_RESET[(TAPS - 3) / 2][0]);
      2:       return 32'(TAP_RESET[(TAPS - 3) / 2][1]);
      3:       return 32'(TAP_RESET[(TAPS - 3) / 2][2]);
      4:       return 32'(TAP_RESET[(TAPS - 3) / 2][3]);
      5:       return 32'd64;
      6:       return 32'd128;
      7:       return 32'd64;
      8:       return 32'd63;
      9:       return 32'd0;
      10:      return 32'd255;
      11:      return 32'd0;
      12:      return 32'hFFFF;
      default: return 32'h200;
    endcase
  endfunction

  // Taps beyond AXIAL_COEFh are reserved and read 0
  function automatic bit tap_reserved(int index);
    return index >= 2 + HALF && index <= 4;
  endfunction

  // Bits that read back
  function automatic logic [31:0] set_mask(int index);
    if (tap_reserved(index)) begin
      return 32'h0;
    end
    case (index)
      0:       return 32'h3;
      12:      return 32'hFFFF;
      13:      return 32'h3FF;
      default: return 32'hFF;
    endcase
  endfunction

  function automatic logic [31:0] line_len_stored(logic [31:0] value);
    if (value < 32'd16) begin
      return 32'd16;
    end
    if (value > 32'd512) begin
      return 32'd512;
    end
    return value;
  endfunction

  function automatic logic [31:0] stored_value(int index, logic [31:0] value);
    if (index == 13) begin
      return line_len_stored(value);
    end
    return value & set_mask(index);
  endfunction

  task automatic load_case();
    string       path;
    int          fd;
    int          current;
    bit          ended;
    logic [3:0]  tag;
    logic [67:0] payload;
    int          set_id;
    int          index;

    path = {case_dir, "/", test_name, ".hex"};
    for (int i = 0; i < CASE_MAX; i++) begin
      case_mem[i] = '0;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_fail({"case file ", path, " is missing"});
    end
    $fclose(fd);
    $readmemh(path, case_mem);

    corr_total   = 0;
    bmode_total  = 0;
    color_total  = 0;
    fwr_total    = 0;
    prefix_total = 0;
    meta_total   = 0;
    seg_total    = 0;
    set_total    = 0;
    current      = -1;
    ended        = 1'b0;
    for (int i = 0; i < CASE_MAX && !ended; i++) begin
      tag     = case_mem[i][3:0];
      payload = case_mem[i][71:4];
      if (tag == TAG_END) begin
        ended = 1'b1;
        if (payload[31:0] != 32'(i)) begin
          finish_fail({"case file ", path, " is truncated"});
        end
      end else if (tag == TAG_SEGMENT) begin
        current = seg_total;
        seg_total++;
        seg_corr0[current]   = corr_total;
        seg_bmode0[current]  = bmode_total;
        seg_color0[current]  = color_total;
        seg_fwr0[current]    = fwr_total;
        seg_prefix0[current] = prefix_total;
        seg_ncorr[current]   = 0;
        seg_nbmode[current]  = 0;
        seg_ncolor[current]  = 0;
        seg_nfwr[current]    = 0;
        seg_nprefix[current] = 0;
        seg_frames[current]  = int'(payload[15:0]);
        seg_framing[current] = int'(payload[23:16]);
        seg_prior[current]   = int'(payload[31:24]);
        seg_skip[current]    = int'(payload[51:32]);
      end else if (tag == TAG_META) begin
        meta[meta_total] = int'(payload[31:0]);
        meta_total++;
      end else if (tag == TAG_SET) begin
        set_id = int'(payload[7:0]);
        index  = int'(payload[15:8]);
        set_value[set_id][index] = payload[47:16];
        if (set_id >= set_total) begin
          set_total = set_id + 1;
        end
      end else if (current < 0) begin
        finish_fail({"case file ", path, " has data before its first segment"});
      end else if (tag == TAG_CORR) begin
        corr_mem[corr_total] = payload[65:0];
        corr_total++;
        seg_ncorr[current]++;
      end else if (tag == TAG_BMODE) begin
        bmode_mem[bmode_total] = payload[17:0];
        bmode_total++;
        seg_nbmode[current]++;
      end else if (tag == TAG_COLOR) begin
        color_mem[color_total] = payload[33:0];
        color_total++;
        seg_ncolor[current]++;
      end else if (tag == TAG_FWR) begin
        fwr_mem[fwr_total] = payload[63:0];
        fwr_total++;
        seg_nfwr[current]++;
      end else if (tag == TAG_PREFIX) begin
        prefix_mem[prefix_total] = payload[63:0];
        prefix_total++;
        seg_nprefix[current]++;
      end else begin
        finish_fail($sformatf("case file %s has an unknown record at line %0d", path, i));
      end
    end
    if (!ended || seg_total == 0) begin
      finish_fail({"case file ", path, " has no end record or no segment"});
    end
    info($sformatf("%0d segments, %0d corr, %0d bmode, %0d color, %0d frame words", seg_total,
                   corr_total, bmode_total, color_total, fwr_total));
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk            = 1'b0;
    hclk           = 1'b0;
    rst_n          = 1'b1;
    hresetn        = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    s_corr_tvalid  = 1'b0;
    s_corr_tdata   = '0;
    s_corr_tlast   = 1'b0;
    s_corr_tuser   = 1'b0;
    s_bmode_tvalid = 1'b0;
    s_bmode_tdata  = '0;
    s_bmode_tlast  = 1'b0;
    s_bmode_tuser  = 1'b0;
    s_frd_tvalid   = 1'b0;
    s_frd_tdata    = '0;
    m_fwr_tready   = 1'b0;
    m_color_tready = 1'b0;
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = 2'b00;
    hwrite         = 1'b0;
    hsize          = 3'd2;
    hwdata         = '0;
    period_ns      = 12.5;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 4.0) begin
        period_ns = 12.5;
      end
    end
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(HPHASE);
        forever begin
          hclk = ~hclk;
          #(HPERIOD / 2.0);
        end
      end
    join_none
  end

  // ===========================================================================
  // Stream sources (0 correlation, 1 B-mode)
  // ===========================================================================

  int     src_play    [0:1][0:PLAY_MAX-1];
  longint src_edge    [0:1][0:PLAY_MAX-1];
  int     src_nplay   [0:1];
  int     src_pos     [0:1];
  bit     src_hold    [0:1];
  bit     src_pause   [0:1];
  int     src_gap     [0:1];
  int     src_gap_pct [0:1];
  int     src_long_pm [0:1];
  int     src_long_min[0:1];
  int     src_long_max[0:1];
  int     src_eol_pct [0:1];
  int     src_eol_min [0:1];
  int     src_eol_max [0:1];
  bit     idle_junk;
  longint corr_held_cycles;

  function automatic void play(int seg);
    for (int i = 0; i < seg_ncorr[seg]; i++) begin
      src_play[0][src_nplay[0]] = seg_corr0[seg] + i;
      src_nplay[0]++;
    end
    for (int i = 0; i < seg_nbmode[seg]; i++) begin
      src_play[1][src_nplay[1]] = seg_bmode0[seg] + i;
      src_nplay[1]++;
    end
  endfunction

  function automatic void source_gaps(int s, int gap_pct, int long_pm, int long_min, int long_max,
                                      int eol_pct, int eol_min, int eol_max);
    src_gap_pct[s]  = gap_pct;
    src_long_pm[s]  = long_pm;
    src_long_min[s] = long_min;
    src_long_max[s] = long_max;
    src_eol_pct[s]  = eol_pct;
    src_eol_min[s]  = eol_min;
    src_eol_max[s]  = eol_max;
  endfunction

  function automatic void source_drive(int s);
    if (!src_hold[s]) begin
      if (src_gap[s] > 0) begin
        src_gap[s]--;
      end else if (src_pos[s] < src_nplay[s] && !src_pause[s]) begin
        if (chance(src_gap_pct[s])) begin
          src_gap[s] = rnd_range(0, 2);
        end else if (chance_pm(src_long_pm[s])) begin
          src_gap[s] = rnd_range(src_long_min[s], src_long_max[s]);
        end else begin
          src_hold[s] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void sources_drive();
    logic [65:0] corr_beat;
    logic [17:0] bmode_beat;
    logic [31:0] junk;

    source_drive(0);
    source_drive(1);
    if (src_hold[0]) begin
      corr_beat = corr_mem[src_play[0][src_pos[0]]];
      s_corr_tvalid = 1'b1;
      {s_corr_tlast, s_corr_tuser, s_corr_tdata} = corr_beat;
    end else begin
      s_corr_tvalid = 1'b0;
      if (idle_junk) begin
        junk = rnd();
        {s_corr_tlast, s_corr_tuser, s_corr_tdata} = {junk[1:0], rnd(), rnd()};
      end
    end
    if (src_hold[1]) begin
      bmode_beat = bmode_mem[src_play[1][src_pos[1]]];
      s_bmode_tvalid = 1'b1;
      {s_bmode_tlast, s_bmode_tuser, s_bmode_tdata} = bmode_beat;
    end else begin
      s_bmode_tvalid = 1'b0;
      if (idle_junk) begin
        junk = rnd();
        {s_bmode_tlast, s_bmode_tuser, s_bmode_tdata} = junk[17:0];
      end
    end
  endfunction

  function automatic void source_sample(int s, bit valid, bit ready, bit last);
    if (valid && ready) begin
      src_edge[s][src_pos[s]] = cyc;
      src_pos[s]++;
      src_hold[s] = 1'b0;
      if (last && chance(src_eol_pct[s])) begin
        src_gap[s] = rnd_range(src_eol_min[s], src_eol_max[s]);
      end
    end
  endfunction

  // ===========================================================================
  // Frame memory
  // ===========================================================================

  logic [63:0] fm_word [$];
  longint      fm_time [$];
  bit          fm_hold;
  int          fm_skip;
  int          fm_latency;
  int          fm_gap_pct;
  int          fm_outage_pm;
  int          fm_outage_min;
  int          fm_outage_max;
  int          fm_outage;
  longint      fm_written;

  // Memory contents after a core reset: stale words, then the writes past a skip
  function automatic void fm_reset(int seg);
    fm_word.delete();
    fm_time.delete();
    fm_hold = 1'b0;
    fm_skip = 0;
    if (seg >= 0) begin
      for (int i = 0; i < seg_nprefix[seg]; i++) begin
        fm_word.push_back(prefix_mem[seg_prefix0[seg] + i]);
        fm_time.push_back(0);
      end
      fm_skip = seg_skip[seg];
    end
  endfunction

  function automatic void fm_drive();
    if (!fm_hold) begin
      if (fm_outage > 0) begin
        fm_outage--;
      end else if (fm_word.size() > 0 && cyc >= fm_time[0]) begin
        if (chance_pm(fm_outage_pm)) begin
          fm_outage = rnd_range(fm_outage_min, fm_outage_max);
        end else if (!chance(fm_gap_pct)) begin
          fm_hold = 1'b1;
        end
      end
    end
    s_frd_tvalid = fm_hold;
    if (fm_hold) begin
      s_frd_tdata = fm_word[0];
    end else if (idle_junk) begin
      s_frd_tdata = {rnd(), rnd()};
    end
  endfunction

  function automatic void fm_write(logic [63:0] word);
    fm_written++;
    if (fm_skip > 0) begin
      fm_skip--;
    end else begin
      fm_word.push_back(word);
      fm_time.push_back(cyc + longint'(fm_latency));
    end
  endfunction

  // ===========================================================================
  // Output sinks
  // ===========================================================================

  int sink_ready_pct [0:1];
  int sink_stall_pm  [0:1];
  int sink_stall_min [0:1];
  int sink_stall_max [0:1];
  int sink_stall     [0:1];

  function automatic void sink_policy(int s, int ready_pct, int stall_pm, int stall_min,
                                      int stall_max);
    sink_ready_pct[s] = ready_pct;
    sink_stall_pm[s]  = stall_pm;
    sink_stall_min[s] = stall_min;
    sink_stall_max[s] = stall_max;
  endfunction

  function automatic bit sink_ready(int s);
    if (!armed) begin
      return 1'b0;
    end
    if (sink_stall[s] > 0) begin
      sink_stall[s]--;
      return 1'b0;
    end
    if (chance_pm(sink_stall_pm[s])) begin
      sink_stall[s] = rnd_range(sink_stall_min[s], sink_stall_max[s]);
      return 1'b0;
    end
    return chance(sink_ready_pct[s]);
  endfunction

  // ===========================================================================
  // Output checker
  // ===========================================================================

  // A group is one expected stretch of output (a segment, or one frame with
  // alternative segments); color and frame words run through it separately.
  int       grp_total;
  int       grp_cand  [0:GROUP_MAX-1][0:2];
  int       grp_ncand [0:GROUP_MAX-1];
  int       grp_par   [0:GROUP_MAX-1];
  int       grp_lat   [0:GROUP_MAX-1];
  int       grp_base  [0:GROUP_MAX-1];
  bit [2:0] grp_live  [0:GROUP_MAX-1];
  bit       grp_bad   [0:GROUP_MAX-1];
  bit       grp_badf  [0:GROUP_MAX-1];
  int       gc;
  int       ci;
  int       gf;
  int       fi;
  int       lat_min;
  int       lat_max;
  longint   color_beats;
  longint   first_out;
  longint   last_out;
  int       frame_len;
  int       frame_len_before;

  function automatic int arm(int c0, int c1 = -1, int c2 = -1, int par = -1, int lat = 0,
                             int base = 0);
    int g;

    g = grp_total;
    if (g >= GROUP_MAX) begin
      finish_fail("too many expected groups");
    end
    grp_cand[g][0] = c0;
    grp_cand[g][1] = c1;
    grp_cand[g][2] = c2;
    grp_ncand[g]   = (c2 >= 0) ? 3 : (c1 >= 0) ? 2 : 1;
    grp_live[g]    = (c2 >= 0) ? 3'b111 : (c1 >= 0) ? 3'b011 : 3'b001;
    grp_par[g]     = par;
    grp_lat[g]     = lat;
    grp_base[g]    = base;
    grp_bad[g]     = 1'b0;
    grp_badf[g]    = 1'b0;
    grp_total++;
    return g;
  endfunction

  // Outputs in flight at a core reset are lost: the open groups end here
  function automatic void abandon();
    gc = grp_total;
    ci = 0;
    gf = grp_total;
    fi = 0;
  endfunction

  function automatic int winner(int g);
    for (int c = 0; c < 3; c++) begin
      if (grp_live[g][c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void check_latency(int g, int index);
    int     seg;
    int     pos;
    int     last;
    int     lat;
    longint ready_edge;

    seg = grp_cand[g][0];
    pos = grp_base[g] + index;
    if (grp_lat[g] == 1) begin
      if (pos >= src_pos[0]) begin
        fail($sformatf("pixel %0d left before its correlation beat", index));
        return;
      end
      lat = int'(cyc - src_edge[0][pos]);
      if (lat != LATENCY) begin
        fail($sformatf("pixel %0d latency %0d cycles, expected %0d", index, lat, LATENCY));
      end
    end else begin
      // Kernel completes with the later of the two inputs' beats j + h, or of
      // their last beats of the line
      last = index;
      for (int k = 0; k < HALF; k++) begin
        if (last + 1 >= seg_ncolor[seg] || color_mem[seg_color0[seg] + last][33]) begin
          break;
        end
        last++;
      end
      pos = grp_base[g] + last;
      if (pos >= src_pos[0] || pos >= src_pos[1]) begin
        fail($sformatf("pixel %0d left before beat %0d of its kernel", index, last));
        return;
      end
      ready_edge = (src_edge[0][pos] > src_edge[1][pos]) ? src_edge[0][pos] : src_edge[1][pos];
      lat = int'(cyc - ready_edge);
      if (lat > LATENCY) begin
        fail($sformatf("pixel %0d latency %0d cycles after its completing beat, limit %0d",
                       index, lat, LATENCY));
      end
    end
    if (lat < lat_min) begin
      lat_min = lat;
    end
    if (lat > lat_max) begin
      lat_max = lat;
    end
  endfunction

  function automatic void check_color(logic [33:0] beat);
    int          g;
    int          seg;
    bit [2:0]    live;
    bit [2:0]    complete;
    logic [33:0] expected;

    if (gc >= grp_total) begin
      fail($sformatf("unexpected m_color beat %09h", beat));
      return;
    end
    g    = gc;
    live = grp_live[g];
    for (int c = 0; c < grp_ncand[g]; c++) begin
      if (live[c]) begin
        seg = grp_cand[g][c];
        if (ci >= seg_ncolor[seg] || color_mem[seg_color0[seg] + ci] != beat) begin
          live[c] = 1'b0;
        end
      end
    end
    if (live == 3'b000) begin
      if (!grp_bad[g]) begin
        seg = grp_cand[g][winner(g)];
        expected = (ci < seg_ncolor[seg]) ? color_mem[seg_color0[seg] + ci] : 'x;
        fail($sformatf("m_color beat %0d of group %0d (segment %0d): got last %0b user %0b data %08h, expected last %0b user %0b data %08h",
                       ci, g, seg, beat[33], beat[32], beat[31:0], expected[33], expected[32],
                       expected[31:0]));
        grp_bad[g] = 1'b1;
      end
      live = grp_live[g];
    end
    grp_live[g] = live;
    if (grp_lat[g] != 0) begin
      check_latency(g, ci);
    end
    ci++;
    complete = 3'b000;
    for (int c = 0; c < grp_ncand[g]; c++) begin
      if (live[c] && ci == seg_ncolor[grp_cand[g][c]]) begin
        complete[c] = 1'b1;
      end
    end
    if (complete != 3'b000) begin
      grp_live[g] = complete;
      gc++;
      ci = 0;
    end
  endfunction

  function automatic void check_fwr(logic [63:0] word);
    int          g;
    int          seg;
    bit [2:0]    live;
    bit [2:0]    complete;
    logic [63:0] expected;

    if (gf >= grp_total) begin
      fail($sformatf("unexpected m_fwr word %016h", word));
      return;
    end
    g    = gf;
    live = grp_live[g];
    for (int c = 0; c < grp_ncand[g]; c++) begin
      if (live[c]) begin
        seg = grp_cand[g][c];
        if (fi >= seg_nfwr[seg]) begin
          live[c] = 1'b0;
        end else begin
          expected = fwr_mem[seg_fwr0[seg] + fi];
          if (grp_par[g] >= 0) begin
            expected[62] = grp_par[g][0];
          end
          if (expected != word) begin
            live[c] = 1'b0;
          end
        end
      end
    end
    if (live == 3'b000) begin
      if (!grp_badf[g]) begin
        seg = grp_cand[g][winner(g)];
        expected = (fi < seg_nfwr[seg]) ? fwr_mem[seg_fwr0[seg] + fi] : 'x;
        if (grp_par[g] >= 0) begin
          expected[62] = grp_par[g][0];
        end
        fail($sformatf("m_fwr word %0d of group %0d (segment %0d): got %016h, expected %016h",
                       fi, g, seg, word, expected));
        grp_badf[g] = 1'b1;
      end
      live = grp_live[g];
    end
    grp_live[g] = live;
    fi++;
    complete = 3'b000;
    for (int c = 0; c < grp_ncand[g]; c++) begin
      if (live[c] && fi == seg_nfwr[grp_cand[g][c]]) begin
        complete[c] = 1'b1;
      end
    end
    if (complete != 3'b000) begin
      grp_live[g] = complete;
      gf++;
      fi = 0;
    end
  endfunction

  task automatic wait_group(int g, string what);
    longint seen;
    longint moved;

    seen  = color_beats + fm_written;
    moved = cyc;
    while (gc <= g || gf <= g) begin
      @(posedge clk);
      if (color_beats + fm_written != seen) begin
        seen  = color_beats + fm_written;
        moved = cyc;
      end else if (cyc - moved > 20000) begin
        fail($sformatf("%s: output stopped in group %0d (m_color beat %0d, m_fwr word %0d)",
                       what, g, ci, fi));
        finish_fail("output stopped");
      end
    end
  endtask

  // ===========================================================================
  // Core clock domain: drive after the edge, sample just before the next one
  // ===========================================================================

  bit          quiet_hold;
  longint      quiet_until;
  bit          rst_was_low;
  bit [1:0]    fed_since_reset;
  bit          color_pending;
  logic [33:0] color_last;
  bit          fwr_pending;
  logic [63:0] fwr_last;
  bit          color_collect;
  logic [33:0] color_seen [$];
  bit          fwr_collect;
  logic [63:0] fwr_seen [$];

  function automatic void clk_drive();
    sources_drive();
    fm_drive();
    m_color_tready = sink_ready(0);
    m_fwr_tready   = sink_ready(1);
  endfunction

  function automatic void clk_sample();
    logic [33:0] color_beat;

    if (!armed) begin
      return;
    end

    // Stream handshakes stay low in reset and until the reload starts
    if (!rst_n) begin
      rst_was_low = 1'b1;
    end else if (rst_was_low) begin
      rst_was_low = 1'b0;
      quiet_until = cyc + 4;
    end
    if (!rst_n || quiet_hold || cyc < quiet_until) begin
      if (s_corr_tready || s_bmode_tready || s_frd_tready || m_fwr_tvalid || m_color_tvalid) begin
        fail($sformatf("stream handshake in core reset or reload: tready %0b%0b%0b tvalid %0b%0b",
                       s_corr_tready, s_bmode_tready, s_frd_tready, m_fwr_tvalid,
                       m_color_tvalid));
      end
    end

    // The pipeline is empty after a core reset until both inputs have fed it
    if (!rst_n) begin
      fed_since_reset = 2'b00;
    end
    if (rst_n && fed_since_reset != 2'b11 && (m_color_tvalid || m_fwr_tvalid)) begin
      fail($sformatf("output tvalid %0b%0b after a core reset before any input was taken",
                     m_fwr_tvalid, m_color_tvalid));
    end
    if (s_corr_tvalid && s_corr_tready) begin
      fed_since_reset[0] = 1'b1;
    end
    if (s_bmode_tvalid && s_bmode_tready) begin
      fed_since_reset[1] = 1'b1;
    end

    // A stalled output holds its beat
    color_beat = {m_color_tlast, m_color_tuser, m_color_tdata};
    if (rst_n && color_pending && (!m_color_tvalid || color_beat != color_last)) begin
      fail("m_color dropped or changed a beat that was not taken");
    end
    if (rst_n && fwr_pending && (!m_fwr_tvalid || m_fwr_tdata != fwr_last)) begin
      fail("m_fwr dropped or changed a word that was not taken");
    end
    color_pending = rst_n && m_color_tvalid && !m_color_tready;
    color_last    = color_beat;
    fwr_pending   = rst_n && m_fwr_tvalid && !m_fwr_tready;
    fwr_last      = m_fwr_tdata;

    // Input transfers
    if (s_corr_tvalid && !s_corr_tready) begin
      corr_held_cycles++;
    end
    source_sample(0, s_corr_tvalid, s_corr_tready, s_corr_tlast);
    source_sample(1, s_bmode_tvalid, s_bmode_tready, s_bmode_tlast);
    if (s_frd_tvalid && s_frd_tready) begin
      void'(fm_word.pop_front());
      void'(fm_time.pop_front());
      fm_hold = 1'b0;
    end

    // Output transfers
    if (m_color_tvalid && m_color_tready) begin
      if (m_color_tuser) begin
        frame_len_before = frame_len;
        frame_len = 0;
      end
      frame_len++;
      if (color_collect) begin
        color_seen.push_back(color_beat);
      end else begin
        check_color(color_beat);
      end
      if (color_beats == 0) begin
        first_out = cyc;
      end
      last_out = cyc;
      color_beats++;
    end
    if (m_fwr_tvalid && m_fwr_tready) begin
      if (fwr_collect) begin
        fwr_seen.push_back(m_fwr_tdata);
      end else begin
        check_fwr(m_fwr_tdata);
        fm_write(m_fwr_tdata);
      end
    end
  endfunction

  initial begin
    @(posedge clk);
    forever begin
      #(DRIVE_NS);
      clk_drive();
      #(period_ns - DRIVE_NS - SAMPLE_NS);
      cyc++;
      clk_sample();
      @(posedge clk);
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        check;
    logic [31:0] value;
    logic [31:0] mask;
    logic        error;
    logic        after_reset;
    logic [7:0]  waits;
    logic [31:0] id;
  } ahb_op_t;

  ahb_op_t     ahb_queue [$];
  ahb_op_t     a_op;
  ahb_op_t     d_op;
  bit          a_valid;
  bit          d_valid;
  int          d_waits;
  bit          d_error_first;
  int          d_stalls;
  int          ahb_issued;
  int          ahb_done;
  logic [31:0] ahb_data [int];
  real         ahb_time [int];
  int          ahb_other_pct;
  bit          other_inserted;
  bit          bus_own;
  bit          bus_other_ready;
  bit          hrst_release;
  longint      hrst_end;
  bit          ahb_hold_new;
  ahb_op_t     ahb_held [$];

  assign hready = bus_own ? hreadyout : bus_other_ready;

  function automatic void ahb_complete(ahb_op_t op);
    if (op.id != ALL) begin
      ahb_time[int'(op.id)] = $realtime + SAMPLE_NS;
      ahb_done = int'(op.id) + 1;
    end
  endfunction

  function automatic void hclk_drive();
    ahb_op_t     op;
    logic [31:0] junk;

    if (hrst_release) begin
      hresetn      = 1'b1;
      hrst_release = 1'b0;
      hrst_end     = hcyc;
    end
    if (hresetn && !a_valid && ahb_queue.size() > 0) begin
      if (ahb_queue[0].kind == OP_OWN && !other_inserted && chance(ahb_other_pct)) begin
        // Another slave's transfer with wait states (hready low)
        op          = '0;
        op.kind     = OP_OTHER;
        junk        = rnd();
        op.write    = junk[0];
        op.size     = 3'd2;
        op.addr     = junk[13:2];
        op.wdata    = rnd();
        op.waits    = 8'(rnd_range(0, 3));
        op.id       = ALL;
        a_op        = op;
        other_inserted = 1'b1;
      end else begin
        a_op = ahb_queue.pop_front();
        other_inserted = 1'b0;
      end
      a_valid = 1'b1;
    end
    if (hresetn && a_valid && a_op.kind != OP_IDLE) begin
      hsel   = (a_op.kind == OP_OWN);
      htrans = 2'b10;
      haddr  = a_op.addr;
      hwrite = a_op.write;
      hsize  = a_op.size;
    end else begin
      // IDLE and BUSY cycles, selected or not, carry junk
      junk   = rnd();
      hsel   = hresetn && junk[0];
      htrans = {1'b0, junk[13]};
      haddr  = {junk[11:2], 2'b00};
      hwrite = junk[12];
      hsize  = 3'd2;
    end
    hwdata = (d_valid && d_op.write) ? d_op.wdata : rnd();
    bus_own = d_valid && d_op.kind == OP_OWN;
    bus_other_ready = !(d_valid && d_op.kind == OP_OTHER && d_waits > 0);
  endfunction

  function automatic void hclk_sample();
    bit ready;

    if (!hresetn) begin
      if (d_valid) begin
        ahb_complete(d_op);
      end
      if (a_valid) begin
        ahb_complete(a_op);
      end
      d_valid = 1'b0;
      a_valid = 1'b0;
      other_inserted = 1'b0;
      return;
    end
    ready = hready;

    // Data phase
    if (d_valid && d_op.kind == OP_OWN) begin
      if (!hreadyout) begin
        if (hresp) begin
          if (d_error_first) begin
            fail($sformatf("ERROR response to %03h longer than two cycles", d_op.addr));
          end
          d_error_first = 1'b1;
        end else begin
          d_stalls++;
          // The reset synchronizer may hold the first transfers
          if (!d_op.after_reset && hcyc > hrst_end + 4) begin
            fail($sformatf("wait state on the access to %03h", d_op.addr));
          end
          if (d_stalls > 200) begin
            finish_fail($sformatf("hreadyout stuck low on the access to %03h", d_op.addr));
          end
        end
      end else begin
        if (d_op.after_reset && d_stalls == 0 && !hresp) begin
          fail($sformatf("access to %03h on the first edge after hresetn saw no wait state",
                         d_op.addr));
        end
        if (hresp) begin
          if (!d_op.error) begin
            fail($sformatf("ERROR response to a %0s of %03h with size %0d",
                           d_op.write ? "write" : "read", d_op.addr, d_op.size));
          end else if (!d_error_first) begin
            fail($sformatf("ERROR response to %03h without its first cycle", d_op.addr));
          end
        end else if (d_op.error) begin
          fail($sformatf("no ERROR response to a %0s of %03h with size %0d",
                         d_op.write ? "write" : "read", d_op.addr, d_op.size));
        end else if (d_error_first) begin
          fail($sformatf("OKAY after the first ERROR cycle on %03h", d_op.addr));
        end else if (!d_op.write) begin
          ahb_data[int'(d_op.id)] = hrdata;
          if (d_op.check && (hrdata & d_op.mask) != d_op.value) begin
            fail($sformatf("read of %03h returned %08h, expected %08h under mask %08h",
                           d_op.addr, hrdata, d_op.value, d_op.mask));
          end
        end
        ahb_complete(d_op);
        d_valid = 1'b0;
      end
    end else if (d_valid) begin
      if (ready) begin
        ahb_complete(d_op);
        d_valid = 1'b0;
      end else begin
        d_waits--;
      end
    end

    // Address phase
    if (ready && a_valid) begin
      if (a_op.kind == OP_IDLE) begin
        ahb_complete(a_op);
      end else begin
        d_op          = a_op;
        d_valid       = 1'b1;
        d_waits       = int'(a_op.waits);
        d_error_first = 1'b0;
        d_stalls      = 0;
      end
      a_valid = 1'b0;
    end
  endfunction

  initial begin
    @(posedge hclk);
    forever begin
      #(DRIVE_NS);
      hclk_drive();
      #(HPERIOD - DRIVE_NS - SAMPLE_NS);
      hcyc++;
      hclk_sample();
      @(posedge hclk);
    end
  end

  // Transfer queue
  function automatic int ahb_push(logic [1:0] kind, logic [11:0] addr, logic write,
                                  logic [2:0] size, logic [31:0] wdata, logic check,
                                  logic [31:0] value, logic [31:0] mask, logic error,
                                  logic after_reset, int waits);
    ahb_op_t op;

    op.kind     = kind;
    op.addr     = addr;
    op.write    = write;
    op.size     = size;
    op.wdata    = wdata;
    op.check    = check;
    op.value    = value & mask;
    op.mask     = mask;
    op.error    = error;
    op.after_reset = after_reset;
    op.waits    = 8'(waits);
    op.id       = 32'(ahb_issued);
    if (ahb_hold_new) begin
      ahb_held.push_back(op);
    end else begin
      ahb_queue.push_back(op);
    end
    ahb_issued++;
    return int'(op.id);
  endfunction

  function automatic int wr(logic [11:0] addr, logic [31:0] data);
    return ahb_push(OP_OWN, addr, 1'b1, 3'd2, data, 1'b0, '0, '0, 1'b0, 1'b0, 0);
  endfunction

  function automatic int rdc(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = ALL);
    return ahb_push(OP_OWN, addr, 1'b0, 3'd2, '0, 1'b1, value, mask, 1'b0, 1'b0, 0);
  endfunction

  function automatic int idle();
    return ahb_push(OP_IDLE, '0, 1'b0, 3'd2, '0, 1'b0, '0, '0, 1'b0, 1'b0, 0);
  endfunction

  function automatic int other(int waits);
    return ahb_push(OP_OTHER, 12'h800, 1'b1, 3'd2, 32'hDEAD_BEEF, 1'b0, '0, '0, 1'b0, 1'b0,
                    waits);
  endfunction

  task automatic ahb_wait(int id);
    while (ahb_done <= id) begin
      @(posedge hclk);
    end
  endtask

  task automatic ahb_flush();
    ahb_wait(ahb_issued - 1);
  endtask

  task automatic rd(logic [11:0] addr, output logic [31:0] value);
    int id;

    id = ahb_push(OP_OWN, addr, 1'b0, 3'd2, '0, 1'b0, '0, '0, 1'b0, 1'b0, 0);
    ahb_wait(id);
    value = ahb_data.exists(id) ? ahb_data[id] : 'x;
  endtask

  task automatic poll(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, int limit,
                      string what);
    logic [31:0] data;

    for (int n = 0; n < limit; n++) begin
      rd(addr, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, data,
                   value, mask));
  endtask

  // ===========================================================================
  // Register sets, commits and status
  // ===========================================================================

  task automatic stage(int set);
    for (int i = 0; i < SET_REGS; i++) begin
      void'(wr(set_addr(i), set_value[set][i]));
    end
  endtask

  // After the last COMMIT write, COMMIT_QUEUED and then COMMIT_PENDING fall
  // once each, and COMMIT_QUEUED never shows without COMMIT_PENDING
  task automatic commit_wait(string what, output bit ended);
    logic [31:0] value;
    logic [1:0]  shown;

    ahb_flush();
    ended = 1'b0;
    shown = 2'b11;
    for (int n = 0; n < 200; n++) begin
      rd(STATUS, value);
      if (value[1] && !value[0]) begin
        fail($sformatf("%s: STATUS reads %08h, COMMIT_QUEUED without COMMIT_PENDING", what,
                       value));
      end
      if ((value[1:0] & ~shown) != 2'b00) begin
        fail($sformatf("%s: STATUS reads %08h after %02b, a commit flag rose again", what,
                       value, shown));
      end
      shown = value[1:0];
      if (value[1:0] == 2'b00) begin
        ended = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: commit handshake: STATUS reads %08h after 200 reads", what, value));
  endtask

  task automatic commit_idle(string what);
    bit ended;

    commit_wait(what, ended);
  endtask

  task automatic commit_set(int set, string what);
    stage(set);
    void'(wr(COMMIT, 32'h1));
    void'(rdc(STATUS, PENDING, PENDING));
    commit_idle(what);
  endtask

  // The ID register must report the bench's K before anything else is judged
  task automatic check_taps(string what);
    logic [31:0] value;

    rd(ID, value);
    if (value[15:8] !== 8'(TAPS)) begin
      finish_fail($sformatf("%s: ID reads %08h, K = %0d, but the bench is written for K = %0d",
                            what, value, value[15:8], TAPS));
    end
    if (value !== ID_VALUE) begin
      fail($sformatf("%s: ID reads %08h, expected %08h", what, value, ID_VALUE));
    end
  endtask

  // Registers of a set that differ from their defaults, then COMMIT, queued
  // while hresetn is low so that the first meets the first edge after it
  task automatic stage_early(int set);
    logic first;

    first = 1'b1;
    for (int i = 0; i < SET_REGS; i++) begin
      if (stored_value(i, set_value[set][i]) != set_default(i)) begin
        void'(ahb_push(OP_OWN, set_addr(i), 1'b1, 3'd2, set_value[set][i], 1'b0, '0, '0, 1'b0,
                       first, 0));
        first = 1'b0;
      end
    end
    void'(ahb_push(OP_OWN, COMMIT, 1'b1, 3'd2, 32'h1, 1'b0, '0, '0, 1'b0, first, 0));
    void'(rdc(STATUS, PENDING, PENDING));
  endtask

  task automatic check_counts(int seg, string what);
    poll(FRAME_COUNT, 32'hFFFF, 32'(seg_frames[seg]), 100, {what, ": FRAME_COUNT"});
    poll(ERROR_COUNT, 32'hFFFF, 32'((seg_prior[seg] << 8) | seg_framing[seg]), 100,
         {what, ": ERROR_COUNT"});
  endtask

  task automatic wait_ready(string what);
    poll(STATUS, CORE_READY, CORE_READY, 200, {what, ": CORE_READY"});
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Release at a drive step once the reset has lasted the given hclk cycles
  task automatic ahb_release(real since, int cycles);
    while (1) begin
      @(posedge hclk);
      if ($realtime + DRIVE_NS - since >= real'(cycles) * HPERIOD) begin
        break;
      end
    end
    hrst_release = 1'b1;
    while (!hresetn) begin
      #(0.1);
    end
  endtask

  task automatic ahb_reset(int cycles);
    real since;

    since = $realtime;
    hresetn = 1'b0;
    ahb_release(since, cycles);
  endtask

  // rst_n alone; held AHB transfers meet the first hclk edge after the release
  task automatic core_reset(int cycles, int fm_seg, bit ahb_aligned = 1'b0);
    rst_n = 1'b0;
    armed = 1'b1;
    abandon();
    fm_reset(fm_seg);
    #(real'(cycles) * period_ns);
    if (ahb_aligned) begin
      @(posedge hclk);
      while (ahb_held.size() > 0) begin
        ahb_queue.push_back(ahb_held.pop_front());
      end
      #(DRIVE_NS + 0.5);
    end
    rst_n = 1'b1;
  endtask

  // Both resets, rst_n released first; no stream may move before hresetn ends
  task automatic both_resets(int clk_cycles, int hclk_cycles, int fm_seg);
    real since;

    since = $realtime;
    rst_n = 1'b0;
    hresetn = 1'b0;
    armed = 1'b1;
    quiet_hold = 1'b1;
    abandon();
    fm_reset(fm_seg);
    fork
      begin
        #(real'(clk_cycles) * period_ns);
        rst_n = 1'b1;
      end
      ahb_release(since, hclk_cycles);
    join
    quiet_hold = 1'b0;
  endtask

  task automatic start_run();
    #(1.3);
    both_resets(4, 4, -1);
    check_taps("start");
    wait_ready("start");
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Sustained stream, exact latency and throughput
  task automatic test_workload();
    int g;

    idle_junk = 1'b0;
    start_run();
    commit_set(0, "workload");
    g = arm(0, -1, -1, -1, 1, src_nplay[0]);
    play(0);
    wait_group(g, "workload");
    check_counts(0, "workload");
    poll(STATUS, ALL, CORE_READY | LOCKED, 20, "workload: STATUS");
    info($sformatf("%0d pixels, latency %0d to %0d cycles", color_beats, lat_min, lat_max));
    $display("FIGURE pixels_per_cycle %0.3f",
             real'(color_beats) / real'(last_out - first_out + 1));
  endtask

  // Input gaps, latency bound from the completing beat
  task automatic test_gaps();
    int g;

    start_run();
    commit_set(0, "gaps");
    source_gaps(0, 25, 30, 5, 40, 40, 20, 60);
    source_gaps(1, 25, 30, 5, 40, 40, 20, 60);
    g = arm(0, -1, -1, -1, 2, src_nplay[0]);
    play(0);
    wait_group(g, "gaps");
    check_counts(0, "gaps");
    info($sformatf("%0d pixels, latency after the completing beat %0d to %0d cycles",
                   color_beats, lat_min, lat_max));
  endtask

  // Backpressure and gaps everywhere, commits in mid-frame
  task automatic test_random();
    int g;
    int events;

    start_run();
    commit_set(0, "random");
    source_gaps(0, 20, 20, 5, 60, 10, 5, 30);
    source_gaps(1, 20, 20, 5, 60, 10, 5, 30);
    sink_policy(0, 70, 5, 10, 80);
    sink_policy(1, 60, 5, 10, 150);
    fm_gap_pct    = 30;
    fm_outage_pm  = 3;
    fm_outage_min = 20;
    fm_outage_max = 100;
    g = arm(0);
    play(0);
    events = meta[0];
    for (int e = 0; e < events; e++) begin
      while (src_pos[0] < meta[1 + 2 * e]) begin
        @(posedge clk);
      end
      commit_set(meta[2 + 2 * e], "random");
    end
    wait_group(g, "random");
    check_counts(0, "random");
  endtask

  // Prior words arrive late; the block must hold
  task automatic test_starve();
    int g;

    start_run();
    commit_set(0, "starve");
    fm_latency    = 300;
    fm_gap_pct    = 50;
    fm_outage_pm  = 4;
    fm_outage_min = 100;
    fm_outage_max = 300;
    g = arm(0);
    play(0);
    wait_group(g, "starve");
    check_counts(0, "starve");
    info($sformatf("correlation input held for %0d cycles", corr_held_cycles));
    if (corr_held_cycles == 0) begin
      fail("the late frame memory never held the correlation input");
    end
  endtask

  // Malformed framing at LINE_LEN 512 and 16
  task automatic test_framing();
    int g;

    start_run();
    source_gaps(0, 10, 5, 5, 30, 0, 0, 0);
    source_gaps(1, 10, 5, 5, 30, 0, 0, 0);
    sink_policy(0, 85, 0, 0, 0);
    sink_policy(1, 85, 0, 0, 0);
    g = arm(0);
    play(0);
    while (src_pos[0] < meta[0]) begin
      @(posedge clk);
    end
    commit_set(0, "framing");
    wait_group(g, "framing");
    check_counts(0, "framing");

    // Error flags and their W1C clear
    poll(ERROR, ALL, {30'h0, seg_prior[0] > 0, seg_framing[0] > 0}, 50, "framing: ERROR");
    void'(wr(ERROR, 32'h0));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(ERROR, {30'h0, seg_prior[0] > 0, seg_framing[0] > 0}));
    void'(wr(ERROR, 32'h1));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(ERROR, {30'h0, seg_prior[0] > 0, 1'b0}));
    void'(wr(ERROR, ALL));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(ERROR, 32'h0));
    void'(rdc(STATUS, CORE_READY | ((meta[1] != 0) ? LOCKED : 32'h0)));
    ahb_flush();
  endtask

  // Register file access
  task automatic test_ahb();
    logic [31:0] shadow [0:SET_REGS-1];
    logic [31:0] value;
    int          id;
    int          g;
    real         since;
    logic [11:0] unlisted [0:15];
    logic [2:0]  bad_size [0:2];

    // First transfer on the first hclk edge after hresetn
    #(1.3);
    since = $realtime;
    rst_n = 1'b0;
    hresetn = 1'b0;
    armed = 1'b1;
    quiet_hold = 1'b1;
    abandon();
    fm_reset(-1);
    void'(ahb_push(OP_OWN, ID, 1'b0, 3'd2, '0, 1'b1, ID_VALUE, ALL, 1'b0, 1'b1, 0));
    fork
      begin
        #(4.0 * period_ns);
        rst_n = 1'b1;
      end
      ahb_release(since, 4);
    join
    quiet_hold = 1'b0;
    ahb_flush();
    check_taps("ahb");

    // Reset values
    for (int i = 0; i < SET_REGS; i++) begin
      void'(rdc(set_addr(i), set_default(i)));
      shadow[i] = set_default(i);
    end
    void'(rdc(ID, ID_VALUE));
    void'(rdc(ERROR, 32'h0));
    void'(rdc(FRAME_COUNT, 32'h0));
    void'(rdc(ERROR_COUNT, 32'h0));
    void'(rdc(STATUS, 32'h0, ~CORE_READY));
    wait_ready("ahb");
    void'(rdc(STATUS, CORE_READY));

    // Every configuration register, with other slaves' wait states between
    ahb_other_pct = 35;
    for (int i = 0; i < SET_REGS; i++) begin
      value = rnd();
      if (i == 13) begin
        value = value & 32'h3FF;
      end
      void'(wr(set_addr(i), ALL));
      void'(rdc(set_addr(i), stored_value(i, ALL)));
      void'(wr(set_addr(i), 32'h0));
      void'(rdc(set_addr(i), stored_value(i, 32'h0)));
      void'(wr(set_addr(i), value));
      void'(rdc(set_addr(i), stored_value(i, value)));
      shadow[i] = stored_value(i, value);
    end

    // LINE_LEN clamp
    foreach (unlisted[k]) begin
      unlisted[k] = '0;
    end
    for (int k = 0; k < 14; k++) begin
      case (k)
        0:       value = 32'd0;
        1:       value = 32'd1;
        2:       value = 32'd15;
        3:       value = 32'd16;
        4:       value = 32'd17;
        5:       value = 32'd100;
        6:       value = 32'd511;
        7:       value = 32'd512;
        8:       value = 32'd513;
        9:       value = 32'd1023;
        10:      value = 32'h0000_0400;
        11:      value = 32'h0001_0010;
        12:      value = 32'h8000_0020;
        default: value = ALL;
      endcase
      void'(wr(LINE_LEN, value));
      void'(idle());
      void'(rdc(LINE_LEN, line_len_stored(value)));
    end
    void'(wr(LINE_LEN, shadow[13]));

    // Reserved, unlisted and read-only registers
    unlisted[0]  = 12'h01C;
    unlisted[1]  = 12'h030;
    unlisted[2]  = 12'h034;
    unlisted[3]  = 12'h03C;
    unlisted[4]  = 12'h04C;
    unlisted[5]  = 12'h054;
    unlisted[6]  = 12'h05C;
    unlisted[7]  = 12'h074;
    unlisted[8]  = 12'h078;
    unlisted[9]  = 12'h080;
    unlisted[10] = 12'h0C0;
    unlisted[11] = 12'h100;
    unlisted[12] = 12'h400;
    unlisted[13] = 12'h7FC;
    unlisted[14] = 12'h804;
    unlisted[15] = 12'hFFC;
    foreach (unlisted[k]) begin
      void'(wr(unlisted[k], ALL));
      void'(rdc(unlisted[k], 32'h0));
    end
    for (int i = 1; i <= 4; i++) begin
      if (tap_reserved(i)) begin
        void'(wr(set_addr(i), ALL));
        void'(rdc(set_addr(i), 32'h0));
      end
    end
    void'(wr(ID, 32'h0));
    void'(rdc(ID, ID_VALUE));
    void'(wr(STATUS, ALL));
    void'(wr(FRAME_COUNT, ALL));
    void'(wr(ERROR_COUNT, ALL));
    void'(wr(ERROR, ALL));
    void'(rdc(STATUS, CORE_READY));
    void'(rdc(FRAME_COUNT, 32'h0));
    void'(rdc(ERROR_COUNT, 32'h0));
    void'(rdc(ERROR, 32'h0));
    for (int i = 0; i < SET_REGS; i++) begin
      void'(rdc(set_addr(i), shadow[i]));
    end

    // Narrow and wide sizes, and unaligned words, get a two-cycle ERROR and
    // change nothing
    bad_size[0] = 3'd0;
    bad_size[1] = 3'd1;
    bad_size[2] = 3'd3;
    foreach (bad_size[k]) begin
      void'(ahb_push(OP_OWN, LAT_W0, 1'b1, bad_size[k], ~shadow[5], 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
      void'(ahb_push(OP_OWN, CTRL, 1'b1, bad_size[k], ~shadow[0], 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
      void'(ahb_push(OP_OWN, COMMIT, 1'b1, bad_size[k], ALL, 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
      void'(ahb_push(OP_OWN, 12'h074, 1'b1, bad_size[k], ALL, 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
      void'(ahb_push(OP_OWN, LAT_W0, 1'b0, bad_size[k], '0, 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
      void'(ahb_push(OP_OWN, ID, 1'b0, bad_size[k], '0, 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
    end
    for (int k = 1; k < 4; k++) begin
      void'(ahb_push(OP_OWN, CTRL | 12'(k), 1'b1, 3'd2, ~shadow[0], 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
      void'(ahb_push(OP_OWN, COMMIT | 12'(k), 1'b1, 3'd2, ALL, 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
      void'(ahb_push(OP_OWN, ID | 12'(k), 1'b0, 3'd2, '0, 1'b0, '0, '0, 1'b1, 1'b0, 0));
      void'(idle());
    end
    void'(rdc(STATUS, CORE_READY));
    for (int i = 0; i < SET_REGS; i++) begin
      void'(rdc(set_addr(i), shadow[i]));
    end
    ahb_flush();

    // Read directly after write
    ahb_other_pct = 0;
    void'(wr(LAT_W0, 32'h11));
    void'(rdc(LAT_W0, 32'h11));
    void'(wr(LAT_W1, 32'h22));
    void'(wr(LAT_W1, 32'h33));
    void'(rdc(LAT_W1, 32'h33));
    void'(wr(PERSIST_W, 32'h44));
    void'(rdc(LAT_W1, 32'h33));
    void'(rdc(PERSIST_W, 32'h44));
    void'(wr(CTRL, ALL));
    void'(rdc(CTRL, 32'h3));
    void'(wr(CTRL, 32'h2));
    void'(rdc(CTRL, 32'h2));
    void'(wr(BMODE_MAX, 32'h1234_5678));
    void'(rdc(BMODE_MAX, 32'h5678));
    void'(wr(LINE_LEN, 32'd5));
    void'(rdc(LINE_LEN, 32'd16));
    void'(wr(LINE_LEN, 32'h1234));
    void'(rdc(LINE_LEN, 32'd512));
    void'(wr(LINE_LEN, 32'h40));
    void'(rdc(LINE_LEN, 32'h40));
    void'(wr(POWER_MIN, 32'h55));
    void'(other(2));
    void'(rdc(POWER_MIN, 32'h55));
    void'(other(3));
    void'(wr(VAR_MAX, 32'h66));
    void'(rdc(VAR_MAX, 32'h66));
    void'(wr(WALL_MIN, 32'h07));
    void'(rdc(WALL_MIN, 32'h07));
    void'(wr(WALL_MIN, 32'h08));
    void'(rdc(WALL_MIN, 32'h08));
    void'(other(1));
    void'(wr(AXIAL_COEF1, 32'h99));
    void'(other(0));
    void'(rdc(AXIAL_COEF1, 32'h99));
    void'(wr(AXIAL_COEF2, 32'hAB));
    void'(idle());
    void'(rdc(AXIAL_COEF2, stored_value(3, 32'hAB)));
    void'(wr(AXIAL_COEF0, 32'h1EF));
    void'(rdc(AXIAL_COEF0, 32'hEF));
    for (int i = 1; i <= 4; i++) begin
      void'(wr(set_addr(i), 32'hC0 + 32'(i)));
      void'(rdc(set_addr(i), stored_value(i, 32'hC0 + 32'(i))));
    end
    void'(wr(ID, ALL));
    void'(rdc(ID, ID_VALUE));
    void'(wr(12'h074, ALL));
    void'(rdc(12'h074, 32'h0));
    void'(wr(STATUS, ALL));
    void'(rdc(STATUS, CORE_READY));
    void'(wr(FRAME_COUNT, ALL));
    void'(rdc(FRAME_COUNT, 32'h0));
    void'(wr(ERROR_COUNT, ALL));
    void'(rdc(ERROR_COUNT, 32'h0));
    void'(wr(ERROR, ALL));
    void'(rdc(ERROR, 32'h0));
    void'(wr(COMMIT, 32'hFFFF_FFFE));
    void'(rdc(STATUS, CORE_READY));
    void'(rdc(STATUS, CORE_READY));
    ahb_flush();

    // Stream with a framing error and a frame memory that starts in mid-frame
    ahb_other_pct = 20;
    stage(0);
    ahb_flush();
    ahb_other_pct = 0;
    id = wr(COMMIT, 32'h1);
    void'(rdc(STATUS, PENDING, PENDING));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(STATUS, PENDING, PENDING));
    commit_idle("ahb");
    fm_skip = seg_skip[0];
    g = arm(0);
    play(0);
    wait_group(g, "ahb stream");
    check_counts(0, "ahb stream");
    poll(ERROR, ALL, 32'h3, 50, "ahb: ERROR");
    void'(wr(ERROR, 32'h0));
    void'(rdc(ERROR, 32'h3));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(ERROR, 32'h3));
    void'(wr(ERROR, 32'h1));
    void'(rdc(ERROR, 32'h2));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(ERROR, 32'h2));
    void'(wr(ERROR, 32'h2));
    void'(rdc(ERROR, 32'h0));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(ERROR, 32'h0));
    void'(rdc(STATUS, CORE_READY | LOCKED));
    ahb_flush();

    // hresetn alone: staging defaults, the core keeps its set and counts
    ahb_other_pct = 0;
    #(3.7);
    since = $realtime;
    hresetn = 1'b0;
    void'(ahb_push(OP_OWN, LAT_W1, 1'b1, 3'd2, 32'h5A, 1'b0, '0, '0, 1'b0, 1'b1, 0));
    void'(rdc(LAT_W1, 32'h5A));
    ahb_release(since, 4);
    ahb_flush();
    for (int i = 0; i < SET_REGS; i++) begin
      if (i != 6) begin
        void'(rdc(set_addr(i), set_default(i)));
      end
    end
    for (int n = 0; n < 8; n++) begin
      void'(rdc(ERROR, 32'h0));
      void'(other(4));
    end
    ahb_flush();
    check_counts(0, "ahb after hresetn");
    poll(STATUS, ALL, CORE_READY | LOCKED, 20, "ahb after hresetn: STATUS");
    g = arm(1);
    play(1);
    wait_group(g, "ahb stream after hresetn");
    check_counts(1, "ahb stream after hresetn");
    void'(rdc(ERROR, 32'h0));

    // rst_n alone: the reload brings the committed defaults
    ahb_flush();
    ahb_hold_new = 1'b1;
    void'(rdc(LAT_W1, 32'h5A));
    ahb_hold_new = 1'b0;
    core_reset(4, -1, 1'b1);
    ahb_flush();
    wait_ready("ahb after rst_n");
    poll(FRAME_COUNT, 32'hFFFF, 32'h0, 100, "ahb after rst_n: FRAME_COUNT");
    poll(ERROR_COUNT, 32'hFFFF, 32'h0, 100, "ahb after rst_n: ERROR_COUNT");
    g = arm(2);
    play(2);
    wait_group(g, "ahb stream after rst_n");
    check_counts(2, "ahb stream after rst_n");

    // A commit on the first edge after rst_n lands in the reload
    stage(0);
    ahb_flush();
    ahb_hold_new = 1'b1;
    void'(wr(COMMIT, 32'h1));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(STATUS, PENDING, PENDING));
    ahb_hold_new = 1'b0;
    core_reset(4, -1, 1'b1);
    commit_idle("ahb commit in reload");
    wait_ready("ahb commit in reload");
    g = arm(3);
    play(3);
    wait_group(g, "ahb stream after the commit in reload");
    check_counts(3, "ahb stream after the commit in reload");

    // A commit on the first edge after hresetn brings the defaults
    #(2.9);
    since = $realtime;
    hresetn = 1'b0;
    void'(ahb_push(OP_OWN, COMMIT, 1'b1, 3'd2, 32'h1, 1'b0, '0, '0, 1'b0, 1'b1, 0));
    void'(rdc(ID, ID_VALUE));
    void'(rdc(STATUS, PENDING, PENDING));
    ahb_release(since, 4);
    commit_idle("ahb commit after hresetn");
    g = arm(4, -1, -1, 1);
    play(4);
    wait_group(g, "ahb stream after the commit after hresetn");
    check_counts(4, "ahb stream after the commit after hresetn");

    // Staging writes and a COMMIT right after hresetn are copied after the
    // default load
    #(2.9);
    since = $realtime;
    hresetn = 1'b0;
    stage_early(1);
    ahb_release(since, 4);
    commit_idle("ahb early commit after hresetn");
    g = arm(5, -1, -1, 0);
    play(5);
    wait_group(g, "ahb stream after the early commit after hresetn");
    check_counts(5, "ahb stream after the early commit after hresetn");

    // The same with both resets
    #(2.9);
    since = $realtime;
    rst_n = 1'b0;
    hresetn = 1'b0;
    quiet_hold = 1'b1;
    abandon();
    fm_reset(-1);
    stage_early(2);
    fork
      begin
        #(4.0 * period_ns);
        rst_n = 1'b1;
      end
      ahb_release(since, 4);
    join
    quiet_hold = 1'b0;
    commit_idle("ahb early commit after both resets");
    wait_ready("ahb early commit after both resets");
    g = arm(6, -1, -1, 0);
    play(6);
    wait_group(g, "ahb stream after the early commit after both resets");
    check_counts(6, "ahb stream after the early commit after both resets");

    // A read on the first edge after hresetn
    #(2.9);
    since = $realtime;
    hresetn = 1'b0;
    void'(ahb_push(OP_OWN, ID, 1'b0, 3'd2, '0, 1'b1, ID_VALUE, ALL, 1'b0, 1'b1, 0));
    void'(rdc(LAT_W1, 32'd128));
    ahb_release(since, 4);
    ahb_flush();
  endtask

  // Commits between frames, queued commits, commits at a frame start
  task automatic test_commit();
    int g;
    int old_set;
    int new_set;
    int frame;
    int first;
    int iterations;
    int start_b;
    int length_b;
    int saw_old;
    int saw_new;
    int groups [0:63];

    start_run();
    commit_set(0, "commit");
    g = arm(0);
    play(0);

    // Sweep frames after the set sequence: P (set 6) and Q (set 7) alternate
    // on contents A and B; frame k may show either set, frame k + 1 the new
    frame      = meta[13];
    iterations = meta[14];
    first      = meta[15];
    start_b    = src_nplay[0];
    length_b   = seg_ncorr[1];
    groups[0]  = arm(1, -1, -1, frame & 1);
    play(1);
    groups[1]  = arm(2, -1, -1, (frame + 1) & 1);
    play(2);
    old_set = 6;
    for (int i = 0; i < iterations; i++) begin
      new_set = (old_set == 6) ? 7 : 6;
      groups[2 + 2 * i] = arm((old_set == 6) ? 1 : 3, (new_set == 6) ? 1 : 3, -1,
                              (frame + 2 + 2 * i) & 1);
      play(1);
      groups[3 + 2 * i] = arm((new_set == 6) ? 2 : 4, -1, -1, (frame + 3 + 2 * i) & 1);
      play(2);
      old_set = new_set;
    end

    // Every setting changes in mid-frame 1
    while (src_pos[0] < meta[0]) begin
      @(posedge clk);
    end
    commit_set(1, "commit S1");

    // A commit at the start of frame 4 is held until its first pixel has
    // passed; a second commit queues behind it and takes the later writes
    stage(2);
    ahb_flush();
    while (src_pos[0] < meta[1]) begin
      @(posedge clk);
    end
    void'(wr(COMMIT, 32'h1));
    void'(rdc(STATUS, PENDING, PENDING | QUEUED));
    void'(wr(set_addr(meta[5]), 32'(meta[6])));
    void'(wr(set_addr(meta[7]), 32'(meta[8])));
    void'(wr(COMMIT, 32'h1));
    void'(rdc(STATUS, PENDING | QUEUED, PENDING | QUEUED));
    void'(wr(COMMIT, 32'h1));
    void'(rdc(STATUS, PENDING | QUEUED, PENDING | QUEUED));
    commit_idle("commit queued");

    // Staging writes after a commit stay out of it
    while (src_pos[0] < meta[2]) begin
      @(posedge clk);
    end
    stage(4);
    void'(wr(COMMIT, 32'h1));
    void'(rdc(STATUS, PENDING, PENDING | QUEUED));
    void'(wr(set_addr(meta[9]), 32'(meta[10])));
    void'(wr(set_addr(meta[11]), 32'(meta[12])));
    commit_idle("commit S4");
    while (src_pos[0] < meta[3]) begin
      @(posedge clk);
    end
    void'(wr(COMMIT, 32'h1));
    void'(rdc(STATUS, PENDING, PENDING | QUEUED));
    commit_idle("commit S5");

    // Into the sweep with set P
    while (src_pos[0] < meta[4]) begin
      @(posedge clk);
    end
    commit_set(6, "commit P");
    wait_group(g, "commit set sequence");

    saw_old = 0;
    saw_new = 0;
    old_set = 6;
    for (int i = 0; i < iterations; i++) begin
      new_set = (old_set == 6) ? 7 : 6;
      stage(new_set);
      ahb_flush();
      while (src_pos[0] < start_b + (2 + 2 * i) * length_b + first + 2 * i) begin
        @(posedge clk);
      end
      void'(wr(COMMIT, 32'h1));
      void'(rdc(STATUS, PENDING, PENDING | QUEUED));
      commit_idle("commit sweep");
      wait_group(groups[2 + 2 * i], "commit sweep");
      if (winner(groups[2 + 2 * i]) == 0) begin
        saw_old++;
      end else begin
        saw_new++;
      end
      old_set = new_set;
    end
    wait_group(groups[1 + 2 * iterations], "commit sweep");
    info($sformatf("frame-start commits: %0d took effect at once, %0d a frame later", saw_new,
                   saw_old));
    if (saw_old == 0 || saw_new == 0) begin
      fail("the commit sweep did not cross the frame start");
    end
    poll(FRAME_COUNT, 32'hFFFF, 32'(frame + 2 + 2 * iterations), 100, "commit: FRAME_COUNT");
    poll(ERROR_COUNT, 32'hFFFF, 32'h0, 100, "commit: ERROR_COUNT");
  endtask

  // Resets in mid-traffic with the sources running on
  task automatic test_reset();
    int  g;
    real since;

    start_run();
    commit_set(0, "reset");
    g = arm(0);
    play(0);

    // rst_n alone, the inputs stopped at different beats
    while (src_pos[0] < meta[0]) begin
      @(posedge clk);
    end
    src_pause[0] = 1'b1;
    repeat (8) @(posedge clk);
    #(3.1);
    if (gc == g && ci < meta[3]) begin
      fail($sformatf("only %0d pixels before the core reset, expected %0d", ci, meta[3]));
    end
    info($sformatf("core reset with correlation at beat %0d, B-mode at beat %0d", src_pos[0],
                   src_pos[1]));
    ahb_flush();
    ahb_hold_new = 1'b1;
    void'(wr(BMODE_MAX, set_value[0][12]));
    void'(rdc(BMODE_MAX, set_value[0][12]));
    ahb_hold_new = 1'b0;
    fork
      core_reset(20, 1, 1'b1);
    join_none
    #(0.1);
    g = arm(1);
    wait (rst_n);
    repeat (40) @(posedge clk);
    src_pause[0] = 1'b0;
    ahb_flush();

    // hresetn alone: the streams run on
    while (src_pos[0] < meta[1]) begin
      @(posedge clk);
    end
    #(5.3);
    since = $realtime;
    hresetn = 1'b0;
    void'(ahb_push(OP_OWN, LAT_W0, 1'b1, 3'd2, 32'h33, 1'b0, '0, '0, 1'b0, 1'b1, 0));
    void'(rdc(LAT_W0, 32'h33));
    void'(rdc(CTRL, 32'h3));
    void'(rdc(LINE_LEN, 32'h200));
    void'(rdc(ERROR, 32'h0));
    ahb_release(since, 6);
    ahb_flush();

    // Both resets
    while (src_pos[0] < meta[2]) begin
      @(posedge clk);
    end
    #(7.7);
    if (gc == g && ci < meta[4]) begin
      fail($sformatf("only %0d pixels before both resets, expected %0d", ci, meta[4]));
    end
    since = $realtime;
    rst_n = 1'b0;
    hresetn = 1'b0;
    quiet_hold = 1'b1;
    abandon();
    fm_reset(2);
    g = arm(2);
    #(10.0 * period_ns);
    rst_n = 1'b1;
    void'(ahb_push(OP_OWN, ID, 1'b0, 3'd2, '0, 1'b1, ID_VALUE, ALL, 1'b0, 1'b1, 0));
    ahb_release(since, 30);
    quiet_hold = 1'b0;
    ahb_flush();
    wait_group(g, "reset");
    check_counts(2, "reset");

    reset_status();
  endtask

  // Snapshot age bound with no late synchronizer resolution
  localparam int SNAPSHOT_HCLK = 8;
  localparam int SNAPSHOT_CLK  = 10;
  localparam int RETAKE_CLK    = 8;
  localparam int STATUS_RESET  = 48;
  localparam int STATUS_READS  = 28;
  localparam int STATUS_FRAMES = 21;
  localparam int STATUS_ERRORS = 24;

  // rst_n alone in mid-cycle with the block locked, STATUS read back to back.
  // Every read that ends its address phase later than the snapshot age after
  // the assertion, with one capture taken again, and before the release,
  // shows the reset in every field.
  task automatic reset_status();
    string       what;
    logic [31:0] value;
    logic [11:0] addr;
    int          first;
    int          checked [3];
    bit          shown;
    real         since;
    real         released;
    real         age;
    real         edge_time;

    what = "status in core reset";
    rd(STATUS, value);
    if ((value & (CORE_READY | LOCKED)) != (CORE_READY | LOCKED)) begin
      fail($sformatf("%s: STATUS reads %08h before the reset, expected CORE_READY and LOCKED",
                     what, value));
    end
    rd(FRAME_COUNT, value);
    if (value[15:0] == 16'd0) begin
      fail($sformatf("%s: FRAME_COUNT reads 0 before the reset", what));
    end
    void'(wr(ERROR, ALL));
    ahb_flush();

    // Reads queued from the assertion on
    @(posedge clk);
    #(period_ns / 2.0);
    first = ahb_issued;
    for (int n = 0; n < STATUS_READS; n++) begin
      addr = (n == STATUS_FRAMES) ? FRAME_COUNT : (n == STATUS_ERRORS) ? ERROR_COUNT : STATUS;
      void'(ahb_push(OP_OWN, addr, 1'b0, 3'd2, '0, 1'b0, '0, '0, 1'b0, 1'b0, 0));
    end
    since    = $realtime;
    released = since + real'(STATUS_RESET) * period_ns;
    age      = real'(SNAPSHOT_HCLK) * HPERIOD + real'(SNAPSHOT_CLK + RETAKE_CLK) * period_ns;
    fork
      core_reset(STATUS_RESET, -1);
    join_none
    ahb_flush();

    // The data phase ends one hclk cycle after the address phase
    checked = '{0, 0, 0};
    shown = 1'b0;
    for (int n = 0; n < STATUS_READS; n++) begin
      addr = (n == STATUS_FRAMES) ? FRAME_COUNT : (n == STATUS_ERRORS) ? ERROR_COUNT : STATUS;
      value = ahb_data[first + n];
      edge_time = ahb_time[first + n] - HPERIOD;
      if (addr == STATUS && !shown && !value[2]) begin
        shown = 1'b1;
        info($sformatf("%s: CORE_READY reads 0 %0.1f hclk cycles after rst_n fell", what,
                       (edge_time - since) / HPERIOD));
      end
      if (edge_time > since + age && edge_time < released) begin
        if (addr == STATUS && (value & (CORE_READY | LOCKED)) != 32'd0) begin
          fail($sformatf("%s: STATUS reads %08h %0.1f hclk cycles after rst_n fell", what,
                         value, (edge_time - since) / HPERIOD));
        end else if (addr != STATUS && value[15:0] != 16'd0) begin
          fail($sformatf("%s: %03h reads %08h %0.1f hclk cycles after rst_n fell", what, addr,
                         value, (edge_time - since) / HPERIOD));
        end
        checked[(addr == STATUS) ? 0 : (addr == FRAME_COUNT) ? 1 : 2]++;
      end
    end
    if (checked[0] == 0 || checked[1] == 0 || checked[2] == 0) begin
      fail($sformatf("%s: %0d, %0d and %0d reads of STATUS, FRAME_COUNT and ERROR_COUNT judged",
                     what, checked[0], checked[1], checked[2]));
    end

    // The reset sets no error bit
    wait (rst_n);
    wait_ready(what);
    void'(rdc(FRAME_COUNT, 32'h0));
    void'(rdc(ERROR, 32'h0));
    ahb_flush();
  endtask

  // Minimum-length resets in every cycle of a commit handshake
  task automatic test_handshake();
    int          id;
    int          g;
    int          cur;
    int          next;
    int          frames;
    int          span;
    int          clk_steps;
    int          hclk_steps;
    real         commit_time;
    longint      commit_hcyc;
    logic [31:0] value;
    int          reload_ended;
    int          reload_again;

    start_run();
    stage(0);
    id = wr(COMMIT, 32'h1);
    ahb_wait(id);
    commit_hcyc = hcyc;
    value = PENDING;
    while ((value & (PENDING | QUEUED)) != 0 && hcyc < commit_hcyc + 200) begin
      rd(STATUS, value);
    end
    span = int'(hcyc - commit_hcyc);
    clk_steps  = int'(real'(span) * HPERIOD / period_ns) + 3;
    hclk_steps = span + 2;
    info($sformatf("commit handshake %0d hclk cycles; %0d rst_n and %0d hresetn offsets", span,
                   clk_steps, hclk_steps));
    g = arm(0, -1, -1, 0);
    play(0);
    wait_group(g, "handshake first frame");
    cur    = 0;
    frames = 1;

    // rst_n alone: the reload brings the new set
    for (int d = 0; d < clk_steps; d++) begin
      next = 1 - cur;
      stage(next);
      id = wr(COMMIT, 32'h1);
      ahb_wait(id);
      commit_time = ahb_time[id];
      #(commit_time + real'(d) * period_ns + 0.37 * period_ns - $realtime);
      fork
        core_reset(4, -1);
      join_none
      #(0.1);
      g = arm(next, -1, -1, 0);
      play(0);
      wait_group(g, $sformatf("handshake rst_n offset %0d", d));
      commit_idle($sformatf("handshake rst_n offset %0d", d));
      wait_ready("handshake");
      cur    = next;
      frames = 1;
    end

    // hresetn alone: the core keeps the old or the new set, never a mix.
    // Half-period steps put the reset on both phases of hclk.
    for (int d = 0; d < 2 * hclk_steps; d++) begin
      next = 1 - cur;
      stage(next);
      id = wr(COMMIT, 32'h1);
      ahb_wait(id);
      commit_time = ahb_time[id];
      #(commit_time + real'(d) * HPERIOD / 2.0 + 3.0 - $realtime);
      ahb_reset(4);
      g = arm(next, cur, -1, frames & 1);
      play(0);
      wait_group(g, $sformatf("handshake hresetn offset %0d", d));
      cur = (winner(g) == 0) ? next : cur;
      frames++;
      commit_idle($sformatf("handshake hresetn offset %0d", d));
      wait_ready("handshake");
    end

    // Both: the defaults, loaded once both have ended
    for (int d = 0; d < hclk_steps; d++) begin
      next = 1 - cur;
      stage(next);
      id = wr(COMMIT, 32'h1);
      ahb_wait(id);
      commit_time = ahb_time[id];
      #(commit_time + real'(d) * HPERIOD + 3.0 - $realtime);
      fork
        both_resets(4, 4, -1);
      join_none
      #(0.1);
      g = arm(2, -1, -1, 0);
      play(2);
      wait (rst_n && hresetn && !quiet_hold);
      wait_group(g, $sformatf("handshake both offset %0d", d));
      commit_idle($sformatf("handshake both offset %0d", d));
      wait_ready("handshake");
      cur = next;
    end

    // hresetn cuts off the reload after rst_n: the reload is served again,
    // with Z (set 3) when it had ended before, else with the defaults
    reload_ended = 0;
    reload_again = 0;
    for (int d = 0; d < hclk_steps + 4; d++) begin
      commit_set(3, "handshake Z");
      fork
        core_reset(4, -1);
      join_none
      #(0.1);
      g = arm(3, 2, -1, 0);
      play(2);
      wait (rst_n);
      #(real'(d) * HPERIOD + 3.0);
      ahb_reset(4);
      wait_group(g, $sformatf("handshake reload offset %0d", d));
      if (winner(g) == 0) begin
        reload_ended++;
      end else begin
        reload_again++;
      end
      commit_idle($sformatf("handshake reload offset %0d", d));
      wait_ready("handshake");
    end
    info($sformatf("reloads cut off by hresetn: %0d had ended, %0d were served again",
                   reload_ended, reload_again));
    if (reload_ended == 0 || reload_again == 0) begin
      fail("the hresetn sweep did not cross the reload");
    end

    // The expected reload frame must come from the register defaults of the
    // bench's K, or the check below proves nothing
    for (int i = 0; i < SET_REGS; i++) begin
      if (stored_value(i, set_value[2][i]) != set_default(i)) begin
        fail($sformatf("handshake: set 2 register %03h is %08h, the default is %08h",
                       set_addr(i), set_value[2][i], set_default(i)));
      end
    end

    // hresetn alone leaves X in the core, and a later rst_n alone reloads
    // the committed set, which the AHB reset has returned to the defaults
    commit_set(0, "handshake X before hresetn");
    g = arm(0, -1, -1, 1);
    play(0);
    wait_group(g, "handshake X before hresetn");
    #(3.0);
    ahb_reset(4);
    repeat (16) @(posedge hclk);
    wait_ready("handshake after hresetn");
    void'(rdc(STATUS, CORE_READY, PENDING | QUEUED | CORE_READY));
    ahb_flush();
    g = arm(0, -1, -1, 0);
    play(0);
    wait_group(g, "handshake X kept after hresetn");
    fork
      core_reset(4, -1);
    join_none
    #(0.1);
    g = arm(2, -1, -1, 0);
    play(2);
    wait_group(g, "handshake defaults after hresetn and rst_n");

    // Fresh counts show a snapshot taken after the reload
    check_counts(2, "handshake defaults after rst_n");
    poll(STATUS, ALL, CORE_READY | LOCKED, 20, "handshake defaults after rst_n: STATUS");
  endtask

  // Persistence: step response, back-to-back frames, LINE_LEN change, a
  // frame memory that starts in mid-frame
  task automatic test_persist();
    int g;

    start_run();
    commit_set(0, "persist");
    g = arm(0);
    play(0);
    wait_group(g, "persist step");
    commit_set(1, "persist");
    g = arm(1);
    play(1);
    wait_group(g, "persist back-to-back");
    commit_set(2, "persist");
    g = arm(2);
    play(2);
    wait_group(g, "persist LINE_LEN change");
    check_counts(2, "persist");

    #(4.4);
    fork
      core_reset(6, 3);
    join_none
    #(0.1);
    wait (rst_n);
    wait_ready("persist");
    g = arm(3);
    play(3);
    wait_group(g, "persist mid-frame memory");
    check_counts(3, "persist mid-frame memory");
    poll(ERROR, 32'h2, 32'h2, 50, "persist: ERROR.PRIOR");
  endtask

  // Until the frame memory has handed every word back
  task automatic realign_returned(string what);
    int waited;

    waited = 0;
    while (fm_word.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        finish_fail({what, ": the frame memory kept its words"});
      end
    end
  endtask

  // One eligible frame, two without a prior, then three of 20 pixels, while
  // the frame memory returns after 300 cycles or m_fwr is held
  task automatic realign_late(string what, bit held);
    int g;

    commit_set(2, what);
    fork
      core_reset(6, -1);
    join_none
    #(0.1);
    wait (rst_n);
    wait_ready(what);
    fm_latency = 1;
    g = arm(2);
    play(2);
    wait_group(g, {what, ": frame 0"});
    realign_returned(what);

    if (held) begin
      sink_stall[1] = 1 << 30;
    end else begin
      fm_latency = 300;
    end
    void'(arm(3));
    play(3);
    commit_set(3, what);
    void'(arm(4));
    play(4);
    commit_set(4, what);
    g = arm(5);
    play(5);
    if (held) begin
      repeat (400) @(posedge clk);
      sink_stall[1] = 0;
    end
    wait_group(g, {what, ": frames 1 to 5"});
    check_counts(5, what);
    fm_latency = 1;
  endtask

  // Leftover words of frame 0 ahead of a LINE_LEN change, then frames that
  // take their prior after frames without one
  task automatic test_realign();
    int g;

    start_run();
    fm_latency = 1;
    commit_set(0, "realign leftovers");
    g = arm(0);
    play(0);
    wait_group(g, "realign leftovers: frames 0 and 1");
    realign_returned("realign leftovers");
    commit_set(1, "realign leftovers");
    g = arm(1);
    play(1);
    wait_group(g, "realign leftovers: frames 2 to 4");
    check_counts(1, "realign leftovers");

    realign_late("realign late memory", 1'b0);
    realign_late("realign held m_fwr", 1'b1);

    // Return from word 5 of frame 0, then a LINE_LEN change
    fork
      core_reset(6, 6);
    join_none
    #(0.1);
    wait (rst_n);
    wait_ready("realign lost first word");
    g = arm(6);
    play(6);
    wait_group(g, "realign lost first word: frame 0");
    commit_set(2, "realign lost first word");
    g = arm(7);
    play(7);
    wait_group(g, "realign lost first word: frames 1 and 2");
    check_counts(7, "realign lost first word");
  endtask

  // Realignment after dropped beats and mid-line restarts, then a commit in
  // a continuous stream of one-line frames, shorter than the pipeline
  task automatic test_align();
    int     g;
    int     frames;
    int     commit_frame;
    int     counted;
    int     base;
    int     length;
    int     first_new;
    longint commit_cyc;
    longint cleared_cyc;
    longint start_cyc;
    bit     ended;
    longint longest;
    int     groups [0:127];

    start_run();
    commit_set(0, "align");
    source_gaps(0, 15, 10, 5, 30, 10, 5, 20);
    source_gaps(1, 15, 10, 5, 30, 10, 5, 20);
    sink_policy(0, 80, 5, 5, 40);
    sink_policy(1, 80, 5, 5, 40);
    g = arm(0);
    play(0);
    wait_group(g, "align realignment");
    check_counts(0, "align realignment");

    // One-line frames: contents A and B alternate, each under X or Y
    source_gaps(0, 0, 0, 0, 0, 0, 0, 0);
    source_gaps(1, 0, 0, 0, 0, 0, 0, 0);
    sink_policy(0, 100, 0, 0, 0);
    sink_policy(1, 100, 0, 0, 0);
    commit_set(1, "align X");
    stage(2);
    ahb_flush();
    frames       = meta[0];
    commit_frame = meta[1];
    counted      = seg_frames[0];
    base         = src_nplay[0];
    length       = seg_ncorr[1];
    if (frames > 128) begin
      finish_fail("too many one-line frames");
    end
    for (int k = 0; k < frames; k++) begin
      groups[k] = arm(1 + k % 2, 3 + k % 2, -1, (counted + k) & 1);
      play(1 + k % 2);
    end
    while (src_pos[0] <= base + commit_frame * length) begin
      @(posedge clk);
    end
    commit_cyc = cyc;
    void'(wr(COMMIT, 32'h1));
    void'(rdc(STATUS, PENDING, PENDING));
    commit_wait("align commit in one-line frames", ended);
    cleared_cyc = ended ? cyc : longint'(1) << 62;
    if (!ended || src_pos[0] >= base + (frames - 8) * length) begin
      fail($sformatf("the commit did not end while the one-line frames ran (beat %0d of %0d)",
                     src_pos[0] - base, frames * length));
    end
    wait_group(groups[frames - 1], "align one-line frames");

    // A frame started before the COMMIT write keeps X, one started after
    // COMMIT_PENDING read 0 takes Y, and X never follows Y
    first_new = -1;
    for (int k = 0; k < frames; k++) begin
      start_cyc = src_edge[0][base + k * length];
      if (winner(groups[k]) == 1) begin
        if (first_new < 0) begin
          first_new = k;
        end
        if (start_cyc < commit_cyc) begin
          fail($sformatf("one-line frame %0d started before the commit and shows the new set",
                         k));
        end
      end else begin
        if (first_new >= 0) begin
          fail($sformatf("one-line frame %0d shows the old set after frame %0d showed the new",
                         k, first_new));
        end
        if (start_cyc > cleared_cyc) begin
          fail($sformatf("one-line frame %0d started after the commit ended and shows the old set",
                         k));
        end
      end
    end
    longest = 0;
    for (int i = base + 1; i < base + frames * length; i++) begin
      if (src_edge[0][i] - src_edge[0][i - 1] > longest) begin
        longest = src_edge[0][i] - src_edge[0][i - 1];
      end
    end
    info($sformatf("commit written in one-line frame %0d, first frame with the new set %0d",
                   commit_frame, first_new));
    info($sformatf("one-line frames: %0d beats in %0d cycles, longest step %0d cycles",
                   frames * length, src_edge[0][base + frames * length - 1] - src_edge[0][base] + 1,
                   longest));
    check_counts(1, "align one-line frames");
  endtask

  // In test_mode every clock gate is on, so every register behind a gate
  // takes its input on each clk edge. A pipeline held by m_color_tready then
  // fills with the pixel at the head of its inputs, and the pixels that it
  // releases carry that pixel's color. A stage whose gate stays off keeps the
  // pixel that it held, and that pixel's color leaves instead. The same holds
  // for the register sets: a staging write reaches the held pixels without a
  // COMMIT, through the committed set, the core copy and each unit's copy.
  localparam int          GATES_BEATS     = 64;
  localparam int          GATES_SETTLE    = 40;
  localparam logic [63:0] GATES_STRONG    = {24'h40_0000, 20'h1_8000, 20'h2_0000};
  localparam logic [15:0] GATES_ECHO_HIGH = 16'hF000;
  localparam logic [15:0] GATES_ECHO_LOW  = 16'h0100;
  localparam logic [31:0] GATES_BMODE_MAX = 32'h8000;
  localparam logic [31:0] GATES_VAR_MAX   = 32'd100;
  localparam int          GATES_WORDS     = 8;
  localparam int          GATES_RAMP      = 64;

  // Eight beats give seven pixels, few enough to be held by m_color's buffer,
  // the threshold unit and the estimator alone
  localparam int GATES_BURST = 8;

  // m_color leaves through a two-entry buffer that holds its pixels in every
  // mode, so the first three beats are zero: the two pixels held there and
  // the neighbour of the second
  localparam int GATES_ZERO_LEAD = 3;
  localparam int GATES_BUFFERED  = 2;

  // Zero R1 and R0 give VEL 71, VAR 0 and PCODE 0, in color under the defaults
  localparam logic [31:0] GATES_ZERO_COLOR = 32'h0100_0047;

  // The strong beat keeps R0 = 2^22 (PCODE 176) and has VAR 246, so
  // GATES_VAR_MAX leaves it without color
  localparam logic [31:0] GATES_STRONG_HIDDEN = 32'h00B0_0000;

  // Zero beats, strong from first up to stop, in lines of line_len (one
  // line when 0)
  function automatic void gates_play(int first, int stop, int beats = GATES_BEATS,
                                     int line_len = 0);
    bit in_run;
    bit last;

    for (int i = 0; i < beats; i++) begin
      in_run         = (i >= first && i < stop);
      last           = (line_len > 0) && (i % line_len == line_len - 1);
      corr_mem[i]    = {last, i == 0, in_run ? GATES_STRONG : 64'd0};
      bmode_mem[i]   = {last, i == 0, in_run ? GATES_ECHO_HIGH : GATES_ECHO_LOW};
      src_play[0][i] = i;
      src_play[1][i] = i;
    end
    for (int s = 0; s < 2; s++) begin
      src_nplay[s] = beats;
      src_pos[s]   = 0;
      src_hold[s]  = 1'b0;
      src_gap[s]   = 0;
      src_pause[s] = 1'b0;
      source_gaps(s, 0, 0, 0, 0, 0, 0, 0);
    end
  endfunction

  // Until the inputs have stopped for GATES_SETTLE cycles
  task automatic gates_settle(string what);
    int     moved;
    longint still;
    longint since;

    since = cyc;
    moved = src_pos[0];
    still = 0;
    while (src_pos[0] == 0 || still < GATES_SETTLE) begin
      @(posedge clk);
      if (src_pos[0] != moved) begin
        moved = src_pos[0];
        still = 0;
      end else begin
        still++;
      end
      if (cyc - since > 2000) begin
        fail($sformatf("%s: the inputs took no beat or never stopped (%0d beats)", what,
                       src_pos[0]));
        return;
      end
    end
  endtask

  // Play the line with m_color held, until the inputs stop and the held
  // pipeline has settled; taken is the number of beats accepted meanwhile
  task automatic gates_hold(string what, int first, int stop, output int taken,
                            input int beats = GATES_BEATS);
    sink_policy(0, 0, 0, 0, 0);
    sink_policy(1, 0, 0, 0, 0);
    color_seen.delete();
    gates_play(first, stop, beats);
    gates_settle(what);
    taken = src_pos[0];
    if (src_pos[1] != taken) begin
      fail($sformatf("%s: %0d correlation and %0d B-mode beats taken while held", what, taken,
                     src_pos[1]));
    end
  endtask

  // Take every pixel; the frame words stay in the write-back FIFO
  task automatic gates_release(string what, int taken);
    longint since;

    color_collect = 1'b1;
    sink_policy(0, 100, 0, 0, 0);
    since = cyc;
    while (src_pos[0] < src_nplay[0] || src_pos[1] < src_nplay[1]) begin
      @(posedge clk);
      if (cyc - since > 2000) begin
        fail($sformatf("%s: beats %0d and %0d of %0d taken after the release", what, src_pos[0],
                       src_pos[1], src_nplay[0]));
        break;
      end
    end
    repeat (2 * LATENCY) @(posedge clk);
    sink_policy(0, 0, 0, 0, 0);
    color_collect = 1'b0;
    if (color_seen.size() < taken) begin
      fail($sformatf("%s: %0d pixels left after the release, %0d beats were held", what,
                     color_seen.size(), taken));
    end
  endtask

  // Every pixel has the zero color or the other color given, which must
  // then show at least once
  function automatic void gates_check(string what, logic [31:0] other = GATES_ZERO_COLOR);
    string       expected;
    logic [31:0] pixel;
    int          wrong;
    int          shown;

    expected = (other == GATES_ZERO_COLOR) ? $sformatf("%08h", other)
                                           : $sformatf("%08h or %08h", GATES_ZERO_COLOR, other);
    wrong = 0;
    shown = 0;
    for (int i = 0; i < color_seen.size(); i++) begin
      pixel = color_seen[i][31:0];
      if (pixel != GATES_ZERO_COLOR && pixel != other) begin
        if (wrong < 4) begin
          fail($sformatf("%s: pixel %0d of %0d is %08h, expected %s", what, i, color_seen.size(),
                         pixel, expected));
        end
        wrong++;
      end else if (pixel != GATES_ZERO_COLOR) begin
        shown++;
      end
    end
    if (other != GATES_ZERO_COLOR && shown == 0) begin
      fail($sformatf("%s: no pixel is %08h", what, other));
    end
    info($sformatf("%s: %0d pixels, %0d of them %08h, %0d wrong", what, color_seen.size(),
                   color_seen.size() - shown - wrong, GATES_ZERO_COLOR, wrong));
  endfunction

  task automatic gates_core_reset();
    fork
      core_reset(4, -1);
    join_none
    #(0.1);
    wait (rst_n);
    wait_ready("gates core reset");
  endtask

  // Staging registers written while the strong line is held, with no COMMIT:
  // every pixel released takes the new value
  task automatic gates_setting(string what, logic [11:0] addr [$], logic [31:0] value,
                               int held, logic [31:0] other = GATES_ZERO_COLOR);
    int taken;

    gates_core_reset();
    gates_hold(what, GATES_ZERO_LEAD, GATES_BEATS, taken);
    if (taken != held) begin
      fail($sformatf("%s: %0d beats taken while held, %0d before", what, taken, held));
    end
    foreach (addr[i]) begin
      void'(wr(addr[i], value));
    end
    ahb_flush();
    repeat (GATES_SETTLE) @(posedge clk);
    gates_release(what, taken);
    gates_check(what, other);
    foreach (addr[i]) begin
      for (int k = 0; k < SET_REGS; k++) begin
        if (set_addr(k) == addr[i]) begin
          void'(wr(addr[i], set_default(k)));
        end
      end
    end
    ahb_flush();
  endtask

  // A burst shorter than the held pipeline leaves a bubble at the head of the
  // inputs. The valid flags behind gates take it on every edge, so the held
  // pixels behind m_color's buffer are lost and only the buffered ones leave.
  task automatic gates_burst();
    int taken;

    gates_core_reset();
    gates_hold("burst", GATES_BURST, GATES_BURST, taken, GATES_BURST);
    if (taken != GATES_BURST) begin
      fail($sformatf("burst: %0d of %0d beats taken while held", taken, GATES_BURST));
    end
    gates_release("burst", 0);
    if (color_seen.size() != GATES_BUFFERED) begin
      fail($sformatf("burst: %0d pixels left after the release, expected the %0d buffered",
                     color_seen.size(), GATES_BUFFERED));
    end
    gates_check("burst");
  endtask

  // Lines 0 and 1 and the first pixel of line 2 are strong. Line 2 is held
  // with its last beat at the head of the inputs (the first of the two beats
  // left in each skid buffer), which LINE_LEN = held - 1 gives. The held
  // pixels then also take the head's words from the line buffer, and from
  // its line start registers, so every pixel of line 2 behind the buffered
  // ones has the zero color. A line buffer register that kept its word
  // shows line 0 or 1 instead.
  task automatic gates_lines(int held);
    int     length;
    int     taken;
    longint since;

    length = held - 1;
    void'(wr(LINE_LEN, 32'(length)));
    ahb_flush();
    gates_core_reset();

    // Lines 0 and 1 leave in full
    sink_policy(0, 100, 0, 0, 0);
    sink_policy(1, 0, 0, 0, 0);
    color_seen.delete();
    color_collect = 1'b1;
    gates_play(0, 2 * length, 4 * length, length);
    corr_mem[2 * length][63:0] = GATES_STRONG;
    src_nplay[0] = 2 * length;
    src_nplay[1] = 2 * length;
    since = cyc;
    while (color_seen.size() < 2 * length) begin
      @(posedge clk);
      if (cyc - since > 2000) begin
        fail($sformatf("lines: %0d of %0d pixels of lines 0 and 1 left", color_seen.size(),
                       2 * length));
        break;
      end
    end

    // Line 2 held
    sink_policy(0, 0, 0, 0, 0);
    src_nplay[0] = 4 * length;
    src_nplay[1] = 4 * length;
    gates_settle("lines");
    taken = src_pos[0] - 2 * length;
    if (taken != held) begin
      fail($sformatf("lines: %0d beats of line 2 taken while held, %0d before", taken, held));
    end
    gates_release("lines", taken);
    if (color_seen.size() != 4 * length) begin
      fail($sformatf("lines: %0d pixels of %0d left", color_seen.size(), 4 * length));
    end
    color_seen = color_seen[2 * length + GATES_BUFFERED : 3 * length - 1];
    gates_check("held line 2");
    void'(wr(LINE_LEN, set_default(13)));
    ahb_flush();
  endtask

  // One line of words + 1 beats whose power rises from base, so that every
  // frame word differs; the last beat only completes the pixel before it
  function automatic void gates_ramp(int words, int base);
    gates_play(words + 1, words + 1, words + 1);
    for (int i = 0; i <= words; i++) begin
      corr_mem[i][63:40] = 24'((base + i) << 10);
    end
  endfunction

  // m_fwr leaves through a two-entry buffer behind the write-back FIFO's
  // three output slots. With m_fwr held, each slot takes the slot above it,
  // or the SRAM output, on every edge. The SRAM output is unknown after an
  // edge without a read, so every held slot loses its word. test_mode is
  // dropped before the release, so that the slots keep what they took.
  task automatic gates_writeback();
    string       what;
    logic [63:0] reference [$];
    bit          slot;
    int          lost;

    what = "write-back held";

    // Reference words, in the functional mode
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    gates_core_reset();
    sink_policy(0, 100, 0, 0, 0);
    sink_policy(1, 100, 0, 0, 0);
    color_collect = 1'b1;
    fwr_collect = 1'b1;
    fwr_seen.delete();
    gates_ramp(GATES_WORDS, GATES_RAMP);
    gates_settle(what);
    reference = fwr_seen;
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;

    // Held in test_mode, released in the functional mode
    gates_core_reset();
    sink_policy(1, 0, 0, 0, 0);
    fwr_seen.delete();
    gates_ramp(GATES_WORDS, GATES_RAMP);
    gates_settle(what);
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    sink_policy(1, 100, 0, 0, 0);
    repeat (GATES_SETTLE) @(posedge clk);
    sink_policy(1, 0, 0, 0, 0);
    color_collect = 1'b0;
    fwr_collect = 1'b0;
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;

    if (reference.size() != GATES_WORDS || fwr_seen.size() != GATES_WORDS) begin
      fail($sformatf("%s: %0d and %0d words left, expected %0d", what, reference.size(),
                     fwr_seen.size(), GATES_WORDS));
      return;
    end
    lost = 0;
    for (int i = 0; i < GATES_WORDS; i++) begin
      slot = (i >= GATES_BUFFERED && i < GATES_BUFFERED + 3);
      if (slot && fwr_seen[i] === reference[i]) begin
        fail($sformatf("%s: word %0d kept its value %016h in a held slot", what, i,
                       fwr_seen[i]));
      end else if (!slot && fwr_seen[i] !== reference[i]) begin
        fail($sformatf("%s: word %0d is %016h, expected %016h", what, i, fwr_seen[i],
                       reference[i]));
      end else if (slot) begin
        lost++;
      end
    end
    info($sformatf("%s: %0d words, %0d of them lost in the slots", what, GATES_WORDS, lost));
  endtask

  // Frame words returned while no frame runs are all kept, in the prefetch
  // buffer and the input skid buffer ahead of it. s_frd_tready then stays
  // low while a word is presented.
  localparam int PREFETCH_WORDS = 512;
  localparam int SKID_WORDS     = 2;

  task automatic gates_depth();
    string what;
    int    offered;
    int    taken;

    what = "prefetch depth";
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    gates_core_reset();
    offered = PREFETCH_WORDS + SKID_WORDS + GATES_WORDS;
    for (int i = 0; i < offered; i++) begin
      fm_word.push_back({32'(i), 32'(GATES_RAMP)});
      fm_time.push_back(0);
    end
    taken = 0;
    for (int still = 0; still < GATES_SETTLE; still++) begin
      @(posedge clk);
      if (offered - fm_word.size() != taken) begin
        taken = offered - fm_word.size();
        still = 0;
      end
    end
    if (!s_frd_tvalid || s_frd_tready) begin
      fail($sformatf("%s: s_frd_tvalid %0b, s_frd_tready %0b after %0d words", what,
                     s_frd_tvalid, s_frd_tready, taken));
    end
    if (taken != PREFETCH_WORDS + SKID_WORDS) begin
      fail($sformatf("%s: %0d words taken, expected %0d", what, taken,
                     PREFETCH_WORDS + SKID_WORDS));
    end
    info($sformatf("%s: %0d words taken before s_frd_tready stayed low", what, taken));
    gates_core_reset();
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
  endtask

  // Frame 1 takes frame 0's words as priors, from the prefetch buffer. Its
  // beats stop after GATES_GAP_AT, so the three output slots of the buffer
  // stand still with the priors of the pixels behind the gap. In test_mode
  // each slot takes the slot above it, or the SRAM output, on every edge, and
  // the SRAM output is unknown after an edge without a read, so all three
  // priors are lost. Frame 1 has zero beats, which leave every held pixel of
  // the pipeline as it was, and only the priors move its frame words.
  localparam int GATES_FRAME  = 32;
  localparam int GATES_GAP_AT = 16;
  localparam int GATES_SLOTS  = 3;

  // Two one-line frames, the power of frame 0 rising from base
  function automatic void gates_frames(int base);
    gates_play(2 * GATES_FRAME, 2 * GATES_FRAME, 2 * GATES_FRAME, GATES_FRAME);
    corr_mem[GATES_FRAME][64]  = 1'b1;
    bmode_mem[GATES_FRAME][16] = 1'b1;
    for (int i = 0; i < GATES_FRAME; i++) begin
      corr_mem[i][63:40] = 24'((base + i) << 10);
    end
  endfunction

  // Frame 1's words, with test_mode raised in its gap or not
  task automatic gates_prior_run(string what, bit pulse, output logic [63:0] words [$]);
    gates_core_reset();
    sink_policy(0, 100, 0, 0, 0);
    sink_policy(1, 100, 0, 0, 0);
    color_collect = 1'b1;
    fwr_collect = 1'b1;
    fwr_seen.delete();

    // Frame 0, its words returned on s_frd
    gates_frames(GATES_RAMP);
    src_nplay[0] = GATES_FRAME;
    src_nplay[1] = GATES_FRAME;
    gates_settle(what);
    if (fwr_seen.size() != GATES_FRAME) begin
      fail($sformatf("%s: %0d words of frame 0, expected %0d", what, fwr_seen.size(),
                     GATES_FRAME));
    end
    foreach (fwr_seen[i]) begin
      fm_word.push_back(fwr_seen[i]);
      fm_time.push_back(0);
    end
    fwr_seen.delete();
    repeat (GATES_SETTLE) @(posedge clk);

    // Frame 1 up to its gap, then the rest
    src_nplay[0] = GATES_FRAME + GATES_GAP_AT;
    src_nplay[1] = GATES_FRAME + GATES_GAP_AT;
    gates_settle(what);
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = pulse;
    repeat (GATES_SETTLE) @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    src_nplay[0] = 2 * GATES_FRAME;
    src_nplay[1] = 2 * GATES_FRAME;
    gates_settle(what);

    words = fwr_seen;
    color_collect = 1'b0;
    fwr_collect = 1'b0;
    if (fm_word.size() != 0) begin
      fail($sformatf("%s: %0d words of frame 0 never taken", what, fm_word.size()));
    end
  endtask

  // The pixels before the gap keep their frame words, and each of the three
  // behind it loses its own. The words after these depend on what the lost
  // slots took in, and are not judged.
  task automatic gates_prefetch();
    string       what;
    logic [63:0] reference [$];
    logic [63:0] held [$];
    int          first;
    int          lost;

    what = "prefetch held";
    first = GATES_GAP_AT - HALF;

    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    void'(wr(LINE_LEN, 32'(GATES_FRAME)));
    void'(wr(COMMIT, 32'h1));
    commit_idle(what);
    gates_prior_run(what, 1'b0, reference);
    gates_prior_run(what, 1'b1, held);
    void'(wr(LINE_LEN, set_default(13)));
    void'(wr(COMMIT, 32'h1));
    commit_idle(what);
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;

    if (reference.size() != GATES_FRAME || held.size() != GATES_FRAME) begin
      fail($sformatf("%s: %0d and %0d words of frame 1, expected %0d", what, reference.size(),
                     held.size(), GATES_FRAME));
      return;
    end
    lost = 0;
    for (int i = 0; i < first + GATES_SLOTS; i++) begin
      if (i < first && held[i] !== reference[i]) begin
        fail($sformatf("%s: word %0d of frame 1 is %016h, expected %016h", what, i, held[i],
                       reference[i]));
      end else if (i >= first && held[i] === reference[i]) begin
        fail($sformatf("%s: word %0d of frame 1 is %016h, its prior kept in a held slot", what,
                       i, held[i]));
      end else if (i >= first) begin
        lost++;
      end
    end
    info($sformatf("%s: %0d words of frame 1, %0d priors lost in the slots", what, GATES_FRAME,
                   lost));
  endtask

  // The status snapshot follows the core on every edge in test_mode, so the
  // first snapshot after a core reset no longer carries its mark, and a
  // framing count taken before the reset sets ERROR.FRAMING when the reset
  // count arrives. Where the register file takes a snapshot at the start of
  // the reset, that snapshot holds the reset count already and nothing is
  // set, which ERROR_COUNT read during the reset tells apart.
  localparam int GATES_ROUNDS = 6;
  localparam int GATES_RESET  = 40;

  task automatic gates_snapshot();
    string       what;
    logic [31:0] value;
    logic [31:0] during;
    int          early;

    what = "snapshot";
    early = 0;
    for (int n = 0; n < GATES_ROUNDS; n++) begin
      gates_core_reset();
      sink_policy(0, 100, 0, 0, 0);
      sink_policy(1, 100, 0, 0, 0);
      color_collect = 1'b1;
      fwr_collect = 1'b1;

      // One framing error, seen and cleared
      gates_play(GATES_BURST, GATES_BURST, GATES_BURST);
      corr_mem[GATES_ZERO_LEAD][65] = 1'b1;
      gates_settle(what);
      value = '0;
      for (int k = 0; k < 50 && value[7:0] == 8'd0; k++) begin
        rd(ERROR_COUNT, value);
      end
      if (value[7:0] == 8'd0) begin
        fail($sformatf("%s: ERROR_COUNT reads %08h after a framing error", what, value));
      end
      void'(wr(ERROR, ALL));
      void'(rdc(ERROR, 32'h0));
      ahb_flush();
      color_collect = 1'b0;
      fwr_collect = 1'b0;

      // Core reset at a later phase of the status handshake in each round
      repeat (3 * n) @(posedge clk);
      fork
        core_reset(GATES_RESET, -1);
      join_none
      #(0.1);
      repeat (GATES_RESET / 2) @(posedge clk);
      rd(ERROR_COUNT, during);
      if (rst_n) begin
        fail($sformatf("%s: ERROR_COUNT read after the core reset", what));
      end
      if (during[15:0] != 16'd0 && during[15:0] != value[15:0]) begin
        fail($sformatf("%s: ERROR_COUNT reads %08h in the core reset, expected %08h or 0", what,
                       during, value));
      end
      if (during[15:0] == 16'd0) begin
        early++;
      end
      wait (rst_n);
      wait_ready(what);
      repeat (4 * GATES_SETTLE) @(posedge clk);
      void'(rdc(ERROR_COUNT, 32'h0));
      rd(ERROR, value);
      if (value != {31'h0, during[7:0] != 8'd0}) begin
        fail($sformatf("%s: ERROR reads %08h after the core reset, ERROR_COUNT read %08h in it",
                       what, value, during));
      end
      void'(wr(ERROR, ALL));
      ahb_flush();
    end
    info($sformatf("%s: %0d core resets, %0d of them with a snapshot taken in the reset", what,
                   GATES_ROUNDS, early));
  endtask

  // Every clock gate on in test_mode, seen in the pixels of a held pipeline.
  // scan_en stays low: in the netlists it selects the scan input of every
  // flip-flop, so a held pipeline means nothing there.
  task automatic test_gates();
    int held;
    int taken;

    start_run();
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;

    // Zero beats only, for the number of beats that the held pipeline takes
    gates_hold("zero line", GATES_BEATS, GATES_BEATS, held);
    gates_release("zero line", held);
    gates_check("zero line");
    info($sformatf("%0d beats taken while m_color was held", held));
    if (held <= GATES_ZERO_LEAD + 2) begin
      fail($sformatf("only %0d beats taken while m_color was held", held));
    end

    // Strong beats behind the pixels at m_color, up to the two beats left in
    // each input skid buffer, which head the inputs. Their echo is above
    // BMODE_MAX, so a sideband register that kept its pixel shows as well.
    gates_core_reset();
    void'(wr(BMODE_MAX, GATES_BMODE_MAX));
    ahb_flush();
    gates_hold("strong beats held", GATES_ZERO_LEAD, held - 2, taken);
    if (taken != held) begin
      fail($sformatf("strong beats held: %0d beats taken while held, %0d before", taken, held));
    end
    gates_release("strong beats held", taken);
    gates_check("strong beats held");
    void'(wr(BMODE_MAX, set_default(12)));
    ahb_flush();

    // The register sets, one unit's copy at a time
    gates_setting("axial taps zero", '{AXIAL_COEF0, AXIAL_COEF1, AXIAL_COEF2}, 32'd0, held);
    gates_setting("lateral weights zero", '{LAT_W0, LAT_W1, LAT_W2}, 32'd0, held);
    gates_setting("VAR_MAX below the strong beats", '{VAR_MAX}, GATES_VAR_MAX, held,
                  GATES_STRONG_HIDDEN);

    // Valid flags, line buffer and write-back slots
    gates_burst();
    gates_lines(held);
    gates_writeback();

    // Prefetch depth and slots, status snapshot
    gates_depth();
    gates_prefetch();
    gates_snapshot();

    // Back to the functional mode, out of reset with nothing in flight
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    sink_policy(0, 100, 0, 0, 0);
    sink_policy(1, 100, 0, 0, 0);
    both_resets(4, 4, -1);
    wait_ready("gates functional reset");
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  string test_list;
  string test_names [$];

  task automatic run_test();
    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "gaps") begin
      test_gaps();
    end else if (test_name == "random") begin
      test_random();
    end else if (test_name == "starve") begin
      test_starve();
    end else if (test_name == "framing") begin
      test_framing();
    end else if (test_name == "ahb") begin
      test_ahb();
    end else if (test_name == "commit") begin
      test_commit();
    end else if (test_name == "reset") begin
      test_reset();
    end else if (test_name == "handshake") begin
      test_handshake();
    end else if (test_name == "persist") begin
      test_persist();
    end else if (test_name == "align") begin
      test_align();
    end else if (test_name == "realign") begin
      test_realign();
    end else if (test_name == "gates") begin
      test_gates();
    end else begin
      finish_fail({"unknown test ", test_name});
    end
  endtask

  // Nothing more may leave, and the frame memory holds no more than the
  // last two frames, with persistence on or off
  task automatic check_end();
    ahb_flush();
    repeat (200) @(posedge clk);
    info($sformatf("frame memory holds %0d words at the end, the last two frames %0d",
                   fm_word.size(), frame_len + frame_len_before));
    if (fm_word.size() > frame_len + frame_len_before) begin
      fail($sformatf("%0d frame words never taken back, the last two frames have %0d",
                     fm_word.size(), frame_len + frame_len_before));
    end
    if (gc != grp_total || gf != grp_total) begin
      fail($sformatf("expected output left over: group %0d of %0d (color), %0d (frame words)",
                     gc, grp_total, gf));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    errors           = 0;
    finished         = 1'b0;
    armed            = 1'b0;
    cyc              = 0;
    hcyc             = 0;
    grp_total        = 0;
    gc               = 0;
    ci               = 0;
    gf               = 0;
    fi               = 0;
    lat_min          = 1 << 30;
    lat_max          = 0;
    color_beats      = 0;
    first_out        = 0;
    last_out         = 0;
    frame_len        = 0;
    frame_len_before = 0;
    quiet_hold       = 1'b0;
    quiet_until      = 0;
    rst_was_low      = 1'b0;
    fed_since_reset  = 2'b00;
    color_pending    = 1'b0;
    color_collect    = 1'b0;
    fwr_collect      = 1'b0;
    color_last       = '0;
    fwr_pending      = 1'b0;
    fwr_last         = '0;
    idle_junk        = 1'b1;
    corr_held_cycles = 0;
    for (int s = 0; s < 2; s++) begin
      src_nplay[s] = 0;
      src_pos[s]   = 0;
      src_hold[s]  = 1'b0;
      src_pause[s] = 1'b0;
      src_gap[s]   = 0;
      source_gaps(s, 0, 0, 0, 0, 0, 0, 0);
      sink_policy(s, 100, 0, 0, 0);
      sink_stall[s] = 0;
    end
    fm_hold       = 1'b0;
    fm_skip       = 0;
    fm_latency    = 0;
    fm_gap_pct    = 0;
    fm_outage_pm  = 0;
    fm_outage_min = 0;
    fm_outage_max = 0;
    fm_outage     = 0;
    fm_written    = 0;
    a_valid         = 1'b0;
    d_valid         = 1'b0;
    d_waits         = 0;
    d_error_first   = 1'b0;
    d_stalls        = 0;
    ahb_issued      = 0;
    ahb_done        = 0;
    ahb_other_pct   = 0;
    other_inserted  = 1'b0;
    bus_own         = 1'b0;
    bus_other_ready = 1'b1;
    hrst_release    = 1'b0;
    hrst_end        = 0;
    ahb_hold_new    = 1'b0;

    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    prng = {seed, 32'h9E37_79B9} ^ 64'h2545_F491_4F6C_DD1D;
    void'(rnd());
    watchdog_ns = 4.0e6;

    // Tests named together (+test=reset,gates) run in turn
    test_names.delete();
    test_name = "";
    for (int i = 0; i < test_list.len(); i++) begin
      if (test_list.getc(i) == ",") begin
        test_names.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, test_list.substr(i, i)};
      end
    end
    test_names.push_back(test_name);

    foreach (test_names[n]) begin
      test_name = test_names[n];

      // gates makes its own beats and has no case file
      if (test_name != "gates") begin
        load_case();
      end
      info($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
      run_test();
      check_end();
    end
    if (errors != 0) begin
      finish_fail(test_list);
    end else if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #(1.0);
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    finish_fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
  end

endmodule
