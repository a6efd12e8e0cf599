`timescale 1ns/1ps
// Shared testbench types, failure reporting and the BCH line code
package ldc_tb_common;

  typedef logic [255:0] beat_t;
  typedef logic [274:0] codeword_t;

  localparam int CODE_BITS = 275;

  // Decoded beat kinds
  localparam int BEAT_CLEAN = 0;
  localparam int BEAT_CORRECTED = 1;
  localparam int BEAT_UNCORRECTABLE = 2;

  longint cycle_now = 0;
  int failures = 0;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle_now, reason);
    $error("%s", reason);
  endfunction

  // Line naming
  function automatic int line_key(logic [10:0] set, logic [3:0] way);
    return int'({set, way});
  endfunction

  function automatic int line_partition(int line);
    return (line >> 4) & 3;
  endfunction

  function automatic int line_bank(int line);
    return (line >> 6) & 7;
  endfunction

  function automatic int line_row(int line);
    return (((line >> 9) & 63) << 4) | (line & 15);
  endfunction

  function automatic int line_from_mram(int partition, int bank, int row);
    return (((row >> 4) & 63) << 9) | ((bank & 7) << 6) | ((partition & 3) << 4) | (row & 15);
  endfunction

  function automatic int line_make(int partition, int bank, int row);
    return line_from_mram(partition, bank, row);
  endfunction

  function automatic string line_name(int line);
    return $sformatf("set 0x%03h way %0d (partition %0d bank %0d row %0d)",
                     line >> 4, line & 15, line_partition(line), line_bank(line), line_row(line));
  endfunction

  // GF(2^9) arithmetic over p(x) = x^9 + x^4 + 1
  function automatic logic [8:0] gf_multiply(logic [8:0] a, logic [8:0] b);
    logic [8:0] product;
    logic [8:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 9; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[7:0], 1'b0} ^ (shifted[8] ? 9'h011 : 9'h000);
    end
    return product;
  endfunction

  function automatic logic [8:0] gf_alpha_power(int exponent);
    logic [8:0] value;
    value = 9'd1;
    for (int i = 0; i < exponent; i++) value = gf_multiply(value, 9'd2);
    return value;
  endfunction

  // Minimal polynomial of alpha^exponent, as GF(2) coefficients
  function automatic logic [9:0] minimal_polynomial(int exponent);
    logic [8:0] coefficient [11];
    logic [9:0] result;
    logic [8:0] root;
    int conjugate;
    int degree;
    for (int i = 0; i < 11; i++) coefficient[i] = '0;
    coefficient[0] = 9'd1;
    conjugate = exponent;
    degree = 0;
    while (1) begin
      root = gf_alpha_power(conjugate);
      for (int i = degree + 1; i > 0; i--) coefficient[i] = coefficient[i-1] ^ gf_multiply(coefficient[i], root);
      coefficient[0] = gf_multiply(coefficient[0], root);
      degree++;
      conjugate = (conjugate * 2) % 511;
      if (conjugate == exponent) break;
    end
    result = '0;
    for (int i = 0; i <= degree && i < 10; i++) begin
      if (coefficient[i][8:1] != 0) bench_fail("BCH model: minimal polynomial has a coefficient outside GF(2)");
      result[i] = coefficient[i][0];
    end
    return result;
  endfunction

  logic [18:0] generator_cache = '0;

  // g(x) = m1(x) * m3(x)
  function automatic logic [18:0] generator_polynomial();
    logic [9:0] m1;
    logic [9:0] m3;
    logic [18:0] product;
    if (generator_cache != 0) return generator_cache;
    m1 = minimal_polynomial(1);
    m3 = minimal_polynomial(3);
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (m3[i]) product ^= 19'(m1) << i;
    end
    generator_cache = product;
    return product;
  endfunction

  // Check bits are d(x) * x^18 mod g(x), parity makes the word even
  function automatic codeword_t bch_encode(beat_t data);
    logic [18:0] generator;
    logic [17:0] remainder;
    logic feedback;
    generator = generator_polynomial();
    remainder = '0;
    for (int i = 255; i >= 0; i--) begin
      feedback = data[i] ^ remainder[17];
      remainder = {remainder[16:0], 1'b0};
      if (feedback) remainder ^= generator[17:0];
    end
    return {^{data, remainder}, data, remainder};
  endfunction

  function automatic bit codeword_valid(codeword_t word);
    return bch_encode(word[273:18]) == word;
  endfunction

  function automatic int bit_count(codeword_t word);
    int count;
    count = 0;
    for (int i = 0; i < CODE_BITS; i++) count += int'(word[i]);
    return count;
  endfunction

  function automatic int beat_kind(codeword_t error);
    int count;
    count = bit_count(error);
    if (count == 0) return BEAT_CLEAN;
    if (count <= 2) return BEAT_CORRECTED;
    return BEAT_UNCORRECTABLE;
  endfunction

  // Error pattern of exactly `bits` distinct positions
  function automatic codeword_t error_pattern(int bits);
    codeword_t pattern;
    int position;
    pattern = '0;
    while (bit_count(pattern) < bits) begin
      position = $urandom_range(CODE_BITS - 1, 0);
      pattern[position] = 1'b1;
    end
    return pattern;
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic codeword_t random_codeword();
    logic [287:0] value;
    for (int i = 0; i < 9; i++) value[32*i +: 32] = $urandom();
    return value[274:0];
  endfunction

  // Source of line contents that no write of this epoch has set
  virtual class ldc_line_store;
    pure virtual function void peek(int line, output beat_t data0, output beat_t data1, output bit undefined);
  endclass

endpackage
