`timescale 1ns/1ps

module are_top_tb;

  // formats and registers
  localparam int BF16 = 0;
  localparam int E4M3 = 1;
  localparam int E5M2 = 2;
  localparam int RESERVED = 3;

  localparam logic [7:0] REUSE_DIST = 8'h01;
  localparam logic [7:0] NAN_COUNT = 8'h02;
  localparam logic [7:0] OVF_COUNT = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] SEED = 8'h40;

  localparam logic [1:0] RING_NEW = 2'd0;
  localparam logic [1:0] RING_DONE = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;

  localparam logic [31:0] LFSR_TAPS = 32'h80200003;
  localparam logic [31:0] SEED_BASE = 32'h6D2B79F5;
  localparam logic [31:0] SEED_STEP = 32'h9E3779B9;

  // operand classes
  localparam int ZERO = 0;
  localparam int FINITE = 1;
  localparam int INF = 2;
  localparam int NAN = 3;

  // engine as seen from the pins
  localparam int E_LAG = 0;
  localparam int E_RESET = 1;
  localparam int E_STARTUP = 2;
  localparam int E_RUN = 3;

  // rst_n is sampled at edge a; outputs must be quiet from edge a + RESET_LAG
  localparam int RESET_LAG = 5;
  localparam int STARTUP_MIN = 9;
  localparam int STARTUP_MAX = 14;
  localparam int RING_TRIES = 400;

  // chunk sources
  localparam int GEN_RANDOM = 0;
  localparam int GEN_FORMATS = 1;
  localparam int GEN_FRACTION = 2;
  localparam int GEN_SCRIPT = 3;
  localparam int GEN_REPLAY = 4;

  localparam int SLOT_TURN = 0;
  localparam int SLOT_PERIOD = 1;
  localparam int SLOT_RANDOM = 2;

  localparam int DRAIN = 0;
  localparam int HOLD = 1;
  localparam int RANDOM = 2;

  localparam int REPLAY_MAX = 1024;

  typedef struct packed {
    logic [15:0] result;
    logic [15:0] residual;
    logic nan;
    logic ovf;
    logic up;
  } element_t;

  typedef struct packed {
    logic valid;
    logic [3:0] hop;
    logic [1:0] status;
    logic write;
    logic [7:0] addr;
    logic [31:0] data;
  } frame_t;

  typedef struct packed {
    int due;
    int index;
  } pending_t;

  // clocks, resets, test pins
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [72:0] scan_in;
  wire [72:0] scan_out;

  // contribution ports
  logic [7:0] ctb_valid;
  logic [6:0] ctb_slot [8];
  logic [1:0] ctb_fmt [8];
  logic [1023:0] ctb_data [8];
  wire [7:0] ctb_credit;

  // result port
  wire res_valid;
  wire [6:0] res_slot;
  wire [1:0] res_fmt;
  wire [1023:0] res_data;
  logic res_credit;

  // register ring
  logic ring_in_valid;
  logic [3:0] ring_in_hop;
  logic [1:0] ring_in_status;
  logic ring_in_write;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [3:0] ring_out_hop;
  wire [1:0] ring_out_status;
  wire ring_out_write;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;

  are_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ctb0_valid  (ctb_valid[0]),
    .ctb0_slot   (ctb_slot[0]),
    .ctb0_fmt    (ctb_fmt[0]),
    .ctb0_data   (ctb_data[0]),
    .ctb0_credit (ctb_credit[0]),
    .ctb1_valid  (ctb_valid[1]),
    .ctb1_slot   (ctb_slot[1]),
    .ctb1_fmt    (ctb_fmt[1]),
    .ctb1_data   (ctb_data[1]),
    .ctb1_credit (ctb_credit[1]),
    .ctb2_valid  (ctb_valid[2]),
    .ctb2_slot   (ctb_slot[2]),
    .ctb2_fmt    (ctb_fmt[2]),
    .ctb2_data   (ctb_data[2]),
    .ctb2_credit (ctb_credit[2]),
    .ctb3_valid  (ctb_valid[3]),
    .ctb3_slot   (ctb_slot[3]),
    .ctb3_fmt    (ctb_fmt[3]),
    .ctb3_data   (ctb_data[3]),
    .ctb3_credit (ctb_credit[3]),
    .ctb4_valid  (ctb_valid[4]),
    .ctb4_slot   (ctb_slot[4]),
    .ctb4_fmt    (ctb_fmt[4]),
    .ctb4_data   (ctb_data[4]),
    .ctb4_credit (ctb_credit[4]),
    .ctb5_valid  (ctb_valid[5]),
    .ctb5_slot   (ctb_slot[5]),
    .ctb5_fmt    (ctb_fmt[5]),
    .ctb5_data   (ctb_data[5]),
    .ctb5_credit (ctb_credit[5]),
    .ctb6_valid  (ctb_valid[6]),
    .ctb6_slot   (ctb_slot[6]),
    .ctb6_fmt    (ctb_fmt[6]),
    .ctb6_data   (ctb_data[6]),
    .ctb6_credit (ctb_credit[6]),
    .ctb7_valid  (ctb_valid[7]),
    .ctb7_slot   (ctb_slot[7]),
    .ctb7_fmt    (ctb_fmt[7]),
    .ctb7_data   (ctb_data[7]),
    .ctb7_credit (ctb_credit[7]),
    .res_valid   (res_valid),
    .res_slot    (res_slot),
    .res_fmt     (res_fmt),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_hop     (ring_in_hop),
    .ring_in_status  (ring_in_status),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_hop    (ring_out_hop),
    .ring_out_status (ring_out_status),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data)
  );

  // run control
  string test_name;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  real watchdog_ns;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0s] %s", test_name, message);
  endfunction

  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = (seed == 64'h0) ? 64'h1 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function real unit();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  class chunk_item;
    logic [15:0] element [8][64];
    logic [6:0] slot [8];
    logic [1:0] fmt [8];

    function void fill(logic [6:0] chunk_slot, int chunk_fmt, logic [15:0] value);
      for (int p = 0; p < 8; p++) begin
        slot[p] = chunk_slot;
        fmt[p] = 2'(chunk_fmt);
        for (int e = 0; e < 64; e++) element[p][e] = value;
      end
    endfunction

    function logic [1023:0] word(int port);
      logic [1023:0] value;
      for (int e = 0; e < 64; e++) value[16*e +: 16] = element[port][e];
      return value;
    endfunction

    function void set_word(int port, logic [1023:0] value);
      for (int e = 0; e < 64; e++) element[port][e] = value[16*e +: 16];
    endfunction
  endclass

  class expect_item;
    logic [1023:0] data;
    logic [1023:0] file_data;
    bit file_valid;
    logic [6:0] slot;
    logic [1:0] fmt;
    logic [63:0] up;
    logic [15:0] carried [64];
    chunk_item operands;
    int index;
    int nans;
    int overflows;
  endclass

  class reference_model;
    logic [31:0] lfsr [64];
    logic [15:0] residual [128][64];
    bit residual_valid [128];
    logic [31:0] nan_count;
    logic [31:0] ovf_count;
    logic [1:0] status;
    int distance;
    int carried_count = 0;

    // residual coverage, kept across core resets
    bit residual_carry;
    bit residual_flush;
    int residual_gap;
    bit residual_exponent_seen [64][256];
    bit residual_gap_seen [64][64];
    int residual_carries [64];
    int residual_flushes [64];

    function logic [31:0] reset_seed(int element);
      logic [31:0] product;
      product = SEED_STEP * 32'(element);
      return SEED_BASE ^ product;
    endfunction

    function logic [31:0] advance(logic [31:0] state);
      logic [31:0] next;
      next = state;
      for (int i = 0; i < 16; i++) begin
        next = (next >> 1) ^ (next[0] ? LFSR_TAPS : 32'h0);
      end
      return next;
    endfunction

    function void reset();
      for (int e = 0; e < 64; e++) lfsr[e] = reset_seed(e);
      for (int s = 0; s < 128; s++) begin
        residual_valid[s] = 1'b0;
        for (int e = 0; e < 64; e++) residual[s][e] = 16'h0000;
      end
      nan_count = '0;
      ovf_count = '0;
      status = '0;
      distance = 11;
    endfunction

    function logic [31:0] saturating_add(logic [31:0] count, int increment);
      logic [32:0] sum;
      sum = {1'b0, count} + 33'(increment);
      return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    function int leading_one(logic [63:0] value);
      for (int i = 63; i >= 0; i--) begin
        if (value[i]) return i;
      end
      return -1;
    endfunction

    function void decode(input logic [15:0] x, input int kind, output int cls, output logic sign,
                         output logic [63:0] significand, output int exponent);
      int field;
      int mantissa;
      significand = '0;
      exponent = 0;
      case (kind)
        E4M3: begin
          sign = x[7];
          field = int'(x[6:3]);
          mantissa = int'(x[2:0]);
          if (field == 0) cls = ZERO;
          else if (field == 15 && mantissa == 7) cls = NAN;
          else begin
            cls = FINITE;
            significand = 64'(128 + mantissa * 16);
            exponent = field + 120;
          end
        end
        E5M2: begin
          sign = x[7];
          field = int'(x[6:2]);
          mantissa = int'(x[1:0]);
          if (field == 0) cls = ZERO;
          else if (field == 31) cls = (mantissa != 0) ? NAN : INF;
          else begin
            cls = FINITE;
            significand = 64'(128 + mantissa * 32);
            exponent = field + 112;
          end
        end
        default: begin
          sign = x[15];
          field = int'(x[14:7]);
          mantissa = int'(x[6:0]);
          if (field == 0) cls = ZERO;
          else if (field == 255) cls = (mantissa != 0) ? NAN : INF;
          else begin
            cls = FINITE;
            significand = 64'(128 + mantissa);
            exponent = field;
          end
        end
      endcase
    endfunction

    function logic [15:0] round_bf16(longint difference, int scale);
      logic negative;
      logic [63:0] magnitude;
      logic [63:0] kept;
      logic [63:0] rest;
      logic [63:0] half;
      int top;
      int shift;
      int biased;
      residual_carry = 1'b0;
      residual_flush = 1'b0;
      if (difference == 0) return 16'h0000;
      negative = difference < 0;
      magnitude = negative ? 64'(-difference) : 64'(difference);
      top = leading_one(magnitude);
      if (top > 7) begin
        shift = top - 7;
        kept = magnitude >> shift;
        rest = magnitude & ((64'd1 << shift) - 64'd1);
        half = 64'd1 << (shift - 1);
        if (rest > half || (rest == half && kept[0])) kept = kept + 64'd1;
        if (kept == 64'd256) begin
          kept = 64'd128;
          top = top + 1;
          residual_carry = 1'b1;
        end
      end else begin
        kept = magnitude << (7 - top);
      end
      biased = top + scale + 127;
      residual_flush = biased < 1;
      if (biased < 1 || biased > 254) return 16'h0000;
      return {negative, biased[7:0], kept[6:0]};
    endfunction

    function element_t element_sum(int kind, logic [15:0] operands [8], logic [15:0] carried,
                                   logic [15:0] random_bits);
      element_t out;
      int cls [9];
      logic sign [9];
      logic [63:0] significand [9];
      int exponent [9];
      logic any_nan;
      logic pos_inf;
      logic neg_inf;
      int emax;
      int shift;
      int mantissa_bits;
      int bias;
      int top;
      int biased;
      longint window;
      longint aligned;
      longint rounded;
      longint difference;
      logic negative;
      logic [63:0] magnitude;
      logic [63:0] extended;
      logic [63:0] kept;
      logic [63:0] fraction;
      logic carry;

      out = '0;
      for (int i = 0; i < 8; i++) begin
        decode(operands[i], kind, cls[i], sign[i], significand[i], exponent[i]);
      end
      decode(carried, BF16, cls[8], sign[8], significand[8], exponent[8]);

      // specials among the contributions
      any_nan = 1'b0;
      pos_inf = 1'b0;
      neg_inf = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (cls[i] == NAN) any_nan = 1'b1;
        if (cls[i] == INF && !sign[i]) pos_inf = 1'b1;
        if (cls[i] == INF && sign[i]) neg_inf = 1'b1;
      end
      if (any_nan || (pos_inf && neg_inf)) begin
        out.nan = 1'b1;
        out.result = (kind == E4M3) ? 16'h007F : (kind == E5M2) ? 16'h007E : 16'h7FC0;
        return out;
      end
      if (pos_inf || neg_inf) begin
        if (kind == E5M2) out.result = neg_inf ? 16'h00FC : 16'h007C;
        else out.result = neg_inf ? 16'hFF80 : 16'h7F80;
        return out;
      end
      if (cls[8] != FINITE) cls[8] = ZERO;

      // window sum
      emax = 0;
      for (int i = 0; i < 9; i++) begin
        if (cls[i] == FINITE && exponent[i] > emax) emax = exponent[i];
      end
      window = 0;
      for (int i = 0; i < 9; i++) begin
        if (cls[i] == FINITE) begin
          shift = emax - exponent[i];
          if (shift > 63) shift = 63;
          aligned = longint'((significand[i] << 27) >> shift);
          window = sign[i] ? window - aligned : window + aligned;
        end
      end
      if (window == 0) return out;

      // stochastic rounding
      negative = window < 0;
      magnitude = negative ? 64'(-window) : 64'(window);
      top = leading_one(magnitude);
      mantissa_bits = (kind == E4M3) ? 3 : (kind == E5M2) ? 2 : 7;
      bias = (kind == E4M3) ? 7 : (kind == E5M2) ? 15 : 127;
      extended = magnitude << 24;
      kept = (extended >> (top - mantissa_bits + 24)) & ((64'd1 << (mantissa_bits + 1)) - 64'd1);
      fraction = (extended >> (top - mantissa_bits + 8)) & 64'hFFFF;
      carry = ((fraction + 64'(random_bits)) >> 16) != 0;
      out.up = carry;
      kept = kept + 64'(carry);
      rounded = longint'(kept << (top - mantissa_bits + 16));
      if (kept == (64'd1 << (mantissa_bits + 1))) begin
        kept = 64'd1 << mantissa_bits;
        top = top + 1;
      end
      biased = emax - 161 + top + bias;

      // encoding
      if (biased < 1) begin
        out.result = 16'h0000;
        rounded = 0;
      end else if (kind == BF16 && biased > 254) begin
        out.ovf = 1'b1;
        out.result = negative ? 16'hFF80 : 16'h7F80;
        return out;
      end else if (kind == E5M2 && biased > 30) begin
        out.ovf = 1'b1;
        out.result = negative ? 16'h00FC : 16'h007C;
        return out;
      end else if (kind == E4M3 && (biased > 15 || (biased == 15 && kept[2:0] == 3'b111))) begin
        out.ovf = 1'b1;
        out.result = negative ? 16'h00FE : 16'h007E;
        return out;
      end else if (kind == E4M3) begin
        out.result = {8'h00, negative, biased[3:0], kept[2:0]};
      end else if (kind == E5M2) begin
        out.result = {8'h00, negative, biased[4:0], kept[1:0]};
      end else begin
        out.result = {negative, biased[7:0], kept[6:0]};
      end

      // residual, in units of 2^(emax - 177)
      difference = (window <<< 16) - (negative ? -rounded : rounded);
      out.residual = round_bf16(difference, emax - 177);
      if (out.residual != 16'h0000 && out.result != 16'h0000) begin
        residual_gap = (biased - bias) - (int'(out.residual[14:7]) - 127);
      end
      return out;
    endfunction

    function expect_item apply(chunk_item chunk, int index);
      expect_item expected;
      element_t element;
      logic [15:0] operands [8];
      logic [15:0] fresh [64];
      logic [15:0] carried;
      logic [6:0] chunk_slot;
      int kind;
      int nans;
      int overflows;

      expected = new;
      chunk_slot = chunk.slot[0];
      kind = (chunk.fmt[0] == 2'(RESERVED)) ? BF16 : int'(chunk.fmt[0]);
      for (int p = 1; p < 8; p++) begin
        if (chunk.slot[p] != chunk_slot || chunk.fmt[p] != chunk.fmt[0]) status[0] = 1'b1;
      end
      if (chunk.fmt[0] == 2'(RESERVED)) status[1] = 1'b1;

      nans = 0;
      overflows = 0;
      for (int e = 0; e < 64; e++) begin
        for (int p = 0; p < 8; p++) operands[p] = chunk.element[p][e];
        carried = residual_valid[chunk_slot] ? residual[chunk_slot][e] : 16'h0000;
        residual_carry = 1'b0;
        residual_flush = 1'b0;
        residual_gap = -1;
        element = element_sum(kind, operands, carried, lfsr[e][15:0]);
        if (element.residual != 16'h0000) residual_exponent_seen[e][element.residual[14:7]] = 1'b1;
        if (residual_gap >= 0 && residual_gap < 64) residual_gap_seen[e][residual_gap] = 1'b1;
        residual_carries[e] += int'(residual_carry);
        residual_flushes[e] += int'(residual_flush);
        expected.data[16*e +: 16] = element.result;
        expected.up[e] = element.up;
        expected.carried[e] = carried;
        if (carried != 16'h0000) carried_count++;
        fresh[e] = element.residual;
        nans += int'(element.nan);
        overflows += int'(element.ovf);
        lfsr[e] = advance(lfsr[e]);
      end
      for (int e = 0; e < 64; e++) residual[chunk_slot][e] = fresh[e];
      residual_valid[chunk_slot] = 1'b1;
      nan_count = saturating_add(nan_count, nans);
      ovf_count = saturating_add(ovf_count, overflows);

      expected.slot = chunk_slot;
      expected.fmt = chunk.fmt[0];
      expected.operands = chunk;
      expected.index = index;
      expected.nans = nans;
      expected.overflows = overflows;
      expected.file_valid = 1'b0;
      return expected;
    endfunction

    function logic [31:0] register_value(logic [7:0] addr);
      case (addr)
        REUSE_DIST: return 32'(distance);
        NAN_COUNT: return nan_count;
        OVF_COUNT: return ovf_count;
        STATUS: return {30'h0, status};
        default: return 32'h0;
      endcase
    endfunction

    function void write(logic [7:0] addr, logic [31:0] value);
      int element;
      case (addr)
        REUSE_DIST: distance = (int'(value[6:0]) < 11) ? 11 : int'(value[6:0]);
        NAN_COUNT: nan_count = value;
        OVF_COUNT: ovf_count = value;
        STATUS: status = status & ~value[1:0];
        default: begin
          if (addr >= SEED && addr < 8'h80) begin
            element = int'(addr) - int'(SEED);
            lfsr[element] = (value == 32'h0) ? reset_seed(element) : value;
          end
        end
      endcase
    endfunction
  endclass

  class chunk_factory;
    int mode;
    int slot_mode;
    int slot_base;
    int slot_span;
    int fixed_fmt;
    int mismatch_percent;
    chunk_item script [$];
    logic [15:0] piece [8];
    logic [1023:0] replay_data [$];
    logic [15:0] replay_control [$];
    random_source random;
    reference_model model;

    function new(random_source source, reference_model reference_in);
      random = source;
      model = reference_in;
      mode = GEN_RANDOM;
      slot_mode = SLOT_TURN;
      slot_base = 0;
      slot_span = 128;
      fixed_fmt = BF16;
      mismatch_percent = 0;
    endfunction

    function logic [15:0] random_bf16(int low, int high);
      logic [31:0] bits;
      bits = random.next();
      return {bits[31], 8'(low + random.below(high - low + 1)), bits[6:0]};
    endfunction

    function logic [15:0] format_element(int kind, int flavor);
      logic [31:0] bits;
      logic sign;
      int pick;
      int field;
      int mantissa;
      bits = random.next();
      pick = random.below(100);
      sign = (flavor == 1) ? bits[31] & bits[30] : bits[31];
      case (kind)
        E4M3: begin
          if (pick < 4) return {bits[15:8], sign, 4'h0, bits[2:0]};
          if (pick < 5) return {bits[15:8], sign, 7'h7F};
          if (pick < 8) return {bits[15:8], sign, 7'h7E};
          if (flavor == 1 || pick < 16) begin
            field = 13 + random.below(3);
            mantissa = int'(bits[2:0]);
            if (field == 15 && mantissa == 7) mantissa = 6;
            return {bits[15:8], sign, 4'(field), 3'(mantissa)};
          end
          if (flavor == 3 || pick < 22) return {bits[15:8], sign, 4'(1 + random.below(2)), bits[2:0]};
          field = 1 + random.below(15);
          mantissa = int'(bits[2:0]);
          if (field == 15 && mantissa == 7) mantissa = 5;
          return {bits[15:8], sign, 4'(field), 3'(mantissa)};
        end
        E5M2: begin
          if (pick < 4) return {bits[15:8], sign, 5'h00, bits[1:0]};
          if (pick < 5) return {bits[15:8], sign, 5'h1F, 2'(1 + random.below(3))};
          if (pick < 7) return {bits[15:8], sign, 7'h7C};
          if (pick < 9) return {bits[15:8], sign, 7'h7B};
          if (flavor == 1 || pick < 16) return {bits[15:8], sign, 5'(28 + random.below(3)), bits[1:0]};
          if (flavor == 3 || pick < 22) return {bits[15:8], sign, 5'(1 + random.below(3)), bits[1:0]};
          return {bits[15:8], sign, 5'(1 + random.below(30)), bits[1:0]};
        end
        default: begin
          if (pick < 4) return {sign, 8'h00, bits[6:0]};
          if (pick < 5) return {sign, 8'hFF, 7'(1 + random.below(127))};
          if (pick < 7) return {sign, 8'hFF, 7'h00};
          if (pick < 9) return {sign, 8'hFE, 7'h7F};
          if (flavor == 1 || pick < 14) return {sign, 8'(250 + random.below(5)), bits[6:0]};
          if (flavor == 3 || pick < 20) return {sign, 8'(1 + random.below(8)), bits[6:0]};
          if (flavor == 2) return {sign, 8'(124 + random.below(6)), bits[6:0]};
          return {sign, 8'(112 + random.below(30)), bits[6:0]};
        end
      endcase
    endfunction

    function logic [6:0] next_slot(int index);
      case (slot_mode)
        SLOT_PERIOD: return 7'(slot_base + index % slot_span);
        SLOT_RANDOM: return 7'(slot_base + random.below(slot_span));
        default: return 7'(index % 128);
      endcase
    endfunction

    function chunk_item uniform(logic [6:0] slot, int fmt, logic [15:0] value);
      chunk_item chunk;
      chunk = new;
      chunk.fill(slot, fmt, value);
      return chunk;
    endfunction

    function chunk_item random_chunk(logic [6:0] slot, int fmt);
      chunk_item chunk;
      chunk = new;
      chunk.fill(slot, fmt, 16'h0000);
      for (int p = 0; p < 8; p++) begin
        for (int e = 0; e < 64; e++) begin
          if (random.below(32) == 0) chunk.element[p][e] = ((random.below(2) == 0) ? 16'h0000 : 16'h8000);
          else chunk.element[p][e] = random_bf16(118, 136);
        end
      end
      return chunk;
    endfunction

    function chunk_item formats_chunk(int index);
      chunk_item chunk;
      logic [6:0] slot;
      int kind;
      int flavor;
      int odd_port;
      slot = next_slot(index);
      kind = random.below(4);
      flavor = random.below(10);
      flavor = (flavor < 6) ? 0 : flavor - 6;
      chunk = uniform(slot, kind, 16'h0000);
      for (int p = 0; p < 8; p++) begin
        for (int e = 0; e < 64; e++) begin
          chunk.element[p][e] = format_element((kind == RESERVED) ? BF16 : kind, flavor);
        end
      end
      if (random.below(100) < mismatch_percent) begin
        odd_port = 1 + random.below(7);
        if (random.below(2) == 0) chunk.slot[odd_port] = slot + 7'd1;
        else chunk.fmt[odd_port] = chunk.fmt[0] + 2'd1;
      end
      return chunk;
    endfunction

    // 1 + 2^-10 in every element leaves 1/8 of an output ulp to round; port 2 cancels the carried residual
    function chunk_item fraction_chunk(int index);
      chunk_item chunk;
      logic [6:0] slot;
      logic [15:0] carried;
      slot = next_slot(index);
      chunk = uniform(slot, BF16, 16'h0000);
      for (int e = 0; e < 64; e++) begin
        carried = model.residual_valid[slot] ? model.residual[slot][e] : 16'h0000;
        chunk.element[0][e] = 16'h3F80;
        chunk.element[1][e] = 16'h3A80;
        chunk.element[2][e] = carried ^ 16'h8000;
      end
      return chunk;
    endfunction

    function logic [15:0] bf16_at(logic sign, int exponent, int mantissa);
      if (exponent < 1 || exponent > 254) return 16'h0000;
      return {sign, 8'(exponent), 7'(mantissa)};
    endfunction

    // the largest operand and a few below it, laid out so that the remainder lands from just under the
    // result's lsb down to the window's last bit, and from the top exponents down to the smallest normal
    function void bf16_pieces();
      logic [31:0] bits;
      logic sign;
      logic run_sign;
      int top;
      int offset;
      int length;
      int mantissa;
      bits = random.next();
      sign = bits[0];
      top = (random.below(5) == 0) ? 1 + random.below(40) : 1 + random.below(254);
      mantissa = random.below(128);
      for (int i = 0; i < 8; i++) piece[i] = 16'h0000;
      piece[0] = bf16_at(sign, top, mantissa);
      case (random.below(5))
        // one or two operands far below
        0, 4: begin
          offset = 1 + random.below(34);
          piece[1] = bf16_at(bits[1], top - offset, random.below(128));
          if (bits[2]) piece[2] = bf16_at(bits[3], top - offset - 1 - random.below(8), random.below(128));
        end

        // runs of ones under the kept bits, then a tail, so that the remainder rounds into its exponent
        1: begin
          offset = (bits[5:4] == 2'b00) ? 0 : random.below(20);
          length = 1 + random.below(3);
          run_sign = (bits[6] & bits[7]) ? ~sign : sign;
          for (int i = 0; i < length; i++) piece[1 + i] = bf16_at(run_sign, top - 8 - offset - 8 * i, 127);
          piece[1 + length] = bf16_at(bits[8] ^ bits[9] ? ~sign : sign, top - 8 - offset - 8 * length - random.below(12),
                                      random.below(128));
        end

        // the largest operand cancelled or nearly so, leaving a long normalising shift
        2: begin
          piece[1] = bf16_at(~sign, top, bits[11:10] == 2'b00 ? mantissa : (mantissa + 1 + random.below(3)) % 128);
          piece[2] = bf16_at(bits[12], top - 1 - random.below(30), random.below(128));
          if (bits[13]) piece[3] = bf16_at(bits[14], top - 9 - random.below(30), 127);
        end

        3: begin
          for (int i = 1; i < 8; i++) begin
            if (random.below(4) != 0) piece[i] = bf16_at(bits[16 + i], top - random.below(24), random.below(128));
          end
        end
      endcase
    endfunction

    function void fp8_pieces(int kind);
      logic [31:0] bits;
      int fields;
      int top;
      int field;
      int mantissa;
      int count;
      bits = random.next();
      fields = (kind == E4M3) ? 15 : 30;
      top = 1 + random.below(fields);
      count = 2 + random.below(7);
      for (int i = 0; i < 8; i++) begin
        piece[i] = {bits[15:8], 8'h00};
        field = top - ((i == 0) ? 0 : random.below(6));
        mantissa = random.below(8);
        if (i >= count || field < 1) continue;
        if (kind == E4M3) begin
          if (field == 15 && mantissa == 7) mantissa = 6;
          piece[i][7:0] = {bits[16 + i], 4'(field), 3'(mantissa)};
        end else begin
          piece[i][7:0] = {bits[16 + i], 5'(field), 2'(mantissa)};
        end
      end
    endfunction

    // pieces go to the ports in a random order
    function chunk_item residual_chunk(logic [6:0] slot, int fmt);
      chunk_item chunk;
      int order [8];
      int pick;
      int swap;
      chunk = uniform(slot, fmt, 16'h0000);
      for (int e = 0; e < 64; e++) begin
        if (fmt == E4M3 || fmt == E5M2) fp8_pieces(fmt);
        else bf16_pieces();
        for (int p = 0; p < 8; p++) order[p] = p;
        for (int p = 7; p > 0; p--) begin
          pick = random.below(p + 1);
          swap = order[p];
          order[p] = order[pick];
          order[pick] = swap;
        end
        for (int p = 0; p < 8; p++) chunk.element[order[p]][e] = piece[p];
      end
      return chunk;
    endfunction

    // 16 + r in BF16 rounds to 16 and leaves r as the slot's residual
    function chunk_item carry_chunk(logic [6:0] slot, logic [15:0] carried);
      chunk_item chunk;
      chunk = uniform(slot, BF16, 16'h0000);
      for (int e = 0; e < 64; e++) begin
        chunk.element[0][e] = 16'h4180;
        chunk.element[1][e] = carried;
      end
      return chunk;
    endfunction

    // two operands at the smallest normal exponent, 2^-8 apart in E4M3 and 2^-16 apart in E5M2
    function chunk_item underflow_chunk(logic [6:0] slot, int fmt);
      chunk_item chunk;
      chunk = uniform(slot, fmt, 16'h0000);
      for (int e = 0; e < 64; e++) begin
        chunk.element[0][e] = (fmt == E4M3) ? 16'h000E : 16'h0005;
        chunk.element[1][e] = (fmt == E4M3) ? 16'h008C : 16'h0084;
      end
      return chunk;
    endfunction

    function chunk_item replay_chunk(int index);
      chunk_item chunk;
      chunk = new;
      for (int p = 0; p < 8; p++) begin
        chunk.slot[p] = replay_control[index][6:0];
        chunk.fmt[p] = replay_control[index][8:7];
        chunk.set_word(p, replay_data[index * 8 + p]);
      end
      return chunk;
    endfunction

    function chunk_item make(int index);
      case (mode)
        GEN_FORMATS: return formats_chunk(index);
        GEN_FRACTION: return fraction_chunk(index);
        GEN_SCRIPT: return (script.size() > 0) ? script.pop_front() : null;
        GEN_REPLAY: return (index < replay_control.size()) ? replay_chunk(index) : null;
        default: return random_chunk(next_slot(index), fixed_fmt);
      endcase
    endfunction
  endclass

  random_source rng;
  reference_model model;
  chunk_factory factory;

  function automatic logic [31:0] rand32();
    return rng.next();
  endfunction

  function automatic int rand_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic real rand_unit();
    return rng.unit();
  endfunction

  logic [1023:0] replay_res [REPLAY_MAX];
  logic [31:0] replay_cnt [2];
  int replay_chunks = 0;

  // file images one bit wider, so that words the file does not fill keep their top bit set
  logic [1024:0] wide [REPLAY_MAX*8];
  logic [16:0] control [REPLAY_MAX];
  logic [32:0] counts [3];

  // scoreboard and traffic state, all counted from the last core reset
  chunk_item chunk_q[$];
  expect_item expect_q[$];
  pending_t pending_q[$];
  int chunk_base = 0;
  int gen_count = 0;
  int gen_limit = 0;
  int port_next [8];
  int issue_count = 0;
  int res_count = 0;
  int sent_ports [int];
  int last_drive [int];
  int slot_of [int];
  int issue_at [int];
  int res_at [int];
  int slot_last [int];
  bit must_be_zero [int];
  logic [63:0] decisions [int];
  int lat_max = 0;
  int lat_max_steady = 0;
  bit check_latency = 1'b0;
  int nan_left = 0;
  int ovf_left = 0;
  int dist_floor = 127;
  bit record_decisions = 1'b0;

  // engine view
  int cyc = 0;
  int eng = E_LAG;
  bit init_phase = 1'b1;
  bit core_rst_last = 1'b1;
  int fall_at = 0;
  int rise_at = -1;
  int startup_pulses = 0;
  int startup_offset_min = 1000;
  int startup_offset_max = -1;

  // port buffer models
  int buf_credits [8];
  bit buf_credit_d [8];
  logic [2:0] buf_sync [8];
  int buf_depth [8];
  bit buf_slow [8];
  int pause_percent = 0;
  bit idle_junk = 1'b0;
  bit reset_junk = 1'b0;

  // result consumer model
  int cons_mode = DRAIN;
  int cons_occ = 0;
  int cons_occ_max = 0;
  int cons_withhold = 0;
  int cons_release = 0;

  function automatic void flush_traffic();
    chunk_q.delete();
    expect_q.delete();
    pending_q.delete();
    chunk_base = 0;
    gen_count = 0;
    issue_count = 0;
    res_count = 0;
    for (int p = 0; p < 8; p++) port_next[p] = 0;
    sent_ports.delete();
    last_drive.delete();
    slot_of.delete();
    issue_at.delete();
    res_at.delete();
    slot_last.delete();
    must_be_zero.delete();
    decisions.delete();
    if (factory.mode == GEN_SCRIPT) factory.script.delete();
    model.reset();
  endfunction

  function automatic void generate_upto(int index);
    chunk_item chunk;
    expect_item expected;
    while (gen_count <= index) begin
      chunk = factory.make(gen_count);
      if (chunk == null) begin
        fail($sformatf("chunk source has no chunk %0d", gen_count));
        chunk = factory.uniform(7'd0, BF16, 16'h0000);
      end
      expected = model.apply(chunk, gen_count);
      if (factory.mode == GEN_REPLAY) begin
        expected.file_valid = 1'b1;
        expected.file_data = replay_res[gen_count];
      end
      chunk_q.push_back(chunk);
      expect_q.push_back(expected);
      slot_of[gen_count] = int'(chunk.slot[0]);
      sent_ports[gen_count] = 0;
      gen_count++;
    end
  endfunction

  function automatic void track_core_reset(int n, logic level);
    if (!level && core_rst_last) begin
      eng = E_LAG;
      fall_at = n;
    end
    if (level && !core_rst_last) rise_at = n;
    core_rst_last = level;
    if (eng == E_LAG && n >= fall_at + RESET_LAG) begin
      flush_traffic();
      eng = E_RESET;
      init_phase = 1'b0;
    end
    if (eng == E_RESET && level && rise_at > fall_at) begin
      eng = E_STARTUP;
      startup_pulses = 0;
    end
  endfunction

  function automatic void issue_seen(int n);
    int k;
    int slot;
    int distance;
    k = issue_count;
    if (!sent_ports.exists(k) || sent_ports[k] != 8) begin
      fail($sformatf("credit at cycle %0d marks an issue of chunk %0d, which has not reached every port", n - 1, k));
    end else if (last_drive[k] + 2 > n - 1) begin
      fail($sformatf("chunk %0d issued at edge %0d, before its last contribution (cycle %0d) was sampled",
                     k, n - 1, last_drive[k]));
    end
    if (slot_of.exists(k)) begin
      slot = slot_of[k];
      distance = (dist_floor < model.distance) ? dist_floor : model.distance;
      if (slot_last.exists(slot) && (n - 1) - slot_last[slot] < distance) begin
        fail($sformatf("slot %0d issued at edges %0d and %0d, closer than D = %0d", slot, slot_last[slot], n - 1, distance));
      end
      slot_last[slot] = n - 1;
    end
    issue_at[k] = n - 1;
    pending_q.push_back('{due: n + 11, index: k});
    issue_count++;
  endfunction

  function automatic void watch_credits(int n);
    logic [7:0] credit;
    credit = ctb_credit;
    if (init_phase) return;
    if (credit != 8'h00 && credit != 8'hFF) begin
      fail($sformatf("ports disagree on ctbP_credit in cycle %0d: %b", n - 1, credit));
    end
    case (eng)
      E_RESET: begin
        if (credit != 0) fail($sformatf("ctbP_credit in cycle %0d while the engine is in core reset", n - 1));
      end
      E_STARTUP: begin
        if (credit[0]) begin
          if (startup_pulses == 0) begin
            if (n - rise_at < STARTUP_MIN || n - rise_at > STARTUP_MAX) begin
              fail($sformatf("first start-up credit %0d cycles after rst_n rose", n - rise_at));
            end
            if (n - rise_at < startup_offset_min) startup_offset_min = n - rise_at;
            if (n - rise_at > startup_offset_max) startup_offset_max = n - rise_at;
          end
          startup_pulses++;
          if (startup_pulses == 5) eng = E_RUN;
        end else begin
          if (startup_pulses > 0) fail("start-up credits are not in five consecutive cycles");
          else if (n - rise_at == STARTUP_MAX + 1) fail("no start-up credit after the core reset");
        end
      end
      default: begin
        if (credit[0]) issue_seen(n);
      end
    endcase
  endfunction

  function automatic void report_mismatch(expect_item expected, int n);
    int shown;
    int kind;
    logic [15:0] seen;
    logic [15:0] want;
    string line;
    shown = 0;
    kind = int'(expected.fmt);
    for (int e = 0; e < 64 && shown < 4; e++) begin
      seen = res_data[16*e +: 16];
      want = expected.data[16*e +: 16];
      if (seen !== want) begin
        line = $sformatf("chunk %0d slot %0d fmt %0d element %0d: expected %04h seen %04h, residual in %04h, operands",
                         expected.index, expected.slot, kind, e, want, seen, expected.carried[e]);
        for (int p = 0; p < 8; p++) begin
          line = {line, $sformatf(" %04h", expected.operands.element[p][e])};
        end
        fail({line, $sformatf(" (result cycle %0d)", n - 1)});
        shown++;
      end
    end
  endfunction

  function automatic void result_seen(int n);
    pending_t pending;
    expect_item expected;
    int k;
    int latency;
    logic [63:0] observed;
    pending = pending_q.pop_front();
    k = pending.index;
    if (expect_q.size() == 0) begin
      fail($sformatf("result in cycle %0d with no chunk left to expect", n - 1));
      return;
    end
    expected = expect_q.pop_front();
    if (expected.index != k) begin
      fail($sformatf("scoreboard out of step: issue %0d against chunk %0d", k, expected.index));
    end
    if (res_slot !== expected.slot || res_fmt !== expected.fmt) begin
      fail($sformatf("chunk %0d: res_slot %0d res_fmt %0d, expected slot %0d fmt %0d", k, res_slot, res_fmt,
                     expected.slot, expected.fmt));
    end
    if (res_data !== expected.data) report_mismatch(expected, n);
    if (expected.file_valid && res_data !== expected.file_data) begin
      fail($sformatf("chunk %0d: res_data differs from replay_res.hex", k));
    end
    if (must_be_zero.exists(k) && res_data !== '0) begin
      fail($sformatf("chunk %0d on slot %0d returned a non-zero result from a cleared residual", k, res_slot));
    end
    latency = (n - 1) - last_drive[k];
    if (latency > lat_max) lat_max = latency;
    if (k >= 8 && latency > lat_max_steady) lat_max_steady = latency;
    if (check_latency && k >= 8 && latency > 14) begin
      fail($sformatf("chunk %0d: latency %0d cycles, above 14", k, latency));
    end
    if (record_decisions) begin
      for (int e = 0; e < 64; e++) begin
        observed[e] = res_data[16*e +: 16] == 16'h3F81;
      end
      decisions[k] = observed;
    end
    nan_left += expected.nans;
    ovf_left += expected.overflows;
    res_at[res_count] = n;
    res_count++;
    last_drive.delete(k);
    sent_ports.delete(k);
  endfunction

  function automatic void watch_results(int n);
    bit due;
    due = pending_q.size() > 0 && pending_q[0].due == n;
    if (pending_q.size() > 0 && pending_q[0].due < n) begin
      fail("result bookkeeping fell behind");
      void'(pending_q.pop_front());
    end
    if (init_phase) return;
    if (res_valid === 1'b1) begin
      if (due) result_seen(n);
      else fail($sformatf("res_valid in cycle %0d with no issue 11 cycles before it (engine state %0d)", n - 1, eng));
    end else begin
      if (res_valid !== 1'b0) fail("res_valid unknown");
      if (res_slot !== '0 || res_fmt !== '0 || res_data !== '0) begin
        fail($sformatf("res_slot, res_fmt or res_data not 0 in cycle %0d while res_valid is 0", n - 1));
      end
      if (due) begin
        void'(pending_q.pop_front());
        if (eng == E_LAG) begin
          if (expect_q.size() > 0) void'(expect_q.pop_front());
        end else begin
          fail($sformatf("result missing in cycle %0d, 11 cycles after its issue credit", n - 1));
        end
      end
    end
  endfunction

  function automatic void consumer_step(logic level);
    bit give;
    bit free;
    if (!level) begin
      cons_occ = 0;
      cons_withhold = 0;
      cons_release = 0;
      res_credit <= (reset_junk && eng == E_RESET);
      return;
    end
    if (res_valid === 1'b1) begin
      cons_occ++;
      if (cons_occ > 16) fail($sformatf("result consumer overrun: %0d entries", cons_occ));
    end
    if (cons_occ > cons_occ_max) cons_occ_max = cons_occ;
    give = 1'b0;
    free = cons_occ > 0 && (cons_mode == DRAIN || (cons_mode == RANDOM && rand_below(3) != 0));
    if (free) begin
      cons_occ--;
      if (cons_withhold > 0) cons_withhold--;
      else give = 1'b1;
    end
    if (!give && cons_release > 0) begin
      give = 1'b1;
      cons_release--;
    end
    res_credit <= give;
  endfunction

  function automatic void buffers_step(int n, logic level);
    bit in_reset;
    bit incoming;
    bit launch;
    int k;
    int oldest;
    chunk_item chunk;
    for (int p = 0; p < 8; p++) begin
      buf_sync[p] = {buf_sync[p][1:0], level};
      in_reset = !buf_sync[p][buf_depth[p] - 1];
      if (in_reset) begin
        buf_credits[p] = 0;
        buf_credit_d[p] = 1'b0;
        if (reset_junk && eng == E_RESET && !level) begin
          // the engine must ignore these while it is in reset
          ctb_valid[p] <= 1'b1;
          ctb_slot[p] <= 7'(rand32());
          ctb_fmt[p] <= 2'(rand32());
          ctb_data[p][31:0] <= rand32();
        end else begin
          ctb_valid[p] <= 1'b0;
        end
        continue;
      end
      incoming = buf_slow[p] ? buf_credit_d[p] : ctb_credit[p];
      buf_credit_d[p] = ctb_credit[p];
      launch = buf_credits[p] > 0 && port_next[p] < gen_limit && !(pause_percent > 0 && rand_below(100) < pause_percent);
      if (launch) begin
        k = port_next[p];
        generate_upto(k);
        chunk = chunk_q[k - chunk_base];
        ctb_valid[p] <= 1'b1;
        ctb_slot[p] <= chunk.slot[p];
        ctb_fmt[p] <= chunk.fmt[p];
        ctb_data[p] <= chunk.word(p);
        port_next[p]++;
        sent_ports[k] = sent_ports[k] + 1;
        last_drive[k] = n;
        if (port_next[p] - issue_count > 5) begin
          fail($sformatf("port %0d has %0d chunks outstanding", p, port_next[p] - issue_count));
        end
      end else begin
        ctb_valid[p] <= 1'b0;
        if (idle_junk) begin
          ctb_slot[p] <= 7'(rand32());
          ctb_fmt[p] <= 2'(rand32());
          ctb_data[p][63:0] <= {rand32(), rand32()};
        end
      end
      buf_credits[p] = buf_credits[p] + int'(incoming) - int'(launch);
      if (buf_credits[p] > 5) fail($sformatf("port %0d buffer holds %0d credits", p, buf_credits[p]));
    end
    oldest = port_next[0];
    for (int p = 1; p < 8; p++) begin
      if (port_next[p] < oldest) oldest = port_next[p];
    end
    while (chunk_base < oldest && chunk_q.size() > 0) begin
      void'(chunk_q.pop_front());
      chunk_base++;
    end
  endfunction

  always @(posedge clk) begin : core_cycle
    int n;
    logic level;
    n = cyc;
    cyc <= n + 1;
    level = rst_n;
    track_core_reset(n, level);
    watch_credits(n);
    watch_results(n);
    consumer_step(level);
    buffers_step(n, level);
  end

  // ring master and monitor
  int rcyc = 0;
  frame_t ring_tx [256];
  frame_t ring_rx [256];
  bit ring_low [256];
  int ring_rx_upto = -1;
  frame_t ring_tx_q[$];
  int ring_tx_id[$];
  int ring_key [int];
  int ring_id_next = 0;
  int ring_lost = 0;
  int ring_frames = 0;

  function automatic bit ring_lossy(int from, int to);
    for (int j = from - 4; j <= to; j++) begin
      if (j >= 0 && ring_low[j % 256]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_frame(int n, frame_t sent, frame_t seen);
    frame_t want;
    bit lossy;
    lossy = ring_lossy(n - 2, n);
    if (!sent.valid) begin
      if (seen.valid && !lossy) fail($sformatf("ring frame out in ring cycle %0d with none in", n - 1));
      return;
    end
    ring_frames++;
    if (!seen.valid) begin
      if (lossy) ring_lost++;
      else fail($sformatf("ring frame into ring cycle %0d not forwarded two ring cycles later", n - 3));
      return;
    end
    if (sent.status != RING_NEW || sent.hop != 0) begin
      want = sent;
      if (sent.status == RING_NEW) want.hop = sent.hop - 4'd1;
      if (seen !== want) begin
        fail($sformatf("ring frame %h forwarded as %h, expected %h", sent, seen, want));
      end
      return;
    end
    if (seen.hop != 0 || seen.write != sent.write || seen.addr != sent.addr ||
        (seen.status != RING_DONE && seen.status != RING_BUSY)) begin
      fail($sformatf("frame %h for this station answered as %h", sent, seen));
    end else if (seen.status == RING_DONE && sent.write && seen.data != sent.data) begin
      fail($sformatf("done write to %02h echoes %08h, written %08h", sent.addr, seen.data, sent.data));
    end
  endfunction

  always @(posedge ring_clk) begin : ring_cycle
    int n;
    frame_t seen;
    frame_t next;
    n = rcyc;
    rcyc <= n + 1;
    ring_low[n % 256] = !ring_rst_n;
    ring_tx[n % 256] = {ring_in_valid, ring_in_hop, ring_in_status, ring_in_write, ring_in_addr, ring_in_data};
    seen = {ring_out_valid, ring_out_hop, ring_out_status, ring_out_write, ring_out_addr, ring_out_data};
    if (n >= 8) begin
      if (ring_low[n % 256] && ring_low[(n - 1) % 256] && ring_low[(n - 2) % 256] && ring_low[(n - 3) % 256] &&
          seen.valid !== 1'b0) begin
        fail("ring_out_valid while the ring is in reset");
      end
      check_frame(n, ring_tx[(n - 2) % 256], seen);
      ring_rx[(n - 2) % 256] = seen;
      ring_rx_upto = n - 2;
    end
    if (ring_tx_q.size() > 0) begin
      next = ring_tx_q.pop_front();
      ring_key[ring_tx_id.pop_front()] = n + 1;
    end else begin
      next = '0;
      next.data = rand32();
      next.addr = 8'(rand32());
    end
    {ring_in_valid, ring_in_hop, ring_in_status, ring_in_write, ring_in_addr, ring_in_data} <= next;
  end

  task automatic ring_post(frame_t frame, output int id);
    id = ring_id_next;
    ring_id_next++;
    ring_tx_q.push_back(frame);
    ring_tx_id.push_back(id);
  endtask

  task automatic ring_collect(int id, output frame_t reply);
    int key;
    while (!ring_key.exists(id)) @(negedge ring_clk);
    key = ring_key[id];
    ring_key.delete(id);
    while (ring_rx_upto < key) @(negedge ring_clk);
    reply = ring_rx[key % 256];
  endtask

  function automatic frame_t station_frame(bit write, logic [7:0] addr, logic [31:0] data);
    frame_t frame;
    frame.valid = 1'b1;
    frame.hop = 4'd0;
    frame.status = RING_NEW;
    frame.write = write;
    frame.addr = addr;
    frame.data = write ? data : {24'h5EAD00, addr};
    return frame;
  endfunction

  task automatic ring_retry(frame_t request, output logic [31:0] value);
    frame_t reply;
    int id;
    int tries;
    tries = 0;
    forever begin
      ring_post(request, id);
      ring_collect(id, reply);
      if (reply.valid && reply.status == RING_DONE) break;
      tries++;
      if (tries > RING_TRIES) begin
        fail($sformatf("ring access to %02h never answered done", request.addr));
        break;
      end
    end
    value = reply.data;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] echo;
    ring_retry(station_frame(1'b1, addr, value), echo);
    model.write(addr, value);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    ring_retry(station_frame(1'b0, addr, 32'h0), value);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== want) fail($sformatf("register %02h read %08h, expected %08h", addr, value, want));
  endtask

  task automatic check_registers();
    reg_expect(REUSE_DIST, model.register_value(REUSE_DIST));
    reg_expect(NAN_COUNT, model.register_value(NAN_COUNT));
    reg_expect(OVF_COUNT, model.register_value(OVF_COUNT));
    reg_expect(STATUS, model.register_value(STATUS));
  endtask

  // waits and timing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit traffic_idle();
    if (eng != E_RUN || gen_count != gen_limit || expect_q.size() != 0 || pending_q.size() != 0) return 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (port_next[p] != gen_limit) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle();
    int quiet;
    int last;
    quiet = 0;
    last = res_count;
    while (!traffic_idle()) begin
      @(negedge clk);
      if (res_count != last || eng != E_RUN) quiet = 0;
      else quiet++;
      last = res_count;
      if (quiet > 4000) begin
        fail($sformatf("no progress: %0d of %0d chunks generated, %0d issued, %0d results", gen_count, gen_limit,
                       issue_count, res_count));
        $finish;
      end
    end
  endtask

  task automatic run_chunks(int count);
    gen_limit = gen_count + count;
    wait_idle();
  endtask

  task automatic stop_traffic();
    int newest;
    newest = 0;
    for (int p = 0; p < 8; p++) begin
      if (port_next[p] > newest) newest = port_next[p];
    end
    gen_limit = newest;
    if (gen_count > newest) fail("generated chunks beyond the newest sent");
    wait_idle();
  endtask

  task automatic wait_results(int count);
    int start;
    start = cyc;
    while (res_count < count) begin
      @(negedge clk);
      if (cyc - start > 20000) begin
        fail($sformatf("only %0d of %0d results arrived", res_count, count));
        $finish;
      end
    end
  endtask

  // chunks per cycle between two results counted from the last reset
  function automatic real chunk_rate(int first, int last);
    if (!res_at.exists(first) || !res_at.exists(last) || last <= first) return 0.0;
    return real'(last - first) / real'(res_at[last] - res_at[first]);
  endfunction

  // moves a pin change off the clock edges, so that it is never sampled in a race
  function automatic real edge_clear(real target);
    real phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      phase = target - period_ns / 2.0;
      phase = phase - period_ns * $floor(phase / period_ns);
      if (phase > 0.03 && phase < period_ns - 0.03) begin
        phase = target - ring_phase_ns - ring_period_ns / 2.0;
        phase = phase - ring_period_ns * $floor(phase / ring_period_ns);
        if (phase > 0.03 && phase < ring_period_ns - 0.03) return target;
      end
      target = target + 0.071;
    end
    return target;
  endfunction

  task automatic set_rst_n(logic level, real delay);
    real target;
    target = edge_clear($realtime + delay);
    #(target - $realtime);
    rst_n = level;
  endtask

  task automatic set_ring_rst_n(logic level, real delay);
    real target;
    target = edge_clear($realtime + delay);
    #(target - $realtime);
    ring_rst_n = level;
  endtask

  task automatic wait_engine_running();
    int start;
    start = cyc;
    while (eng != E_RUN) begin
      @(negedge clk);
      if (cyc - start > 400) begin
        fail($sformatf("engine not running %0d cycles after reset", cyc - start));
        $finish;
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(45.0);
    set_rst_n(1'b1, rand_unit() * period_ns);
    #(20.0);
    set_ring_rst_n(1'b1, rand_unit() * ring_period_ns);
    wait_engine_running();
    repeat (6) @(negedge ring_clk);
  endtask

  function automatic void check_full_rate(int first, int last, string what);
    real rate;
    rate = chunk_rate(first, last);
    if (rate < 0.9999) fail($sformatf("%s: %0.4f chunks per cycle over results %0d to %0d", what, rate, first, last));
  endfunction

  // runs
  task automatic test_workload();
    real rate;
    factory.mode = GEN_RANDOM;
    factory.slot_mode = SLOT_TURN;
    check_latency = 1'b1;
    run_chunks(1200);
    rate = 64.0 * chunk_rate(100, 1100);
    check_registers();
    note($sformatf("%0d results, steady latency %0d, start-up latency included %0d", res_count, lat_max_steady, lat_max));
    if (rate == 64.0) $display("FIGURE elements_per_cycle 64");
    else $display("FIGURE elements_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", lat_max);
    if (rate < 64.0) fail($sformatf("workload reached %0.3f elements per cycle", rate));
  endtask

  // one loop of more than 64 passes, which Verilator leaves rolled
  function automatic void residual_coverage(int e, inout int gap_low, inout int gap_high, inout int carries,
                                            inout int flushes);
    logic [6:0] hit;
    int bands;
    int low;
    int gaps;
    int missing;
    int farthest;
    hit = '0;
    missing = -1;
    farthest = 0;
    low = 0;
    gaps = 0;
    for (int i = 0; i < 224; i++) begin
      if (i > 0 && model.residual_exponent_seen[e][i]) begin
        hit[i / 32] = 1'b1;
        if (i <= 4) low++;
      end
      if (i < 64 && model.residual_gap_seen[e][i]) begin
        if (i >= 3 && i <= 24) gaps++;
        farthest = i;
        if (i < gap_low) gap_low = i;
        if (i > gap_high) gap_high = i;
      end else if (i >= 3 && i <= 24 && missing < 0) begin
        missing = i;
      end
    end
    bands = $countones(hit);
    carries += model.residual_carries[e];
    flushes += model.residual_flushes[e];
    if (bands < 7 || low == 0 || gaps < 22 || farthest < 28 || model.residual_carries[e] == 0 ||
        model.residual_flushes[e] == 0) begin
      fail($sformatf("element %0d: residuals in %0d of 7 exponent bands, %0d of exponents 1 to 4, %0d of gaps 3 to 24 (first missing %0d), %0d below the result at most, %0d carried, %0d flushed",
                     e, bands, low, gaps, missing, farthest, model.residual_carries[e], model.residual_flushes[e]));
    end
  endfunction

  // each probe chunk is followed on its slot by a zero chunk, whose result is the probe's residual exactly
  task automatic residual_probes(int groups, int probes);
    int count;
    int probed;
    int pick;
    int fmt;
    int gap_low;
    int gap_high;
    int carries;
    int flushes;
    logic [6:0] slot;
    factory.mode = GEN_SCRIPT;
    count = 0;
    probed = 0;
    for (int group = 0; group < groups; group++) begin
      for (int round = 0; round <= 2 * probes; round++) begin
        pick = rand_below(20);
        fmt = (pick < 13) ? BF16 : (pick < 14) ? RESERVED : (pick < 17) ? E4M3 : E5M2;
        for (int i = 0; i < 11; i++) begin
          slot = 7'(11 * group + i);
          if (round % 2 == 0) begin
            factory.script.push_back(factory.uniform(slot, BF16, 16'h0000));
          end else begin
            factory.script.push_back(factory.residual_chunk(slot, fmt));
            probed++;
          end
          count++;
        end
      end
    end
    run_chunks(count);
    factory.mode = GEN_FORMATS;

    // every element saw residuals in every band of 32 exponents up to 223, at the smallest exponents,
    // rounded into the next exponent and flushed, at every distance from 3 to 24 exponents below the result
    // and at 28 or more
    carries = 0;
    flushes = 0;
    gap_low = 64;
    gap_high = 0;
    for (int e = 0; e < 64; e++) residual_coverage(e, gap_low, gap_high, carries, flushes);
    note($sformatf("%0d residual probes: residuals %0d to %0d exponents below the result, %0d rounded into the next exponent, %0d flushed",
                   probed, gap_low, gap_high, carries, flushes));
  endtask

  // An FP8 sum one exponent below the smallest normal, with the carried residual just under the kept bits,
  // is flushed without an overflow and carried on whole. The residual is either a tie at its own rounding
  // (first of each pair) or a run of ones that makes the stochastic rounding go up almost every time.
  task automatic flush_probes();
    logic [15:0] carried [4];
    int kinds [4];
    int count;
    logic [6:0] slot;
    carried = '{16'h3780, 16'h39FF, 16'h3380, 16'h367F};
    kinds = '{E4M3, E4M3, E5M2, E5M2};
    factory.mode = GEN_SCRIPT;
    count = 0;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 12; i++) begin
        slot = 7'(i);
        case (round)
          1: factory.script.push_back(factory.carry_chunk(slot, carried[i % 4]));
          2: factory.script.push_back(factory.underflow_chunk(slot, kinds[i % 4]));
          default: factory.script.push_back(factory.uniform(slot, BF16, 16'h0000));
        endcase
        count++;
      end
    end
    run_chunks(count);
    factory.mode = GEN_FORMATS;
  endtask

  task automatic test_formats();
    logic [1:0] status;
    factory.mode = GEN_FORMATS;
    factory.slot_mode = SLOT_RANDOM;
    factory.slot_base = 0;
    factory.slot_span = 16;
    factory.mismatch_percent = 6;
    idle_junk = 1'b1;
    run_chunks(500);
    check_registers();
    status = model.status;
    if (status != 2'b11) fail("format run did not set both status bits");
    reg_write(STATUS, 32'hFFFF_FFFC);
    reg_expect(STATUS, {30'h0, model.status});
    reg_write(STATUS, 32'h0000_0001);
    reg_expect(STATUS, {30'h0, model.status});
    reg_write(STATUS, 32'h0000_0002);
    reg_expect(STATUS, {30'h0, model.status});
    note($sformatf("NaN elements %0d, overflowed elements %0d", model.nan_count, model.ovf_count));

    // residuals shown through the next use of their slot
    residual_probes(11, 8);
    flush_probes();
    check_registers();

    // counters close to their limit
    reg_write(NAN_COUNT, 32'hFFFF_FE00);
    reg_write(OVF_COUNT, 32'hFFFF_FF00);
    run_chunks(250);
    check_registers();
    if (model.nan_count != 32'hFFFF_FFFF || model.ovf_count != 32'hFFFF_FFFF) fail("counter saturation not reached");
  endtask

  task automatic test_backpressure();
    real rate;
    int first;
    factory.mode = GEN_RANDOM;
    factory.slot_mode = SLOT_TURN;

    // four result credits in circulation
    cons_withhold = 12;
    cons_occ_max = 0;
    run_chunks(260);
    rate = chunk_rate(40, 240);
    note($sformatf("four result credits: %0.3f elements per cycle, consumer peak %0d entries", 64.0 * rate, cons_occ_max));
    if (rate < 4.0 / 14.0 - 0.002 || rate > 4.0 / 14.0 + 0.002) fail("rate with four result credits is not 4/14");
    if (cons_occ_max > 4) fail("consumer held more than four results with four credits");

    // credits given back, consumer reading at random
    cons_release = 12;
    cons_mode = RANDOM;
    run_chunks(300);

    // one slow port buffer, then all slow
    cons_mode = DRAIN;
    buf_slow[3] = 1'b1;
    first = res_count;
    run_chunks(400);
    rate = chunk_rate(first + 50, first + 350);
    note($sformatf("one slow port buffer: %0.3f elements per cycle", 64.0 * rate));
    check_full_rate(first + 50, first + 350, "one slow port buffer");
    for (int p = 0; p < 8; p++) buf_slow[p] = 1'b1;
    first = res_count;
    run_chunks(300);
    check_full_rate(first + 50, first + 250, "all port buffers slow");

    // senders pausing at random
    for (int p = 0; p < 8; p++) buf_slow[p] = 1'b0;
    pause_percent = 15;
    run_chunks(300);
    pause_percent = 0;

    // credits returned while the count is 16 are ignored
    cons_release = 6;
    wait_cycles(20);
    cons_mode = HOLD;
    first = issue_count;
    gen_limit = gen_count + 40;
    wait_cycles(120);
    note($sformatf("consumer holding: %0d chunks issued, %0d results held", issue_count - first, cons_occ));
    if (issue_count - first != 16 || cons_occ != 16) fail("engine did not stop at 16 results for a full consumer");
    cons_mode = DRAIN;
    wait_idle();
    check_registers();
  endtask

  task automatic check_issue_spacing(int first, int last, int period, int distance, string what);
    int want;
    for (int k = first + 1; k < last; k++) begin
      want = issue_at[k - 1] + 1;
      if (k - period >= first && issue_at[k - period] + distance > want) want = issue_at[k - period] + distance;
      if (issue_at[k] != want) begin
        fail($sformatf("%s: chunk %0d issued at edge %0d, the issue rule allows edge %0d", what, k, issue_at[k], want));
        return;
      end
    end
  endtask

  // how each slot's reissues fell against D: held back, held from the cycle after its own previous issue,
  // exactly D and D + 1
  localparam int GAP_HELD = 0;
  localparam int GAP_WHOLE = 1;
  localparam int GAP_EXACT = 2;
  localparam int GAP_NEXT = 3;
  bit gap_seen [4][128][128];
  int sweep_base = 0;

  // after the first, a chunk issues in the cycle after the one before it, or D cycles after its slot's
  // previous issue if that is later
  task automatic check_slot_timing(int first, int last, int distance, string what);
    int previous [int];
    int slot;
    int want;
    bit held;
    for (int k = 0; k < last; k++) begin
      slot = slot_of[k];
      if (k > first) begin
        want = issue_at[k - 1] + 1;
        held = previous.exists(slot) && previous[slot] + distance > want;
        if (held) want = previous[slot] + distance;
        if (issue_at[k] != want) begin
          fail($sformatf("%s: chunk %0d on slot %0d issued at edge %0d, the issue rule allows edge %0d (slot last issued at %0d)",
                         what, k, slot, issue_at[k], want, previous.exists(slot) ? previous[slot] : -1));
          return;
        end
        if (held) gap_seen[GAP_HELD][distance][slot] = 1'b1;
        if (held && slot_of[k - 1] == slot) gap_seen[GAP_WHOLE][distance][slot] = 1'b1;
        if (!held && previous.exists(slot) && issue_at[k] - previous[slot] == distance) gap_seen[GAP_EXACT][distance][slot] = 1'b1;
        if (!held && previous.exists(slot) && issue_at[k] - previous[slot] == distance + 1) gap_seen[GAP_NEXT][distance][slot] = 1'b1;
      end
      previous[slot] = issue_at[k];
    end
  endtask

  task automatic send_script(int distance, int count);
    int first;
    factory.mode = GEN_SCRIPT;
    first = gen_count;
    run_chunks(count);
    check_slot_timing(first, first + count, distance, $sformatf("slot sweep at D = %0d", distance));
  endtask

  // groups of consecutive slots, each group sent the given number of rounds, until every slot has had its turn
  task automatic sweep_slots(int distance, int periods [$], int rounds);
    int count;
    int covered;
    int period;
    reg_write(REUSE_DIST, distance);
    count = 0;
    covered = 0;
    for (int group = 0; covered < 128; group++) begin
      period = periods[group % periods.size()];
      for (int round = 0; round < rounds; round++) begin
        for (int i = 0; i < period; i++) begin
          factory.script.push_back(factory.random_chunk(7'(sweep_base + covered + i), BF16));
          count++;
        end
      end
      covered += period;
    end
    sweep_base += covered;
    send_script(distance, count);
  endtask

  // each slot twice in a row, so that the second waits at the head through the whole of D
  task automatic hold_slots(int distance, int slots [$]);
    reg_write(REUSE_DIST, distance);
    foreach (slots[i]) begin
      factory.script.push_back(factory.random_chunk(7'(slots[i]), BF16));
      factory.script.push_back(factory.random_chunk(7'(slots[i]), BF16));
    end
    send_script(distance, 2 * slots.size());
  endtask

  function automatic int larger_distance(int slot);
    if (slot % 16 == 5) return 127;
    if (slot % 16 == 13) return 64;
    if (slot % 3 == 0) return 12;
    if (slot % 3 == 1) return 19;
    return 20;
  endfunction

  task automatic test_reuse();
    int first;
    int carried;
    int held;
    int whole;
    int exact;
    int next;
    int distances [6] = '{11, 12, 19, 20, 64, 127};
    int all_slots [$];
    int some_slots [$];
    logic [6:0] slot;
    logic [15:0] special [4];
    int special_fmt [4];
    chunk_item chunk;

    // minimum distance with carried residuals
    factory.mode = GEN_RANDOM;
    factory.slot_mode = SLOT_PERIOD;
    factory.slot_base = 0;
    factory.slot_span = 11;
    check_latency = 1'b1;
    first = gen_count;
    carried = model.carried_count;
    run_chunks(330);
    carried = model.carried_count - carried;
    note($sformatf("%0d of %0d elements at D = 11 carried a non-zero residual", carried, 319 * 64));
    if (carried < 319 * 64 / 2) fail("too few non-zero residuals at the minimum distance");
    check_issue_spacing(first, first + 330, 11, 11, "D = 11");
    for (int k = first + 11; k < first + 330; k++) begin
      if (issue_at[k] - issue_at[k - 11] != 11) begin
        fail($sformatf("chunk %0d reissued slot %0d after %0d cycles, not 11", k, slot_of[k], issue_at[k] - issue_at[k - 11]));
        break;
      end
    end

    // saturation, overflow and NaN on one slot at the minimum distance
    check_latency = 1'b0;
    slot = 7'd64;
    special[0] = 16'h007E;
    special_fmt[0] = E4M3;
    special[1] = 16'h00FB;
    special_fmt[1] = E5M2;
    special[2] = 16'h7FC1;
    special_fmt[2] = BF16;
    special[3] = 16'h7F7F;
    special_fmt[3] = BF16;
    first = gen_count;
    for (int s = 0; s < 4; s++) begin
      for (int round = 0; round < 8; round++) begin
        if (round == 0 && s == 2) begin
          chunk = factory.random_chunk(slot, BF16);
          for (int e = 0; e < 64; e++) chunk.element[e % 8][e] = special[s];
          factory.script.push_back(chunk);
        end else if (round == 0) begin
          factory.script.push_back(factory.uniform(slot, special_fmt[s], special[s]));
        end else begin
          factory.script.push_back(factory.uniform(slot, special_fmt[s], 16'h0000));
          must_be_zero[first + s * 88 + round * 11] = 1'b1;
        end
        for (int j = 1; j <= 10; j++) begin
          factory.script.push_back(factory.random_chunk(7'(70 + j), BF16));
        end
      end
    end
    factory.mode = GEN_SCRIPT;
    run_chunks(4 * 88);
    check_issue_spacing(first, first + 4 * 88, 11, 11, "saturation sequences");
    if (model.ovf_count != 32'(3 * 64) || model.nan_count != 32'(64)) begin
      fail($sformatf("model counted %0d overflows and %0d NaN in the sequences", model.ovf_count, model.nan_count));
    end
    check_registers();

    // D = 20
    factory.mode = GEN_RANDOM;
    check_latency = 1'b0;
    reg_write(REUSE_DIST, 20);
    reg_expect(REUSE_DIST, 20);
    factory.slot_base = 20;
    first = gen_count;
    run_chunks(110);
    check_issue_spacing(first, first + 110, 11, 20, "D = 20");

    // a write below 11 stores 11
    reg_write(REUSE_DIST, 5);
    reg_expect(REUSE_DIST, 11);
    factory.slot_base = 40;
    factory.slot_span = 6;
    first = gen_count;
    run_chunks(60);
    check_issue_spacing(first, first + 60, 6, 11, "D written as 5");

    // the longest distance
    reg_write(REUSE_DIST, 127);
    reg_expect(REUSE_DIST, 127);
    factory.slot_base = 50;
    factory.slot_span = 2;
    first = gen_count;
    run_chunks(8);
    check_issue_spacing(first, first + 8, 2, 127, "D = 127");
    reg_write(REUSE_DIST, 0);
    reg_expect(REUSE_DIST, 11);

    // every slot held back and passed, at the smallest distance and at larger ones
    check_latency = 1'b0;
    all_slots.delete();
    for (int s = 0; s < 128; s++) all_slots.push_back(s);
    hold_slots(11, all_slots);
    sweep_slots(11, '{10, 3, 7}, 3);
    sweep_slots(11, '{11}, 2);
    sweep_slots(11, '{12}, 2);
    foreach (distances[i]) begin
      if (distances[i] == 11) continue;
      some_slots.delete();
      for (int s = 0; s < 128; s++) begin
        if (larger_distance(s) == distances[i]) some_slots.push_back(s);
      end
      hold_slots(distances[i], some_slots);
    end
    sweep_slots(20, '{19, 20, 21}, 2);
    sweep_slots(127, '{127, 127}, 2);
    foreach (distances[i]) begin
      held = 0;
      whole = 0;
      exact = 0;
      next = 0;
      for (int s = 0; s < 128; s++) begin
        held += int'(gap_seen[GAP_HELD][distances[i]][s]);
        whole += int'(gap_seen[GAP_WHOLE][distances[i]][s]);
        exact += int'(gap_seen[GAP_EXACT][distances[i]][s]);
        next += int'(gap_seen[GAP_NEXT][distances[i]][s]);
      end
      note($sformatf("D = %0d: slots held back %0d, through all of D %0d, reissued at exactly D %0d, at D + 1 %0d",
                     distances[i], held, whole, exact, next));
    end
    for (int s = 0; s < 128; s++) begin
      if (!gap_seen[GAP_WHOLE][11][s] || !gap_seen[GAP_WHOLE][larger_distance(s)][s] || !gap_seen[GAP_EXACT][11][s] ||
          !gap_seen[GAP_NEXT][11][s] || !gap_seen[GAP_EXACT][127][s]) begin
        fail($sformatf("slot %0d missed a case of the slot sweeps", s));
      end
    end
    factory.mode = GEN_RANDOM;
    reg_write(REUSE_DIST, 11);
    reg_expect(REUSE_DIST, 11);

    check_registers();
  endtask

  task automatic test_lfsr();
    int first;
    int given;
    int both;
    int total;
    int differ;
    int same_lane;
    logic [63:0] now;
    logic [63:0] next;
    real rate;
    real conditional;

    // from reset, no seed load
    factory.mode = GEN_FRACTION;
    factory.slot_mode = SLOT_TURN;
    check_latency = 1'b1;
    record_decisions = 1'b1;
    first = gen_count;
    run_chunks(1000);
    given = 0;
    both = 0;
    total = 0;
    differ = 0;
    for (int k = first; k < first + 1000; k++) begin
      now = decisions[k];
      total += $countones(now);
      differ += int'(now[0] != now[4]);
      if (k + 1 < first + 1000) begin
        next = decisions[k + 1];
        given += $countones(now);
        both += $countones(now & next);
      end
    end
    rate = real'(total) / (1000.0 * 64.0);
    conditional = real'(both) / real'(given);
    note($sformatf("round-up rate %0.4f, after a round-up %0.4f (%0d of %0d), elements 0 and 4 differ in %0d chunks",
                   rate, conditional, both, given, differ));
    if (conditional < 0.115 || conditional > 0.135) fail("conditional round-up rate not within 0.01 of 0.125");
    if (rate < 0.115 || rate > 0.135) fail("round-up rate not within 0.01 of 0.125");
    if (differ == 0) fail("elements 0 and 4 made the same rounding decisions");
    for (int t = 1; t < 16; t++) begin
      same_lane = 0;
      for (int k = first; k < first + 1000; k++) same_lane += int'(decisions[k][0] == decisions[k][4 * t]);
      if (same_lane == 1000) fail($sformatf("tile %0d lane 0 repeats tile 0 lane 0", t));
    end

    // seed loads at idle, a zero seed gives the reset seed
    reg_write(SEED + 8'd0, 32'h1234_5679);
    reg_write(SEED + 8'd4, 32'h1234_5679);
    reg_write(SEED + 8'd8, 32'h0000_0000);
    reg_write(SEED + 8'd12, model.reset_seed(8));
    reg_write(SEED + 8'd63, 32'hFFFF_FFFF);
    reg_expect(SEED + 8'd4, 32'h0);
    first = gen_count;
    run_chunks(200);
    for (int k = first; k < first + 200; k++) begin
      if (decisions[k][0] != decisions[k][4] || decisions[k][8] != decisions[k][12]) begin
        fail($sformatf("chunk %0d: lanes loaded with one seed decided differently", k));
        break;
      end
    end
    check_registers();
  endtask

  task automatic test_ring();
    frame_t frame;
    frame_t reply;
    int ids [$];
    int id;
    int first_id;
    int second_id;
    logic [31:0] seeds [64];
    logic [7:0] unused [6];

    // reset values and unused addresses
    unused = '{8'h00, 8'h05, 8'h3F, 8'h80, 8'hC3, 8'hFF};
    check_registers();
    reg_expect(SEED, 32'h0);
    reg_expect(SEED + 8'h3F, 32'h0);
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'h0);
    end

    // reuse distance
    reg_write(REUSE_DIST, 20);
    reg_expect(REUSE_DIST, 20);
    reg_write(REUSE_DIST, 5);
    reg_expect(REUSE_DIST, 11);
    reg_write(REUSE_DIST, 0);
    reg_expect(REUSE_DIST, 11);
    reg_write(REUSE_DIST, 127);
    reg_expect(REUSE_DIST, 127);
    reg_write(REUSE_DIST, 23);
    reg_write(NAN_COUNT, 32'h1111_2222);
    reg_write(OVF_COUNT, 32'h3333_4444);
    check_registers();

    // two reads one ring cycle apart; the second must not take the first one's data
    ring_post(station_frame(1'b0, NAN_COUNT, 0), first_id);
    ring_post(station_frame(1'b0, OVF_COUNT, 0), second_id);
    ring_collect(first_id, reply);
    if (reply.status != RING_BUSY) fail("first of two reads not answered busy");
    ring_collect(second_id, reply);
    if (reply.status != RING_BUSY) fail("second of two reads not answered busy");
    for (int i = 0; i < 8; i++) begin
      ring_post(station_frame(1'b0, OVF_COUNT, 0), id);
      ring_collect(id, reply);
      if (reply.status == RING_DONE) fail($sformatf("read of %02h answered done with %08h while %02h is open",
                                                   OVF_COUNT, reply.data, NAN_COUNT));
    end
    reg_expect(NAN_COUNT, 32'h1111_2222);
    reg_expect(OVF_COUNT, 32'h3333_4444);

    // a held read refuses every other access
    ring_post(station_frame(1'b0, REUSE_DIST, 0), id);
    ring_collect(id, reply);
    repeat (8) @(negedge ring_clk);
    ring_post(station_frame(1'b1, REUSE_DIST, 30), id);
    ring_collect(id, reply);
    if (reply.status != RING_BUSY) fail("write accepted while a read is held");
    ring_post(station_frame(1'b0, STATUS, 0), id);
    ring_collect(id, reply);
    if (reply.status != RING_BUSY) fail("read of another address accepted while a read is held");
    reg_expect(REUSE_DIST, 23);
    reg_write(REUSE_DIST, 30);
    reg_expect(REUSE_DIST, 30);

    // a held write refuses other data
    ring_post(station_frame(1'b1, NAN_COUNT, 32'hAAAA_0001), id);
    ring_collect(id, reply);
    repeat (8) @(negedge ring_clk);
    ring_post(station_frame(1'b1, NAN_COUNT, 32'hAAAA_0002), id);
    ring_collect(id, reply);
    if (reply.status != RING_BUSY) fail("write with other data accepted while a write is held");
    ring_post(station_frame(1'b0, NAN_COUNT, 0), id);
    ring_collect(id, reply);
    if (reply.status != RING_BUSY) fail("read accepted while a write is held");
    reg_write(NAN_COUNT, 32'hAAAA_0001);
    reg_expect(NAN_COUNT, 32'hAAAA_0001);
    reg_write(NAN_COUNT, 32'hAAAA_0002);
    reg_expect(NAN_COUNT, 32'hAAAA_0002);

    // frames for other stations and frames already answered, back to back
    for (int i = 0; i < 80; i++) begin
      frame = '0;
      frame.data = rand32();
      frame.addr = 8'(rand32());
      frame.write = 1'(rand32());
      frame.hop = 4'(rand32());
      case (rand_below(5))
        0: frame.valid = 1'b0;
        1, 2: begin
          frame.valid = 1'b1;
          frame.status = RING_NEW;
          if (frame.hop == 0) frame.hop = 4'd1;
        end
        default: begin
          frame.valid = 1'b1;
          frame.status = 2'(1 + rand_below(3));
          if (1'(rand32())) frame.hop = 4'd0;
        end
      endcase
      if (i == 40) frame = station_frame(1'b0, NAN_COUNT, 0);
      ring_post(frame, id);
      ids.push_back(id);
    end
    foreach (ids[i]) ring_collect(ids[i], reply);
    reg_expect(NAN_COUNT, 32'hAAAA_0002);

    // seed loads back to back
    foreach (seeds[e]) begin
      seeds[e] = rand32();
    end
    seeds[7] = 32'h0;
    seeds[33] = 32'h0;
    foreach (seeds[e]) begin
      reg_write(SEED + 8'(e), seeds[e]);
    end
    reg_expect(SEED + 8'd7, 32'h0);
    factory.mode = GEN_RANDOM;
    factory.slot_mode = SLOT_TURN;
    factory.fixed_fmt = BF16;
    check_latency = 1'b1;
    run_chunks(300);
    check_registers();

    // status bits, write 1 to clear
    factory.fixed_fmt = RESERVED;
    run_chunks(20);
    factory.fixed_fmt = BF16;
    factory.mode = GEN_FORMATS;
    factory.slot_mode = SLOT_TURN;
    factory.mismatch_percent = 100;
    run_chunks(10);
    factory.mismatch_percent = 0;
    reg_expect(STATUS, 32'h3);
    reg_write(STATUS, 32'h1);
    reg_expect(STATUS, 32'h2);
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h2);
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, 32'h0);
    check_registers();
  endtask

  // the station samples a frame driven at ring edge t0 at t0 + ring period
  task automatic align_to_ring(output real station_edge);
    @(posedge ring_clk);
    station_edge = $realtime + ring_period_ns;
  endtask

  task automatic test_core_reset();
    frame_t request;
    frame_t reply;
    frame_t passing;
    int passing_id [3];
    int id;
    int hold;
    int held;
    logic [31:0] value;
    logic [31:0] written;
    real station_edge;

    factory.mode = GEN_RANDOM;
    factory.slot_mode = SLOT_TURN;
    check_latency = 1'b1;
    reset_junk = 1'b1;
    buf_depth[5] = 3;
    reg_write(REUSE_DIST, 33);

    for (int it = 0; it < 4; it++) begin
      cons_mode = DRAIN;
      gen_limit = 1 << 30;
      wait_results(160);
      check_full_rate(60, 159, $sformatf("traffic before reset %0d", it));

      // the consumer stops reading about ten cycles before rst_n falls
      written = 32'(20 + it);
      request = station_frame(it % 2 == 0, REUSE_DIST, written);
      @(negedge ring_clk);
      @(posedge ring_clk);
      #(0.7);
      cons_mode = HOLD;
      @(negedge ring_clk);
      ring_post(request, id);
      align_to_ring(station_edge);

      // rst_n falls 9 ns before the station takes the frame: the core is in reset when the access launches
      set_rst_n(1'b0, station_edge - 9.0 - $realtime);
      held = cons_occ;
      note($sformatf("reset %0d: rst_n low with %0d unread results at the consumer", it, held));
      if (held < 8) fail("consumer held too few results at the reset");
      for (int i = 0; i < 3; i++) begin
        passing = '0;
        passing.valid = 1'b1;
        passing.hop = 4'(1 + i);
        passing.addr = 8'(rand32());
        passing.data = rand32();
        ring_post(passing, passing_id[i]);
      end
      hold = (it == 2) ? 9 : 20 + rand_below(30);
      repeat (hold) @(posedge clk);
      set_rst_n(1'b1, rand_unit() * period_ns);
      cons_mode = DRAIN;

      ring_collect(id, reply);
      if (reply.status != RING_BUSY) fail("access launched during the core reset not answered busy");
      foreach (passing_id[i]) ring_collect(passing_id[i], reply);
      ring_retry(request, value);
      if (it % 2 == 0) begin
        model.write(REUSE_DIST, written);
        reg_expect(REUSE_DIST, written);
      end else if (value !== 32'd11) begin
        fail($sformatf("read launched at the core reset returned %08h, not the value after the reset", value));
      end
    end
    gen_limit = 1 << 30;
    wait_results(160);
    check_full_rate(60, 159, "traffic after the last reset");
    stop_traffic();
    check_registers();
    status_through_reset();
    note($sformatf("start-up credits came %0d to %0d cycles after rst_n rose", startup_offset_min, startup_offset_max));
  endtask

  // traffic sets both status bits, and a core reset with no traffic in flight clears them
  task automatic status_through_reset();
    factory.fixed_fmt = RESERVED;
    run_chunks(20);
    factory.fixed_fmt = BF16;
    factory.mode = GEN_FORMATS;
    factory.mismatch_percent = 100;
    run_chunks(10);
    factory.mismatch_percent = 0;
    factory.mode = GEN_RANDOM;
    reg_expect(STATUS, 32'h3);
    set_rst_n(1'b0, rand_unit() * period_ns);
    repeat (12) @(posedge clk);
    set_rst_n(1'b1, rand_unit() * period_ns);
    wait_engine_running();
    reg_expect(STATUS, 32'h0);
    check_registers();
  endtask

  task automatic test_reset_read();
    frame_t request;
    frame_t reply;
    int id;
    int old_count;
    int reset_count;
    logic [31:0] value;
    logic [31:0] old;
    logic [7:0] addr;
    real station_edge;

    old_count = 0;
    reset_count = 0;
    for (int k = -3; k < 61; k++) begin
      addr = (k % 2 == 0) ? NAN_COUNT : OVF_COUNT;
      old = (k % 2 == 0) ? 32'hFFFF_FFFF : 32'hA5C3_5A3C;
      reg_write(addr, old);
      request = station_frame(1'b0, addr, 0);
      @(negedge ring_clk);
      ring_post(request, id);
      align_to_ring(station_edge);
      set_rst_n(1'b0, station_edge - $realtime + real'(k) * period_ns + 0.25);
      repeat (10) @(posedge clk);
      set_rst_n(1'b1, rand_unit() * period_ns);
      ring_collect(id, reply);
      if (reply.status != RING_BUSY) fail("read launched before the reset not answered busy");
      ring_retry(request, value);
      if (value === old) old_count++;
      else if (value === 32'h0) reset_count++;
      else fail($sformatf("read torn by a core reset %0d cycles after launch: %08h, old %08h", k, value, old));
      wait_engine_running();
    end
    note($sformatf("reads returned the old value %0d times and the reset value %0d times", old_count, reset_count));
    if (old_count == 0 || reset_count == 0) fail("the sweep did not reach both outcomes");
    check_registers();
  endtask

  task automatic test_ring_reset();
    frame_t request;
    frame_t reply;
    int id;
    int copies [6];
    int answered;
    int early;
    int first;
    logic [31:0] value;

    factory.mode = GEN_RANDOM;
    factory.slot_mode = SLOT_TURN;
    check_latency = 1'b1;
    cons_mode = DRAIN;
    gen_limit = 1 << 30;
    wait_results(40);
    first = res_count;
    for (int it = 0; it < 6; it++) begin
      // open an access, then reset the ring domain alone
      request = station_frame(1'b1, REUSE_DIST, 32'(40 + it));
      early = 0;
      ring_post(request, id);
      ring_collect(id, reply);
      repeat (it) @(posedge ring_clk);
      set_ring_rst_n(1'b0, rand_unit() * ring_period_ns);
      repeat (2 + it % 3) @(posedge ring_clk);

      // the access again in every ring cycle across the release, so that one lands in the first cycle after it
      @(negedge ring_clk);
      foreach (copies[i]) ring_post(request, copies[i]);
      @(posedge ring_clk);
      set_ring_rst_n(1'b1, rand_unit() * ring_period_ns);
      answered = 0;
      foreach (copies[i]) begin
        ring_collect(copies[i], reply);
        if (reply.valid) begin
          answered++;
          if (i < 4) early++;
        end else if (answered > 0) begin
          fail("ring frame lost after an earlier one was answered");
        end
      end
      if (early == 0) fail("no frame answered in the first four ring cycles after the ring reset");
      ring_retry(request, value);
      model.write(REUSE_DIST, 32'(40 + it));
      reg_expect(REUSE_DIST, 32'(40 + it));
    end
    stop_traffic();
    check_full_rate(first, res_count - 1, "traffic across ring resets");
    note($sformatf("%0d ring frames, %0d lost inside ring resets", ring_frames, ring_lost));
    check_registers();
  endtask

  // a counter written during traffic: the final value is bounded by the results that left before the write
  task automatic counter_write_live(logic [7:0] addr, logic [31:0] value, output int left_launch, output int left_done);
    logic [31:0] echo;
    left_launch = (addr == NAN_COUNT) ? nan_left : ovf_left;
    ring_retry(station_frame(1'b1, addr, value), echo);
    left_done = (addr == NAN_COUNT) ? nan_left : ovf_left;
  endtask

  task automatic check_counter_bounds(logic [7:0] addr, logic [31:0] base, int left_launch, int left_done);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int left;
    left = (addr == NAN_COUNT) ? nan_left : ovf_left;
    low = model.saturating_add(base, left - left_done);
    high = model.saturating_add(base, left - left_launch);
    reg_read(addr, value);
    note($sformatf("register %02h written with %08h during traffic reads %08h, bounds %08h to %08h", addr, base, value,
                   low, high));
    if (value < low || value > high) fail($sformatf("register %02h read %08h, outside %08h to %08h", addr, value, low, high));
    model.write(addr, value);
  endtask

  task automatic test_mixed();
    frame_t frame;
    frame_t reply;
    int id;
    int action;
    int distance;
    int nan_launch;
    int nan_done;
    int ovf_launch;
    int ovf_done;
    logic [31:0] nan_base;
    logic [31:0] ovf_base;
    logic [31:0] value;
    bit nan_written;
    bit ovf_written;

    factory.mode = GEN_FORMATS;
    factory.slot_mode = SLOT_RANDOM;
    factory.slot_base = 0;
    factory.slot_span = 24;
    factory.mismatch_percent = 3;
    idle_junk = 1'b1;
    cons_mode = RANDOM;
    pause_percent = 10;
    buf_slow[6] = 1'b1;
    nan_written = 1'b0;
    ovf_written = 1'b0;
    gen_limit = gen_count + 900;

    // register traffic while the chunks flow
    while (gen_count < gen_limit || issue_count < gen_limit) begin
      action = rand_below(6);
      case (action)
        0: begin
          distance = 11 + rand_below(14);
          dist_floor = (distance < model.distance) ? distance : model.distance;
          reg_write(REUSE_DIST, 32'(distance));
          dist_floor = 127;
        end
        1: begin
          nan_base = rand32() >> 4;
          counter_write_live(NAN_COUNT, nan_base, nan_launch, nan_done);
          nan_written = 1'b1;
        end
        2: begin
          ovf_base = rand32() >> 4;
          counter_write_live(OVF_COUNT, ovf_base, ovf_launch, ovf_done);
          ovf_written = 1'b1;
        end
        3: begin
          reg_read(STATUS, value);
          if ((value & ~{30'h0, model.status}) != 0) fail($sformatf("STATUS %08h has a bit no chunk set", value));
        end
        4: begin
          for (int i = 0; i < 6; i++) begin
            frame = '0;
            frame.valid = 1'b1;
            frame.hop = 4'(1 + rand_below(15));
            frame.status = (i % 3 == 0) ? 2'(1 + rand_below(3)) : RING_NEW;
            frame.addr = 8'(rand32());
            frame.data = rand32();
            ring_post(frame, id);
          end
          ring_collect(id, reply);
        end
        default: reg_expect(REUSE_DIST, model.register_value(REUSE_DIST));
      endcase
      repeat (rand_below(4)) @(negedge ring_clk);
    end
    wait_idle();
    cons_mode = DRAIN;
    pause_percent = 0;
    buf_slow[6] = 1'b0;
    if (nan_written) check_counter_bounds(NAN_COUNT, nan_base, nan_launch, nan_done);
    if (ovf_written) check_counter_bounds(OVF_COUNT, ovf_base, ovf_launch, ovf_done);
    check_registers();
  endtask

  task automatic load_replay(output bit ok);
    int handle;
    string files [4];
    int ctb_words;
    int res_words;

    ok = 1'b0;
    files = '{"tests/cases/replay_ctb.hex", "tests/cases/replay_ctl.hex", "tests/cases/replay_res.hex",
              "tests/cases/replay_cnt.hex"};
    foreach (files[i]) begin
      handle = $fopen(files[i], "r");
      if (handle == 0) begin
        fail({"replay file missing: ", files[i]});
        return;
      end
      $fclose(handle);
    end

    foreach (control[i]) control[i] = {1'b1, 16'h0};
    $readmemh(files[1], control);
    replay_chunks = 0;
    while (replay_chunks < REPLAY_MAX && !control[replay_chunks][16]) begin
      factory.replay_control.push_back(control[replay_chunks][15:0]);
      if (!control[replay_chunks][9]) begin
        fail($sformatf("replay chunk %0d has ports with different slots or formats", replay_chunks));
        return;
      end
      replay_chunks++;
    end
    foreach (wide[i]) wide[i] = {1'b1, 1024'h0};
    $readmemh(files[0], wide);
    ctb_words = 0;
    while (ctb_words < REPLAY_MAX * 8 && !wide[ctb_words][1024]) begin
      factory.replay_data.push_back(wide[ctb_words][1023:0]);
      ctb_words++;
    end
    foreach (wide[i]) wide[i] = {1'b1, 1024'h0};
    $readmemh(files[2], wide);
    res_words = 0;
    while (res_words < REPLAY_MAX && !wide[res_words][1024]) begin
      replay_res[res_words] = wide[res_words][1023:0];
      res_words++;
    end
    foreach (counts[i]) counts[i] = {1'b1, 32'h0};
    $readmemh(files[3], counts);
    if (replay_chunks == 0 || ctb_words != 8 * replay_chunks || res_words != replay_chunks || counts[0][32] ||
        counts[1][32] || !counts[2][32]) begin
      fail($sformatf("replay files disagree: %0d control words, %0d contribution words, %0d results", replay_chunks,
                     ctb_words, res_words));
      return;
    end
    replay_cnt[0] = counts[0][31:0];
    replay_cnt[1] = counts[1][31:0];
    ok = 1'b1;
  endtask

  task automatic test_replay();
    bit ok;
    logic [31:0] value;
    load_replay(ok);
    if (!ok) return;
    factory.mode = GEN_REPLAY;
    check_latency = 1'b0;
    run_chunks(replay_chunks);
    reg_read(NAN_COUNT, value);
    if (value !== replay_cnt[0]) fail($sformatf("NAN_COUNT %0d, replay_cnt.hex says %0d", value, replay_cnt[0]));
    reg_read(OVF_COUNT, value);
    if (value !== replay_cnt[1]) fail($sformatf("OVF_COUNT %0d, replay_cnt.hex says %0d", value, replay_cnt[1]));
    if (model.nan_count != replay_cnt[0] || model.ovf_count != replay_cnt[1]) begin
      fail($sformatf("bench model counts %0d NaN and %0d overflows, replay_cnt.hex %0d and %0d", model.nan_count, model.ovf_count,
                     replay_cnt[0], replay_cnt[1]));
    end
    check_registers();
    note($sformatf("%0d replay chunks", replay_chunks));
  endtask

  // bench start
  initial begin
    int seed_value;
    logic [63:0] seed_word;
    real limit;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ctb_valid = '0;
    for (int p = 0; p < 8; p++) begin
      ctb_slot[p] = '0;
      ctb_fmt[p] = '0;
      ctb_data[p] = '0;
      buf_depth[p] = 2;
      buf_sync[p] = '0;
      buf_slow[p] = 1'b0;
      buf_credits[p] = 0;
      buf_credit_d[p] = 1'b0;
    end
    res_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_hop = '0;
    ring_in_status = '0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    for (int i = 0; i < 256; i++) begin
      ring_low[i] = 1'b1;
      ring_tx[i] = '0;
      ring_rx[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    seed_word = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed_value) << 17);
    for (int i = 0; i < test_name.len(); i++) seed_word = (seed_word ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    rng = new(seed_word);
    model = new;
    factory = new(rng, model);
    flush_traffic();
    ring_period_ns = 10.0;
    ring_phase_ns = 3.37;
    if (test_name == "core_reset" || test_name == "reset_read" || test_name == "ring") ring_period_ns = 10.013;

    case (test_name)
      "workload": limit = 30000.0;
      "reset_read": limit = 60000.0;
      "ring": limit = 60000.0;
      default: limit = 40000.0;
    endcase
    watchdog_ns = limit;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "backpressure": test_backpressure();
      "reuse": test_reuse();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "lfsr": test_lfsr();
      "replay": test_replay();
      "reset_read": test_reset_read();
      "mixed": test_mixed();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (eng == E_RUN && (expect_q.size() != 0 || pending_q.size() != 0)) fail("results still outstanding at the end");
    note($sformatf("%0d core cycles, %0d results since the last reset", cyc, res_count));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
