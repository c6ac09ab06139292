// siceq common definitions
package siceq_pkg;

  // packet shape
  localparam int CHIPS = 2048;
  localparam int PILOTS = 8;

  // field widths
  localparam int SAMPLE_W = 12;
  localparam int RES_W = 16;
  localparam int TAP_W = 10;
  localparam int WEIGHT_W = 10;
  localparam int SOFT_W = 6;
  localparam int CHANNEL_TAPS = 6;

  // pipeline widths inside the pass engine
  localparam int DESPREAD_W = 18;
  localparam int DECISION_W = 31;
  localparam int REPLICA_W = 20;

  // pilot symbol in soft-symbol units
  localparam int PILOT = 16;

  // narrowing operators work on one wide signed type
  localparam int WIDE_W = 48;
  typedef logic signed [WIDE_W-1:0] wide_t;

  // divide by 2^m, round to nearest, ties away from zero
  function automatic wide_t rnd(input wide_t x, input int m);
    wide_t half;
    wide_t negative;
    if (m == 0) begin
      return x;
    end
    half = wide_t'(1) <<< (m - 1);
    negative = (x < 0) ? wide_t'(1) : wide_t'(0);
    return (x + half - negative) >>> m;
  endfunction

  // clamp to the range of an n-bit two's complement number
  function automatic wide_t sat(input wide_t x, input int n);
    wide_t top;
    wide_t bottom;
    top = (wide_t'(1) <<< (n - 1)) - 1;
    bottom = -(wide_t'(1) <<< (n - 1));
    if (x > top) begin
      return top;
    end
    if (x < bottom) begin
      return bottom;
    end
    return x;
  endfunction

  // Radix-4 Booth partial product of a and the digits first to last - 1 of
  // b, so digits 0 to n - 1 give a * b for a b of 2n bits. A caller keeps
  // only the bits it needs, and synthesis trims the rest of the wide sum.
  function automatic wide_t booth(input wide_t a, input wide_t b, input int first, input int last);
    wide_t total;
    wide_t carry;
    total = '0;
    carry = '0;
    for (int k = first; k < last; k++) begin
      logic [2:0] digit;
      logic negative;
      wide_t part;
      digit = (k == 0) ? {b[1:0], 1'b0} : 3'(b >>> (2 * k - 1));
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: part = a;
        3'b011, 3'b100: part = a <<< 1;
        default: part = '0;
      endcase
      negative = digit[2] && (digit != 3'b111);
      total = total + ((part ^ {WIDE_W{negative}}) <<< (2 * k));
      carry[2 * k] = negative;
    end
    return total + carry;
  endfunction

  // Equalizer decision delay
  // The delay is capped at L - 1 so that y[n], where the channel's first tap
  // puts the wanted chip, stays inside the window at L = 4 and 5.
  function automatic int decision_delay(input int taps);
    int centred;
    centred = (taps + 5) / 2;
    return (centred < taps - 1) ? centred : taps - 1;
  endfunction

  // Read-to-write latency of a pass. The pipeline takes 30 + d cycles and
  // is padded to an odd count so that writes fall between reads.
  function automatic int loop_latency(input int taps);
    return (30 + decision_delay(taps)) | 1;
  endfunction

endpackage
