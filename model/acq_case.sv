// ----------------------------------------------------------------------------
// acq_case.sv : test case files, their samples and expectations
// ----------------------------------------------------------------------------

package acq_case_pkg;

  import acq_model_pkg::*;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int        MAX_WINDOWS    = 4;
  localparam int        MAX_SATELLITES = 8;
  localparam real       TWO_PI         = 6.283185307179586;
  localparam bit [63:0] GOLDEN         = 64'h9E37_79B9_7F4A_7C15;
  localparam bit [63:0] FNV_BASIS      = 64'hCBF2_9CE4_8422_2325;
  localparam bit [63:0] FNV_PRIME      = 64'h0000_0100_0000_01B3;

  // sections of a case file
  localparam int        SECTION_CASE      = 0;
  localparam int        SECTION_WINDOW    = 1;
  localparam int        SECTION_SATELLITE = 2;

  // ==========================================================================
  // Types
  // ==========================================================================

  // search window: the table entry as software writes it, its number and its start
  typedef struct {
    int unsigned entry;
    longint      start;
    bit [63:0]   code_seed;
    entry_t      fields;
  } case_window_t;

  // satellite found by one column and row of a window
  typedef struct {
    int          window;
    int          column;
    int          row;
    real         amplitude;
    int          drift;
    real         phase;
    bit [63:0]   bits;
    longint      code_ref;
    longint      freq;
  } case_satellite_t;

  // ==========================================================================
  // Case
  // ==========================================================================

  // Sample t is the sample t places after the reference sample (REF_SAMPLE), and a window's start is
  // its start sample S counted from there. Every draw is a splitmix64 output, so a sample depends only
  // on the case and on t.
  class acq_case;

    string           path;
    string           message;
    int unsigned     width;
    int unsigned     code_len;
    int unsigned     if_freq;
    real             noise_sigma;
    real             threshold;
    bit [63:0]       sample_seed;
    int              windows;
    int              satellites;
    case_window_t    window    [MAX_WINDOWS];
    case_satellite_t satellite [MAX_SATELLITES];

    // expectations, read from a file of the driver's format
    int              expected_windows;
    bit [63:0]       expected_beat [MAX_WINDOWS][2];

    function new();
      path             = "";
      message          = "";
      width            = 64;
      code_len         = 0;
      if_freq          = 0;
      noise_sigma      = 0.0;
      threshold        = 0.0;
      sample_seed      = '0;
      windows          = 0;
      satellites       = 0;
      expected_windows = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Counter-based draws
    // ------------------------------------------------------------------------

    // splitmix64 output k from state seed, k counted from 0
    static function automatic bit [63:0] draw(bit [63:0] seed, longint k);
      bit [63:0] z;
      z = seed + (64'(k) + 64'd1) * GOLDEN;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // code word w: pilot chips 32w to 32w+31 in bits 31:0, data chips of the same numbers in bits 63:32
    static function automatic bit [63:0] code_word(bit [63:0] seed, int word);
      return draw(seed, word);
    endfunction

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    function automatic bit [1:0] quantize(real value);
      bit [1:0] code;
      code[1] = (value < 0.0);
      code[0] = (value >= threshold) || (value <= -threshold);
      return code;
    endfunction

    // Noise by Box-Muller from one draw per sample, plus x = a * exp(j*theta) * (b * Dchip + j * Pchip)
    // of each satellite. Quantization compares doubles from the C library's log, sin and cos, so two
    // builds could differ only where a value lies within rounding of a threshold.
    function automatic bit [3:0] sample(longint t);
      bit [63:0] z;
      real       radius;
      real       angle;
      real       value_i;
      real       value_q;

      z       = draw(sample_seed, t);
      radius  = $sqrt(-2.0 * $ln((real'(longint'(z[63:32])) + 1.0) / 4294967296.0));
      angle   = TWO_PI * real'(longint'(z[31:0])) / 4294967296.0;
      value_i = noise_sigma * radius * $cos(angle);
      value_q = noise_sigma * radius * $sin(angle);

      for (int s = 0; s < satellites; s++) begin
        case_satellite_t sat;
        entry_t          e;
        longint          code_index;
        longint          period;
        longint          epoch_number;
        longint          chip;
        longint          symbol;
        longint          turn;
        bit [63:0]       word;
        real             theta;
        int              pilot;
        int              data;

        sat          = satellite[s];
        e            = window[sat.window].fields;
        code_index   = sat.code_ref + t + ((t * longint'(sat.drift)) >>> 32);
        period       = 2 * longint'(code_len);
        epoch_number = acq_model::floor_div(code_index, period);
        chip         = acq_model::floor_mod(code_index, period) >> 1;
        word         = code_word(window[sat.window].code_seed, int'(chip / 32));
        pilot        = word[chip % 32] ? -1 : 1;
        data         = word[32 + chip % 32] ? -1 : 1;
        if (e.pilot_code[acq_model::floor_mod(longint'(e.pilot_phase) + epoch_number, e.pilot_len_m1 + 1)])
          pilot = -pilot;
        if (e.data_code[acq_model::floor_mod(longint'(e.data_phase) + epoch_number, e.data_len_m1 + 1)])
          data = -data;
        symbol = acq_model::floor_div(longint'(e.data_phase) + epoch_number, e.data_len_m1 + 1);
        if (sat.bits[acq_model::floor_mod(symbol, 64)])
          data = -data;
        turn    = acq_model::floor_mod(sat.freq * t, 64'h100_0000);
        theta   = TWO_PI * (real'(turn) / 16777216.0 + sat.phase);
        value_i = value_i + sat.amplitude * ($cos(theta) * real'(data) - $sin(theta) * real'(pilot));
        value_q = value_q + sat.amplitude * ($sin(theta) * real'(data) + $cos(theta) * real'(pilot));
      end
      return {quantize(value_q), quantize(value_i)};
    endfunction

    // ------------------------------------------------------------------------
    // Windows and results
    // ------------------------------------------------------------------------

    // the window as the scheduler starts it at S, with the reference sample at 0
    function automatic window_t start_window(int index);
      return acq_model::advance(window[index].fields, window[index].entry, 0, int'(window[index].start),
                                code_len, if_freq, width);
    endfunction

    // one result word as the stream carries it
    static function automatic bit [63:0] beat(window_t w, bit rejected, bit overflow, bit second,
                                              int unsigned slot, longint unsigned power);
      bit [63:0] word;
      word        = '0;
      word[31:0]  = power[31:0];
      word[40:32] = slot[8:0];
      word[41]    = second;
      word[42]    = overflow;
      word[45]    = rejected;
      word[50:46] = w.entry[4:0];
      word[52:51] = w.slice[1:0];
      return word;
    endfunction

    // 64-bit FNV-1a of one word, bytes least significant first
    static function automatic bit [63:0] hash_word(bit [63:0] hash, bit [63:0] word);
      for (int k = 0; k < 8; k++) begin
        hash = hash ^ {56'd0, word[8 * k +: 8]};
        hash = hash * FNV_PRIME;
      end
      return hash;
    endfunction

    // ------------------------------------------------------------------------
    // Reading
    // ------------------------------------------------------------------------

    static function automatic bit parse_hex(string text, output bit [127:0] value);
      int digits;
      value  = '0;
      digits = 0;
      if (text.len() < 3 || text.substr(0, 1) != "0x")
        return 0;
      for (int k = 2; k < text.len(); k++) begin
        byte c;
        c = text.getc(k);
        if (c == "_")
          continue;
        digits++;
        if (digits > 32)
          return 0;
        if (c >= "0" && c <= "9")
          value = {value[123:0], 4'(c - "0")};
        else if (c >= "a" && c <= "f")
          value = {value[123:0], 4'(c - "a" + 10)};
        else if (c >= "A" && c <= "F")
          value = {value[123:0], 4'(c - "A" + 10)};
        else
          return 0;
      end
      return digits > 0;
    endfunction

    // decimal with an optional sign, or hexadecimal after 0x
    static function automatic bit parse_integer(string text, output longint value);
      bit [127:0] wide;
      bit         negative;
      int         first;
      value = 0;
      if (text.len() > 2 && text.substr(0, 1) == "0x") begin
        if (!parse_hex(text, wide) || wide[127:64] != 0)
          return 0;
        value = longint'(wide[63:0]);
        return 1;
      end
      negative = (text.len() > 0 && text.getc(0) == "-");
      first    = negative ? 1 : 0;
      if (text.len() <= first || text.len() > first + 18)
        return 0;
      for (int k = first; k < text.len(); k++) begin
        byte c;
        c = text.getc(k);
        if (c < "0" || c > "9")
          return 0;
        value = 10 * value + longint'(c - "0");
      end
      if (negative)
        value = -value;
      return 1;
    endfunction

    static function automatic bit parse_real(string text, output real value);
      value = 0.0;
      if (text.len() == 0)
        return 0;
      for (int k = 0; k < text.len(); k++) begin
        byte c;
        c = text.getc(k);
        if (!((c >= "0" && c <= "9") || c == "." || c == "-" || c == "+" || c == "e" || c == "E"))
          return 0;
      end
      return $sscanf(text, "%f", value) == 1;
    endfunction

    // text before any #, split at blanks; returns the number of words, three at most
    static function automatic int split_line(string line, output string words [3]);
      int count;
      int first;
      int last;
      count = 0;
      first = -1;
      last  = line.len();
      foreach (words[k])
        words[k] = "";
      for (int k = 0; k < line.len(); k++) begin
        if (line.getc(k) == "#") begin
          last = k;
          break;
        end
      end
      for (int k = 0; k <= last; k++) begin
        byte c;
        c = (k < last) ? line.getc(k) : " ";
        if (c == " " || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
          if (first >= 0) begin
            if (count < 3)
              words[count] = line.substr(first, k - 1);
            count++;
            first = -1;
          end
        end
        else if (first < 0)
          first = k;
      end
      return count;
    endfunction

    // keys of each section, in the order of their seen bits; a missing key is an error
    static function automatic string key_name(int section, int index);
      case (section)
        SECTION_CASE:
          case (index)
            0: return "code_len";
            1: return "if_freq";
            2: return "noise_sigma";
            3: return "threshold";
            4: return "sample_seed";
            default: return "";
          endcase
        SECTION_WINDOW:
          case (index)
            0:  return "slice";
            1:  return "entry";
            2:  return "start";
            3:  return "code_seed";
            4:  return "code_phase";
            5:  return "columns";
            6:  return "rows";
            7:  return "symbols";
            8:  return "coh_shift";
            9:  return "pow_shift";
            10: return "doppler";
            11: return "doppler_step";
            12: return "drift";
            13: return "pilot_len";
            14: return "pilot_phase";
            15: return "data_len";
            16: return "data_phase";
            17: return "pilot_code";
            18: return "data_code";
            default: return "";
          endcase
        default:
          case (index)
            0: return "column";
            1: return "row";
            2: return "amplitude";
            3: return "drift";
            4: return "phase";
            5: return "bits";
            default: return "";
          endcase
      endcase
    endfunction

    static function automatic int key_index(int section, string key);
      for (int k = 0; k < 32; k++) begin
        if (key_name(section, k) == "")
          return -1;
        if (key_name(section, k) == key)
          return k;
      end
      return -1;
    endfunction

    // the first key of a section that was not given, or "" when all were
    static function automatic string missing_key(int section, bit [31:0] seen);
      for (int k = 0; key_name(section, k) != ""; k++)
        if (!seen[k])
          return key_name(section, k);
      return "";
    endfunction

    function automatic bit fail(int line_number, string text);
      if (line_number > 0)
        message = $sformatf("%s line %0d: %s", path, line_number, text);
      else
        message = {path, ": ", text};
      return 0;
    endfunction

    function automatic bit close_section(int section, bit [31:0] seen, int line_number);
      string key;
      string name;
      key = missing_key(section, seen);
      if (key == "")
        return 1;
      case (section)
        SECTION_CASE:   name = "the case";
        SECTION_WINDOW: name = $sformatf("window %0d", windows - 1);
        default:        name = $sformatf("satellite %0d", satellites - 1);
      endcase
      return fail(line_number, $sformatf("%s has no %s", name, key));
    endfunction

    function automatic bit set_value(int section, string key, string text, int line_number);
      longint value;
      real    number;
      bit     is_integer;
      bit     is_real;

      is_integer = parse_integer(text, value);
      is_real    = parse_real(text, number);

      if (section == SECTION_CASE) begin
        case (key)
          "width":       if (is_integer && value >= 8 && value <= 64) width = int'(value); else return fail(line_number, "width outside 8 to 64");
          "code_len":    if (is_integer && value >= 512 && value <= 10230) code_len = int'(value); else return fail(line_number, "code_len outside 512 to 10230");
          "if_freq":     if (is_integer && value >= 0 && value < 2 ** 24) if_freq = int'(value); else return fail(line_number, "if_freq outside 24 bits");
          "noise_sigma": if (is_real && number >= 0.0) noise_sigma = number; else return fail(line_number, "noise_sigma is not a real at or above 0");
          "threshold":   if (is_real && number > 0.0) threshold = number; else return fail(line_number, "threshold is not a real above 0");
          "sample_seed": if (is_integer) sample_seed = 64'(value); else return fail(line_number, "sample_seed is not an integer");
          default:       return fail(line_number, {"unknown key ", key});
        endcase
      end

      else if (section == SECTION_WINDOW) begin
        case_window_t w;
        bit [127:0]   wide;
        w = window[windows - 1];
        case (key)
          "pilot_code": if (parse_hex(text, wide)) w.fields.pilot_code = wide; else return fail(line_number, "pilot_code is not hexadecimal of 128 bits");
          "data_code":  if (parse_hex(text, wide) && wide[127:32] == 0) w.fields.data_code = wide[31:0]; else return fail(line_number, "data_code is not hexadecimal of 32 bits");
          "code_seed":  if (is_integer) w.code_seed = 64'(value); else return fail(line_number, "code_seed is not an integer");
          default: begin
            if (!is_integer)
              return fail(line_number, $sformatf("%s is not an integer", key));
            case (key)
              "slice":        if (value >= 0 && value <= 3) w.fields.slice = int'(value); else return fail(line_number, "slice outside 0 to 3");
              "entry":        if (value >= 0 && value <= 31) w.entry = int'(value); else return fail(line_number, "entry outside 0 to 31");
              "start":        if (value >= 0 && value < 2 ** 31) w.start = value; else return fail(line_number, "start outside 0 to 2^31 - 1");
              "code_phase":   if (value >= 0 && value < 2 * 10230) w.fields.code_phase = int'(value); else return fail(line_number, "code_phase outside 0 to 20459");
              "columns":      if (value >= 1 && value <= 512) w.fields.columns_m1 = int'(value - 1); else return fail(line_number, "columns outside 1 to 512");
              "rows":         if (value >= 1 && value <= 512) w.fields.rows_m1 = int'(value - 1); else return fail(line_number, "rows outside 1 to 512");
              "symbols":      if (value >= 0 && value <= 255) w.fields.symbols = int'(value); else return fail(line_number, "symbols outside 0 to 255");
              "coh_shift":    if (value >= 0 && value <= 15) w.fields.coh_shift = int'(value); else return fail(line_number, "coh_shift outside 0 to 15");
              "pow_shift":    if (value >= 0 && value <= 15) w.fields.pow_shift = int'(value); else return fail(line_number, "pow_shift outside 0 to 15");
              "doppler":      if (value >= -(2 ** 23) && value < 2 ** 23) w.fields.doppler = int'(value); else return fail(line_number, "doppler outside 24 bits signed");
              "doppler_step": if (value >= -(2 ** 23) && value < 2 ** 23) w.fields.doppler_step = int'(value); else return fail(line_number, "doppler_step outside 24 bits signed");
              "drift":        if (value >= -(2 ** 23) && value < 2 ** 23) w.fields.drift = int'(value); else return fail(line_number, "drift outside 24 bits signed");
              "pilot_len":    if (value >= 1 && value <= 128) w.fields.pilot_len_m1 = int'(value - 1); else return fail(line_number, "pilot_len outside 1 to 128");
              "pilot_phase":  if (value >= 0 && value <= 127) w.fields.pilot_phase = int'(value); else return fail(line_number, "pilot_phase outside 0 to 127");
              "data_len":     if (value >= 1 && value <= 32) w.fields.data_len_m1 = int'(value - 1); else return fail(line_number, "data_len outside 1 to 32");
              "data_phase":   if (value >= 0 && value <= 31) w.fields.data_phase = int'(value); else return fail(line_number, "data_phase outside 0 to 31");
              default:        return fail(line_number, {"unknown key ", key});
            endcase
          end
        endcase
        window[windows - 1] = w;
      end

      else begin
        case_satellite_t sat;
        sat = satellite[satellites - 1];
        case (key)
          "column":    if (is_integer && value >= 0 && value < 512) sat.column = int'(value); else return fail(line_number, "column outside 0 to 511");
          "row":       if (is_integer && value >= 0 && value < 512) sat.row = int'(value); else return fail(line_number, "row outside 0 to 511");
          "amplitude": if (is_real && number >= 0.0) sat.amplitude = number; else return fail(line_number, "amplitude is not a real at or above 0");
          "drift":     if (is_integer && value >= -(2 ** 23) && value < 2 ** 23) sat.drift = int'(value); else return fail(line_number, "drift outside 24 bits signed");
          "phase":     if (is_real && number >= 0.0 && number < 1.0) sat.phase = number; else return fail(line_number, "phase outside 0 to 1 turn");
          "bits":      if (is_integer) sat.bits = 64'(value); else return fail(line_number, "bits is not an integer");
          default:     return fail(line_number, {"unknown key ", key});
        endcase
        satellite[satellites - 1] = sat;
      end
      return 1;
    endfunction

    // every window and satellite is checked against the case once the file is read
    function automatic bit resolve();
      if (windows == 0)
        return fail(0, "no window");
      for (int a = 0; a < windows; a++)
        if (window[a].fields.code_phase >= 2 * code_len)
          return fail(0, $sformatf("code_phase of window %0d outside 0 to 2L - 1", a));
      for (int s = 0; s < satellites; s++) begin
        case_satellite_t sat;
        entry_t          e;
        sat = satellite[s];
        e   = window[sat.window].fields;
        if (sat.column > int'(e.columns_m1) || sat.row > int'(e.rows_m1))
          return fail(0, $sformatf("satellite %0d lies outside window %0d", s, sat.window));
        sat.code_ref = longint'(e.code_phase) + sat.column;
        sat.freq     = (longint'(if_freq) + longint'(e.doppler) + longint'(sat.row) * e.doppler_step) & 64'hFF_FFFF;
        satellite[s] = sat;
      end
      for (int a = 0; a < windows; a++)
        for (int b = 0; b < a; b++)
          if (window[a].fields.slice == window[b].fields.slice && window[a].code_seed != window[b].code_seed)
            return fail(0, $sformatf("windows %0d and %0d load different codes into slice %0d", b, a,
                                     window[a].fields.slice));
      return 1;
    endfunction

    // A window or satellite line opens a section with its number, and a satellite belongs to the
    // window above it. Every key of a section must be given once.
    function automatic bit read(string file_path);
      int        fd;
      int        line_number;
      int        section;
      bit [31:0] seen;
      string     line;

      path        = file_path;
      windows     = 0;
      satellites  = 0;
      section     = SECTION_CASE;
      seen        = '0;
      line_number = 0;
      fd          = $fopen(file_path, "r");
      if (fd == 0)
        return fail(0, "cannot be opened");

      while ($fgets(line, fd) > 0) begin
        string  words [3];
        int     count;
        int     index;
        longint number;

        line_number++;
        count = split_line(line, words);
        if (count == 0)
          continue;
        if (count != 2) begin
          $fclose(fd);
          return fail(line_number, "expected a key and one value");
        end

        if (words[0] == "window" || words[0] == "satellite") begin
          if (!close_section(section, seen, line_number)) begin
            $fclose(fd);
            return 0;
          end
          if (words[0] == "window") begin
            if (!parse_integer(words[1], number) || number != windows || windows == MAX_WINDOWS) begin
              $fclose(fd);
              return fail(line_number, $sformatf("expected window %0d, at most %0d windows", windows, MAX_WINDOWS));
            end
            window[windows].start = 0;
            windows++;
            section = SECTION_WINDOW;
          end
          else begin
            if (windows == 0 || !parse_integer(words[1], number) || number != satellites ||
                satellites == MAX_SATELLITES) begin
              $fclose(fd);
              return fail(line_number, $sformatf("expected satellite %0d after a window, at most %0d satellites",
                                                 satellites, MAX_SATELLITES));
            end
            satellite[satellites].window = windows - 1;
            satellites++;
            section = SECTION_SATELLITE;
          end
          seen = '0;
          continue;
        end

        index = key_index(section, words[0]);
        if (index >= 0 && seen[index]) begin
          $fclose(fd);
          return fail(line_number, {"second value of ", words[0]});
        end
        if (!set_value(section, words[0], words[1], line_number)) begin
          $fclose(fd);
          return 0;
        end
        if (index >= 0)
          seen[index] = 1;
      end
      $fclose(fd);

      if (!close_section(section, seen, line_number))
        return 0;
      return resolve();
    endfunction

    // Reads the beats of every window from an expectations file. Every line must be one that the
    // driver writes, with values that parse.
    function automatic bit read_expected(string file_path);
      int    fd;
      int    line_number;
      int    beats;
      string line;

      path             = file_path;
      expected_windows = 0;
      beats            = 0;
      line_number      = 0;
      fd               = $fopen(file_path, "r");
      if (fd == 0)
        return fail(0, "cannot be opened");

      while ($fgets(line, fd) > 0) begin
        string      words [3];
        int         count;
        longint     number;
        bit [127:0] wide;

        line_number++;
        count = split_line(line, words);
        if (count == 0)
          continue;
        case (words[0])
          "window": begin
            if (count != 2 || !parse_integer(words[1], number) || number != expected_windows ||
                expected_windows == MAX_WINDOWS || (expected_windows > 0 && beats != 2)) begin
              $fclose(fd);
              return fail(line_number, "window out of order, or the window before it has not two beats");
            end
            expected_windows++;
            beats = 0;
          end
          "beat": begin
            if (count != 2 || expected_windows == 0 || beats == 2 || !parse_hex(words[1], wide) ||
                wide[127:64] != 0) begin
              $fclose(fd);
              return fail(line_number, "beat is not one 64-bit hexadecimal word of a window");
            end
            expected_beat[expected_windows - 1][beats] = wide[63:0];
            beats++;
          end
          "best", "second": begin
            longint slot;
            if (count != 3 || expected_windows == 0 || !parse_integer(words[1], number) ||
                !parse_integer(words[2], slot)) begin
              $fclose(fd);
              return fail(line_number, {words[0], " is not a power and a slot of a window"});
            end
          end
          "noncoherent", "coherent": begin
            if (count != 2 || expected_windows == 0 || !parse_hex(words[1], wide)) begin
              $fclose(fd);
              return fail(line_number, {words[0], " is not a hexadecimal checksum of a window"});
            end
          end
          default: begin
            $fclose(fd);
            return fail(line_number, {"unknown key ", words[0]});
          end
        endcase
      end
      $fclose(fd);

      if (expected_windows == 0 || beats != 2)
        return fail(0, "no window with two beats");
      return 1;
    endfunction

  endclass

endpackage
