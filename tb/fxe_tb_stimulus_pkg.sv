package fxe_tb_stimulus_pkg;
  import fxe_model_pkg::*;

  typedef enum {
    VECTORS_ZERO,
    VECTORS_SMOOTH,
    VECTORS_RANDOM,
    VECTORS_EXTREME,
    VECTORS_TIES,
    VECTORS_STRIP_CROSSING,
    VECTORS_OFF_FRAME_ROWS,
    VECTORS_OFF_FRAME_ROWS_BELOW,
    VECTORS_EMPTY_ROWS_BELOW,
    VECTORS_HOLES
  } vector_pattern_t;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int random_sign();
    return (($urandom % 2) != 0) ? 1 : -1;
  endfunction

  // STREAM BEATS
  typedef enum { ORDER_FREE, ORDER_LATEST, ORDER_EARLIEST } order_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [1:0]   user;
    logic [15:0]  frame;
  } frame_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [1:0]  user;
    logic [15:0] frame;
  } vector_beat_t;

  class fxe_stream_source;
    frame_beat_t  frame_beats[$];
    vector_beat_t vector_beats[$];
    bit           beat_order[$];      // single-queue source, 0 frame and 1 vector
    bit           random_unused_bits;
    int           frame_first;        // queue places of the last added frame's first beats
    int           vector_first;

    function void add_frame(fxe_frame frame, int id, order_t order);
      frame_beat_t  frame_beat;
      vector_beat_t vector_beat;
      bit strip_order[$];
      frame_first = frame_beats.size();
      vector_first = vector_beats.size();
      for (int strip = 0; strip < frame.strips; strip++) begin
        for (int y = 0; y < frame.height; y++) begin
          for (int beat = 0; beat < 20; beat++) begin
            frame_beat.data = '0;
            for (int k = 0; k < 8; k++) begin
              int x;
              x = 128 * strip - 16 + 8 * beat + k;
              if (x >= 0 && x < frame.width)
                frame_beat.data[32 * k +: 32] = frame.pixel[y * frame.width + x];
              else
                frame_beat.data[32 * k +: 32] = $urandom;
              if (random_unused_bits)
                frame_beat.data[32 * k + 30 +: 2] = 2'($urandom);
            end
            frame_beat.last = (beat == 19);
            frame_beat.user = {strip == 0 && y == 0 && beat == 0, y == 0 && beat == 0};
            frame_beat.frame = 16'(id);
            frame_beats.push_back(frame_beat);
          end
        end

        // 12 blocks a row, from 32 pixels left of the strip
        for (int by = 0; by < frame.height / 16; by++) begin
          for (int n = 0; n < 12; n++) begin
            int bx;
            bx = 8 * strip - 2 + n;
            if (bx >= 0 && bx < frame.width / 16) begin
              int block;
              block = frame.block_index(bx, by);
              vector_beat.data = {16'($urandom), 16'(frame.block_depth[block]), 16'(frame.block_vy[block]),
                                  16'(frame.block_vx[block])};
            end else begin
              vector_beat.data = {$urandom, $urandom};
            end
            vector_beat.last = (n == 11);
            vector_beat.user = {strip == 0 && by == 0 && n == 0, by == 0 && n == 0};
            vector_beat.frame = 16'(id);
            vector_beats.push_back(vector_beat);
          end
        end

        // Single-queue order: V(b) just before F(16b), or just after the first beat of F(16b-16)
        if (order != ORDER_FREE) begin
          strip_order.delete();
          for (int y = 0; y < frame.height; y++) begin
            if (order == ORDER_LATEST && (y % 16) == 0)
              repeat (12) strip_order.push_back(1);
            if (order == ORDER_EARLIEST && y == 0)
              repeat (12) strip_order.push_back(1);
            strip_order.push_back(0);
            if (order == ORDER_EARLIEST && (y % 16) == 0 && y / 16 + 1 < frame.height / 16)
              repeat (12) strip_order.push_back(1);
            repeat (19) strip_order.push_back(0);
          end
          // Both frame-first beats must be offered together, so F(0)'s first beat moves up beside V(0)'s
          if (strip == 0) begin
            strip_order.delete(12);
            strip_order.insert(1, 0);
          end
          foreach (strip_order[k])
            beat_order.push_back(strip_order[k]);
        end
      end
    endfunction

    // FRAMING FAULTS
    // Beats count from the first beat of the last added frame
    function void set_last(bit stream, int index, bit value);
      if (stream == 0)
        frame_beats[frame_first + index].last = value;
      else
        vector_beats[vector_first + index].last = value;
    endfunction

    function void set_user(bit stream, int index, int position, bit value);
      if (stream == 0)
        frame_beats[frame_first + index].user[position] = value;
      else
        vector_beats[vector_first + index].user[position] = value;
    endfunction

    // Beats for the block to discard while idle, each with tlast and tuser[0], which no position expects together
    function void add_idle_beats(int count);
      frame_beat_t  frame_beat;
      vector_beat_t vector_beat;
      for (int k = 0; k < count; k++) begin
        frame_beat.data = {8{$urandom}};
        frame_beat.last = 1;
        frame_beat.user = 2'b01;
        frame_beat.frame = 16'hffff;
        frame_beats.push_back(frame_beat);
        vector_beat.data = {$urandom, $urandom};
        vector_beat.last = 1;
        vector_beat.user = 2'b01;
        vector_beat.frame = 16'hffff;
        vector_beats.push_back(vector_beat);
      end
    endfunction

    function bit order_allows(bit stream);
      if (beat_order.size() == 0)
        return 0;
      if (beat_order[0] == stream)
        return 1;
      // A frame-first pair at the head is offered on both streams
      if (beat_order.size() > 1 && beat_order[1] == stream && frame_beats.size() > 0 && vector_beats.size() > 0)
        return frame_beats[0].user[1] && vector_beats[0].user[1];
      return 0;
    endfunction

    function bit retire_order(bit stream);
      for (int k = 0; k < beat_order.size() && k < 2; k++) begin
        if (beat_order[k] == stream) begin
          beat_order.delete(k);
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // FRAME CONTENT
  class fxe_pattern;

    // PIXELS
    function void random_pixels(fxe_frame frame);
      foreach (frame.pixel[k])
        frame.pixel[k] = $urandom & 32'h3fff_ffff;
    endfunction

    // Gradients with some texture, closer to a rendered image
    function void smooth_pixels(fxe_frame frame);
      int phase_red;
      int phase_green;
      int phase_blue;
      phase_red = random_range(0, 1023);
      phase_green = random_range(0, 1023);
      phase_blue = random_range(0, 1023);
      for (int y = 0; y < frame.height; y++) begin
        for (int x = 0; x < frame.width; x++) begin
          int red;
          int green;
          int blue;
          red = (phase_red + 3 * x + y + random_range(0, 15)) % 1024;
          green = (phase_green + x + 2 * y + (((x / 24) + (y / 24)) % 2) * 200) % 1024;
          blue = (phase_blue + ((x * y) / 64) + random_range(0, 31)) % 1024;
          frame.pixel[y * frame.width + x] = (red << 20) | (green << 10) | blue;
        end
      end
    endfunction

    // VECTORS
    function void set_block(fxe_frame frame, int bx, int by, int vx, int vy, int depth);
      int block;
      block = frame.block_index(bx, by);
      frame.block_vx[block] = vx;
      frame.block_vy[block] = vy;
      frame.block_depth[block] = depth;
    endfunction

    // Coarse random field interpolated over 4x4 blocks, plus a few near objects
    function void smooth_vectors(fxe_frame frame, int range);
      int columns;
      int rows;
      int knot_columns;
      int knot_rows;
      int knot_vx[];
      int knot_vy[];
      columns = frame.width / 16;
      rows = frame.height / 16;
      knot_columns = columns / 4 + 2;
      knot_rows = rows / 4 + 2;
      knot_vx = new[knot_columns * knot_rows];
      knot_vy = new[knot_columns * knot_rows];
      foreach (knot_vx[k]) begin
        knot_vx[k] = random_range(-range, range);
        knot_vy[k] = random_range(-range, range);
      end
      for (int by = 0; by < rows; by++) begin
        for (int bx = 0; bx < columns; bx++) begin
          int kx;
          int ky;
          int fx;
          int fy;
          int vx;
          int vy;
          kx = bx / 4;
          ky = by / 4;
          fx = bx % 4;
          fy = by % 4;
          vx = ((4 - fx) * (4 - fy) * knot_vx[ky * knot_columns + kx] + fx * (4 - fy) * knot_vx[ky * knot_columns + kx + 1]
              + (4 - fx) * fy * knot_vx[(ky + 1) * knot_columns + kx] + fx * fy * knot_vx[(ky + 1) * knot_columns + kx + 1]) / 16;
          vy = ((4 - fx) * (4 - fy) * knot_vy[ky * knot_columns + kx] + fx * (4 - fy) * knot_vy[ky * knot_columns + kx + 1]
              + (4 - fx) * fy * knot_vy[(ky + 1) * knot_columns + kx] + fx * fy * knot_vy[(ky + 1) * knot_columns + kx + 1]) / 16;
          set_block(frame, bx, by, vx, vy, 2000 + 20 * by + random_range(0, 15));
        end
      end
      for (int object = 0; object < 3; object++) begin
        int left;
        int top;
        int size_x;
        int size_y;
        int vx;
        int vy;
        int depth;
        size_x = random_range(2, 5);
        size_y = random_range(2, 5);
        left = random_range(0, columns - 1);
        top = random_range(0, rows - 1);
        vx = random_range(-range, range);
        vy = random_range(-range, range);
        depth = random_range(30000, 60000);
        for (int by = top; by < top + size_y && by < rows; by++)
          for (int bx = left; bx < left + size_x && bx < columns; bx++)
            set_block(frame, bx, by, vx + random_range(-4, 4), vy + random_range(-4, 4), depth + random_range(0, 3));
      end
    endfunction

    function void random_vectors(fxe_frame frame, int range);
      foreach (frame.block_vx[k]) begin
        frame.block_vx[k] = random_range(-range, range);
        frame.block_vy[k] = random_range(-range, range);
        frame.block_depth[k] = random_range(0, 65535);
      end
    endfunction

    // Full-range codes, the saturation edges and their neighbours
    function int extreme_component();
      case ($urandom % 8)
        0: return 32767;
        1: return -32768;
        2: return random_sign() * random_range(257, 32767);
        3: return 256;
        4: return -256;
        5: return random_sign() * random_range(250, 262);
        6: return random_range(-16, 16);
        default: return int'($signed(16'($urandom)));
      endcase
    endfunction

    function void extreme_vectors(fxe_frame frame);
      foreach (frame.block_vx[k]) begin
        frame.block_vx[k] = extreme_component();
        frame.block_vy[k] = extreme_component();
        frame.block_depth[k] = ($urandom % 4 == 0) ? ((($urandom % 2) != 0) ? 65535 : 0) : random_range(0, 65535);
      end
    endfunction

    // Half-block moves over few depth codes, so cells and hole neighbours tie often
    function void tie_vectors(fxe_frame frame);
      foreach (frame.block_vx[k]) begin
        frame.block_vx[k] = 128 * random_range(-2, 2);
        frame.block_vy[k] = 128 * random_range(-2, 2);
        frame.block_depth[k] = 1000 * random_range(0, 2);
      end
    endfunction

    // 16-pixel moves across every strip boundary, both ways
    function void strip_crossing_vectors(fxe_frame frame);
      for (int by = 0; by < frame.height / 16; by++) begin
        for (int bx = 0; bx < frame.width / 16; bx++) begin
          int vx;
          int vy;
          case (bx % 8)
            6, 7: vx = 256;
            0, 1: vx = -256;
            default: vx = random_range(-64, 64);
          endcase
          if ((by % 2) == 1)
            vx = -vx;
          vy = random_range(-128, 128);
          set_block(frame, bx, by, vx, vy, random_range(0, 65535));
        end
      end
    endfunction

    // Top block row moves up out of the frame, the rest move down
    function void off_frame_row_vectors(fxe_frame frame);
      for (int by = 0; by < frame.height / 16; by++)
        for (int bx = 0; bx < frame.width / 16; bx++)
          set_block(frame, bx, by, random_range(-32, 32), (by == 0) ? -256 : random_range(128, 256),
                    random_range(100, 200));
    endfunction

    // Bottom block row moves down out of the frame, the rest move up, so the last in-frame grid rows are
    // holes next to the splatted rows H/8 and H/8+1
    function void off_frame_rows_below_vectors(fxe_frame frame);
      for (int by = 0; by < frame.height / 16; by++)
        for (int bx = 0; bx < frame.width / 16; bx++)
          set_block(frame, bx, by, random_range(-32, 32), (by == frame.height / 16 - 1) ? 256 : -random_range(128, 256),
                    random_range(100, 200));
    endfunction

    // Every block moves up, so the empty rows H/8 and H/8+1 share their band rows with the splatted rows
    // H/8-8 and H/8-7
    function void empty_rows_below_vectors(fxe_frame frame);
      for (int by = 0; by < frame.height / 16; by++)
        for (int bx = 0; bx < frame.width / 16; bx++)
          set_block(frame, bx, by, random_range(-32, 32), -random_range(128, 256), random_range(100, 200));
    endfunction

    // Each block moves away from the centre of its 2x2 group, leaving holes with no splatted neighbour
    function void hole_vectors(fxe_frame frame);
      for (int by = 0; by < frame.height / 16; by++)
        for (int bx = 0; bx < frame.width / 16; bx++)
          set_block(frame, bx, by, ((bx % 2) != 0 ? 1 : -1) * random_range(160, 256), ((by % 2) != 0 ? 1 : -1) * random_range(160, 256),
                    random_range(0, 65535));
    endfunction

    function void fill_vectors(fxe_frame frame, vector_pattern_t pattern);
      case (pattern)
        VECTORS_ZERO: foreach (frame.block_vx[k]) begin
          frame.block_vx[k] = 0;
          frame.block_vy[k] = 0;
          frame.block_depth[k] = random_range(0, 65535);
        end
        VECTORS_SMOOTH: smooth_vectors(frame, 200);
        VECTORS_RANDOM: random_vectors(frame, 300);
        VECTORS_EXTREME: extreme_vectors(frame);
        VECTORS_TIES: tie_vectors(frame);
        VECTORS_STRIP_CROSSING: strip_crossing_vectors(frame);
        VECTORS_OFF_FRAME_ROWS: off_frame_row_vectors(frame);
        VECTORS_OFF_FRAME_ROWS_BELOW: off_frame_rows_below_vectors(frame);
        VECTORS_EMPTY_ROWS_BELOW: empty_rows_below_vectors(frame);
        VECTORS_HOLES: hole_vectors(frame);
        default: random_vectors(frame, 300);
      endcase
    endfunction

    function fxe_frame make_frame(int strips, int height, int fraction, vector_pattern_t pattern);
      fxe_frame frame;
      frame = new(strips, height, fraction);
      random_pixels(frame);
      fill_vectors(frame, pattern);
      return frame;
    endfunction
  endclass

endpackage
