package scd_scene_pkg;

  // HASHING
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash3(int unsigned a, int unsigned b, int unsigned c);
    return mix(a ^ mix(b ^ mix(c + 32'h9E37_79B9)));
  endfunction

  // Coordinates may be negative after a shift, so they are moved into the unsigned range first.
  function automatic int unsigned positive(int value);
    return int'(value) + 32'h0010_0000;
  endfunction

  // SCENES
  typedef enum int {
    SCENE_TEXTURE,
    SCENE_FLAT,
    SCENE_CHECKER,
    SCENE_STRIPES,
    SCENE_RAMP,
    SCENE_MIXED,
    SCENE_PARTNER,
    SCENE_REPEAT
  } scene_kind_t;

  class scene;
    scene_kind_t kind = SCENE_TEXTURE;
    int unsigned seed = 1;
    int shift_x = 0;
    int shift_y = 0;
    int cell_size = 0;                   // log2 of the texture cell in input pixels
    int base = 256;
    int span = 192;
    int gain = 64;                  // brightness gain, 64 is unity
    int offset = 0;
    int noise = 0;                  // noise amplitude in luma steps
    int unsigned noise_seed = 0;

    function scene copy();
      scene other = new();
      other.kind = kind;
      other.seed = seed;
      other.shift_x = shift_x;
      other.shift_y = shift_y;
      other.cell_size = cell_size;
      other.base = base;
      other.span = span;
      other.gain = gain;
      other.offset = offset;
      other.noise = noise;
      other.noise_seed = noise_seed;
      return other;
    endfunction

    function scene moved(int step_x, int step_y, int unsigned next_noise);
      scene other = copy();
      other.shift_x = shift_x + step_x;
      other.shift_y = shift_y + step_y;
      other.noise_seed = next_noise;
      return other;
    endfunction

    function int texture(int unsigned cell_x, int unsigned cell_y);
      return base + int'(hash3(seed, cell_x, cell_y) % int'(span));
    endfunction

    function int content(int x, int y);
      int unsigned u = positive(x + shift_x);
      int unsigned v = positive(y + shift_y);
      int unsigned cell_x = u >> cell_size;
      int unsigned cell_y = v >> cell_size;
      int unsigned probability;
      int distance;
      int unsigned bin;
      case (kind)
        SCENE_FLAT: return base;
        SCENE_CHECKER: return ((cell_x + cell_y) & 1) != 0 ? base + span : base;
        SCENE_STRIPES: return (cell_x & 1) != 0 ? base + span : base;
        SCENE_RAMP: return base + int'((cell_x * 5 + cell_y * 3) % int'(span));
        SCENE_MIXED: begin
          case (((cell_x >> 3) + 2 * (cell_y >> 3)) & 3)
            0: return texture(cell_x, cell_y);
            1: return ((cell_x + cell_y) & 1) != 0 ? base + span : base;
            2: return base + span / 2;
            default: return base + int'((cell_x * 5 + cell_y * 3) % int'(span));
          endcase
        end
        SCENE_PARTNER: begin
          probability = hash3(seed, cell_x >> 2, cell_y >> 2) % 100;
          return (hash3(seed + 7, u, v) % 100) < probability ? 448 : 447;
        end
        SCENE_REPEAT: begin
          distance = 1 + int'(v % 3);
          bin = hash3(seed, v, u % distance) % 16;
          return int'(bin) * 64 + int'(hash3(seed + 3, u, v) % 64);
        end
        default: return texture(cell_x, cell_y);
      endcase
    endfunction

    function logic [15:0] beat(int x, int y);
      int value = ((content(x, y) * gain) >>> 6) + offset;
      int unsigned high_bits = hash3(noise_seed + 11, positive(x), positive(y));
      if (noise != 0) begin
        value = value + int'(hash3(noise_seed, positive(x), positive(y)) % (2 * noise + 1)) - noise;
      end
      if (value < 0) value = 0;
      if (value > 1023) value = 1023;
      return {high_bits[5:0], 10'(value)};
    endfunction
  endclass

  // BEATS
  typedef struct {
    logic [15:0] data;
    bit valid;
    bit user;
    bit last;
  } beat_t;

  // FRAME SHAPES
  class frame_shape;
    int width;
    int height;
    int line_gap = 0;               // idle cycles after each line
    int gap_percent = 0;            // chance of an idle cycle before a beat
    int stop_after = -1;            // beats sent, all when negative
    bit without_user = 1'b0;        // first beat without TUSER
    int extra_lines = 0;            // lines sent after the last active one
    int missing_last = -1;          // line whose TLAST is left out
    int stray_last_x = -1;          // TLAST inside a line
    int stray_last_y = -1;
    int long_line = -1;             // line with one more beat, TLAST on it

    function new(int frame_width, int frame_height);
      width = frame_width;
      height = frame_height;
    endfunction
  endclass

endpackage
