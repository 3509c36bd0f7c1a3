module fxe_tb;
  import fxe_model_pkg::*;
  import fxe_tb_stimulus_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [255:0] frame_tdata;
  logic         frame_tvalid;
  logic         frame_tready;
  logic         frame_tlast;
  logic [1:0]   frame_tuser;
  logic [63:0]  vec_tdata;
  logic         vec_tvalid;
  logic         vec_tready;
  logic         vec_tlast;
  logic [1:0]   vec_tuser;
  logic [255:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic [1:0]   pix_tuser;
  logic         reg_req;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  fxe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .frame_tdata  (frame_tdata),
    .frame_tvalid (frame_tvalid),
    .frame_tready (frame_tready),
    .frame_tlast  (frame_tlast),
    .frame_tuser  (frame_tuser),
    .vec_tdata    (vec_tdata),
    .vec_tvalid   (vec_tvalid),
    .vec_tready   (vec_tready),
    .vec_tlast    (vec_tlast),
    .vec_tuser    (vec_tuser),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tlast    (pix_tlast),
    .pix_tuser    (pix_tuser),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // REGISTER MAP
  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_CTRL = 1;
  localparam int ADDRESS_WIDTH = 2;
  localparam int ADDRESS_HEIGHT = 3;
  localparam int ADDRESS_FRACTION = 4;
  localparam int ADDRESS_STATUS = 5;
  localparam int ADDRESS_FRAMES = 6;

  localparam int unsigned REGISTER_MASK [7] = '{32'h0000_00ff, 32'h0000_0001, 32'h0000_001f, 32'h0000_0fff,
                                                32'h0000_001f, 32'h0fff_1f07, 32'h0000_ffff};
  localparam int unsigned REGISTER_RESET [7] = '{0, 0, 1, 32, 16, 0, 0};
  localparam int REVISION = 1;

  // Tick and drive points after each clock's rising edge, and the status age limit
  localparam int CORE_TICK_PS = 40;
  localparam int CORE_DRIVE_PS = 40;
  localparam int CONFIG_TICK_PS = 200;
  localparam int CONFIG_DRIVE_PS = 100;
  localparam int STATUS_AGE_PS = 100000;

  typedef enum { FRAME_QUEUED, FRAME_STARTED, FRAME_DONE, FRAME_LOST } frame_state_t;

  typedef struct packed {
    longint     cycle;
    logic       busy;
    logic [4:0] strip;
    logic [11:0] line;
    logic [15:0] frames;
    logic [1:0] framing;      // FRAMING_ERROR values allowed, bit 0 for 0 and bit 1 for 1
  } status_entry_t;

  typedef enum {
    FAULT_EARLY_LAST,
    FAULT_LATE_LAST,
    FAULT_MISSING_LAST,
    FAULT_MISSING_STRIP,
    FAULT_EXTRA_STRIP,
    FAULT_FIRST_MISSING_STRIP,
    FAULT_FINAL_MISSING_LAST,
    FAULT_FIRST_EXTRA_LAST,
    FAULT_INNER_FRAME_START
  } framing_fault_t;

  // PENDING INPUT VALUES
  logic         pending_rst_n;
  logic         pending_cfg_rst_n;
  logic [255:0] pending_frame_tdata;
  logic         pending_frame_tvalid;
  logic         pending_frame_tlast;
  logic [1:0]   pending_frame_tuser;
  logic [63:0]  pending_vec_tdata;
  logic         pending_vec_tvalid;
  logic         pending_vec_tlast;
  logic [1:0]   pending_vec_tuser;
  logic         pending_pix_tready;
  logic         pending_reg_req;
  logic         pending_reg_write;
  logic [5:0]   pending_reg_addr;
  logic [31:0]  pending_reg_wdata;

  // TEST CONTROL
  string test_name;
  int    seed;
  int    period_ps;
  int    config_half_ps;
  int    config_offset_ps;
  int    status_window;
  int    errors;
  int    group_errors;
  int    lanes;
  longint cycle_limit;
  bit    finished;

  fxe_model model;
  fxe_pattern patterns;

  // STREAM SOURCES AND PIXEL SINK
  fxe_stream_source source;
  bit           single_queue;
  int           frame_gap_percent;
  int           vector_gap_percent;
  int           frame_duty;
  bit           frame_pause;
  bit           vector_pause;
  int           ready_percent;
  bit           ready_bursts;
  int           ready_burst_left;

  // CORE-SIDE OBSERVATION
  event         core_tick;
  event         config_tick;
  int           lines_started;
  longint       core_cycle;
  longint       config_cycle;
  bit           core_checks;
  bit           config_checks;
  bit           core_reset_sampled;
  int           core_low_edges;
  longint       core_reset_start_cycle;
  longint       core_reset_end_cycle;
  bit           frame_fired;
  bit           vector_fired;
  bit           pixel_hold;
  logic [258:0] pixel_held;
  bit           expect_no_start;
  int           started_frames[$];
  fxe_frame     current_frame;
  int           current_id;
  int           beat_index;
  int           mismatches_in_frame;
  int           frames_since_reset;
  longint       last_progress_cycle;
  bit           watchdog_hold;

  fxe_frame     frames_by_id[int];
  frame_state_t frame_state[int];
  longint       frame_present_cycle[int];
  longint       frame_start_cycle[int];
  longint       frame_end_cycle[int];
  longint       frame_last_input_cycle[int];
  longint       strip_last_cycle[int];
  int           next_frame_id;
  int           last_started_id;
  int           frames_completed;
  int           frames_lost;

  status_entry_t status_log[$];

  // FRAMING OBSERVATION
  fxe_frame     counted_frame [2];    // frame whose beats each input stream carries, 0 frame and 1 vector
  int           counted_id [2];
  int           counted_index [2];
  int           framing_wrong [int];
  bit           framing_bit;
  logic [1:0]   framing_early;
  longint       framing_settle_cycle;

  // CONFIGURATION-SIDE OBSERVATION
  bit           config_reset_sampled;
  int           config_low_edges;
  longint       config_release_core_cycle;
  longint       config_release_cycle;
  int unsigned  mirror [7];
  bit           request_active;
  bit           request_read;
  bit           request_clean;
  bit           request_sampled;
  int           request_samples;
  bit           ack_seen;
  bit           ack_previous;
  int unsigned  ack_data;
  longint       ack_core_cycle;
  bit           skip_read_check;
  bit           request_posted;
  bit           posted_write;
  int           posted_address;
  int unsigned  posted_data;
  int unsigned  posted_value;

  // BENCH PROCEDURES
  // Methods of a class are compiled once, where module tasks would be copied into every caller.
  class fxe_bench;

    // REPORTING
    function automatic void fail(string message);
      errors++;
      group_errors++;
      if (errors <= 40)
        $display("BENCH ERROR cycle %0d: %s", core_cycle, message);
    endfunction

    function automatic void start_group(string name);
      group_errors = 0;
      $display("CHECK %s", name);
    endfunction

    function automatic void end_group(string name);
      if (group_errors == 0)
        $display("CHECK %s: ok", name);
      else
        $display("CHECK %s: %0d errors", name, group_errors);
    endfunction

    task automatic finish_bench();
      if (finished)
        return;
      finished = 1;
      $display("frames completed %0d, lost to resets %0d, core cycles %0d", frames_completed, frames_lost, core_cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    // CLOCK WAITS
    task automatic core_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task automatic config_cycles(int count);
      repeat (count) @(config_tick);
    endtask

    // FRAME SET-UP
    function automatic int queue_frame(fxe_frame frame, order_t order);
      int id;
      id = next_frame_id;
      next_frame_id++;
      model.run(frame, lanes);
      frames_by_id[id] = frame;
      frame_state[id] = FRAME_QUEUED;
      source.add_frame(frame, id, order);
      return id;
    endfunction

    function automatic bit frame_finished(int id);
      return frame_state[id] == FRAME_DONE || frame_state[id] == FRAME_LOST;
    endfunction

    task automatic wait_frame_done(int id, int timeout);
      int waited;
      waited = 0;
      while (!frame_finished(id) && waited < timeout) begin
        @(core_tick);
        waited++;
      end
      if (!frame_finished(id))
        fail($sformatf("frame %0d not finished within %0d cycles", id, timeout));
    endtask

    // Events raised from class code are not reliable in Verilator, so waits poll counters on the core tick
    task automatic wait_next_start();
      int previous;
      previous = last_started_id;
      while (last_started_id == previous)
        @(core_tick);
    endtask

    task automatic wait_next_line();
      int previous;
      previous = lines_started;
      while (lines_started == previous)
        @(core_tick);
    endtask

    task automatic wait_frame_started(int id, int timeout);
      int waited;
      waited = 0;
      while (frame_state[id] == FRAME_QUEUED && waited < timeout) begin
        @(core_tick);
        waited++;
      end
      if (frame_state[id] == FRAME_QUEUED)
        fail($sformatf("frame %0d not started within %0d cycles", id, timeout));
    endtask

    task automatic wait_all_frames(int timeout);
      for (int id = 0; id < next_frame_id; id++)
        if (frame_state.exists(id))
          wait_frame_done(id, timeout);
    endtask

    function automatic int frame_cycles(int strips, int height);
      return strips * (height * 120 + 3000) + 4000;
    endfunction

    // CORE-SIDE DRIVERS
    function automatic bit order_allows(bit stream);
      return !single_queue || source.order_allows(stream);
    endfunction

    function automatic void drive_core();
      if (frame_fired) begin
        void'(source.frame_beats.pop_front());
        if (single_queue && !source.retire_order(0))
          fail("single-queue order lost its place");
      end
      if (vector_fired) begin
        void'(source.vector_beats.pop_front());
        if (single_queue && !source.retire_order(1))
          fail("single-queue order lost its place");
      end

      // Frame stream, a valid beat stays until it is accepted
      if (!(frame_tvalid && !frame_fired)) begin
        if (source.frame_beats.size() > 0 && !frame_pause && order_allows(0)
            && (single_queue || int'($urandom % 100) >= frame_gap_percent)
            && (frame_duty == 0 || (core_cycle % longint'(frame_duty)) == 0)) begin
          pending_frame_tvalid = 1;
          pending_frame_tdata = source.frame_beats[0].data;
          pending_frame_tlast = source.frame_beats[0].last;
          pending_frame_tuser = source.frame_beats[0].user;
          if (source.frame_beats[0].user[1] && !frame_present_cycle.exists(int'(source.frame_beats[0].frame)))
            frame_present_cycle[int'(source.frame_beats[0].frame)] = core_cycle;
        end else begin
          pending_frame_tvalid = 0;
          pending_frame_tdata = {8{$urandom}};
          pending_frame_tlast = 1'($urandom);
          pending_frame_tuser = 2'($urandom);
        end
      end

      // Vector stream
      if (!(vec_tvalid && !vector_fired)) begin
        if (source.vector_beats.size() > 0 && !vector_pause && order_allows(1)
            && (single_queue || int'($urandom % 100) >= vector_gap_percent)) begin
          pending_vec_tvalid = 1;
          pending_vec_tdata = source.vector_beats[0].data;
          pending_vec_tlast = source.vector_beats[0].last;
          pending_vec_tuser = source.vector_beats[0].user;
        end else begin
          pending_vec_tvalid = 0;
          pending_vec_tdata = {$urandom, $urandom};
          pending_vec_tlast = 1'($urandom);
          pending_vec_tuser = 2'($urandom);
        end
      end

      // Pixel sink
      if (ready_bursts) begin
        if (ready_burst_left == 0) begin
          pending_pix_tready = ($urandom % 100) < 50;
          ready_burst_left = pending_pix_tready ? random_range(1, 40) : random_range(1, 24);
        end else begin
          ready_burst_left--;
        end
      end else begin
        pending_pix_tready = int'($urandom % 100) < ready_percent;
      end
    endfunction

    // CORE-SIDE CHECKS
    function automatic void core_reset_acted();
      core_checks = 1;
      foreach (started_frames[k]) begin
        frame_state[started_frames[k]] = FRAME_LOST;
        frames_by_id.delete(started_frames[k]);
        frames_lost++;
      end
      started_frames.delete();
      if (current_frame != null) begin
        frame_state[current_id] = FRAME_LOST;
        frames_by_id.delete(current_id);
        frames_lost++;
      end
      current_frame = null;
      frames_since_reset = 0;
      pixel_hold = 0;
      counted_id[0] = -1;
      counted_id[1] = -1;
      framing_change(0, core_cycle + 1);
    endfunction

    // FRAMING CHECK
    function automatic logic [1:0] framing_allowed(longint cycle);
      if (cycle >= framing_settle_cycle)
        return framing_bit ? 2'b10 : 2'b01;
      return framing_early | (framing_bit ? 2'b10 : 2'b01);
    endfunction

    // The core's bit takes its new value by the settle cycle and may show its old one until then
    function automatic void framing_change(bit value, longint settle);
      framing_early = framing_allowed(core_cycle);
      framing_bit = value;
      framing_settle_cycle = settle;
    endfunction

    // Beat n of the counted frame against the position from S and H
    function automatic bit framing_beat_wrong(int stream, logic last, logic strip_first);
      logic [1:0] expected;
      int total;
      int id;
      if (counted_id[stream] < 0)
        return 0;
      id = counted_id[stream];
      if (stream == 0) begin
        expected = counted_frame[0].frame_stream_framing(counted_index[0]);
        total = counted_frame[0].frame_stream_beats();
      end else begin
        expected = counted_frame[1].vector_stream_framing(counted_index[1]);
        total = counted_frame[1].vector_stream_beats();
      end
      counted_index[stream]++;
      if (counted_index[stream] == total)
        counted_id[stream] = -1;
      if ({strip_first, last} === expected)
        return 0;
      framing_wrong[id]++;
      return 1;
    endfunction

    // A frame start clears the bit, and a wrong frame-first beat sets it instead, so it is 1 once the frame has
    // started; any other wrong beat sets it within 3 cycles
    function automatic void check_framing(int started_id);
      bit wrong;
      if (started_id >= 0) begin
        for (int stream = 0; stream < 2; stream++) begin
          counted_frame[stream] = frames_by_id[started_id];
          counted_id[stream] = started_id;
          counted_index[stream] = 0;
        end
        framing_wrong[started_id] = 0;
      end
      wrong = 0;
      if (frame_fired && source.frame_beats.size() > 0)
        wrong |= framing_beat_wrong(0, source.frame_beats[0].last, source.frame_beats[0].user[0]);
      if (vector_fired && source.vector_beats.size() > 0)
        wrong |= framing_beat_wrong(1, source.vector_beats[0].last, source.vector_beats[0].user[0]);
      if (started_id >= 0)
        framing_change(wrong, core_cycle + 1);
      else if (wrong && !framing_bit)
        framing_change(1, core_cycle + 4);
    endfunction

    function automatic void log_status();
      status_entry_t entry;
      entry.cycle = core_cycle;
      entry.busy = (current_frame != null) || (started_frames.size() > 0);
      entry.strip = 0;
      entry.line = 0;
      if (current_frame != null) begin
        entry.strip = 5'(beat_index / (16 * current_frame.height));
        entry.line = 12'((beat_index / 16) % current_frame.height);
      end
      entry.frames = 16'(frames_since_reset);
      entry.framing = framing_allowed(core_cycle);
      if (status_log.size() == 0 || status_log[$].busy != entry.busy || status_log[$].strip != entry.strip
          || status_log[$].line != entry.line || status_log[$].frames != entry.frames
          || status_log[$].framing != entry.framing)
        status_log.push_back(entry);
      while (status_log.size() > 2 && status_log[1].cycle < core_cycle - 20000)
        void'(status_log.pop_front());
    endfunction

    function automatic void check_pixel_beat();
      logic [255:0] data;
      logic         last;
      logic [1:0]   user;
      int strip;
      int line;
      int beat;
      int total;

      if (current_frame == null) begin
        if (started_frames.size() == 0) begin
          fail($sformatf("pixel beat accepted with no frame running (tuser %b)", pix_tuser));
          return;
        end
        current_id = started_frames.pop_front();
        current_frame = frames_by_id[current_id];
        beat_index = 0;
        mismatches_in_frame = 0;
      end

      strip = beat_index / (16 * current_frame.height);
      line = (beat_index / 16) % current_frame.height;
      beat = beat_index % 16;
      data = '0;
      for (int k = 0; k < 8; k++)
        data[32 * k +: 32] = current_frame.result[line * current_frame.width + 128 * strip + 8 * beat + k];
      last = (beat == 15);
      user = {strip == 0 && line == 0 && beat == 0, line == 0 && beat == 0};

      if (pix_tdata !== data || pix_tlast !== last || pix_tuser !== user) begin
        mismatches_in_frame++;
        if (mismatches_in_frame <= 3) begin
          string detail;
          detail = "";
          for (int k = 0; k < 8; k++)
            if (pix_tdata[32 * k +: 32] !== data[32 * k +: 32]) begin
              detail = $sformatf(" first pixel x %0d expected %08h got %08h", 128 * strip + 8 * beat + k, data[32 * k +: 32],
                                 pix_tdata[32 * k +: 32]);
              break;
            end
          fail($sformatf("frame %0d strip %0d line %0d beat %0d: tlast %b/%b tuser %b/%b%s", current_id, strip, line, beat,
                         pix_tlast, last, pix_tuser, user, detail));
        end else begin
          errors++;
          group_errors++;
        end
      end

      if (beat == 15 && line == current_frame.height - 1)
        strip_last_cycle[current_id * 32 + strip] = core_cycle;
      if (beat == 0)
        lines_started++;

      beat_index++;
      total = 16 * current_frame.height * current_frame.strips;
      if (beat_index == total) begin
        frame_state[current_id] = FRAME_DONE;
        frame_end_cycle[current_id] = core_cycle;
        frames_completed++;
        frames_since_reset++;
        if (mismatches_in_frame > 3)
          $display("BENCH ERROR frame %0d: %0d mismatching beats in all", current_id, mismatches_in_frame);
        frames_by_id.delete(current_id);
        current_frame = null;
      end
    endfunction

    // Returns the id of a frame that starts in this cycle, else -1; a tuser[1] inside a frame is data
    function automatic int check_frame_start(bit busy);
      bit frame_first;
      bit vector_first;
      int frame_id;
      int vector_id;
      frame_first = frame_fired && source.frame_beats.size() > 0 && source.frame_beats[0].user[1]
                    && int'(source.frame_beats[0].frame) != counted_id[0];
      vector_first = vector_fired && source.vector_beats.size() > 0 && source.vector_beats[0].user[1]
                     && int'(source.vector_beats[0].frame) != counted_id[1];
      if (!frame_first && !vector_first)
        return -1;
      frame_id = frame_first ? int'(source.frame_beats[0].frame) : -1;
      vector_id = vector_first ? int'(source.vector_beats[0].frame) : -1;
      if (!(frame_first && vector_first)) begin
        fail($sformatf("frame-first beat accepted on one stream alone (frame %0d, vector %0d)", frame_id, vector_id));
        return -1;
      end
      if (frame_id != vector_id)
        fail($sformatf("streams start different frames (%0d, %0d)", frame_id, vector_id));
      if (busy)
        fail($sformatf("frame %0d accepted before the previous frame's last pixel beat", frame_id));
      if (expect_no_start)
        fail($sformatf("frame %0d started although the configuration forbids it", frame_id));
      started_frames.push_back(frame_id);
      frame_state[frame_id] = FRAME_STARTED;
      frame_start_cycle[frame_id] = core_cycle;
      last_started_id = frame_id;
      return frame_id;
    endfunction

    function automatic void monitor_core();
      bit busy;
      bit pixel_fired;

      core_cycle++;
      if (!core_reset_sampled)
        core_low_edges++;
      else
        core_low_edges = 0;
      if (core_low_edges == 1)
        core_reset_start_cycle = core_cycle;
      if (!core_reset_sampled && rst_n)
        core_reset_end_cycle = core_cycle + 3;
      core_reset_sampled = rst_n;
      if (core_low_edges == 3)
        core_reset_acted();

      frame_fired = frame_tvalid && frame_tready === 1'b1;
      vector_fired = vec_tvalid && vec_tready === 1'b1;
      pixel_fired = pix_tvalid === 1'b1 && pix_tready;
      if (!core_checks) begin
        frame_fired = 0;
        vector_fired = 0;
        return;
      end

      // No transfer while the core is in reset
      if (core_low_edges >= 3 && (frame_tready !== 1'b0 || vec_tready !== 1'b0 || pix_tvalid !== 1'b0))
        fail($sformatf("port active in core reset: frame_tready %b vec_tready %b pix_tvalid %b", frame_tready, vec_tready,
                       pix_tvalid));

      // Pixel stream rules
      if (pix_tvalid !== 1'b1 && (pix_tdata !== '0 || pix_tlast !== 1'b0 || pix_tuser !== 2'b00))
        fail("pixel outputs not 0 while pix_tvalid is low");
      if (pixel_hold && core_low_edges == 0 && (pix_tvalid !== 1'b1 || {pix_tdata, pix_tlast, pix_tuser} !== pixel_held))
        fail("pixel beat changed or withdrawn before it was accepted");
      pixel_hold = pix_tvalid === 1'b1 && !pix_tready;
      pixel_held = {pix_tdata, pix_tlast, pix_tuser};

      busy = (current_frame != null) || (started_frames.size() > 0);
      check_framing(check_frame_start(busy));
      if (frame_fired && source.frame_beats.size() > 0) begin
        int id;
        id = int'(source.frame_beats[0].frame);
        frame_last_input_cycle[id] = core_cycle;
      end
      if (pixel_fired)
        check_pixel_beat();
      log_status();

      if (frame_fired || vector_fired || pixel_fired || watchdog_hold)
        last_progress_cycle = core_cycle;
      if (core_cycle - last_progress_cycle > 30000 && (source.frame_beats.size() > 0 || source.vector_beats.size() > 0 || busy)) begin
        fail("no transfer on any stream for 30000 cycles");
        last_progress_cycle = core_cycle;
      end
    endfunction

    // CONFIGURATION-SIDE CHECKS
    function automatic void config_reset_acted();
      config_checks = 1;
      for (int a = 0; a < 7; a++)
        mirror[a] = REGISTER_RESET[a];
      mirror[ADDRESS_ID] = lanes | (REVISION << 4);
    endfunction

    function automatic void monitor_config();
      config_cycle++;
      if (!config_reset_sampled)
        config_low_edges++;
      else
        config_low_edges = 0;
      if (!config_reset_sampled && cfg_rst_n) begin
        config_release_cycle = config_cycle;
        config_release_core_cycle = core_cycle;
      end
      config_reset_sampled = cfg_rst_n;
      if (config_low_edges == 3)
        config_reset_acted();
      if (config_low_edges > 0)
        request_clean = 0;

      if (!config_checks) begin
        request_sampled = reg_req;
        return;
      end

      if (config_low_edges >= 3 && reg_ack !== 1'b0)
        fail("reg_ack during configuration reset");
      if (request_active && request_sampled)
        request_samples++;
      if (reg_ack === 1'b1) begin
        if (ack_previous)
          fail("reg_ack longer than one cycle");
        else if (!request_active)
          fail("reg_ack without a request");
        else if (!ack_seen) begin
          ack_seen = 1;
          ack_data = reg_rdata;
          ack_core_cycle = core_cycle;
          if (request_clean && request_samples != 1)
            fail($sformatf("reg_ack %0d cycles after the request was first sampled", request_samples));
        end
      end else if (request_active && !ack_seen && request_clean && request_samples == 1) begin
        fail("no reg_ack in the cycle after the request was sampled");
      end
      if (reg_rdata !== '0 && !(reg_ack === 1'b1 && request_active && request_read))
        fail($sformatf("reg_rdata %08h outside a read's ack", reg_rdata));
      ack_previous = reg_ack === 1'b1;
      request_sampled = reg_req;
    endfunction

    // REGISTER PORT
    function automatic bit config_error(int unsigned width, int unsigned height, int unsigned fraction);
      return width == 0 || height < 32 || (height % 16) != 0 || fraction > 16;
    endfunction

    function automatic bit status_plausible(int unsigned value, bit frames_register, longint ack_cycle);
      longint low;
      bit busy;
      bit framing;
      int strip;
      int line;
      int frames;
      busy = value[0];
      framing = value[2];
      strip = int'(value[12:8]);
      line = int'(value[27:16]);
      frames = int'(value[15:0]);

      // The cleared values are kept for at most 100 ns after a configuration reset ends
      if (value == 0 && ack_cycle <= config_release_core_cycle + status_window)
        return 1;

      low = ack_cycle - longint'(status_window);
      if (low <= core_reset_end_cycle + longint'(status_window) && core_reset_start_cycle - longint'(status_window) < low)
        low = core_reset_start_cycle - longint'(status_window);
      for (int k = 0; k < status_log.size(); k++) begin
        longint valid_until;
        valid_until = (k + 1 < status_log.size()) ? status_log[k + 1].cycle : ack_cycle + 1;
        if (valid_until >= low && status_log[k].cycle <= ack_cycle) begin
          if (frames_register) begin
            if (status_log[k].frames == 16'(frames))
              return 1;
          end else begin
            if (status_log[k].busy == busy && status_log[k].framing[framing]
                && (!busy || (int'(status_log[k].strip) == strip && int'(status_log[k].line) == line)))
              return 1;
          end
        end
      end
      return 0;
    endfunction

    function automatic void check_read(int address, int unsigned value);
      int unsigned expected;
      if (address == ADDRESS_STATUS) begin
        if ((value & ~REGISTER_MASK[ADDRESS_STATUS]) != 0)
          fail($sformatf("STATUS reads %08h, bits outside its fields set", value));
        if (value[1] != config_error(mirror[ADDRESS_WIDTH], mirror[ADDRESS_HEIGHT], mirror[ADDRESS_FRACTION]))
          fail($sformatf("STATUS.CONFIG_ERROR %0d for WIDTH %0d HEIGHT %0d FRACTION %0d", value[1], mirror[ADDRESS_WIDTH],
                         mirror[ADDRESS_HEIGHT], mirror[ADDRESS_FRACTION]));
        if (!status_plausible(value & 32'h0fff_1f05, 0, ack_core_cycle))
          fail($sformatf("STATUS %08h (BUSY %0d FRAMING_ERROR %0d STRIP %0d LINE %0d) matches no core state of the last 100 ns",
                         value, value[0], value[2], value[12:8], value[27:16]));
        return;
      end
      if (address == ADDRESS_FRAMES) begin
        if ((value & ~REGISTER_MASK[ADDRESS_FRAMES]) != 0)
          fail($sformatf("FRAMES reads %08h, bits outside its field set", value));
        if (!status_plausible(value & 32'hffff, 1, ack_core_cycle))
          fail($sformatf("FRAMES %0d matches no core count of the last 100 ns", value));
        return;
      end
      expected = (address < 7) ? mirror[address] : 0;
      if (value != expected)
        fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
    endfunction

    // One process serves every register request, the tests post them
    task automatic perform_access(bit write, int address, int unsigned data, output int unsigned value);
      int waited;
      @(config_tick);
      pending_reg_req = 1;
      pending_reg_write = write;
      pending_reg_addr = 6'(address);
      pending_reg_wdata = data;
      request_active = 1;
      request_read = !write;
      request_samples = 0;
      ack_seen = 0;
      request_clean = cfg_rst_n && config_low_edges == 0 && config_cycle >= config_release_cycle + 4;
      waited = 0;
      while (!ack_seen && waited < 400) begin
        @(config_tick);
        waited++;
      end
      pending_reg_req = 0;
      request_active = 0;
      pending_reg_write = 1'($urandom);
      pending_reg_addr = 6'($urandom);
      pending_reg_wdata = $urandom;
      value = ack_data;
      if (!ack_seen) begin
        fail($sformatf("no reg_ack for %s of %02h", write ? "write" : "read", address));
        value = 0;
        return;
      end
      if (write) begin
        if (address >= ADDRESS_CTRL && address <= ADDRESS_FRACTION)
          mirror[address] = data & REGISTER_MASK[address];
      end else if (!skip_read_check) begin
        check_read(address, value);
      end
    endtask

    task automatic serve_register_requests();
      forever begin
        while (!request_posted)
          @(config_tick);
        perform_access(posted_write, posted_address, posted_data, posted_value);
        request_posted = 0;
      end
    endtask

    task automatic register_access(bit write, int address, int unsigned data, output int unsigned value);
      while (request_posted)
        @(config_tick);
      posted_write = write;
      posted_address = address;
      posted_data = data;
      request_posted = 1;
      while (request_posted)
        @(config_tick);
      value = posted_value;
    endtask

    task automatic write_register(int address, int unsigned data);
      int unsigned ignored;
      register_access(1, address, data, ignored);
    endtask

    task automatic read_register(int address, output int unsigned value);
      register_access(0, address, 0, value);
    endtask

    task automatic program_frame(int strips, int height, int fraction);
      write_register(ADDRESS_CTRL, 0);
      write_register(ADDRESS_WIDTH, strips);
      write_register(ADDRESS_HEIGHT, height);
      write_register(ADDRESS_FRACTION, fraction);
      write_register(ADDRESS_CTRL, 1);
    endtask

    function automatic bit programmed_as(int strips, int height, int fraction);
      return mirror[ADDRESS_CTRL] == 1 && mirror[ADDRESS_WIDTH] == strips && mirror[ADDRESS_HEIGHT] == height
             && mirror[ADDRESS_FRACTION] == fraction;
    endfunction

    // Frames one after another; a new configuration is written once the previous frame has its snapshot
    task automatic run_frames(fxe_frame frames[$], order_t order);
      int ids[$];
      foreach (frames[k]) begin
        if (!programmed_as(frames[k].strips, frames[k].height, frames[k].fraction)) begin
          if (ids.size() == 0 || frame_finished(ids[$])) begin
            program_frame(frames[k].strips, frames[k].height, frames[k].fraction);
          end else begin
            wait_frame_started(ids[$], frame_cycles(frames[k].strips, frames[k].height));
            write_register(ADDRESS_WIDTH, frames[k].strips);
            write_register(ADDRESS_HEIGHT, frames[k].height);
            write_register(ADDRESS_FRACTION, frames[k].fraction);
            write_register(ADDRESS_CTRL, 1);
          end
        end
        ids.push_back(queue_frame(frames[k], order));
      end
      foreach (ids[k])
        wait_frame_done(ids[k], frame_cycles(3, 256) * frames.size());
    endtask

    task automatic run_frame(fxe_frame frame);
      fxe_frame frames[$];
      frames.push_back(frame);
      run_frames(frames, ORDER_FREE);
    endtask

    // RESETS
    // Called at a core tick
    task automatic core_reset(int cycles);
      pending_rst_n = 0;
      core_cycles(cycles);
      pending_rst_n = 1;
    endtask

    task automatic config_reset(int cycles);
      @(config_tick);
      pending_cfg_rst_n = 0;
      config_cycles(cycles);
      pending_cfg_rst_n = 1;
    endtask

    task automatic both_resets(int core_length, int config_length);
      fork
        core_reset(core_length);
        config_reset(config_length);
      join
    endtask

    task automatic read_lanes();
      int unsigned value;
      skip_read_check = 1;
      read_register(ADDRESS_ID, value);
      skip_read_check = 0;
      if (value[31:8] != 0 || int'(value[7:4]) != REVISION)
        fail($sformatf("ID reads %08h, expected REVISION %0d and other bits 0 above LANES", value, REVISION));
      lanes = int'(value[3:0]);
      if (lanes < 6 || lanes > 8) begin
        fail($sformatf("ID reads %08h, LANES outside 6 to 8", value));
        lanes = 8;
      end
      mirror[ADDRESS_ID] = lanes | (REVISION << 4);
    endtask

    task automatic default_traffic();
      single_queue = 0;
      frame_gap_percent = 0;
      vector_gap_percent = 0;
      frame_duty = 0;
      frame_pause = 0;
      vector_pause = 0;
      ready_percent = 100;
      ready_bursts = 0;
      source.random_unused_bits = 0;
    endtask

    task automatic random_traffic();
      default_traffic();
      frame_gap_percent = random_range(0, 60);
      vector_gap_percent = random_range(0, 80);
      ready_percent = random_range(40, 100);
    endtask

    // Random traffic for a random time, then a reset; every frame that had not started must come out exactly
    task automatic traffic_then_reset(bit with_core, bit with_config, int core_length, int config_length);
      fxe_frame frame;
      int strips;
      int height;
      int fraction;
      int ids[$];
      strips = random_range(1, 2);
      height = 16 * random_range(2, 3);
      fraction = random_range(0, 16);
      random_traffic();
      if (!programmed_as(strips, height, fraction))
        program_frame(strips, height, fraction);
      for (int k = 0; k < 3; k++)
        ids.push_back(queue_frame(patterns.make_frame(strips, height, fraction, VECTORS_RANDOM), ORDER_FREE));
      core_cycles(random_range(200, 4000));
      if (with_core && with_config)
        both_resets(core_length, config_length);
      else if (with_core)
        core_reset(core_length);
      else
        config_reset(config_length);
      if (with_config) begin
        core_cycles(4);
        program_frame(strips, height, fraction);
      end
      ids.push_back(queue_frame(patterns.make_frame(strips, height, fraction, VECTORS_SMOOTH), ORDER_FREE));
      foreach (ids[k])
        wait_frame_done(ids[k], frame_cycles(strips, height) * 5);
      if (frame_state[ids[$]] != FRAME_DONE)
        fail("the frame after the reset did not complete");
      default_traffic();
    endtask

    // TESTS
    task automatic test_workload();
      fxe_frame frame;
      int id;
      real figure;
      start_group("workload");
      default_traffic();
      frame = new(1, 256, 12);
      patterns.smooth_pixels(frame);
      patterns.smooth_vectors(frame, 180);
      program_frame(frame.strips, frame.height, frame.fraction);
      id = queue_frame(frame, ORDER_FREE);
      wait_frame_done(id, frame_cycles(1, 256));
      if (frame_state[id] == FRAME_DONE) begin
        figure = real'(strip_last_cycle[id * 32] - frame_start_cycle[id]) / 256.0;
        $display("FIGURE cycles_per_line %0.2f", figure);
      end
      end_group("workload");
    endtask

    task automatic test_stress();
      fxe_frame frames[$];
      start_group("back-pressure and gaps, every line-buffer word rewritten");
      default_traffic();
      source.random_unused_bits = 1;
      if ((seed % 2) != 0) begin
        frame_gap_percent = 35;
        vector_gap_percent = 50;
        ready_percent = 60;
      end else begin
        frame_gap_percent = 15;
        vector_gap_percent = 70;
        ready_bursts = 1;
      end
      frames.push_back(patterns.make_frame(3, 96, 16, VECTORS_RANDOM));
      frames.push_back(patterns.make_frame(2, 128, 9, VECTORS_SMOOTH));
      frames.push_back(patterns.make_frame(1, 112, 13, VECTORS_EXTREME));
      run_frames(frames, ORDER_FREE);
      end_group("back-pressure and gaps, every line-buffer word rewritten");
    endtask

    task automatic test_interleave();
      fxe_frame frames[$];
      default_traffic();
      single_queue = 1;
      start_group("single queue, vectors at the latest");
      frames.push_back(patterns.make_frame(2, 64, 16, VECTORS_SMOOTH));
      run_frames(frames, ORDER_LATEST);
      end_group("single queue, vectors at the latest");
      start_group("single queue, vectors at the earliest");
      frames.delete();
      frames.push_back(patterns.make_frame(2, 64, 16, VECTORS_RANDOM));
      run_frames(frames, ORDER_EARLIEST);
      end_group("single queue, vectors at the earliest");
      start_group("single queue with output back-pressure, both ends");
      ready_percent = 60;
      frames.delete();
      frames.push_back(patterns.make_frame(1, 80, 16, VECTORS_HOLES));
      run_frames(frames, ORDER_LATEST);
      frames.delete();
      frames.push_back(patterns.make_frame(1, 80, 16, VECTORS_STRIP_CROSSING));
      run_frames(frames, ORDER_EARLIEST);
      end_group("single queue with output back-pressure, both ends");
      default_traffic();
    endtask

    task automatic test_vectors();
      fxe_frame frames[$];
      int fractions[5] = '{1, 3, 7, 9, 15};
      default_traffic();
      start_group("zero vectors");
      frames.push_back(patterns.make_frame(1, 32, 16, VECTORS_ZERO));
      run_frames(frames, ORDER_FREE);
      end_group("zero vectors");

      start_group("vectors at and beyond their range, f = 16 and f = 0");
      frames.delete();
      frames.push_back(patterns.make_frame(2, 48, 16, VECTORS_EXTREME));
      frames.push_back(patterns.make_frame(1, 48, 0, VECTORS_EXTREME));
      frames.push_back(patterns.make_frame(2, 32, 16, VECTORS_RANDOM));
      run_frames(frames, ORDER_FREE);
      end_group("vectors at and beyond their range, f = 16 and f = 0");

      start_group("odd fractions");
      frames.delete();
      foreach (fractions[k]) begin
        fxe_frame frame;
        frame = patterns.make_frame(1, 32, fractions[k], VECTORS_RANDOM);
        if ((k % 2) != 0)
          patterns.extreme_vectors(frame);
        frames.push_back(frame);
      end
      run_frames(frames, ORDER_FREE);
      end_group("odd fractions");

      start_group("depth ties");
      frames.delete();
      frames.push_back(patterns.make_frame(2, 48, 16, VECTORS_TIES));
      frames.push_back(patterns.make_frame(1, 32, 8, VECTORS_TIES));
      run_frames(frames, ORDER_FREE);
      end_group("depth ties");
    endtask

    task automatic test_geometry();
      fxe_frame frames[$];
      default_traffic();
      ready_percent = 85;
      start_group("16-pixel motion across strip boundaries, both ways");
      frames.push_back(patterns.make_frame(3, 64, 16, VECTORS_STRIP_CROSSING));
      run_frames(frames, ORDER_FREE);
      end_group("16-pixel motion across strip boundaries, both ways");

      start_group("off-frame rows");
      frames.delete();
      frames.push_back(patterns.make_frame(2, 64, 16, VECTORS_OFF_FRAME_ROWS));
      run_frames(frames, ORDER_FREE);
      end_group("off-frame rows");

      // At 80 lines the last row's hole fill comes before the band has reached the rows below the frame
      start_group("off-frame rows below the frame");
      frames.delete();
      frames.push_back(patterns.make_frame(2, 80, 16, VECTORS_OFF_FRAME_ROWS_BELOW));
      frames.push_back(patterns.make_frame(2, 80, 16, VECTORS_EMPTY_ROWS_BELOW));
      run_frames(frames, ORDER_FREE);
      end_group("off-frame rows below the frame");

      start_group("holes everywhere");
      frames.delete();
      frames.push_back(patterns.make_frame(2, 64, 16, VECTORS_HOLES));
      run_frames(frames, ORDER_FREE);
      end_group("holes everywhere");

      start_group("H = 32 and H = 256, first and last strips");
      frames.delete();
      frames.push_back(patterns.make_frame(3, 32, 16, VECTORS_RANDOM));
      frames.push_back(patterns.make_frame(1, 256, 16, VECTORS_RANDOM));
      run_frames(frames, ORDER_FREE);
      end_group("H = 32 and H = 256, first and last strips");
      default_traffic();
    endtask

    task automatic test_registers();
      int unsigned value;
      int unsigned pattern;
      int unsigned write_values[3] = '{32'hffff_ffff, 32'h0, 32'h5a5a_a5a5};
      int widths[2] = '{0, 31};
      int heights[9] = '{0, 16, 31, 32, 33, 40, 4080, 4088, 4095};
      int fractions[4] = '{0, 16, 17, 31};
      int ids[$];
      fxe_frame frame;
      default_traffic();

      start_group("register reset values");
      for (int address = 0; address < 7; address++)
        read_register(address, value);
      end_group("register reset values");

      start_group("field masks, read-only and unmapped addresses");
      for (int address = 0; address < 64; address++) begin
        foreach (write_values[k]) begin
          pattern = (k == 2) ? $urandom : write_values[k];
          if (address >= 7 && k == 1)
            continue;
          write_register(address, pattern);
          read_register(address, value);
        end
        // A write elsewhere must leave the writable registers alone
        if (address < ADDRESS_CTRL || address > ADDRESS_FRACTION)
          for (int other = ADDRESS_CTRL; other <= ADDRESS_FRACTION; other++)
            read_register(other, value);
      end
      write_register(ADDRESS_WIDTH, 1);
      write_register(ADDRESS_HEIGHT, 32);
      write_register(ADDRESS_FRACTION, 16);
      read_register(ADDRESS_STATUS, value);
      end_group("field masks, read-only and unmapped addresses");

      start_group("CONFIG_ERROR cases");
      foreach (widths[k]) begin
        write_register(ADDRESS_WIDTH, widths[k]);
        read_register(ADDRESS_STATUS, value);
      end
      write_register(ADDRESS_WIDTH, 1);
      foreach (heights[k]) begin
        write_register(ADDRESS_HEIGHT, heights[k]);
        read_register(ADDRESS_STATUS, value);
      end
      write_register(ADDRESS_HEIGHT, 32);
      foreach (fractions[k]) begin
        write_register(ADDRESS_FRACTION, fractions[k]);
        read_register(ADDRESS_STATUS, value);
      end
      write_register(ADDRESS_FRACTION, 16);
      end_group("CONFIG_ERROR cases");

      start_group("no frame starts on an erroneous configuration or without ENABLE");
      frame = patterns.make_frame(1, 32, 16, VECTORS_RANDOM);
      write_register(ADDRESS_HEIGHT, 40);
      write_register(ADDRESS_CTRL, 1);
      expect_no_start = 1;
      ids.push_back(queue_frame(frame, ORDER_FREE));
      core_cycles(3000);
      read_register(ADDRESS_STATUS, value);
      if (value[0] != 0 || value[1] != 1)
        fail($sformatf("STATUS %08h with an erroneous configuration", value));
      write_register(ADDRESS_FRACTION, 17);
      write_register(ADDRESS_HEIGHT, 32);
      core_cycles(1500);
      write_register(ADDRESS_WIDTH, 0);
      write_register(ADDRESS_FRACTION, 16);
      core_cycles(1500);
      write_register(ADDRESS_CTRL, 0);
      write_register(ADDRESS_WIDTH, 1);
      core_cycles(2000);
      if (frame_state[ids[0]] != FRAME_QUEUED)
        fail("frame started while not allowed");
      expect_no_start = 0;
      write_register(ADDRESS_CTRL, 1);
      wait_frame_done(ids[0], frame_cycles(1, 32));
      end_group("no frame starts on an erroneous configuration or without ENABLE");

      start_group("writes during a frame take effect at the next frame");
      ids.delete();
      program_frame(2, 64, 16);
      frame = patterns.make_frame(2, 64, 16, VECTORS_SMOOTH);
      ids.push_back(queue_frame(frame, ORDER_FREE));
      wait_frame_started(ids[0], 20000);
      write_register(ADDRESS_WIDTH, 1);
      write_register(ADDRESS_HEIGHT, 48);
      write_register(ADDRESS_FRACTION, 5);
      write_register(ADDRESS_CTRL, 0);
      for (int address = 1; address < 5; address++)
        read_register(address, value);
      frame = patterns.make_frame(1, 48, 5, VECTORS_RANDOM);
      ids.push_back(queue_frame(frame, ORDER_FREE));
      wait_frame_done(ids[0], frame_cycles(2, 64));
      core_cycles(1000);
      if (frame_state[ids[1]] != FRAME_QUEUED)
        fail("frame started with ENABLE cleared during the previous frame");
      write_register(ADDRESS_CTRL, 1);
      wait_frame_done(ids[1], frame_cycles(1, 48));
      end_group("writes during a frame take effect at the next frame");

      start_group("STATUS and FRAMES while frames run");
      ids.delete();
      program_frame(3, 48, 11);
      for (int k = 0; k < 3; k++)
        ids.push_back(queue_frame(patterns.make_frame(3, 48, 11, VECTORS_RANDOM), ORDER_FREE));
      while (!frame_finished(ids[2])) begin
        read_register(ADDRESS_STATUS, value);
        read_register(ADDRESS_FRAMES, value);
        core_cycles(random_range(0, 300));
      end
      core_cycles(400);
      read_register(ADDRESS_STATUS, value);
      if (value[0] != 0)
        fail("STATUS.BUSY set after the last frame");
      read_register(ADDRESS_FRAMES, value);
      if (value != frames_since_reset)
        fail($sformatf("FRAMES reads %0d after %0d frames", value, frames_since_reset));
      end_group("STATUS and FRAMES while frames run");
    endtask

    task automatic test_reset_core();
      int unsigned value;
      int ids[$];
      int id;
      default_traffic();

      start_group("core reset in mid-frame, next frame exact");
      program_frame(3, 64, 16);
      ids.push_back(queue_frame(patterns.make_frame(3, 64, 16, VECTORS_STRIP_CROSSING), ORDER_FREE));
      ids.push_back(queue_frame(patterns.make_frame(3, 64, 16, VECTORS_RANDOM), ORDER_FREE));
      wait_frame_started(ids[0], 20000);
      while (current_frame == null || beat_index < 16 * 64 + 500)
        @(core_tick);
      fork
        core_reset(100);
        begin
          // Register access as the core reset ends
          core_cycles(99);
          read_register(ADDRESS_FRAMES, value);
        end
      join
      wait_frame_done(ids[1], frame_cycles(3, 64) * 2);
      if (frame_state[ids[0]] != FRAME_LOST || frame_state[ids[1]] != FRAME_DONE)
        fail("the cut frame or the one after it went wrong");
      core_cycles(300);
      read_register(ADDRESS_FRAMES, value);
      if (value != 1)
        fail($sformatf("FRAMES reads %0d after a core reset and one frame", value));
      end_group("core reset in mid-frame, next frame exact");

      start_group("frame-first beats in the first cycle after a core reset");
      program_frame(1, 32, 13);
      core_reset(70);
      id = queue_frame(patterns.make_frame(1, 32, 13, VECTORS_RANDOM), ORDER_FREE);
      wait_frame_done(id, frame_cycles(1, 32));
      end_group("frame-first beats in the first cycle after a core reset");

      start_group("core reset with the block idle and gated");
      ids.delete();
      core_cycles(2000);
      core_reset(64);
      ids.push_back(queue_frame(patterns.make_frame(1, 32, 13, VECTORS_SMOOTH), ORDER_FREE));
      wait_frame_done(ids[$], frame_cycles(1, 32));
      // Inputs starved in mid-strip until every unit stops
      ids.push_back(queue_frame(patterns.make_frame(1, 32, 13, VECTORS_RANDOM), ORDER_FREE));
      wait_frame_started(ids[$], 20000);
      core_cycles(random_range(100, 400));
      frame_pause = 1;
      vector_pause = 1;
      watchdog_hold = 1;
      core_cycles(3000);
      core_reset(64);
      frame_pause = 0;
      vector_pause = 0;
      watchdog_hold = 0;
      ids.push_back(queue_frame(patterns.make_frame(1, 32, 13, VECTORS_HOLES), ORDER_FREE));
      wait_frame_done(ids[$], frame_cycles(1, 32) * 2);
      // Output stalled in mid-frame
      ids.push_back(queue_frame(patterns.make_frame(1, 32, 13, VECTORS_RANDOM), ORDER_FREE));
      wait_frame_started(ids[$], 20000);
      core_cycles(random_range(300, 700));
      ready_percent = 0;
      watchdog_hold = 1;
      core_cycles(3000);
      core_reset(64);
      ready_percent = 100;
      watchdog_hold = 0;
      ids.push_back(queue_frame(patterns.make_frame(1, 32, 13, VECTORS_TIES), ORDER_FREE));
      wait_frame_done(ids[$], frame_cycles(1, 32) * 2);
      if (frame_state[ids[$]] != FRAME_DONE)
        fail("no frame after a reset of the idle block");
      end_group("core reset with the block idle and gated");

      start_group("core reset at its minimum length from random traffic");
      for (int k = 0; k < 5; k++)
        traffic_then_reset(1, 0, 64, 0);
      end_group("core reset at its minimum length from random traffic");
    endtask

    task automatic test_reset_sweep();
      fxe_frame frame;
      int id;
      int ids[$];
      int snapshot_cycles;
      int frame_length;
      int gap;
      int input_length;
      int unsigned value;
      default_traffic();

      // Core reset in each cycle of a configuration snapshot, from the cycle both first beats are offered
      start_group("core reset over a configuration snapshot");
      program_frame(1, 32, 16);
      frame = patterns.make_frame(1, 32, 16, VECTORS_RANDOM);
      id = queue_frame(frame.copy(), ORDER_FREE);
      wait_frame_done(id, frame_cycles(1, 32));
      snapshot_cycles = int'(frame_start_cycle[id] - frame_present_cycle[id]);
      $display("snapshot takes %0d cycles from the first beats to the start", snapshot_cycles);
      for (int offset = 0; offset <= snapshot_cycles + 3; offset++) begin
        id = queue_frame(frame.copy(), ORDER_FREE);
        while (!frame_present_cycle.exists(id))
          @(core_tick);
        core_cycles(offset);
        core_reset(64 + random_range(0, 4));
        wait_frame_done(id, frame_cycles(1, 32));
      end
      id = queue_frame(frame.copy(), ORDER_FREE);
      wait_frame_done(id, frame_cycles(1, 32));
      if (frame_state[id] != FRAME_DONE)
        fail("no frame after the snapshot sweep");
      end_group("core reset over a configuration snapshot");

      // Core reset in each cycle around the end of a frame, with the next frame's vectors waiting
      start_group("core reset around a frame boundary, vectors ahead");
      ids.delete();
      for (int k = 0; k < 3; k++)
        ids.push_back(queue_frame(frame.copy(), ORDER_FREE));
      wait_frame_done(ids[1], frame_cycles(1, 32) * 3);
      wait_frame_started(ids[2], frame_cycles(1, 32));
      frame_length = int'(frame_end_cycle[ids[1]] - frame_start_cycle[ids[1]]);
      gap = int'(frame_start_cycle[ids[2]] - frame_end_cycle[ids[1]]);
      $display("frame takes %0d cycles, next start %0d cycles after its end", frame_length, gap);
      for (int offset = -16; offset <= 140; offset += (offset < gap + 16) ? 1 : 5) begin
        while (next_frame_id - last_started_id < 3)
          void'(queue_frame(frame.copy(), ORDER_FREE));
        wait_next_start();
        id = last_started_id;
        core_cycles(frame_length + offset);
        core_reset(64 + random_range(0, 8));
        if (offset >= 0 && frame_state[id] != FRAME_DONE)
          fail($sformatf("frame %0d cut although the reset came %0d cycles after its expected end (started at %0d, state %s, %0d beats out)", id,
                         offset, frame_start_cycle[id], frame_state[id].name(), (current_id == id) ? beat_index : -1));
        if (offset % 4 == 0)
          read_register(ADDRESS_FRAMES, value);
      end
      wait_all_frames(frame_cycles(1, 32) * 4);
      end_group("core reset around a frame boundary, vectors ahead");

      // Same around the frame stream's last beat, with the frame stream throttled
      start_group("core reset around the frame stream's end, vectors ahead");
      frame_duty = 2;
      ids.delete();
      for (int k = 0; k < 2; k++)
        ids.push_back(queue_frame(frame.copy(), ORDER_FREE));
      wait_frame_done(ids[0], frame_cycles(1, 32) * 3);
      input_length = int'(frame_last_input_cycle[ids[0]] - frame_start_cycle[ids[0]]);
      $display("frame stream ends %0d cycles after the start", input_length);
      for (int offset = -16; offset <= 16; offset++) begin
        while (next_frame_id - last_started_id < 3)
          void'(queue_frame(frame.copy(), ORDER_FREE));
        wait_next_start();
        core_cycles(input_length + offset);
        core_reset(64);
      end
      wait_all_frames(frame_cycles(1, 32) * 4);
      frame_duty = 0;
      end_group("core reset around the frame stream's end, vectors ahead");
    endtask

    task automatic test_reset_config();
      int unsigned value;
      int ids[$];
      int id;
      int snapshot_cycles;
      int first_line;
      int frames_before;
      int address;
      fxe_frame frame;
      default_traffic();

      start_group("configuration reset in mid-frame leaves the frame exact");
      program_frame(2, 64, 9);
      ids.push_back(queue_frame(patterns.make_frame(2, 64, 9, VECTORS_SMOOTH), ORDER_FREE));
      ids.push_back(queue_frame(patterns.make_frame(2, 64, 9, VECTORS_RANDOM), ORDER_FREE));
      wait_frame_started(ids[0], 20000);
      core_cycles(1500);
      config_reset(12);
      // Request in the first cycle after the reset ends
      read_register(ADDRESS_ID, value);
      read_register(ADDRESS_STATUS, value);
      for (int address = 1; address < 5; address++)
        read_register(address, value);
      expect_no_start = 1;
      wait_frame_done(ids[0], frame_cycles(2, 64));
      core_cycles(1000);
      expect_no_start = 0;
      program_frame(2, 64, 9);
      wait_frame_done(ids[1], frame_cycles(2, 64));
      if (frame_state[ids[0]] != FRAME_DONE || frame_state[ids[1]] != FRAME_DONE)
        fail("frames lost around a configuration reset");
      end_group("configuration reset in mid-frame leaves the frame exact");

      start_group("request held through a configuration reset");
      fork
        config_reset(10);
        begin
          config_cycles(4);
          read_register(ADDRESS_WIDTH, value);
        end
      join
      write_register(ADDRESS_FRACTION, 3);
      fork
        config_reset(8);
        write_register(ADDRESS_FRACTION, 7);
      join
      skip_read_check = 1;
      read_register(ADDRESS_FRACTION, value);
      skip_read_check = 0;
      if (value != 16 && value != 7)
        fail($sformatf("FRACTION reads %0d after a write that met a reset", value));
      // Which of the two the write became is free; the mirror follows what was read
      mirror[ADDRESS_FRACTION] = value;
      end_group("request held through a configuration reset");

      start_group("configuration reset at its minimum length from random traffic");
      for (int k = 0; k < 4; k++)
        traffic_then_reset(0, 1, 0, 8);
      end_group("configuration reset at its minimum length from random traffic");

      // Reset in each configuration cycle of a snapshot; the frame starts on the old snapshot or on the rewrite
      start_group("configuration reset over a configuration snapshot");
      program_frame(2, 48, 7);
      frame = patterns.make_frame(2, 48, 7, VECTORS_RANDOM);
      id = queue_frame(frame.copy(), ORDER_FREE);
      wait_frame_done(id, frame_cycles(2, 48));
      snapshot_cycles = int'(frame_start_cycle[id] - frame_present_cycle[id]);
      for (int offset = 0; offset <= (snapshot_cycles * period_ps) / (2 * config_half_ps) + 3; offset++) begin
        id = queue_frame(frame.copy(), ORDER_FREE);
        while (!frame_present_cycle.exists(id))
          @(core_tick);
        config_cycles(offset);
        config_reset(8);
        program_frame(2, 48, 7);
        wait_frame_done(id, frame_cycles(2, 48));
        if (frame_state[id] != FRAME_DONE)
          fail($sformatf("frame lost to a configuration reset %0d cycles into its snapshot", offset));
      end
      end_group("configuration reset over a configuration snapshot");

      // Reset in each configuration cycle after a line starts, across the status transfers of a long frame
      start_group("configuration reset over status transfers");
      program_frame(1, 256, 16);
      id = queue_frame(patterns.make_frame(1, 256, 16, VECTORS_SMOOTH), ORDER_FREE);
      wait_frame_started(id, 20000);
      for (int offset = 0; offset < 24 && !frame_finished(id); offset++) begin
        wait_next_line();
        config_cycles(offset);
        config_reset(8);
        read_register(ADDRESS_STATUS, value);
        read_register(ADDRESS_FRAMES, value);
        config_cycles(30);
        read_register(ADDRESS_STATUS, value);
        if (!frame_finished(id) && value[0] != 1)
          fail("STATUS.BUSY clear 150 ns after a configuration reset while a frame runs");
      end
      wait_frame_done(id, frame_cycles(1, 256));
      if (frame_state[id] != FRAME_DONE)
        fail("frame lost to configuration resets");
      end_group("configuration reset over status transfers");

      // A reset of 100 configuration cycles (500 ns), once in mid-frame and once across the frame's last
      // beat, each followed by four reads of one register back to back, which span the first status transfer
      // after the reset: STATUS in the first frame, FRAMES in the second. Every read is held to the 100 ns rule.
      start_group("configuration reset longer than 100 ns, in mid-frame and across a frame's end");
      for (int pass = 0; pass < 2; pass++) begin
        address = (pass == 0) ? ADDRESS_STATUS : ADDRESS_FRAMES;
        program_frame(1, 64, 16);
        id = queue_frame(patterns.make_frame(1, 64, 16, VECTORS_SMOOTH), ORDER_FREE);
        wait_frame_started(id, 20000);
        first_line = lines_started;
        while (lines_started < first_line + 20 && !frame_finished(id))
          @(core_tick);
        config_reset(100);
        for (int k = 0; k < 4; k++)
          read_register(address, value);
        if (frame_finished(id))
          fail("frame ended before the mid-frame configuration reset was read");
        program_frame(1, 64, 16);
        while (lines_started < first_line + 60 && !frame_finished(id))
          @(core_tick);
        if (frame_finished(id))
          fail("frame ended before the configuration reset across its end");
        frames_before = frames_since_reset;
        config_reset(100);
        if (frames_since_reset == frames_before)
          fail("frame did not end during the configuration reset across its end");
        for (int k = 0; k < 4; k++)
          read_register(address, value);
        wait_frame_done(id, frame_cycles(1, 64));
        if (frame_state[id] != FRAME_DONE)
          fail("frame lost to a long configuration reset");
      end
      end_group("configuration reset longer than 100 ns, in mid-frame and across a frame's end");
    endtask

    task automatic test_reset_both();
      int unsigned value;
      int id;
      default_traffic();

      start_group("both resets together at minimum length from random traffic");
      for (int k = 0; k < 4; k++)
        traffic_then_reset(1, 1, 64, 8);
      end_group("both resets together at minimum length from random traffic");

      start_group("both resets with frame-first beats and a request waiting");
      program_frame(1, 48, 5);
      write_register(ADDRESS_CTRL, 0);
      id = queue_frame(patterns.make_frame(1, 48, 5, VECTORS_OFF_FRAME_ROWS), ORDER_FREE);
      core_cycles(200);
      fork
        both_resets(90, 14);
        begin
          config_cycles(5);
          read_register(ADDRESS_HEIGHT, value);
        end
      join
      read_register(ADDRESS_STATUS, value);
      read_register(ADDRESS_FRAMES, value);
      program_frame(1, 48, 5);
      wait_frame_done(id, frame_cycles(1, 48));
      if (frame_state[id] != FRAME_DONE)
        fail("frame held through both resets did not complete");
      end_group("both resets with frame-first beats and a request waiting");

      start_group("both resets while idle, longer than minimum");
      core_cycles(1000);
      both_resets(random_range(64, 300), random_range(8, 40));
      program_frame(2, 32, 16);
      id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_HOLES), ORDER_FREE);
      wait_frame_done(id, frame_cycles(2, 32));
      end_group("both resets while idle, longer than minimum");
    endtask

    // FRAMING TESTS
    // Waits until every snapshot must show the core's settled FRAMING_ERROR
    task automatic framing_settled();
      while (core_cycle < framing_settle_cycle + longint'(status_window) + 4)
        @(core_tick);
    endtask

    task automatic read_framing(bit expected, bit busy, string when);
      int unsigned value;
      read_register(ADDRESS_STATUS, value);
      if (value[2] != expected || value[0] != busy)
        fail($sformatf("STATUS %08h %s, expected BUSY %0d FRAMING_ERROR %0d", value, when, busy, expected));
    endtask

    // Places one fault on a stream of the last queued 2 x 32 frame and returns its number of wrong beats
    function automatic int place_fault(bit stream, framing_fault_t fault);
      int line_beats;
      int strip_beats;
      line_beats = (stream == 0) ? 20 : 12;
      strip_beats = (stream == 0) ? 20 * 32 : 12 * 2;
      case (fault)
        FAULT_EARLY_LAST: begin
          source.set_last(stream, (stream == 0) ? 199 : 11, 0);
          source.set_last(stream, (stream == 0) ? 196 : 8, 1);
          return 2;
        end
        FAULT_LATE_LAST: begin
          source.set_last(stream, (stream == 0) ? 419 : 35, 0);
          source.set_last(stream, (stream == 0) ? 420 : 36, 1);
          return 2;
        end
        FAULT_MISSING_LAST: begin
          source.set_last(stream, (stream == 0) ? strip_beats + 30 * line_beats + 19 : 23, 0);
          return 1;
        end
        FAULT_MISSING_STRIP: begin
          source.set_user(stream, strip_beats, 0, 0);
          return 1;
        end
        FAULT_EXTRA_STRIP: begin
          source.set_user(stream, strip_beats + ((stream == 0) ? 16 : 1) * line_beats, 0, 1);
          return 1;
        end
        FAULT_FIRST_MISSING_STRIP: begin
          source.set_user(stream, 0, 0, 0);
          return 1;
        end
        FAULT_FINAL_MISSING_LAST: begin
          source.set_last(stream, 2 * strip_beats - 1, 0);
          return 1;
        end
        FAULT_FIRST_EXTRA_LAST: begin
          source.set_last(stream, 0, 1);
          return 1;
        end
        FAULT_INNER_FRAME_START: begin
          source.set_user(stream, (stream == 0) ? 319 : 30, 1, 1);
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    // Runs a queued frame with STATUS read all through it and once the block is idle again
    task automatic framing_frame(int id, int wrong_beats, string name);
      int unsigned value;
      bit expected;
      bit settled;
      expected = wrong_beats > 0;
      wait_frame_started(id, 20000);
      while (!frame_finished(id)) begin
        settled = framing_wrong[id] == wrong_beats && core_cycle >= framing_settle_cycle + longint'(status_window) + 4;
        read_register(ADDRESS_STATUS, value);
        if (settled && value[2] != expected)
          fail($sformatf("STATUS %08h while %s runs, expected FRAMING_ERROR %0d", value, name, expected));
      end
      core_cycles(status_window + 4);
      framing_settled();
      read_framing(expected, 0, $sformatf("after %s", name));
      if (framing_wrong[id] != wrong_beats)
        fail($sformatf("%0d wrong beats seen in %s, %0d placed", framing_wrong[id], name, wrong_beats));
    endtask

    task automatic test_framing();
      string stream_names[2] = '{"frame", "vector"};
      framing_fault_t faults[9] = '{FAULT_EARLY_LAST, FAULT_LATE_LAST, FAULT_MISSING_LAST, FAULT_MISSING_STRIP,
                                    FAULT_EXTRA_STRIP, FAULT_FIRST_MISSING_STRIP, FAULT_FINAL_MISSING_LAST,
                                    FAULT_FIRST_EXTRA_LAST, FAULT_INNER_FRAME_START};
      int id;
      int wrong;
      int unsigned value;
      int unsigned status_value;
      default_traffic();
      program_frame(2, 32, 16);

      start_group("framing, a frame without faults and beats discarded while idle");
      id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
      source.add_idle_beats(6);
      framing_frame(id, 0, "a frame without faults");
      while (source.frame_beats.size() > 0 || source.vector_beats.size() > 0)
        @(core_tick);
      core_cycles(status_window + 4);
      read_framing(0, 0, "after beats discarded while idle");
      end_group("framing, a frame without faults and beats discarded while idle");

      // Each fault after a frame without faults, but the frame-first ones also after a faulty frame
      for (int stream = 0; stream < 2; stream++) begin
        start_group($sformatf("framing faults on the %s stream", stream_names[stream]));
        foreach (faults[k]) begin
          id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
          wrong = place_fault(stream, faults[k]);
          framing_frame(id, wrong, $sformatf("%s on the %s stream", faults[k].name(), stream_names[stream]));
          if (faults[k] < FAULT_FIRST_MISSING_STRIP) begin
            id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_SMOOTH), ORDER_FREE);
            framing_frame(id, 0, "the frame after it");
          end
        end
        end_group($sformatf("framing faults on the %s stream", stream_names[stream]));
      end

      // The rest of the cut frame carries faults too, and the block discards it while idle
      for (int stream = 0; stream < 2; stream++) begin
        start_group($sformatf("framing, core reset in mid-frame with the bit set from the %s stream", stream_names[stream]));
        id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
        source.set_user(stream, (stream == 0) ? 20 : 12, 0, 1);
        source.set_last(0, 2 * 640 - 1, 0);
        source.set_last(1, 47, 0);
        wait_frame_started(id, 20000);
        while (framing_wrong[id] == 0)
          @(core_tick);
        framing_settled();
        read_framing(1, 1, "before a core reset");
        fork
          core_reset(64);
          begin
            core_cycles(12);
            read_framing(1, 1, "in a core reset, which leaves STATUS until the next status transfer");
          end
        join
        // ID first after one reset, STATUS first after the other
        if (stream == 0) begin
          read_register(ADDRESS_ID, value);
          read_register(ADDRESS_STATUS, status_value);
        end else begin
          read_register(ADDRESS_STATUS, status_value);
          read_register(ADDRESS_ID, value);
        end
        if (status_value[2] != status_value[0])
          fail($sformatf("STATUS %08h just after a core reset is neither the old snapshot nor the reset state", status_value));
        core_cycles(status_window + 8);
        read_framing(0, 0, "after a core reset");
        while (source.frame_beats.size() > 0 || source.vector_beats.size() > 0)
          @(core_tick);
        core_cycles(status_window + 4);
        read_framing(0, 0, "after the cut frame's faulty beats were discarded");
        id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_SMOOTH), ORDER_FREE);
        framing_frame(id, 0, "the frame after a core reset");
        end_group($sformatf("framing, core reset in mid-frame with the bit set from the %s stream", stream_names[stream]));
      end

      // A configuration reset clears STATUS, and the next status transfer brings the core's bit back
      start_group("framing, configuration reset with the bit set in the core");
      id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_RANDOM), ORDER_FREE);
      source.set_user(1, 12, 0, 1);
      wait_frame_started(id, 20000);
      while (framing_wrong[id] == 0)
        @(core_tick);
      framing_settled();
      read_framing(1, 1, "before a configuration reset");
      fork
        config_reset(8);
        begin
          config_cycles(7);
          read_register(ADDRESS_STATUS, status_value);
        end
      join
      if (status_value != 0 && status_value[2] != 1)
        fail($sformatf("STATUS %08h just after a configuration reset is neither cleared nor the core's bit", status_value));
      read_register(ADDRESS_ID, value);
      config_cycles(30);
      read_framing(1, 1, "150 ns after a configuration reset in mid-frame");
      wait_frame_done(id, frame_cycles(2, 32));
      core_cycles(status_window + 4);
      read_framing(1, 0, "after the frame, idle with ENABLE cleared");
      fork
        config_reset(8);
        begin
          config_cycles(7);
          read_register(ADDRESS_ID, value);
        end
      join
      read_register(ADDRESS_STATUS, status_value);
      if (status_value != 0 && status_value[2] != 1)
        fail($sformatf("STATUS %08h just after a configuration reset is neither cleared nor the core's bit", status_value));
      config_cycles(30);
      read_framing(1, 0, "150 ns after a configuration reset while idle");

      // Frame-first beats held at the ports leave the bit until the frame starts
      expect_no_start = 1;
      vector_pause = 1;
      id = queue_frame(patterns.make_frame(2, 32, 16, VECTORS_SMOOTH), ORDER_FREE);
      core_cycles(300);
      read_framing(1, 0, "with a frame-first beat held on the frame stream alone");
      vector_pause = 0;
      core_cycles(300);
      read_framing(1, 0, "with both frame-first beats held while ENABLE is 0");
      expect_no_start = 0;
      program_frame(2, 32, 16);
      framing_frame(id, 0, "the frame after the configuration resets");
      end_group("framing, configuration reset with the bit set in the core");

      // Status transfers meet a frame start only at some phases, which the ports do not show, so many starts
      // with wrong first beats follow one another after random gaps, each read from the start on
      start_group("framing, wrong frame-first beats one frame after another");
      program_frame(1, 32, 16);
      for (int k = 0; k < 120; k++) begin
        core_cycles(random_range(0, 31));
        id = queue_frame(patterns.make_frame(1, 32, 16, VECTORS_RANDOM), ORDER_FREE);
        wrong = place_fault(k % 2, (k % 4 < 2) ? FAULT_FIRST_EXTRA_LAST : FAULT_FIRST_MISSING_STRIP);
        wait_frame_started(id, 20000);
        while (!frame_finished(id)) begin
          read_register(ADDRESS_STATUS, value);
          if (value[0] && !value[2])
            fail($sformatf("STATUS %08h in a frame whose first beat was wrong, after a frame with FRAMING_ERROR set", value));
        end
        if (framing_wrong[id] != wrong)
          fail($sformatf("%0d wrong beats seen in frame %0d, %0d placed", framing_wrong[id], id, wrong));
      end
      end_group("framing, wrong frame-first beats one frame after another");
    endtask

    // RUN
    task automatic run();
      errors = 0;
      finished = 0;
      core_cycle = 0;
      config_cycle = 0;
      core_checks = 0;
      config_checks = 0;
      core_reset_sampled = 1;
      config_reset_sampled = 1;
      core_low_edges = 0;
      config_low_edges = 0;
      core_reset_start_cycle = 0;
      core_reset_end_cycle = 0;
      config_release_cycle = 0;
      config_release_core_cycle = 0;
      frame_fired = 0;
      vector_fired = 0;
      pixel_hold = 0;
      expect_no_start = 0;
      current_frame = null;
      frames_since_reset = 0;
      next_frame_id = 0;
      last_started_id = -1;
      lines_started = 0;
      frames_completed = 0;
      frames_lost = 0;
      request_active = 0;
      request_sampled = 0;
      ack_seen = 0;
      ack_previous = 0;
      skip_read_check = 0;
      request_posted = 0;
      watchdog_hold = 0;
      last_progress_cycle = 0;
      ready_burst_left = 0;
      counted_id[0] = -1;
      counted_id[1] = -1;
      framing_bit = 0;
      framing_early = 2'b01;
      framing_settle_cycle = 0;
      lanes = 8;
      model = new;
      patterns = new;
      source = new;
      default_traffic();

      status_window = (STATUS_AGE_PS + period_ps - 1) / period_ps + 4;
      $display("test %s seed %0d clk %0d ps cfg_clk offset %0d ps", test_name, seed, period_ps, config_offset_ps);

      case (test_name)
        "workload":     cycle_limit = 40000;
        "stress":       cycle_limit = 150000;
        "interleave":   cycle_limit = 60000;
        "vectors":      cycle_limit = 100000;
        "geometry":     cycle_limit = 100000;
        "registers":    cycle_limit = 100000;
        "reset_core":   cycle_limit = 300000;
        "reset_sweep":  cycle_limit = 600000;
        "reset_config": cycle_limit = 300000;
        "reset_both":   cycle_limit = 300000;
        "framing":      cycle_limit = 400000;
        default: begin
          $display("unknown test %s", test_name);
          $display("BENCH FAIL");
          $finish;
        end
      endcase

      fork
        serve_register_requests();
      join_none

      // Both resets from a random start
      core_cycles(random_range(2, 20));
      core_cycles(100);
      config_cycles(12);
      if (($urandom % 2) != 0) begin
        pending_rst_n = 1;
        config_cycles(2);
        pending_cfg_rst_n = 1;
      end else begin
        pending_cfg_rst_n = 1;
        core_cycles(3);
        pending_rst_n = 1;
      end
      core_cycles(10);
      read_lanes();
      $display("LANES %0d", lanes);

      case (test_name)
        "workload":     test_workload();
        "stress":       test_stress();
        "interleave":   test_interleave();
        "vectors":      test_vectors();
        "geometry":     test_geometry();
        "registers":    test_registers();
        "reset_core":   test_reset_core();
        "reset_sweep":  test_reset_sweep();
        "reset_config": test_reset_config();
        "reset_both":   test_reset_both();
        "framing":      test_framing();
        default: ;
      endcase

      wait_all_frames(20000);
      core_cycles(20);
      if (source.frame_beats.size() != 0 || source.vector_beats.size() != 0)
        fail($sformatf("%0d frame and %0d vector beats never accepted", source.frame_beats.size(), source.vector_beats.size()));
      finish_bench();
    endtask
  endclass

  fxe_bench bench;

  // CLOCKS AND DRIVE EDGES
  // Class code writes the pending values and these blocks apply them, because Verilator does not
  // re-evaluate continuous assignments after a write from inside a class method.
  always @(posedge clk) begin
    #(CORE_TICK_PS * 1ps);
    -> core_tick;
    #(CORE_DRIVE_PS * 1ps);
    if (core_checks)
      bench.drive_core();
    rst_n = pending_rst_n;
    frame_tvalid = pending_frame_tvalid;
    frame_tdata = pending_frame_tdata;
    frame_tlast = pending_frame_tlast;
    frame_tuser = pending_frame_tuser;
    vec_tvalid = pending_vec_tvalid;
    vec_tdata = pending_vec_tdata;
    vec_tlast = pending_vec_tlast;
    vec_tuser = pending_vec_tuser;
    pix_tready = pending_pix_tready;
  end

  always @(negedge clk)
    bench.monitor_core();

  always @(posedge cfg_clk) begin
    #(CONFIG_TICK_PS * 1ps);
    -> config_tick;
    #(CONFIG_DRIVE_PS * 1ps);
    cfg_rst_n = pending_cfg_rst_n;
    reg_req = pending_reg_req;
    reg_write = pending_reg_write;
    reg_addr = pending_reg_addr;
    reg_wdata = pending_reg_wdata;
  end

  always @(negedge cfg_clk)
    bench.monitor_config();

  always @(negedge clk)
    if (core_cycle > cycle_limit && !finished) begin
      bench.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      bench.finish_bench();
    end

  // MAIN
  initial begin
    real period_ns;
    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    frame_tvalid = 0;
    frame_tdata = '0;
    frame_tlast = 0;
    frame_tuser = 0;
    vec_tvalid = 0;
    vec_tdata = '0;
    vec_tlast = 0;
    vec_tuser = 0;
    pix_tready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    pending_rst_n = 0;
    pending_cfg_rst_n = 0;
    pending_frame_tvalid = 0;
    pending_frame_tdata = '0;
    pending_frame_tlast = 0;
    pending_frame_tuser = 0;
    pending_vec_tvalid = 0;
    pending_vec_tdata = '0;
    pending_vec_tlast = 0;
    pending_vec_tuser = 0;
    pending_pix_tready = 0;
    pending_reg_req = 0;
    pending_reg_write = 0;
    pending_reg_addr = 0;
    pending_reg_wdata = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    config_half_ps = 2500;
    config_offset_ps = 1713 + int'($urandom % 401);

    bench = new;
    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1;
        #((period_ps / 2) * 1ps) clk = 0;
      end
      begin
        #(config_offset_ps * 1ps);
        forever begin
          cfg_clk = 1;
          #(config_half_ps * 1ps) cfg_clk = 0;
          #(config_half_ps * 1ps);
        end
      end
    join_none
    bench.run();
  end

endmodule
