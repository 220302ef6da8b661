// ===========================================================================
// cfp_persistence.sv: first-order persistence and prior frame alignment
// ===========================================================================
module cfp_persistence
  import cfp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               cg_test,
  input  config_bus_t        config_bus,
  input  logic               in_valid,
  input  side_t              in_side,
  input  corr_t              in_data,
  input  logic               prior_valid,
  input  logic [63:0]        prior_data,
  output logic               prior_pop,
  output logic               out_valid,
  output side_t              out_side,
  output logic signed [19:0] out_re,
  output logic signed [19:0] out_im,
  output logic [23:0]        out_r0,
  output logic               word_valid,
  output logic [63:0]        word_data,
  output logic               hold_next,
  output logic               prior_error
);

  localparam int LATENCY = 2;
  localparam logic [19:0] COUNT_MAX = 20'hFFFFF;

  // ---------------------------------------------------------------------
  // Blend arithmetic
  // ---------------------------------------------------------------------
  // With v = 255 - PERSIST_W and w = PERSIST_W + 1, 256 * P = v * Pp + w * S + r,
  // where r = 255 when S > Pp. Bit k of v is the inverse of bit k of PERSIST_W, so
  // partial product k is either S or Pp. Stage A reduces the ten rows to carry-save
  // form and stage B adds the two rows.
  function automatic logic [59:0] compress(
    input logic [29:0] a,
    input logic [29:0] b,
    input logic [29:0] c
  );
    logic [29:0] sum;
    logic [29:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [59:0] blend(
    input logic [29:0] sample,
    input logic [29:0] prior,
    input logic [7:0]  weight,
    input logic        round_up
  );
    logic [29:0] rows [8];
    logic [59:0] level1a;
    logic [59:0] level1b;
    logic [59:0] level1c;
    logic [59:0] level2a;
    logic [59:0] level2b;
    logic [59:0] level3;
    logic [59:0] level4;
    for (int k = 0; k < 8; k++) begin
      rows[k] = (weight[k] ? sample : prior) << k;
    end
    level1a = compress(rows[0], rows[1], rows[2]);
    level1b = compress(rows[3], rows[4], rows[5]);
    level1c = compress(rows[6], rows[7], sample);
    level2a = compress(level1a[29:0], level1a[59:30], level1b[29:0]);
    level2b = compress(level1b[59:30], level1c[29:0], level1c[59:30]);
    level3 = compress(level2a[29:0], level2a[59:30], level2b[29:0]);
    level4 = compress(level3[29:0], level3[59:30], level2b[59:30]);
    return compress(level4[29:0], level4[59:30], {22'd0, {8{round_up}}});
  endfunction

  // ---------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  config_t     received;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cfg_persist_en;
  logic [7:0]  cfg_persist_w;
  logic [9:0]  cfg_line_len;

  cfp_config_receiver #(
    .WORDS ((1 << WORD_FRAME) | (1 << WORD_WEIGHTS))
  ) u_receiver (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test    (cg_test),
    .config_bus (config_bus),
    .settings   (received)
  );

  assign cfg_persist_en = received.persist_en;
  assign cfg_persist_w  = received.persist_w;
  assign cfg_line_len   = received.line_len;

  // ---------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------
  localparam int LAG_BITS = 16;

  logic                have_frame;
  logic                frame_par;
  logic [19:0]         pixel_count;
  logic [19:0]         prior_count;
  logic [9:0]          frame_len;
  logic                persist_copy;
  logic [7:0]          weight_copy;
  logic                prior_mode;
  logic                wait_start;
  logic                wait_prior;

  // return position
  // The frame memory returns the frames in order, so a returned word belongs
  // to the first frame, from the last one returned (r) on, whose parity it
  // carries. lag counts the frames started since r, so that the frame of a
  // word never depends on the cycle in which it arrives.
  logic [LAG_BITS-1:0] lag;
  logic                lag_zero;
  logic                lag_one;
  logic                lag_two;
  logic                return_par;
  logic                head_counted;

  logic                enter;
  logic                enter_first;
  logic                waiting;
  logic                eligible;
  logic                ask_start;
  logic                ask_prior;
  logic                beyond;
  logic                word_sof;
  logic                word_ahead;
  logic                word_lost;
  logic                now_zero;
  logic                now_one;
  logic                now_two;
  logic                word_own;
  logic                word_previous;
  logic                word_older;
  logic                take;
  logic                fault;
  logic                lack;
  logic                discard;
  logic                draining;
  logic                drain;
  logic                pop_ahead;
  logic                count_error;
  logic                resolve;
  logic                next_par;
  logic [LAG_BITS-1:0] lag_next;

  // requests
  // A pixel entering stage A asks for a word when it starts an eligible frame or
  // continues a frame in prior mode below pixel N(f-1). A pixel that finds no
  // word enters stage A all the same and waits there, and the word is fetched on
  // the edge it appears.
  assign enter = advance & in_valid;
  assign enter_first = enter & in_side.sof;
  assign waiting = wait_start | wait_prior;
  assign eligible = have_frame & (cfg_line_len == frame_len) & (pixel_count != COUNT_MAX);
  assign beyond = (pixel_count == prior_count);
  assign ask_start = wait_start | (enter_first & eligible);
  assign ask_prior = wait_prior | (enter & !in_side.sof & prior_mode & !beyond);

  // frame of the head word
  // A word of parity other than r's belongs to r + 1, and without SOF it shows
  // that the first word of r + 1 was lost. A first pixel entering starts frame f
  // on this edge.
  assign word_sof = prior_data[63];
  assign word_ahead = prior_data[62] ^ return_par;
  assign word_lost = word_ahead & !word_sof;
  assign now_zero = lag_zero & !enter_first;
  assign now_one = enter_first ? lag_zero : lag_one;
  assign now_two = enter_first ? lag_one : lag_two;
  assign word_own = now_zero | (word_ahead & now_one);
  assign word_previous = word_ahead ? now_two : now_one;
  assign word_older = !word_own & !word_previous;

  // word decision
  always_comb begin
    if (ask_start) begin
      take = prior_valid & word_previous & word_sof;
      fault = prior_valid & !word_older & !(word_previous & word_sof);
    end else begin
      take = ask_prior & prior_valid & word_previous & !word_sof;
      fault = ask_prior & prior_valid & !(word_previous & !word_sof);
    end
  end

  assign lack = (ask_start | ask_prior) & !take & !fault;
  assign discard = ask_start & prior_valid & word_older;
  assign resolve = waiting & (take | fault);

  // drain
  // A frame without a prior, or past N(f-1) - 1, drops every word of the frames
  // before it as it arrives and keeps its own. Nothing drains before the first
  // frame, since every word is then at least as new as the frame to come.
  assign draining = enter_first ? !eligible : (have_frame & !prior_mode & !waiting & !ask_prior);
  assign drain = draining & prior_valid & !word_own;

  // Drains and discards pop whether or not the pipeline advances. The top drops
  // advance on the edge after hold_next, so a waiting pixel never meets an
  // advancing edge before its word has been fetched.
  assign prior_pop = take | discard | drain;
  assign hold_next = lack;
  assign pop_ahead = prior_pop & word_ahead;

  // A lost first word counts once, whether a pixel refuses it or it is popped.
  assign count_error = (fault | (prior_pop & word_lost)) & !head_counted;

  // frame bookkeeping
  assign next_par = (enter_first & have_frame) ? ~frame_par : frame_par;
  assign lag_next = lag + LAG_BITS'(enter_first) - LAG_BITS'(pop_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_frame <= 1'b0;
      frame_par <= 1'b0;
      pixel_count <= 20'd0;
      prior_count <= 20'd0;
      frame_len <= 10'd0;
      persist_copy <= 1'b0;
      weight_copy <= 8'd0;
    end else if (enter_first) begin
      have_frame <= 1'b1;
      frame_par <= next_par;
      pixel_count <= 20'd1;
      prior_count <= pixel_count;
      frame_len <= cfg_line_len;
      persist_copy <= cfg_persist_en;
      weight_copy <= cfg_persist_w;
    end else if (enter && pixel_count != COUNT_MAX) begin
      pixel_count <= pixel_count + 20'd1;
    end
  end

  // return position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
      lag_zero <= 1'b1;
      lag_one <= 1'b0;
      lag_two <= 1'b0;
      return_par <= 1'b1;
      head_counted <= 1'b0;
    end else begin
      lag <= lag_next;
      lag_zero <= (lag_next == LAG_BITS'(0));
      lag_one <= (lag_next == LAG_BITS'(1));
      lag_two <= (lag_next == LAG_BITS'(2));
      return_par <= return_par ^ pop_ahead;
      if (prior_pop)
        head_counted <= 1'b0;
      else if (fault)
        head_counted <= 1'b1;
    end
  end

  // prior mode and waiting pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_mode <= 1'b0;
      wait_start <= 1'b0;
      wait_prior <= 1'b0;
    end else begin
      if (take)
        prior_mode <= 1'b1;
      else if (fault || lack || enter_first || (enter && beyond))
        prior_mode <= 1'b0;
      if (take || fault) begin
        wait_start <= 1'b0;
        wait_prior <= 1'b0;
      end else if (lack) begin
        wait_start <= ask_start;
        wait_prior <= ask_prior;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prior_error <= 1'b0;
    else
      prior_error <= count_error;
  end

  // ---------------------------------------------------------------------
  // Stage A: operand selection and carry-save reduction
  // ---------------------------------------------------------------------
  logic         a_valid;
  side_t        a_side;
  logic         a_par;
  corr_t        a_sample;
  logic [59:0]  a_re;
  logic [59:0]  a_im;
  logic [59:0]  a_p0;
  logic         a_side_clk;
  logic         a_rows_clk;

  logic         new_frame;
  corr_t        sample;
  logic         use_word;
  logic [7:0]   weight;
  logic [29:0]  sample_re;
  logic [29:0]  sample_im;
  logic [29:0]  sample_p0;
  logic [29:0]  prior_re;
  logic [29:0]  prior_im;
  logic [29:0]  prior_p0;
  logic [59:0]  blend_re;
  logic [59:0]  blend_im;
  logic [59:0]  blend_p0;

  // The rows load only when a pixel enters or a waiting pixel is resolved, so
  // the settings select can leave out advance and in_valid.
  assign new_frame = in_side.sof & !waiting;
  assign sample = waiting ? a_sample : in_data;
  assign use_word = take & (new_frame ? cfg_persist_en : persist_copy);
  assign weight = new_frame ? cfg_persist_w : weight_copy;

  assign sample_re = {{10{sample.re[19]}}, sample.re};
  assign sample_im = {{10{sample.im[19]}}, sample.im};
  assign sample_p0 = {8'd0, sample.r0[23:2]};
  assign prior_re = {{10{prior_data[61]}}, prior_data[61:42]};
  assign prior_im = {{10{prior_data[41]}}, prior_data[41:22]};
  assign prior_p0 = {8'd0, prior_data[21:0]};

  // The blend is always formed with the head word, and the word decision only
  // selects it at the end to keep the decision out of the reduction tree. Without
  // a prior the carry-save pair is simply 256 * S and zero.
  assign blend_re = blend(sample_re, prior_re, weight, $signed(sample_re) > $signed(prior_re));
  assign blend_im = blend(sample_im, prior_im, weight, $signed(sample_im) > $signed(prior_im));
  assign blend_p0 = blend(sample_p0, prior_p0, weight, sample_p0 > prior_p0);

  cfp_clock_gate u_a_side_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (cg_test),
    .gclk        (a_side_clk)
  );

  cfp_clock_gate u_a_rows_gate (
    .clk         (clk),
    .enable      (enter | resolve),
    .test_enable (cg_test),
    .gclk        (a_rows_clk)
  );

  always_ff @(posedge a_side_clk) begin
    a_side <= in_side;
    a_par <= next_par;
    a_sample <= in_data;
  end

  always_ff @(posedge a_rows_clk) begin
    a_re <= use_word ? blend_re : {30'd0, sample_re << 8};
    a_im <= use_word ? blend_im : {30'd0, sample_im << 8};
    a_p0 <= use_word ? blend_p0 : {30'd0, sample_p0 << 8};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else if (advance)
      a_valid <= in_valid;
  end

  // ---------------------------------------------------------------------
  // Stage B: final addition
  // ---------------------------------------------------------------------
  // The low byte only carries into the result, and bits 29:28 of the R1 sums
  // lie above the 20-bit result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] sum_re;
  logic [29:0] sum_im;
  logic [29:0] sum_p0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] out_p0;
  logic        out_clk;

  assign sum_re = a_re[29:0] + a_re[59:30];
  assign sum_im = a_im[29:0] + a_im[59:30];
  assign sum_p0 = a_p0[29:0] + a_p0[59:30];

  // frame word
  // The word leaves on the edge its pixel moves into stage B. A pixel waiting in
  // stage A then never waits for a word that is held behind it, which would
  // deadlock after a frame of one pixel.
  assign word_valid = a_valid;
  assign word_data = {a_side.sof, a_par, sum_re[27:8], sum_im[27:8], sum_p0[29:8]};

  cfp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance & a_valid),
    .test_enable (cg_test),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_side <= a_side;
    out_re <= sum_re[27:8];
    out_im <= sum_im[27:8];
    out_p0 <= sum_p0[29:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= a_valid;
  end

  assign out_r0 = {out_p0, 2'b00};

endmodule
