// ===========================================================================
// cfp_velocity_variance.sv: CORDIC velocity, variance divider and power code
// ===========================================================================
module cfp_velocity_variance
  import cfp_pkg::*;
#(
  parameter int STAGES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               cg_test,
  input  logic               in_valid,
  input  side_t              in_side,
  input  logic signed [19:0] in_re,
  input  logic signed [19:0] in_im,
  input  logic [23:0]        in_r0,
  output logic               out_valid,
  output side_t              out_side,
  output logic [7:0]         out_vel,
  output logic [7:0]         out_var,
  output logic [7:0]         out_pcode
);

  localparam int LATENCY = STAGES;

  // ---------------------------------------------------------------------
  // Steps and register placement
  // ---------------------------------------------------------------------
  // Step 0 merges the quadrant pre-rotation with CORDIC iteration 0, and steps 1 to 10
  // are iterations 1 to 10. Step 11 takes iteration 11 into the first divider level and
  // every later step is one more level. Bit s of CUT places a register after step s.
  // A stage holds at most two iterations or levels. STAGES 7, 8 and 9 are supported.
  localparam int FIRST_LEVEL = 11;
  localparam int LEVELS = (STAGES <= 7) ? 3 : 4;
  localparam int STEPS = FIRST_LEVEL + LEVELS;

  // quotient bits per divider level, first level at index 0
  localparam logic [3:0][1:0] LEVEL_BITS = (STAGES <= 7) ? {2'd0, 2'd3, 2'd3, 2'd2} :
                                                           {2'd2, 2'd2, 2'd2, 2'd2};

  localparam logic [14:0] CUT = (STAGES <= 7) ? 15'b010_1010_1010_1010 :
                                (STAGES == 8) ? 15'b101_1010_1010_1010 :
                                                15'b101_1101_0101_0101;

  // Any other STAGES would silently give a latency other than STAGES.
  supported_stages: assert property (@(posedge clk) (STAGES >= 7) && (STAGES <= 9));

  // The gain product, its final add and the divisor multiples each start a stage of
  // their own, and the last of them is registered before step 11 begins.
  localparam int GAIN_STEP = (STAGES <= 8) ? 4 : 5;
  localparam int DIVISOR_STEP = (STAGES <= 8) ? 6 : 7;
  localparam int MULTIPLE_STEP = (STAGES <= 8) ? 8 : 9;

  // Weight of the lowest quotient bit that a level finds.
  function automatic int level_position(input int level);
    int found;
    found = 0;
    for (int i = 0; i <= level; i++) begin
      found += int'(LEVEL_BITS[i]);
    end
    return 8 - found;
  endfunction

  localparam logic [11:0][15:0] ANGLE = {
    16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // ---------------------------------------------------------------------
  // Pixel state between steps
  // ---------------------------------------------------------------------
  // Synthesis removes the flip-flops of fields that no later step reads.
  typedef struct packed {
    side_t              side;
    logic signed [19:0] re;
    logic signed [19:0] im;
    logic [23:0]        power;
    logic [7:0]         pcode;
    logic [30:0]        gain_upper;
    logic [22:0]        gain_lower;
    logic [3:0][27:0]   odd_multiple;  // (2k + 1) * R0k
    logic [20:0]        x;             // never negative
    logic               y_sign;
    logic [19:0]        y_size;        // y ^ {21{y_sign}}
    logic               left;
    logic [10:0]        turn;          // y >= 0 entering iteration j
    logic [7:0]         vel;
    logic [28:0]        remainder;
    logic               saturated;
    logic [7:0]         quotient;
    logic [7:0]         variance;
  } work_t;

  // ---------------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------------
  // The carry-in rides on an extra low bit so that the sum stays one adder.
  function automatic logic [20:0] add_carry(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic        carry
  );
    return 21'(({a, 1'b1} + {b, carry}) >> 1);
  endfunction

  // Carry out of the low bits of a + b + carry.
  function automatic logic low_carry(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic        carry,
    input int          bits
  );
    logic [20:0] mask;
    logic [21:0] sum;
    mask = (21'd1 << bits) - 21'd1;
    sum = 22'(a & mask) + 22'(b & mask) + 22'(carry);
    return sum[bits];
  endfunction

  // carry-save row, the free low carry bit taking one more input bit
  function automatic logic [28:0] row_sum(
    input logic [28:0] a,
    input logic [28:0] b,
    input logic [28:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [28:0] row_carry(
    input logic [28:0] a,
    input logic [28:0] b,
    input logic [28:0] c,
    input logic        inject
  );
    return {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), inject};
  endfunction

  // a + b + c + d + first + second + last through two carry-save rows and one carry chain
  function automatic logic [20:0] add_four(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c,
    input logic [20:0] d,
    input logic        first,
    input logic        second,
    input logic        last
  );
    logic [20:0] sum;
    logic [20:0] carry;
    logic [20:0] total;
    logic [20:0] spill;
    sum = 21'(row_sum(29'(a), 29'(b), 29'(c)));
    carry = 21'(row_carry(29'(a), 29'(b), 29'(c), first));
    total = 21'(row_sum(29'(sum), 29'(carry), 29'(d)));
    spill = 21'(row_carry(29'(sum), 29'(carry), 29'(d), second));
    return add_carry(total, spill, last);
  endfunction

  // Width of y entering iteration j. With |y(j+1)| <= (x(j) >> j) + 2j and x below
  // 2^21, y(j) fits in 24 - j bits, so later iterations use shorter adders.
  function automatic int y_width(input int j);
    return (24 - j < 21) ? 24 - j : 21;
  endfunction

  // y is carried as its sign and y_size = y ^ {21{sign}}, which is never negative, so
  // no register output has to reach a whole row. Iteration j then forms
  // x + (y_size >> j) + sign and y_size - (x >> j), and the sign of the difference
  // flips the sign of y.
  function automatic work_t set_y(input work_t w, input logic [20:0] y, input int width);
    work_t       next;
    logic        sign;
    logic [19:0] mask;
    next = w;
    sign = y[width-1];
    mask = (20'd1 << (width - 1)) - 20'd1;
    next.y_sign = w.y_sign ^ sign;
    next.y_size = 20'(y ^ {21{sign}}) & mask;
    return next;
  endfunction

  // x1 = |re| + |im| and y1 = +-(|im| - |re|) straight from the inputs. Both signs of
  // y1 are formed so that the zero test on im only drives the final select.
  function automatic work_t first_rotation(input work_t w);
    work_t              next;
    logic               left;
    logic               below;
    logic               turn;
    logic [18:0]        re_ones;
    logic [18:0]        im_ones;
    logic signed [20:0] rising;
    logic signed [20:0] falling;
    next = w;
    left = w.re[19];
    below = w.im[19];
    re_ones = w.re[18:0] ^ {19{left}};
    im_ones = w.im[18:0] ^ {19{below}};
    turn = left ? (below | (w.im == 20'sd0)) : !below;
    rising = signed'(21'(im_ones) + 21'(below) - 21'(re_ones) - 21'(left));
    falling = signed'(21'(re_ones) + 21'(left) - 21'(im_ones) - 21'(below));
    next.x = 21'(re_ones) + 21'(im_ones) + 21'(left) + 21'(below);
    next.y_sign = 1'b0;
    next = set_y(next, turn ? rising : falling, 21);
    next.left = left;
    next.turn[0] = turn;
    return next;
  endfunction

  function automatic work_t rotate(input work_t w, input int j);
    work_t       next;
    logic [20:0] size;
    logic [20:0] difference;
    next = w;
    size = 21'(w.y_size);
    next.x = add_carry(w.x, size >> j, w.y_sign);
    difference = add_carry(size, ~(w.x >> j), 1'b1);
    next = set_y(next, difference, y_width(j + 1));
    next.turn[j] = !w.y_sign;
    return next;
  endfunction

  // Iteration j when iteration j - 1 shares its stage. Iteration j - 1 leaves
  // x(j) = x_a + x_b + x_c and a difference d_a + d_b + d_c that its sign keeps or
  // flips. Both outcomes are carried on in carry-save form while that sign is found,
  // so it only selects and one carry chain is left in series. The shifted x(j) and
  // y_size(j) are rebuilt from their low carries and top bits, so every bit matches
  // rotate.
  function automatic work_t ahead(
    input work_t       w,
    input logic [20:0] x_a,
    input logic [20:0] x_b,
    input logic        x_c,
    input logic [20:0] d_a,
    input logic [20:0] d_b,
    input logic        d_c,
    input logic        sign,
    input int          j
  );
    work_t       next;
    work_t       kept;
    work_t       flipped;
    logic        x_carry;
    logic        x_overflow;
    logic        size_carry;
    logic        wrap;
    logic [20:0] mask;
    logic [20:0] size_high;
    logic [20:0] fall_high;
    logic [20:0] x_kept;
    logic [20:0] x_flipped;
    logic [20:0] difference_kept;
    logic [20:0] difference_flipped;
    int          high;
    high = y_width(j) - 1 - j;

    // x(j) >> j
    x_carry = low_carry(x_a, x_b, x_c, j);
    x_overflow = low_carry(x_a, x_b, x_c, 21);

    // y_size(j) >> j, its top bit being known in either outcome
    size_carry = low_carry(d_a, d_b, d_c, j);
    wrap = d_a[high+j] ^ d_b[high+j];
    mask = (21'd1 << high) - 21'd1;
    size_high = (d_a >> j) & mask;
    fall_high = (d_b >> j) & mask;

    // x(j + 1)
    x_kept = add_four(x_a, x_b, size_high | ({21{wrap}} & ~mask), fall_high,
                      x_c, sign, size_carry);
    x_flipped = add_four(x_a, x_b, (~size_high & mask) | (21'(!wrap) << high), ~fall_high,
                         x_c, !sign, !size_carry);

    // y_size(j) - (x(j) >> j)
    difference_kept = add_four(d_a, d_b, ~(x_a >> j), ~(x_b >> j), d_c, 1'b1, !x_carry);
    difference_flipped = add_four(~d_a, ~d_b, ~(x_a >> j), ~(x_b >> j), !d_c, 1'b1, !x_carry);
    difference_kept = difference_kept + (21'(x_overflow) << (21 - j));
    difference_flipped = difference_flipped + (21'(x_overflow) << (21 - j));

    kept = w;
    kept.x = x_kept;
    kept = set_y(kept, difference_kept, y_width(j + 1));
    flipped = w;
    flipped.x = x_flipped;
    flipped = set_y(flipped, difference_flipped, y_width(j + 1));
    next = (w.y_sign ^ sign) ? flipped : kept;
    next.turn[j] = !w.y_sign;
    return next;
  endfunction

  // iteration j after rotate j - 1 in the same stage
  function automatic work_t rotate_ahead(input work_t w, input work_t prior, input int j);
    logic [20:0] size;
    size = 21'(prior.y_size);
    return ahead(w, prior.x, size >> (j - 1), prior.y_sign,
                 size, ~(prior.x >> (j - 1)), 1'b1, prior.y_sign, j);
  endfunction

  // Iteration 1 after first_rotation in the same stage, which leaves
  // x1 = |re| + |im| and y_size1 = q ^ {21{q < 0}} with
  // q = |im| - |re| - !turn = im_ones + below + ~re_ones + !left - 1 + turn.
  function automatic work_t first_ahead(input work_t w, input work_t prior);
    logic        left;
    logic        below;
    logic [28:0] re_ones;
    logic [28:0] im_ones;
    logic [28:0] sum;
    logic [28:0] carry;
    left = prior.re[19];
    below = prior.im[19];
    re_ones = 29'(prior.re[18:0] ^ {19{left}});
    im_ones = 29'(prior.im[18:0] ^ {19{below}});
    sum = row_sum(im_ones, ~re_ones, '1);
    carry = row_carry(im_ones, ~re_ones, '1, below);
    return ahead(w, 21'(row_sum(re_ones, im_ones, 29'(below))),
                 21'(row_carry(re_ones, im_ones, 29'(below), left)), 1'b0,
                 21'(row_sum(sum, carry, 29'(!left))),
                 21'(row_carry(sum, carry, 29'(!left), 1'b0)), w.turn[0], !w.turn[0], 1);
  endfunction

  // z = 32768 * left + sum of +-A[j]; VEL = ((z + 128) mod 65536) >> 8
  function automatic logic [7:0] velocity(input logic left, input logic [11:0] turn);
    logic [15:0] angle;
    angle = left ? 16'd14719 : 16'd47487;
    for (int j = 0; j < 12; j++) begin
      angle = angle + ({16{turn[j]}} & (ANGLE[j] << 1));
    end
    return angle[15:8];
  endfunction

  // ---------------------------------------------------------------------
  // Power code
  // ---------------------------------------------------------------------
  function automatic logic [7:0] power_code(input logic [23:0] power);
    logic [31:0] normal;
    logic [4:0]  zeros;
    logic [4:0]  lead;
    normal = {power, 8'd0};
    zeros[4] = (normal[31:16] == 16'd0);
    normal = zeros[4] ? normal << 16 : normal;
    zeros[3] = (normal[31:24] == 8'd0);
    normal = zeros[3] ? normal << 8 : normal;
    zeros[2] = (normal[31:28] == 4'd0);
    normal = zeros[2] ? normal << 4 : normal;
    zeros[1] = (normal[31:30] == 2'd0);
    normal = zeros[1] ? normal << 2 : normal;
    zeros[0] = !normal[31];
    normal = zeros[0] ? normal << 1 : normal;
    lead = 5'd23 - zeros;
    return (power == 24'd0) ? 8'd0 : {lead, normal[30:28]};
  endfunction

  // ---------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------
  // q = floor(N / D) with N = 255 m and D = R0k is found by restoring division, one
  // digit per level: four radix-4 digits, or for STAGES = 7 one radix-4 and two radix-8
  // digits. A level compares the remainder with every multiple c D of its radix in
  // parallel, so the odd multiples 3D, 5D and 7D are formed ahead.
  function automatic logic [27:0] multiple(input logic [3:0][27:0] odd, input int c);
    int shift;
    shift = (c % 8 == 0) ? 3 : (c % 4 == 0) ? 2 : (c % 2 == 0) ? 1 : 0;
    return (c == 0) ? 28'd0 : odd[(c >> shift) >> 1] << shift;
  endfunction

  // total + spill + offset[delta] with every offset tried, so that the late delta only
  // selects
  function automatic logic [28:0] add_offset(
    input logic [28:0] total,
    input logic [28:0] spill,
    input logic [28:0] offset [3],
    input logic [1:0]  delta
  );
    logic [28:0] tried [3];
    for (int d = 0; d < 3; d++) begin
      tried[d] = row_sum(total, spill, offset[d]) + row_carry(total, spill, offset[d], 1'b0);
    end
    return (delta == 2'd0) ? tried[0] : (delta == 2'd1) ? tried[1] : tried[2];
  endfunction

  // ---------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------
  work_t entry;
  logic  valid_clock;

  always_comb begin
    entry = '0;
    entry.side = in_side;
    entry.re = in_re;
    entry.im = in_im;
    entry.power = in_r0;
  end

  cfp_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (cg_test),
    .gclk        (valid_clock)
  );

  for (genvar s = 0; s < STEPS; s++) begin : g_step
    work_t       start;
    logic        start_valid;
    work_t       core;
    work_t       result;
    work_t       forward;
    logic        forward_valid;
    logic [27:0] divisor;

    if (s == 0) begin : g_entry
      assign start = entry;
      assign start_valid = in_valid;
    end else begin : g_link
      assign start = g_step[s-1].forward;
      assign start_valid = g_step[s-1].forward_valid;
    end

    assign divisor = start.odd_multiple[0];

    if (s == 0) begin : g_first
      assign core = first_rotation(start);
    end else if ((s == 1) && !CUT[0]) begin : g_first_ahead
      assign core = first_ahead(start, g_step[0].start);
    end else if ((s > 1) && (s < FIRST_LEVEL) && !CUT[s-1]) begin : g_rotate_ahead
      assign core = rotate_ahead(start, g_step[s-1].start, s);
    end else if (s < FIRST_LEVEL) begin : g_rotate
      assign core = rotate(start, s);
    end else if (s == FIRST_LEVEL) begin : g_first_level
      localparam int BITS = int'(LEVEL_BITS[0]);
      localparam int POSITION = 8 - BITS;
      localparam int DIGITS = 1 << BITS;
      localparam int WIDTH = 22 + BITS;

      // The last iteration gives m = x + delta with delta = 0 to 2, so that
      // M = N >> POSITION = (x << BITS) - (x >> POSITION) + g with
      // g = (255 delta - x mod 2^POSITION) >>> POSITION. M < 2^(WIDTH - 1), and
      // M - c D goes through carry-save rows shared by every c, one row of its own and a
      // carry chain. c = DIGITS is the saturation test N >= 256 D, which also covers
      // D = 0. When iteration 10 shares the stage, x = x_a + x_b + x_c enters the rows
      // unsummed, with its low carry and overflow. delta comes last, so M - c D is formed
      // for each of its three values and delta selects.
      logic [20:0]             x_a;
      logic [20:0]             x_b;
      logic                    x_c;
      logic                    turn;
      logic [1:0]              delta;
      logic [POSITION-1:0]     x_low;
      logic                    x_carry;
      logic                    x_overflow;
      logic [POSITION-1:0]     fraction;
      logic [28:0]             offset [3];
      logic [28:0]             base;
      logic [28:0]             base_rest;
      logic [28:0]             shrunk;
      logic [28:0]             shrunk_rest;
      logic [28:0]             spare;
      logic [28:0]             shared_sum;
      logic [28:0]             shared_carry;
      logic [28:0]             shared_total;
      logic [28:0]             shared_spill;
      logic [DIGITS:0]         reached;
      logic [DIGITS-1:0]       pick;
      logic [WIDTH-2:0]        value [DIGITS];
      logic [WIDTH-2:0]        chosen;
      logic [2:0]              digit;

      if (!CUT[s-1]) begin : g_joined
        assign x_a = g_step[s-1].start.x;
        assign x_b = 21'(g_step[s-1].start.y_size) >> (s - 1);
        assign x_c = g_step[s-1].start.y_sign;
      end else begin : g_alone
        assign x_a = start.x;
        assign x_b = '0;
        assign x_c = 1'b0;
      end

      always_comb begin
        turn = !start.y_sign;
        delta = 2'(start.y_size >> 11) + 2'(start.y_sign);
        x_low = POSITION'(x_a + x_b + 21'(x_c));
        x_carry = low_carry(x_a, x_b, x_c, POSITION);
        x_overflow = low_carry(x_a, x_b, x_c, 21);
        fraction = POSITION'(10'd255 * 10'(delta) - 10'(x_low));
        for (int d = 0; d < 3; d++) begin
          logic signed [10:0] guess;
          guess = 11'sd255 * 11'(d) - signed'({3'd0, 8'(x_low)});
          offset[d] = 29'(WIDTH'(guess >>> POSITION) + WIDTH'(1));
        end

        // shared carry-save rows
        base = 29'(x_a) << BITS;
        base_rest = 29'(x_b + 21'(x_c)) << BITS;
        shrunk = ~(29'(x_a) >> POSITION);
        shrunk_rest = ~(29'(x_b) >> POSITION);
        spare = 29'(!x_carry) | (29'(x_overflow) << (21 - POSITION))
              | (29'(x_overflow) << (WIDTH - 1));
        shared_sum = row_sum(base, base_rest, shrunk);
        shared_carry = row_carry(base, base_rest, shrunk, 1'b0);
        shared_total = row_sum(shared_sum, shared_carry, shrunk_rest);
        shared_spill = row_carry(shared_sum, shared_carry, shrunk_rest, 1'b0);
        shared_sum = row_sum(shared_total, shared_spill, spare);
        shared_carry = row_carry(shared_total, shared_spill, spare, 1'b0);

        // compare with every multiple
        reached[0] = 1'b1;
        value[0] = (WIDTH-1)'(add_offset(shared_sum, shared_carry, offset, delta));
        for (int c = 1; c <= DIGITS; c++) begin
          logic [27:0]      factor;
          logic [28:0]      term;
          logic [28:0]      sum;
          logic [28:0]      carry;
          logic [WIDTH-1:0] difference;
          factor = multiple(start.odd_multiple, c);
          term = 29'(~{1'b0, factor[WIDTH-2:0]});
          sum = row_sum(shared_sum, shared_carry, term);
          carry = row_carry(shared_sum, shared_carry, term, 1'b1);
          difference = WIDTH'(add_offset(sum, carry, offset, delta));
          reached[c] = !difference[WIDTH-1] & !(|(factor >> (WIDTH - 1)));
          if (c < DIGITS)
            value[c] = difference[WIDTH-2:0];
        end

        // one-hot digit
        digit = '0;
        chosen = '0;
        for (int c = 0; c < DIGITS; c++) begin
          pick[c] = reached[c] & !reached[c + 1];
          digit = digit | ({3{pick[c]}} & 3'(c));
          chosen = chosen | ({(WIDTH-1){pick[c]}} & value[c]);
        end

        core = start;
        core.saturated = reached[DIGITS];
        core.quotient = 8'(digit) << POSITION;
        core.remainder = {chosen, fraction};
        core.vel = turn ? velocity(start.left, {1'b1, start.turn})
                        : velocity(start.left, {1'b0, start.turn});
      end
    end else if ((s - 1 > FIRST_LEVEL) && !CUT[s-1] && (LEVEL_BITS[s-FIRST_LEVEL-1] == 2'd2) &&
                 (LEVEL_BITS[s-FIRST_LEVEL] == 2'd2)) begin : g_level_ahead
      localparam int LEVEL = s - FIRST_LEVEL;
      localparam int POSITION = level_position(LEVEL);
      localparam int WIDTH = (27 < 29 - POSITION) ? 27 : 29 - POSITION;
      localparam int ABOVE = POSITION + 2;
      localparam int ABOVE_WIDTH = (27 < 29 - ABOVE) ? 27 : 29 - ABOVE;

      // Two radix-4 levels share the stage. The remainder that the level above leaves
      // is (high - d D) << 2 plus two more bits, so this level compares for all four d
      // straight from the remainder the stage starts with, and the digit d of the level
      // above only selects.
      logic [WIDTH:0]   shifted;
      logic [1:0]       above;
      logic [3:1]       reached [4];
      logic [24:0]      value [4][4];
      logic [1:0]       digits [4];
      logic [24:0]      remains [4];
      logic [7:0]       quotient;

      always_comb begin
        shifted = (WIDTH+1)'({g_step[s-1].start.remainder[ABOVE +: ABOVE_WIDTH],
                              g_step[s-1].start.remainder[POSITION +: 2]});
        above = start.quotient[ABOVE +: 2];

        // compare with every multiple, for every digit above
        for (int d = 0; d < 4; d++) begin
          logic [27:0] lower;
          logic [28:0] removed;
          logic [24:0] rest;
          lower = multiple(start.odd_multiple, d) << 2;
          removed = 29'(~lower[WIDTH:0]);
          rest = 25'(29'(shifted) + removed + 29'd1);
          value[d][0] = rest;
          for (int c = 1; c < 4; c++) begin
            logic [27:0]    factor;
            logic [28:0]    term;
            logic [28:0]    sum;
            logic [28:0]    carry;
            logic [WIDTH:0] difference;
            factor = multiple(start.odd_multiple, c);
            term = 29'(~factor[WIDTH:0]);
            sum = row_sum(29'(shifted), removed, term);
            carry = row_carry(29'(shifted), removed, term, 1'b1);
            difference = (WIDTH+1)'(sum + carry + 29'd1);
            reached[d][c] = !difference[WIDTH] & !(|(factor >> WIDTH));
            value[d][c] = 25'(difference);
          end
          digits[d] = reached[d][3] ? 2'd3 : reached[d][2] ? 2'd2 : reached[d][1] ? 2'd1 : 2'd0;
          remains[d] = value[d][digits[d]];
        end

        quotient = start.quotient | (8'(digits[above]) << POSITION);
        core = start;
        core.quotient = quotient;
        core.remainder = (29'(remains[above]) << POSITION)
                       | (start.remainder & ~(29'h1FFF_FFFF << POSITION));
        core.variance = start.saturated ? 8'd0 : ~quotient;
      end
    end else begin : g_level
      localparam int LEVEL = s - FIRST_LEVEL;
      localparam int BITS = int'(LEVEL_BITS[LEVEL]);
      localparam int POSITION = level_position(LEVEL);
      localparam int DIGITS = 1 << BITS;
      localparam int WIDTH = (25 + BITS < 29 - POSITION) ? 25 + BITS : 29 - POSITION;

      // The remainder is below both 2^BITS D and 2^29, and the new one below D.
      logic [WIDTH-1:0] high;
      logic [DIGITS:0]  reached;
      logic [DIGITS-1:0] pick;
      logic [24:0]      value [DIGITS];
      logic [24:0]      chosen;
      logic [2:0]       digit;
      logic [7:0]       quotient;

      always_comb begin
        high = start.remainder[POSITION +: WIDTH];

        // compare with every multiple
        reached[0] = 1'b1;
        reached[DIGITS] = 1'b0;
        value[0] = 25'(high);
        for (int c = 1; c < DIGITS; c++) begin
          logic [27:0]    factor;
          logic [WIDTH:0] difference;
          factor = multiple(start.odd_multiple, c);
          difference = {1'b0, high} - {1'b0, factor[WIDTH-1:0]};
          reached[c] = !difference[WIDTH] & !(|(factor >> WIDTH));
          value[c] = 25'(difference);
        end

        // one-hot digit
        digit = '0;
        chosen = '0;
        for (int c = 0; c < DIGITS; c++) begin
          pick[c] = reached[c] & !reached[c + 1];
          digit = digit | ({3{pick[c]}} & 3'(c));
          chosen = chosen | ({25{pick[c]}} & value[c]);
        end

        quotient = start.quotient | (8'(digit) << POSITION);
        core = start;
        core.quotient = quotient;
        core.remainder = (29'(chosen) << POSITION) | (start.remainder & ~(29'h1FFF_FFFF << POSITION));
        core.variance = start.saturated ? 8'd0 : ~quotient;
      end
    end

    // work beside the critical path
    // R0k = (R0p * 26981) >> 14 with 26981 = 105 * 256 + 101, over two stages.
    always_comb begin
      result = core;
      if (s == 0)
        result.pcode = power_code(start.power);
      if (s == GAIN_STEP) begin
        result.gain_upper = 31'(start.power) * 31'd105;
        result.gain_lower = 23'((31'(start.power) * 31'd101) >> 8);
      end
      if (s == DIVISOR_STEP)
        result.odd_multiple[0] = 28'(25'((start.gain_upper + 31'(start.gain_lower)) >> 6));
      if (s == MULTIPLE_STEP) begin
        result.odd_multiple[1] = divisor + (divisor << 1);
        result.odd_multiple[2] = divisor + (divisor << 2);
        result.odd_multiple[3] = (divisor << 3) - divisor;
      end
    end

    if (CUT[s]) begin : g_register
      logic  data_clock;
      work_t held;
      logic  held_valid;

      cfp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (advance & start_valid),
        .test_enable (cg_test),
        .gclk        (data_clock)
      );

      always_ff @(posedge data_clock) begin
        held <= result;
      end

      always_ff @(posedge valid_clock or negedge rst_n) begin
        if (!rst_n)
          held_valid <= 1'b0;
        else
          held_valid <= start_valid;
      end

      assign forward = held;
      assign forward_valid = held_valid;
    end else begin : g_through
      assign forward = result;
      assign forward_valid = start_valid;
    end
  end

  assign out_valid = g_step[STEPS-1].forward_valid;
  assign out_side = g_step[STEPS-1].forward.side;
  assign out_vel = g_step[STEPS-1].forward.vel;
  assign out_var = g_step[STEPS-1].forward.variance;
  assign out_pcode = g_step[STEPS-1].forward.pcode;

endmodule
