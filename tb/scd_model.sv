package scd_model_pkg;

  // REGISTER MAP
  localparam int REG_ID = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_FRAME_SIZE = 2;
  localparam int REG_SCALE = 3;
  localparam int REG_CUT_SAD_THR = 4;
  localparam int REG_CUT_HD_THR = 5;
  localparam int REG_FLASH_SAD_THR = 6;
  localparam int REG_FADE_THR = 7;
  localparam int REG_WEIGHT_FLOOR = 8;
  localparam int REG_GOP = 9;
  localparam int REG_FRAMES = 16;
  localparam int REG_PIXELS = 17;
  localparam int REG_ANALYSIS_LAST = 18;
  localparam int REG_ANALYSIS_MAX = 19;
  localparam int REG_CANDIDATES = 20;
  localparam int REG_SEARCH_CYCLES = 21;
  localparam int REG_RECORDS = 22;
  localparam int REG_MV_SUM = 23;
  localparam int REGISTER_WORDS = 1024;

  localparam logic [31:0] ID_VALUE = 32'h5343_4401;

  // STATUS BITS
  localparam int FLAG_SHORT = 0;
  localparam int FLAG_LINE = 1;
  localparam int FLAG_EXCESS = 2;
  localparam int FLAG_SIZE = 3;
  localparam int FLAG_OVERRUN = 4;
  localparam int FLAG_FULL = 5;

  // FRAME TYPES
  localparam int TYPE_KEY = 0;
  localparam int TYPE_I = 1;
  localparam int TYPE_P = 2;
  localparam int TYPE_B = 3;

  // SEARCH
  localparam int RANGE = 16;
  localparam int CANDIDATES_PER_PASS = (2 * RANGE + 1) * (2 * RANGE + 1);
  localparam int PAD = RANGE + 8;

  // The bench keeps every start of frame clear of the windows in which the outcome depends on the
  // implementation's latency: a clear of the next histogram takes 128 writes, and an analysis takes
  // at least its candidates and at most the budget of the specification with a margin.
  localparam longint CLEAR_STOPPED_BEFORE = 100;
  localparam longint CLEAR_DONE_AFTER = 1000;

  function automatic longint analysis_min_cycles(int blocks);
    return longint'(blocks) * 2 * CANDIDATES_PER_PASS;
  endfunction

  function automatic longint analysis_safe_cycles(int blocks);
    return longint'(blocks) * 2 * 1200 + 2000;
  endfunction

  function automatic int ceil_log2(int value);
    int result = 0;
    while ((1 << result) < value) result++;
    return result;
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    if ((numerator % denominator) != 0 && numerator < 0) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // SETTINGS
  typedef struct {
    int width;
    int height;
    int scale;
    int cut_sad_thr;
    int cut_hd_thr;
    int flash_sad_thr;
    int fade_w_thr;
    int fade_o_thr;
    int weight_floor;
    int key_interval;
    int key_window;
    int max_b;
  } settings_t;

  class register_file;
    logic [31:0] words[REG_GOP + 1];

    function new();
      reset();
    endfunction

    static function logic [31:0] reset_value(int index);
      case (index)
        REG_FRAME_SIZE: return 32'h0870_0F00;
        REG_SCALE: return 32'h0000_0005;
        REG_CUT_SAD_THR: return 32'h0001_8000;
        REG_CUT_HD_THR: return 32'h0040_0000;
        REG_FLASH_SAD_THR: return 32'h0000_8000;
        REG_FADE_THR: return 32'h0000_0804;
        REG_WEIGHT_FLOOR: return 32'h0000_0010;
        REG_GOP: return 32'h031E_0078;
        default: return 32'h0;
      endcase
    endfunction

    static function logic [31:0] writable_bits(int index);
      case (index)
        REG_FRAME_SIZE: return 32'hFFFF_FFFF;
        REG_SCALE: return 32'h0000_0007;
        REG_CUT_SAD_THR: return 32'h003F_FFFF;
        REG_CUT_HD_THR: return 32'h03FF_FFFF;
        REG_FLASH_SAD_THR: return 32'h003F_FFFF;
        REG_FADE_THR: return 32'h0000_7F7F;
        REG_WEIGHT_FLOOR: return 32'h0000_007F;
        REG_GOP: return 32'h07FF_FFFF;
        default: return 32'h0;
      endcase
    endfunction

    function void reset();
      for (int index = 0; index <= REG_GOP; index++) words[index] = reset_value(index);
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int index = int'(address[11:2]);
      logic [31:0] byte_mask;
      if (address[1:0] != 2'b00 || index < REG_FRAME_SIZE || index > REG_GOP) return;
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      byte_mask = byte_mask & writable_bits(index);
      words[index] = (words[index] & ~byte_mask) | (data & byte_mask);
    endfunction

    // Value of a register as the bench knows it; STATUS and the counters are checked elsewhere.
    function bit known(logic [11:0] address, output logic [31:0] value);
      int index = int'(address[11:2]);
      value = 32'h0;
      if (address[1:0] != 2'b00) return 1'b1;
      if (index == REG_ID) begin
        value = ID_VALUE;
        return 1'b1;
      end
      if (index >= REG_FRAME_SIZE && index <= REG_GOP) begin
        value = words[index];
        return 1'b1;
      end
      if (index == REG_STATUS || (index >= REG_FRAMES && index <= REG_MV_SUM)) return 1'b0;
      return 1'b1;
    endfunction

    function settings_t settings();
      settings_t result;
      result.width = int'(words[REG_FRAME_SIZE][15:0]);
      result.height = int'(words[REG_FRAME_SIZE][31:16]);
      result.scale = int'(words[REG_SCALE][2:0]);
      result.cut_sad_thr = int'(words[REG_CUT_SAD_THR][21:0]);
      result.cut_hd_thr = int'(words[REG_CUT_HD_THR][25:0]);
      result.flash_sad_thr = int'(words[REG_FLASH_SAD_THR][21:0]);
      result.fade_w_thr = int'(words[REG_FADE_THR][6:0]);
      result.fade_o_thr = int'(words[REG_FADE_THR][14:8]);
      result.weight_floor = int'(words[REG_WEIGHT_FLOOR][6:0]);
      result.key_interval = int'(words[REG_GOP][15:0]);
      result.key_window = int'(words[REG_GOP][23:16]);
      result.max_b = int'(words[REG_GOP][26:24]);
      return result;
    endfunction
  endclass

  // RECORDS
  typedef struct {
    int frame;
    int frame_type;
    bit cut;
    bit flash;
    bit fade;
    bit error;
    bit analysed;
    int weight;
    int offset;
    longint hd;
    longint sad1;
    longint sad2;
    int motion;
  } record_t;

  typedef struct {
    logic [127:0] data;
    bit last;
    int frame;
  } expected_t;

  function automatic record_t blank_record(int frame);
    record_t result;
    result.frame = frame;
    result.frame_type = TYPE_KEY;
    result.cut = 1'b0;
    result.flash = 1'b0;
    result.fade = 1'b0;
    result.error = 1'b0;
    result.analysed = 1'b0;
    result.weight = 64;
    result.offset = 0;
    result.hd = 0;
    result.sad1 = 0;
    result.sad2 = 0;
    result.motion = 0;
    return result;
  endfunction

  function automatic logic [127:0] pack_record(record_t record);
    logic [127:0] data = '0;
    data[15:0] = 16'(record.frame);
    data[17:16] = 2'(record.frame_type);
    data[18] = record.cut;
    data[19] = record.flash;
    data[20] = record.fade;
    data[21] = record.error;
    data[22] = record.analysed;
    data[30:24] = 7'(record.weight);
    data[39:32] = 8'(record.offset);
    data[65:40] = 26'(record.hd);
    data[87:66] = 22'(record.sad1);
    data[109:88] = 22'(record.sad2);
    data[122:110] = 13'(record.motion);
    return data;
  endfunction

  function automatic string flag_text(bit set, string text);
    return set ? text : "";
  endfunction

  function automatic string describe_record(logic [127:0] data, bit last);
    string type_names[4] = '{"key", "I", "P", "B"};
    return $sformatf("frame %0d %s%s%s%s%s%s w %0d o %0d hd %0d sad1 %0d sad2 %0d motion %0d%s%s",
                     data[15:0], type_names[data[17:16]], flag_text(data[18], " cut"), flag_text(data[19], " flash"),
                     flag_text(data[20], " fade"), flag_text(data[21], " error"), flag_text(data[22], " analysed"),
                     data[30:24], $signed(data[39:32]), data[65:40], data[87:66], data[109:88], data[122:110],
                     flag_text(last, " last"), flag_text(data[23] || data[31] || (|data[127:123]), " reserved-bits-set"));
  endfunction

  // FRAMES
  class frame_data;
    int number = 0;
    settings_t settings;
    int thumb_width = 0;
    int thumb_height = 0;
    int history = 0;
    int unsigned luma[];
    int thumb[];
    int histogram[256];
    longint sum = 0;
    longint square_sum = 0;
    longint close_cycle = 0;
    frame_data previous = null;
    frame_data before_previous = null;
    record_t record;
    bit hd_over = 1'b0;
    bit cut_candidate = 1'b0;
    int derived_weight = 0;
    int derived_offset = 0;
    int mv_sum_x = 0;
    int mv_sum_y = 0;
    int search_range = RANGE;
    int block_side = 8;
    int bin_count = 256;

    function int blocks();
      return ((thumb_width + 7) / 8) * ((thumb_height + 7) / 8);
    endfunction
  endclass

  // MODEL
  typedef enum int {PORT_IDLE, PORT_OPEN, PORT_REJECTED} port_state_t;

  class scd_model;
    // OUTPUT
    expected_t expected[$];
    int unsigned flags;
    int error_count;
    bit verbose;

    // COUNTERS
    longint frames_started;
    longint pixels;
    longint candidates;
    longint aborted_candidates;         // most that searches cut short by an overrun can add
    longint analyses;
    longint records_decided;
    longint flashes = 0;
    longint fades = 0;
    longint cuts = 0;
    longint overruns = 0;
    int last_mv_sum_x;
    int last_mv_sum_y;
    bit last_mv_valid;

    // PIXEL PORT
    port_state_t port;
    frame_data current;
    int x;
    int y;
    bit current_bad;
    int frame_number;

    // HISTORY
    bit chain_valid;
    int chain_history;
    int chain_width;
    int chain_height;
    int chain_scale;
    longint chain_close;
    frame_data newest;
    frame_data second;
    frame_data pending;
    frame_data marks;

    // GOP
    int since_key;
    frame_data group[$];

    function new();
      flags = 0;
      error_count = 0;
      verbose = 1'b0;
      clear_state();
    endfunction

    function void problem(string message);
      error_count++;
      $display("ERROR model: %s", message);
    endfunction

    function void clear_state();
      frames_started = 0;
      pixels = 0;
      candidates = 0;
      aborted_candidates = 0;
      last_mv_sum_x = 0;
      last_mv_sum_y = 0;
      last_mv_valid = 1'b1;
      analyses = 0;
      records_decided = 0;
      port = PORT_IDLE;
      current = null;
      x = 0;
      y = 0;
      current_bad = 1'b0;
      frame_number = 0;
      chain_valid = 1'b0;
      chain_history = 0;
      chain_width = 0;
      chain_height = 0;
      chain_scale = 0;
      chain_close = 0;
      newest = null;
      second = null;
      pending = null;
      marks = null;
      since_key = 0;
      group.delete();
    endfunction

    // CORE RESET
    function void core_reset(longint cycle);
      longint gap;
      if (pending != null) begin
        gap = cycle - pending.close_cycle;
        if (gap >= analysis_safe_cycles(pending.blocks())) complete(pending);
        else if (gap >= analysis_min_cycles(pending.blocks()))
          problem($sformatf("core reset %0d cycles into the analysis of frame %0d, outcome undefined", gap, pending.number));
        pending = null;
      end
      clear_state();
    endfunction

    // TIME
    function void tick(longint cycle);
      if (pending != null && cycle - pending.close_cycle >= analysis_safe_cycles(pending.blocks())) begin
        complete(pending);
        pending = null;
      end
    endfunction

    // Cycles to wait after the last beat so that the next start of frame is clear of every window.
    function longint settle_cycles(longint cycle);
      longint target = 0;
      if (pending != null) target = pending.close_cycle + analysis_safe_cycles(pending.blocks()) + 16;
      else if (chain_valid && port == PORT_IDLE) target = chain_close + CLEAR_DONE_AFTER + 16;
      return target > cycle ? target - cycle : 0;
    endfunction

    // PIXEL PORT
    function void beat(longint cycle, bit user, bit last, logic [15:0] data, settings_t snapshot);
      tick(cycle);
      if (user) begin
        start_frame(cycle, snapshot);
      end else if (port == PORT_IDLE) begin
        flags |= 1 << FLAG_EXCESS;
        return;
      end
      if (port != PORT_OPEN) return;
      if (last != (x == current.settings.width - 1)) begin
        flags |= 1 << FLAG_LINE;
        current_bad = 1'b1;
      end
      current.luma[y * current.settings.width + x] = int'(data[9:0]);
      pixels++;
      if (x == current.settings.width - 1) begin
        x = 0;
        if (y == current.settings.height - 1) close_frame(cycle);
        else y++;
      end else begin
        x++;
      end
    endfunction

    function void start_frame(longint cycle, settings_t snapshot);
      frame_data frame;
      bit clear_stopped = 1'b0;
      longint gap;
      int size;

      // analysis of the frame before
      if (pending != null) begin
        gap = cycle - pending.close_cycle;
        if (gap < analysis_min_cycles(pending.blocks())) begin
          flags |= 1 << FLAG_OVERRUN;
          overruns++;
          aborted_candidates += longint'(pending.blocks()) * 2 * CANDIDATES_PER_PASS;
          flag_frame(pending);
        end else begin
          problem($sformatf("start of frame %0d cycles after frame %0d closed, inside its analysis window",
                            gap, pending.number));
          complete(pending);
        end
        pending = null;
      end

      // frame cut short
      if (port == PORT_OPEN) begin
        flags |= 1 << FLAG_SHORT;
        flag_frame(current);
        current = null;
      end

      // histogram clear of this frame
      if (chain_valid && port == PORT_IDLE) begin
        gap = cycle - chain_close;
        if (gap < CLEAR_STOPPED_BEFORE) clear_stopped = 1'b1;
        else if (gap < CLEAR_DONE_AFTER)
          problem($sformatf("start of frame %0d cycles after a close, inside the clear window", gap));
      end

      frame = new();
      frame.number = frame_number;
      frame_number = (frame_number + 1) & 16'hFFFF;
      frames_started++;
      frame.settings = snapshot;
      frame.thumb_width = (snapshot.width + (1 << snapshot.scale) - 1) >> snapshot.scale;
      frame.thumb_height = (snapshot.height + (1 << snapshot.scale) - 1) >> snapshot.scale;
      frame.record = blank_record(frame.number);

      if (snapshot.scale > 6 || frame.thumb_width > 120 || frame.thumb_height > 68 ||
          frame.thumb_width < 8 || frame.thumb_height < 8) begin
        flags |= 1 << FLAG_SIZE;
        port = PORT_REJECTED;
        flag_frame(frame);
        return;
      end

      if (chain_valid && !clear_stopped && snapshot.width == chain_width && snapshot.height == chain_height &&
          snapshot.scale == chain_scale)
        frame.history = chain_history < 2 ? chain_history + 1 : 2;
      else
        frame.history = 0;

      port = PORT_OPEN;
      current = frame;
      current_bad = 1'b0;
      x = 0;
      y = 0;
      size = snapshot.width * snapshot.height;
      frame.luma = new[size];
    endfunction

    function void close_frame(longint cycle);
      frame_data frame = current;
      port = PORT_IDLE;
      current = null;
      if (current_bad) begin
        flag_frame(frame);
        return;
      end
      build_thumbnail(frame);
      build_histogram(frame);
      frame.luma.delete();
      frame.close_cycle = cycle;
      chain_valid = 1'b1;
      chain_history = frame.history;
      chain_width = frame.settings.width;
      chain_height = frame.settings.height;
      chain_scale = frame.settings.scale;
      chain_close = cycle;
      frame.previous = newest;
      frame.before_previous = second;
      second = newest;
      newest = frame;
      if (frame.history == 2) begin
        pending = frame;
      end else begin
        if (marks != null) finalize(marks);
        marks = frame;
      end
    endfunction

    // A flagged frame leaves after the record of the frame before it and clears the history.
    function void flag_frame(frame_data frame);
      if (marks != null) finalize(marks);
      marks = null;
      frame.record = blank_record(frame.number);
      frame.record.error = 1'b1;
      frame.cut_candidate = 1'b0;
      frame.history = 0;
      chain_valid = 1'b0;
      finalize(frame);
    endfunction

    // DOWNSCALER
    static function void build_thumbnail(frame_data frame);
      int scale = frame.settings.scale;
      int width = frame.settings.width;
      int height = frame.settings.height;
      frame.thumb = new[frame.thumb_width * frame.thumb_height];
      frame.sum = 0;
      frame.square_sum = 0;
      for (int box_y = 0; box_y < frame.thumb_height; box_y++) begin
        for (int box_x = 0; box_x < frame.thumb_width; box_x++) begin
          int first_x = box_x << scale;
          int first_y = box_y << scale;
          int last_x = clamp(first_x + (1 << scale), 0, width);
          int last_y = clamp(first_y + (1 << scale), 0, height);
          int shift = ceil_log2(last_x - first_x) + ceil_log2(last_y - first_y) + 2;
          longint total = 0;
          int pixel;
          for (int source_y = first_y; source_y < last_y; source_y++)
            for (int source_x = first_x; source_x < last_x; source_x++)
              total += frame.luma[source_y * width + source_x];
          pixel = int'((total + (longint'(1) << (shift - 1))) >> shift);
          if (pixel > 255) pixel = 255;
          frame.thumb[box_y * frame.thumb_width + box_x] = pixel;
          frame.sum += pixel;
          frame.square_sum += pixel * pixel;
        end
      end
    endfunction

    // HISTOGRAM ENGINE
    static function void build_histogram(frame_data frame);
      int width = frame.settings.width;
      int height = frame.settings.height;
      for (int bin = 0; bin < frame.bin_count; bin++) frame.histogram[bin] = 0;
      for (int source_y = 0; source_y < height; source_y++) begin
        int region_y = (4 * source_y >= height ? 1 : 0) + (4 * source_y >= 2 * height ? 1 : 0) +
                       (4 * source_y >= 3 * height ? 1 : 0);
        for (int source_x = 0; source_x < width; source_x++) begin
          int region_x = (4 * source_x >= width ? 1 : 0) + (4 * source_x >= 2 * width ? 1 : 0) +
                         (4 * source_x >= 3 * width ? 1 : 0);
          int bin = int'(frame.luma[source_y * width + source_x] >> 6);
          frame.histogram[(region_x + 4 * region_y) * 16 + bin]++;
        end
      end
    endfunction

    // WEIGHT AND OFFSET
    static function longint variance(frame_data frame);
      longint count = longint'(frame.thumb_width) * frame.thumb_height;
      return count * frame.square_sum - frame.sum * frame.sum;
    endfunction

    static function int derive_weight(longint current_variance, longint previous_variance);
      if (previous_variance == 0) return 64;
      for (int weight = 127; weight > 0; weight--) begin
        longint factor = longint'(2 * weight - 1) * (2 * weight - 1);
        if (factor * previous_variance <= 16384 * current_variance) return weight;
      end
      return 0;
    endfunction

    static function int derive_offset(frame_data frame, frame_data reference_frame, int weight);
      longint count = longint'(frame.thumb_width) * frame.thumb_height;
      longint numerator = 64 * frame.sum - longint'(weight) * reference_frame.sum;
      longint denominator = 64 * count;
      longint offset = floor_divide(2 * numerator + denominator, 2 * denominator);
      if (offset < -128) offset = -128;
      if (offset > 127) offset = 127;
      return int'(offset);
    endfunction

    // BLOCK SEARCH
    // References are padded by edge replication so that every candidate reads inside the array.
    static function void pad_reference(frame_data reference_frame, int weight, int offset, bit weighted, ref int padded[]);
      int padded_width = reference_frame.thumb_width + 2 * PAD;
      int padded_height = reference_frame.thumb_height + 2 * PAD;
      padded = new[padded_width * padded_height];
      for (int row = 0; row < padded_height; row++) begin
        for (int column = 0; column < padded_width; column++) begin
          int source_x = clamp(column - PAD, 0, reference_frame.thumb_width - 1);
          int source_y = clamp(row - PAD, 0, reference_frame.thumb_height - 1);
          int pixel = reference_frame.thumb[source_y * reference_frame.thumb_width + source_x];
          if (weighted) pixel = clamp(((weight * pixel + 32) >>> 6) + offset, 0, 255);
          padded[row * padded_width + column] = pixel;
        end
      end
    endfunction

    // Loop bounds are variables so that the simulator compiles loops rather than unrolling them.
    static function void search(frame_data frame, ref int padded[], output longint sad_sum, output int motion,
                                output int sum_x, output int sum_y);
      int range = frame.search_range;
      int side = frame.block_side;
      int padded_width = frame.thumb_width + 2 * PAD;
      int blocks_x = (frame.thumb_width + 7) / 8;
      int blocks_y = (frame.thumb_height + 7) / 8;
      int block[64];
      sad_sum = 0;
      motion = 0;
      sum_x = 0;
      sum_y = 0;
      for (int block_y = 0; block_y < blocks_y; block_y++) begin
        for (int block_x = 0; block_x < blocks_x; block_x++) begin
          int best_sad = 32'h7FFF_FFFF;
          int best_distance = 0;
          int best_x = 0;
          int best_y = 0;
          for (int row = 0; row < side; row++)
            for (int column = 0; column < side; column++)
              block[row * 8 + column] = frame.thumb[clamp(8 * block_y + row, 0, frame.thumb_height - 1) * frame.thumb_width +
                                                    clamp(8 * block_x + column, 0, frame.thumb_width - 1)];
          for (int dy = -range; dy <= range; dy++) begin
            for (int dx = -range; dx <= range; dx++) begin
              int sad = 0;
              int distance = magnitude(dx) + magnitude(dy);
              int origin = (8 * block_y + dy + PAD) * padded_width + 8 * block_x + dx + PAD;
              for (int row = 0; row < side && sad <= best_sad; row++)
                for (int column = 0; column < side; column++)
                  sad += magnitude(block[row * 8 + column] - padded[origin + row * padded_width + column]);
              if (sad < best_sad || (sad == best_sad && distance < best_distance)) begin
                best_sad = sad;
                best_distance = distance;
                best_x = dx;
                best_y = dy;
              end
            end
          end
          sad_sum += best_sad;
          motion += best_distance;
          sum_x += best_x;
          sum_y += best_y;
        end
      end
    endfunction

    // ANALYSIS
    // Figures of a frame against its two predecessors, without marks.
    static function void analyse(frame_data frame, frame_data reference_frame, frame_data older);
      longint current_variance = variance(frame);
      longint previous_variance = variance(reference_frame);
      int search_weight;
      int search_offset;
      int padded[];
      longint sad1;
      longint sad2;
      int motion;
      int sum_x;
      int sum_y;
      int unused_motion;
      int unused_x;
      int unused_y;
      longint hd = 0;

      frame.derived_weight = derive_weight(current_variance, previous_variance);
      frame.derived_offset = derive_offset(frame, reference_frame, frame.derived_weight);
      search_weight = frame.derived_weight < frame.settings.weight_floor ? 64 : frame.derived_weight;
      search_offset = derive_offset(frame, reference_frame, search_weight);

      pad_reference(reference_frame, search_weight, search_offset, 1'b1, padded);
      search(frame, padded, sad1, motion, sum_x, sum_y);
      pad_reference(older, 64, 0, 1'b0, padded);
      search(frame, padded, sad2, unused_motion, unused_x, unused_y);

      for (int bin = 0; bin < frame.bin_count; bin++) hd += magnitude(frame.histogram[bin] - reference_frame.histogram[bin]);

      frame.record = blank_record(frame.number);
      frame.record.analysed = 1'b1;
      frame.record.weight = search_weight;
      frame.record.offset = search_offset;
      frame.record.hd = hd;
      frame.record.sad1 = sad1;
      frame.record.sad2 = sad2;
      frame.record.motion = motion;
      frame.mv_sum_x = sum_x;
      frame.mv_sum_y = sum_y;
    endfunction

    // CLASSIFIER
    function void complete(frame_data frame);
      frame_data earlier = marks;
      bit flash_before;

      if (frame.previous == null || frame.before_previous == null || earlier != frame.previous) begin
        problem($sformatf("frame %0d analysed without its two predecessors", frame.number));
        return;
      end
      analyse(frame, frame.previous, frame.before_previous);
      frame.hd_over = frame.record.hd > frame.settings.cut_hd_thr;

      flash_before = earlier.record.analysed && earlier.hd_over && frame.record.sad2 < frame.settings.flash_sad_thr;
      if (flash_before) begin
        earlier.record.flash = 1'b1;
        earlier.record.fade = 1'b0;
        flashes++;
      end
      frame.cut_candidate = frame.record.sad1 > frame.settings.cut_sad_thr && frame.hd_over && !flash_before;
      frame.record.fade = !frame.cut_candidate && !flash_before &&
                          (magnitude(frame.derived_weight - 64) > frame.settings.fade_w_thr ||
                           magnitude(frame.record.offset) > frame.settings.fade_o_thr);

      candidates += longint'(frame.blocks()) * 2 * CANDIDATES_PER_PASS;
      analyses++;
      last_mv_sum_x = frame.mv_sum_x;
      last_mv_sum_y = frame.mv_sum_y;
      last_mv_valid = 1'b1;
      if (verbose)
        $display("model: frame %0d w %0d (derived %0d) o %0d (derived %0d) hd %0d sad1 %0d sad2 %0d motion %0d mv %0d,%0d",
                 frame.number, frame.record.weight, frame.derived_weight, frame.record.offset, frame.derived_offset,
                 frame.record.hd, frame.record.sad1, frame.record.sad2, frame.record.motion, frame.mv_sum_x,
                 frame.mv_sum_y);

      finalize(earlier);
      marks = frame;
    endfunction

    // GOP RESTRUCTURER
    function void finalize(frame_data frame);
      int distance = since_key + 1;
      bit cut = frame.cut_candidate && !frame.record.flash;
      bit key;
      int group_limit;
      frame.record.cut = cut;
      key = frame.record.error || frame.history == 0 ||
            (cut && distance + frame.settings.key_window >= frame.settings.key_interval) ||
            (distance >= frame.settings.key_interval && !frame.record.flash);
      if (cut) cuts++;
      if (frame.record.fade) fades++;
      if (key || cut) begin
        close_group();
        frame.record.frame_type = key ? TYPE_KEY : TYPE_I;
        emit(frame.record, 1'b1);
        since_key = key ? 0 : distance;
      end else begin
        since_key = distance;
        group.push_back(frame);
        group_limit = (frame.settings.max_b > 4 ? 4 : frame.settings.max_b) + 1;
        if (group.size() >= group_limit) close_group();
      end
      if (marks == frame) marks = null;
    endfunction

    function void close_group();
      int anchor = group.size() - 1;
      record_t record;
      if (anchor < 0) return;
      record = group[anchor].record;
      record.frame_type = TYPE_P;
      emit(record, anchor == 0);
      for (int index = 0; index < anchor; index++) begin
        record = group[index].record;
        record.frame_type = TYPE_B;
        emit(record, index == anchor - 1);
      end
      group.delete();
    endfunction

    function void emit(record_t record, bit last);
      expected_t entry;
      entry.data = pack_record(record);
      entry.last = last;
      entry.frame = record.frame;
      expected.push_back(entry);
      records_decided++;
      if (verbose) $display("model: emits %s", describe_record(entry.data, last));
    endfunction
  endclass

endpackage
