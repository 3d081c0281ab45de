// ==============================================================
// tq_stimulus_pkg.sv
// Random sources and coefficient blocks for the testbench
// ==============================================================

package tq_stimulus_pkg;
  import tq_model_pkg::*;

  // ============================================================
  // Random numbers
  // ============================================================

  // xorshift64* gives the same stream in every simulator. The two draws
  // in the arguments of one call may still be taken in either order, so
  // the older profiles can differ between the simulators.
  class tq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      start(seed);
    endfunction

    function void start(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ============================================================
  // Coefficients
  // ============================================================

  typedef enum int {
    PROFILE_VIDEO,     // decaying with scan position, mostly small
    PROFILE_ZERO,      // TotalCoeff 0
    PROFILE_DENSE,     // every position nonzero
    PROFILE_HALF,      // magnitudes of exactly F + 0.5, ties at lambda 0
    PROFILE_NEAR,      // fractions near the floor or floor plus one choice
    PROFILE_LARGE,     // escape codes
    PROFILE_MAX,       // magnitude 2^18 - 1 and floor 1023
    PROFILE_WILD,      // floor unrelated to magnitude
    PROFILE_ONES,      // trailing ones
    PROFILE_FLOOR0,    // floor 0 with magnitudes below 1.0
    PROFILE_SINGLE,    // one level of 1 at position 1
    PROFILE_BOUNDARY,  // floor plus one at a change of level length or phase
    PROFILE_TRAIL,     // large magnitudes on floor 0 at positions 15 and 14
    PROFILE_CARRY,     // large magnitudes on low floors, metrics near 2^23
    PROFILE_TIE        // floor and floor plus one within 3 of a tie
  } profile_t;

  typedef struct {
    bit [17:0] magnitude;
    bit [9:0]  floor;
    bit        sign;
  } coefficient_t;

  function automatic coefficient_t scaled(int unsigned magnitude, bit sign);
    coefficient_t c;
    c.magnitude = magnitude > 18'h3FFFF ? 18'h3FFFF : 18'(magnitude);
    c.floor = 10'(c.magnitude >> 8);
    c.sign = sign;
    return c;
  endfunction

  function automatic coefficient_t video_coefficient(tq_random random, int unsigned position);
    int unsigned percent = position < 14 ? 90 - 6 * position : 8;
    int unsigned bucket;
    if (!random.chance(percent))
      return scaled(random.below(4) == 0 ? random.below(90) : 0, random.below(2));
    bucket = random.below(1000);
    if (bucket < 560)
      return scaled(random.range(70, 440), random.below(2));
    if (bucket < 830)
      return scaled(random.range(380, 1160), random.below(2));
    if (bucket < 960)
      return scaled(random.range(1000, 3200), random.below(2));
    if (bucket < 995)
      return scaled(random.range(3000, 16000), random.below(2));
    return scaled(random.range(16000, 262143), random.below(2));
  endfunction

  function automatic coefficient_t coefficient(tq_random random, profile_t profile, int unsigned position);
    coefficient_t c;
    int unsigned level;
    int unsigned exponent;
    int unsigned fractions[6] = '{0, 96, 128, 160, 224, 255};
    int unsigned boundaries[16] = '{2, 3, 4, 6, 7, 8, 9, 15, 16, 17, 30, 31, 32, 60, 61, 62};
    case (profile)
      PROFILE_ZERO:
        return scaled(random.below(3) == 0 ? random.below(40) : 0, random.below(2));
      PROFILE_DENSE:
        return scaled(random.range(8, 40) * 256 + random.below(256), random.below(2));
      PROFILE_HALF: begin
        if (random.chance(35))
          return scaled(0, random.below(2));
        return scaled(random.below(7) * 256 + 128, random.below(2));
      end
      PROFILE_NEAR: begin
        if (random.chance(30))
          return scaled(random.below(60), random.below(2));
        level = random.chance(70) ? random.range(0, 4) : random.range(5, 12);
        return scaled(level * 256 + fractions[random.below(6)], random.below(2));
      end
      PROFILE_LARGE: begin
        if (random.chance(20))
          return scaled(0, random.below(2));
        return scaled(random.range(14 * 256, 262143), random.below(2));
      end
      PROFILE_MAX: begin
        c.magnitude = 18'h3FFFF;
        c.floor = 10'd1023;
        c.sign = random.below(2);
        return c;
      end
      PROFILE_WILD: begin
        c.magnitude = 18'(random.next());
        c.floor = 10'(random.next());
        c.sign = random.below(2);
        if (random.chance(20))
          c.floor = random.chance(50) ? 10'd0 : 10'd1023;
        return c;
      end
      PROFILE_ONES: begin
        if (position < 6)
          return scaled(random.range(300, 900), random.below(2));
        if (random.chance(30))
          return scaled(random.below(50), random.below(2));
        return scaled(random.range(200, 330), random.below(2));
      end
      PROFILE_FLOOR0: begin
        c.magnitude = 18'(random.below(256));
        c.floor = 0;
        c.sign = random.below(2);
        return c;
      end
      PROFILE_SINGLE:
        return scaled(position == 1 ? 256 : 0, random.below(2));
      PROFILE_BOUNDARY: begin
        if (random.chance(45))
          return scaled(random.chance(70) ? 0 : random.range(180, 330), random.below(2));
        level = boundaries[random.below(16)];
        return scaled((level - 1) * 256 + random.range(90, 255), random.below(2));
      end
      PROFILE_TRAIL: begin
        c.magnitude = position >= 14 ? 18'(random.range(16384, 46340)) : 18'(random.below(position == 13 ? 128 : 40));
        c.floor = 0;
        c.sign = random.below(2);
        return c;
      end
      PROFILE_CARRY: begin
        if (random.chance(20)) begin
          c = scaled(random.below(64), 1'b0);
          c.sign = random.below(2);
          return c;
        end
        exponent = random.range(11, 14);
        c.magnitude = 18'((1 << exponent) + random.below(1 << exponent));
        c.floor = 10'(random.range(1, 4));
        c.sign = random.below(2);
        return c;
      end
      default:
        return video_coefficient(random, position);
    endcase
  endfunction

  // ============================================================
  // Near ties
  // ============================================================

  // Length of magnitude m as the search prices it, at a suffix length,
  // or as the first level after fewer than three trailing ones (open)
  function automatic int unsigned tie_length(int unsigned magnitude, bit sign, int unsigned suffix, bit open);
    if (open && magnitude == 1)
      return 1;
    return level_length(2 * (magnitude - 1) + sign - (open ? 2 : 0), suffix);
  endfunction

  // A magnitude on one of the floors whose floor cost minus floor plus
  // one cost lies between low and high, chosen at random among the
  // fractions
  function automatic coefficient_t tie_coefficient(tq_random random, int unsigned lambda, int unsigned floors[$],
                                                   int unsigned suffix, bit open, int low, int high);
    coefficient_t c;
    int unsigned floor;
    int unsigned fits[$];
    floor = floors[random.below(floors.size())];
    c.floor = 10'(floor);
    c.sign = random.below(2);
    for (int unsigned fraction = 0; fraction < 256; fraction++) begin
      int unsigned magnitude = 256 * floor + fraction;
      int difference = int'(distortion(magnitude, floor) + 16 * lambda * tie_length(floor, c.sign, suffix, open)) -
                       int'(distortion(magnitude, floor + 1) + 16 * lambda * tie_length(floor + 1, c.sign, suffix, open));
      if (difference >= low && difference <= high)
        fits.push_back(magnitude);
    end
    c.magnitude = 18'(fits.size() != 0 ? fits[random.below(fits.size())] : 256 * floor + 128);
    return c;
  endfunction

  // Zeros above a first level that is an open near tie, usually won by
  // floor plus one, and near ties at random suffix lengths below it.
  // Lambda must stay below 8 for the open ties to exist.
  function automatic void tie_block(tq_random random, int unsigned lambda, output coefficient_t coefficients[16]);
    int unsigned first = random.range(8, 15);
    int unsigned open_floors[$] = '{2, 4, 5, 6, 7, 8};
    int unsigned floors[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 15, 20, 31};
    int unsigned suffix;
    bit          up_wins;
    for (int unsigned position = 0; position < 16; position++) begin
      if (position > first) begin
        coefficients[position] = scaled(random.below(60), 1'b0);
        coefficients[position].sign = random.below(2);
      end else if (position == first) begin
        up_wins = random.chance(70);
        coefficients[position] = tie_coefficient(random, lambda, open_floors, 0, 1'b1, up_wins ? 1 : -3,
                                                 up_wins ? 3 : 0);
      end else begin
        suffix = random.below(4);
        coefficients[position] = tie_coefficient(random, lambda, floors, suffix, 1'b0, -3, 3);
      end
    end
  endfunction

  // ============================================================
  // Blocks
  // ============================================================

  typedef struct {
    int unsigned kind;
    int unsigned index;
    bit          picture_start;
    bit          slice_start;
    bit          left_available;
    bit          upper_available;
  } block_header_t;

  // Beats 1 to 7 carry random header bits and the empty DC lane of a
  // chroma block carries random bits, since the block must ignore both.
  function automatic void pack_block(tq_random random, block_header_t header, coefficient_t coefficients[16],
                                     output bit [71:0] beats[8]);
    bit [13:0] header_bits;
    header_bits = make_header(header.kind, header.index, header.picture_start, header.slice_start,
                              header.left_available, header.upper_available);
    if (header.kind == 1 || header.kind == 2) begin
      coefficients[0].magnitude = 18'(random.next());
      coefficients[0].floor = 10'(random.next());
      coefficients[0].sign = random.below(2);
    end
    for (int beat = 0; beat < 8; beat++)
      beats[beat] = make_beat(coefficients[2 * beat].magnitude, coefficients[2 * beat].floor, coefficients[2 * beat].sign,
                              coefficients[2 * beat + 1].magnitude, coefficients[2 * beat + 1].floor,
                              coefficients[2 * beat + 1].sign, beat == 0 ? header_bits : 14'(random.next()));
  endfunction

  // Lambda is used by the near-tie profile alone
  function automatic void make_block(tq_random random, block_header_t header, profile_t profile, output bit [71:0] beats[8],
                                     input int unsigned lambda = 0);
    coefficient_t coefficients[16];
    if (profile == PROFILE_TIE)
      tie_block(random, lambda, coefficients);
    else
      for (int position = 0; position < 16; position++)
        coefficients[position] = coefficient(random, profile, position);
    if (profile == PROFILE_DENSE && (header.kind == 1 || header.kind == 2))
      coefficients[0] = scaled(0, 0);
    pack_block(random, header, coefficients, beats);
  endfunction

endpackage
