package fxe_model_pkg;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Splat displacement in 1/16 pel
  function automatic int displacement(int vector, int fraction);
    return clamp((vector * fraction + 8) >>> 4, -256, 256);
  endfunction

  // One bilinear tap sum, rounded half up
  function automatic int blend(int weight_x, int weight_y, int value00, int value10, int value01, int value11);
    int sum;
    sum = (16 - weight_x) * (16 - weight_y) * value00
        + weight_x * (16 - weight_y) * value10
        + (16 - weight_x) * weight_y * value01
        + weight_x * weight_y * value11;
    return (sum + 128) >>> 8;
  endfunction

  // FRAME AND ITS CONFIGURATION
  class fxe_frame;
    int strips;
    int width;
    int height;
    int fraction;
    int unsigned pixel[];     // 30-bit RGB, y * width + x
    int block_vx[];           // by * (width / 16) + bx
    int block_vy[];
    int block_depth[];
    int unsigned result[];

    function new(int strip_count, int line_count, int splat_fraction);
      strips = strip_count;
      width = 128 * strip_count;
      height = line_count;
      fraction = splat_fraction;
      pixel = new[width * height];
      block_vx = new[(width / 16) * (height / 16)];
      block_vy = new[(width / 16) * (height / 16)];
      block_depth = new[(width / 16) * (height / 16)];
      result = new[width * height];
    endfunction

    function int block_index(int bx, int by);
      return by * (width / 16) + bx;
    endfunction

    // FRAMING
    // Beats of each input stream inside the frame, and the {tuser[0], tlast} that beat n must carry
    function int frame_stream_beats();
      return 20 * height * strips;
    endfunction

    function int vector_stream_beats();
      return 12 * (height / 16) * strips;
    endfunction

    function logic [1:0] frame_stream_framing(int n);
      return {(n % (20 * height)) == 0, (n % 20) == 19};
    endfunction

    function logic [1:0] vector_stream_framing(int n);
      return {(n % (12 * (height / 16))) == 0, (n % 12) == 11};
    endfunction

    function fxe_frame copy();
      fxe_frame twin;
      twin = new(strips, height, fraction);
      twin.pixel = pixel;
      twin.block_vx = block_vx;
      twin.block_vy = block_vy;
      twin.block_depth = block_depth;
      twin.result = result;
      return twin;
    endfunction
  endclass

  // MODEL
  // The grid spans cells -2 .. W/8+1 and -2 .. H/8+1, stored with an offset of 2.
  class fxe_model;
    int width;
    int height;
    int columns;
    int rows;
    int cell_vx[];
    int cell_vy[];
    int cell_depth[];
    bit cell_splatted[];
    int field_vx[];           // hole-filled in-frame cells, j * (W/8) + i
    int field_vy[];

    function int cell_index(int i, int j);
      return (j + 2) * columns + (i + 2);
    endfunction

    function void splat(fxe_frame frame);
      width = frame.width;
      height = frame.height;
      columns = width / 8 + 4;
      rows = height / 8 + 4;
      cell_vx = new[columns * rows];
      cell_vy = new[columns * rows];
      cell_depth = new[columns * rows];
      cell_splatted = new[columns * rows];
      foreach (cell_splatted[c]) begin
        cell_vx[c] = 0;
        cell_vy[c] = 0;
        cell_depth[c] = 0;
        cell_splatted[c] = 0;
      end

      // Raster order, first arrival wins a tie
      for (int by = 0; by < height / 16; by++) begin
        for (int bx = 0; bx < width / 16; bx++) begin
          int block;
          int dx;
          int dy;
          int x0;
          int y0;
          block = frame.block_index(bx, by);
          dx = displacement(frame.block_vx[block], frame.fraction);
          dy = displacement(frame.block_vy[block], frame.fraction);
          x0 = 256 * bx + dx;
          y0 = 256 * by + dy;
          for (int j = y0 >>> 7; j <= (y0 + 255) >>> 7; j++) begin
            for (int i = x0 >>> 7; i <= (x0 + 255) >>> 7; i++) begin
              int c;
              c = cell_index(i, j);
              if (!cell_splatted[c] || frame.block_depth[block] > cell_depth[c]) begin
                cell_vx[c] = -dx;
                cell_vy[c] = -dy;
                cell_depth[c] = frame.block_depth[block];
                cell_splatted[c] = 1;
              end
            end
          end
        end
      end
    endfunction

    function void hole_fill();
      field_vx = new[(width / 8) * (height / 8)];
      field_vy = new[(width / 8) * (height / 8)];
      for (int j = 0; j < height / 8; j++) begin
        for (int i = 0; i < width / 8; i++) begin
          int c;
          int best;
          c = cell_index(i, j);
          best = c;
          if (!cell_splatted[c]) begin
            best = -1;
            for (int dj = -1; dj <= 1; dj++) begin
              for (int di = -1; di <= 1; di++) begin
                int neighbour;
                neighbour = cell_index(i + di, j + dj);
                if ((di != 0 || dj != 0) && cell_splatted[neighbour]) begin
                  if (best < 0 || cell_depth[neighbour] < cell_depth[best])
                    best = neighbour;
                end
              end
            end
          end
          field_vx[j * (width / 8) + i] = (best < 0) ? 0 : cell_vx[best];
          field_vy[j * (width / 8) + i] = (best < 0) ? 0 : cell_vy[best];
        end
      end
    endfunction

    function void interpolate(int x, int y, output int vx, output int vy);
      int ax;
      int ay;
      int i0;
      int j0;
      int wx;
      int wy;
      int i1;
      int j1;
      int c00;
      int c10;
      int c01;
      int c11;
      ax = 2 * x - 7;
      ay = 2 * y - 7;
      i0 = ax >>> 4;
      j0 = ay >>> 4;
      wx = ax - 16 * i0;
      wy = ay - 16 * j0;
      i1 = clamp(i0 + 1, 0, width / 8 - 1);
      j1 = clamp(j0 + 1, 0, height / 8 - 1);
      i0 = clamp(i0, 0, width / 8 - 1);
      j0 = clamp(j0, 0, height / 8 - 1);
      c00 = j0 * (width / 8) + i0;
      c10 = j0 * (width / 8) + i1;
      c01 = j1 * (width / 8) + i0;
      c11 = j1 * (width / 8) + i1;
      vx = blend(wx, wy, field_vx[c00], field_vx[c10], field_vx[c01], field_vx[c11]);
      vy = blend(wx, wy, field_vy[c00], field_vy[c10], field_vy[c01], field_vy[c11]);
    endfunction

    function int unsigned filter(fxe_frame frame, int x0, int x1, int y0, int y1, int fx, int fy);
      int unsigned pixel00;
      int unsigned pixel10;
      int unsigned pixel01;
      int unsigned pixel11;
      int unsigned value;
      pixel00 = frame.pixel[y0 * width + x0];
      pixel10 = frame.pixel[y0 * width + x1];
      pixel01 = frame.pixel[y1 * width + x0];
      pixel11 = frame.pixel[y1 * width + x1];
      value = 0;
      for (int shift = 0; shift <= 20; shift += 10) begin
        int channel;
        channel = blend(fx, fy,
                        int'((pixel00 >> shift) & 1023), int'((pixel10 >> shift) & 1023),
                        int'((pixel01 >> shift) & 1023), int'((pixel11 >> shift) & 1023));
        value = value | (int'(channel) << shift);
      end
      return value;
    endfunction

    // Gather per group of LANES pixels, frame clamp then window clamp
    function void gather(fxe_frame frame, int lanes);
      for (int strip = 0; strip < frame.strips; strip++) begin
        int strip_left;
        strip_left = 128 * strip;
        for (int y = 0; y < height; y++) begin
          for (int group_x = strip_left; group_x < strip_left + 128; group_x += lanes) begin
            int vx;
            int vy;
            int cx0;
            int cy0;
            int window_left;
            interpolate(group_x, y, vx, vy);
            cx0 = clamp((16 * group_x + vx) >>> 4, 0, width - 1);
            cy0 = clamp((16 * y + vy) >>> 4, 0, height - 1);
            window_left = clamp(cx0 & ~3, strip_left - 16, strip_left + 128);
            for (int lane = 0; lane < lanes && group_x + lane < strip_left + 128; lane++) begin
              int x;
              int tx;
              int ty;
              int xi;
              int yi;
              int tap_x0;
              int tap_x1;
              int tap_y0;
              int tap_y1;
              x = group_x + lane;
              interpolate(x, y, vx, vy);
              tx = 16 * x + vx;
              ty = 16 * y + vy;
              xi = tx >>> 4;
              yi = ty >>> 4;
              tap_x0 = clamp(clamp(xi, 0, width - 1), window_left, window_left + 15);
              tap_x1 = clamp(clamp(xi + 1, 0, width - 1), window_left, window_left + 15);
              tap_y0 = clamp(clamp(yi, 0, height - 1), cy0, cy0 + 1);
              tap_y1 = clamp(clamp(yi + 1, 0, height - 1), cy0, cy0 + 1);
              frame.result[y * width + x] = filter(frame, tap_x0, tap_x1, tap_y0, tap_y1, tx & 15, ty & 15);
            end
          end
        end
      end
    endfunction

    function void run(fxe_frame frame, int lanes);
      splat(frame);
      hole_fill();
      gather(frame, lanes);
    endfunction
  endclass

endpackage
