// ============================================================================
// matelasse_model.sv  Bit-exact reference model of the reflector
// ============================================================================

package matelasse_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NUM_PATHS    = 8;
  localparam int NUM_ANTENNAS = 4;
  localparam int NUM_TAPS     = NUM_PATHS * NUM_ANTENNAS;
  localparam int HISTORY      = 256;

  // Delay words are unsigned fixed point in 32 bits, with as many integer
  // bits as the history depth needs: 8.24 for 256 samples, 9.23 for 512
  localparam int DELAY_FRACTION = 24;

  // Exact gain range from a sweep over every phase: a stored magnitude up to
  // GAIN_EXACT never saturates, and a gain on an axis up to GAIN_EXACT_AXIS
  localparam int GAIN_EXACT      = 19891;
  localparam int GAIN_EXACT_AXIS = 19894;

  typedef struct {
    int coef_i [NUM_TAPS];
    int coef_q [NUM_TAPS];
    int delay  [NUM_PATHS];
  } bank_t;

  typedef struct {
    logic [47:0] dac_i;
    logic [47:0] dac_q;
    logic [3:0]  saturated;
  } output_t;

  // ==========================================================================
  // Carrier word and phase
  // ==========================================================================

  // The functions below stay out of line, because inlining them into every
  // caller of the testbench made its simulator build take many minutes.
  function automatic longint unsigned carrier_word(int channel, bit table_select = 1'b0);
    /*verilator no_inline_task*/
    longint unsigned numerator;
    longint unsigned divisor;
    divisor   = table_select ? 64'd2500 : 64'd2250;
    numerator = longint'(2402 + channel) * (64'd1 << 30) + divisor / 2;
    return numerator / divisor;
  endfunction

  // The carrier word has 26 fractional bits, so the 16 phase bits start 10
  // bits above the delay's fraction
  function automatic int carrier_phase(longint unsigned frequency, logic [31:0] delay,
                                       int fraction = DELAY_FRACTION);
    /*verilator no_inline_task*/
    longint unsigned product;
    product = frequency * longint'(delay);
    return int'((product >> (fraction + 10)) & 64'hFFFF);
  endfunction

  // Whole samples of a delay word, the sample delay on antenna 0
  function automatic int sample_delay(logic [31:0] delay, int fraction = DELAY_FRACTION);
    return int'(delay >> fraction);
  endfunction

  // ==========================================================================
  // CORDIC, rotation by minus the phase
  // ==========================================================================

  function automatic int cordic_angle(int i);
    int table_a [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                         652, 326, 163, 81, 41, 20, 10, 5};
    return table_a[i];
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Unsaturated 18-bit result, kept for the gain-range sweep
  function automatic void cordic_raw(input int gain_i, input int gain_q, input int phase,
                                     output int x, output int y);
    /*verilator no_inline_task*/
    int z;
    int x_next;
    int y_next;

    case ((phase >> 14) & 3)
      0: begin x =  gain_i; y =  gain_q; end
      1: begin x =  gain_q; y = -gain_i; end
      2: begin x = -gain_i; y = -gain_q; end
      default: begin x = -gain_q; y =  gain_i; end
    endcase
    z = -((phase & 16'h3FFF) * 16);

    for (int i = 0; i < 16; i++) begin
      if (z < 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + cordic_angle(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - cordic_angle(i);
      end
      x = x_next;
      y = y_next;
      if (x > 131071 || x < -131072 || y > 131071 || y < -131072)
        $error("model: CORDIC overflow at gain %0d %0d phase %0d", gain_i, gain_q, phase);
    end
  endfunction

  function automatic void cordic_rotate(input int gain_i, input int gain_q, input int phase,
                                        output int coef_i, output int coef_q);
    /*verilator no_inline_task*/
    int x;
    int y;
    cordic_raw(gain_i, gain_q, phase, x, y);
    coef_i = saturate(x, -32768, 32767);
    coef_q = saturate(y, -32768, 32767);
  endfunction

  // ==========================================================================
  // Rounding and output
  // ==========================================================================

  // Rounded quotient before the saturation
  function automatic longint round_sum(longint sum);
    /*verilator no_inline_task*/
    longint quotient;
    longint remainder;
    quotient  = sum >>> 15;
    remainder = sum & 64'h7FFF;
    if (remainder > 64'h4000 || (remainder == 64'h4000 && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic bit output_saturates(longint sum);
    /*verilator no_inline_task*/
    longint quotient;
    quotient = round_sum(sum);
    return quotient > 2047 || quotient < -2048;
  endfunction

  function automatic int round_output(longint sum);
    /*verilator no_inline_task*/
    longint quotient;
    quotient = round_sum(sum);
    if (quotient > 2047)
      quotient = 2047;
    if (quotient < -2048)
      quotient = -2048;
    return int'(quotient);
  endfunction

  function automatic int sign12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // ==========================================================================
  // Tables and bank fill
  // ==========================================================================

  function automatic int table_address(int snapshot, int path, int antenna);
    return (snapshot << 5) | (path << 2) | antenna;
  endfunction

  // One bank from a schedule word and the path table
  function automatic bank_t fill_bank(logic [31:0] entry, logic [63:0] path_table [128],
                                      bit table_select = 1'b0, int fraction = DELAY_FRACTION);
    /*verilator no_inline_task*/
    bank_t           bank;
    int              channel;
    int              snapshot;
    longint unsigned frequency;
    logic [63:0]     word;
    int              phase;

    channel   = int'(entry[6:0]);
    snapshot  = int'(entry[8:7]);
    frequency = carrier_word(channel, table_select);
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      word  = path_table[table_address(snapshot, tap >> 2, tap & 3)];
      phase = carrier_phase(frequency, word[63:32], fraction);
      cordic_rotate(sign16(word[31:16]), sign16(word[15:0]), phase,
                    bank.coef_i[tap], bank.coef_q[tap]);
      if ((tap & 3) == 0)
        bank.delay[tap >> 2] = sample_delay(word[63:32], fraction);
    end
    return bank;
  endfunction

  // ==========================================================================
  // Sample path
  // ==========================================================================

  // History, write pointer and samples-in-step count of one block, whose
  // count saturates at the depth
  class sample_model #(int DEPTH = HISTORY);
    int history_i [DEPTH];
    int history_q [DEPTH];
    int write_pointer;
    int step_count;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < DEPTH; i++) begin
        history_i[i] = 0;
        history_q[i] = 0;
      end
      write_pointer = 0;
      step_count    = 0;
    endfunction

    function void start_step();
      step_count = 0;
    endfunction

    // Store one taken sample; combine() then gives its output
    function void store(int sample_i, int sample_q);
      history_i[write_pointer] = sample_i;
      history_q[write_pointer] = sample_q;
      if (step_count < DEPTH)
        step_count++;
    endfunction

    function void advance();
      write_pointer = (write_pointer + 1) % DEPTH;
    endfunction

    function output_t take(int sample_i, int sample_q, bank_t bank,
                           logic [3:0] antenna_enable, logic [7:0] path_enable);
      output_t result;
      store(sample_i, sample_q);
      result = combine(bank, antenna_enable, path_enable);
      advance();
      return result;
    endfunction

    // Taps that contribute to the sample at the write pointer
    function int active_taps(bank_t bank, logic [3:0] antenna_enable, logic [7:0] path_enable);
      int count;
      count = 0;
      for (int path = 0; path < NUM_PATHS; path++)
        for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++)
          if (antenna_enable[antenna] && path_enable[path] && bank.delay[path] < step_count)
            count++;
      return count;
    endfunction

    // Output of the sample at the write pointer, before it advances
    function output_t combine(bank_t bank, logic [3:0] antenna_enable, logic [7:0] path_enable);
      output_t result;
      longint  sum_i;
      longint  sum_q;
      int      address;
      int      tap;
      int      delayed_i;
      int      delayed_q;

      result.dac_i     = '0;
      result.dac_q     = '0;
      result.saturated = '0;
      for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
        sum_i = 0;
        sum_q = 0;
        for (int path = 0; path < NUM_PATHS; path++) begin
          tap = path * NUM_ANTENNAS + antenna;
          if (antenna_enable[antenna] && path_enable[path] && bank.delay[path] < step_count) begin
            address   = (write_pointer - bank.delay[path] + DEPTH) % DEPTH;
            delayed_i = history_i[address];
            delayed_q = history_q[address];
            sum_i += longint'(delayed_i) * bank.coef_i[tap] - longint'(delayed_q) * bank.coef_q[tap];
            sum_q += longint'(delayed_i) * bank.coef_q[tap] + longint'(delayed_q) * bank.coef_i[tap];
          end
        end
        result.dac_i[12*antenna +: 12] = 12'(round_output(sum_i));
        result.dac_q[12*antenna +: 12] = 12'(round_output(sum_q));

        // saturation of an enabled antenna
        if (antenna_enable[antenna] && (output_saturates(sum_i) || output_saturates(sum_q)))
          result.saturated[antenna] = 1'b1;
      end
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Failed register accesses
  // ==========================================================================

  localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
  localparam logic [11:0] ADDRESS_ERRORS        = 12'h005;
  localparam logic [11:0] ADDRESS_ERROR_ADDRESS = 12'h006;
  localparam logic [11:0] ADDRESS_CARRIER       = 12'h010;
  localparam int          ACCESS_ERROR_BIT      = 6;

  // An access that the core serves and ends with reg_error
  function automatic bit access_fails(bit write, logic [11:0] address);
    if (address[11:8] == 4'h4 || address[11:8] == 4'h8)
      return 1'b0;
    if (address > ADDRESS_ERROR_ADDRESS && address != ADDRESS_CARRIER)
      return 1'b1;
    return write && (address == ADDRESS_STATUS || address == ADDRESS_ERROR_ADDRESS);
  endfunction

  // ACCESS_ERROR of ERRORS and the first failed access behind it
  class access_error_model;
    bit          flag;
    logic [12:0] first;

    function new();
      reset();
    endfunction

    function void reset();
      flag  = 1'b0;
      first = '0;
    endfunction

    // One access as the core ends it. Transfers are served one at a time,
    // so a failure and a clearing write never meet.
    function void serve(bit write, logic [11:0] address, logic [31:0] data);
      if (access_fails(write, address)) begin
        if (!flag)
          first = {write, address};
        flag = 1'b1;
      end else if (write && address == ADDRESS_ERRORS && data[ACCESS_ERROR_BIT]) begin
        flag = 1'b0;
      end
    endfunction

    function logic [31:0] error_address();
      return flag ? {19'd0, first} : 32'd0;
    endfunction
  endclass

endpackage
