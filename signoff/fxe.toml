include = "signoff/fxe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fxe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fxe/base/6_final.odb"
gds = "build/flow/results/asap7/fxe/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/fxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fxe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout; the RTL ties scan_out low"

[[coverage.exclude]]
module = "fxe_gather"
text = ["else if (column_raw[0] < 10'sd0)"]
reason = "lane 0 starts at buffer column 16 or more and its interpolated vector is at least -256 (-16 pixels), so its unclamped column is never below 0"

[[coverage.exclude]]
module = "fxe_splat"
text = ["signed'({2'b00, grid_rows}) + 11'sd1 : head_row_base + 11'sd3"]
reason = "the vector stream carries block rows 0 to H/16 - 1 only, so 2 by + 3 is at most H/8 + 1 and the clip of the reach row never acts"

[[coverage.exclude]]
module = "fxe_pix_out"
text = ["beat_pixels[slot] = earlier_slots[slot] ? previous[slot] : placed[slot]"]
reason = "at LANES = 8 every group starts on a beat boundary, so no slot lies before its offset; the arm serves LANES 6 and 7, and a bench does not override parameters"

[[coverage.exclude]]
module = "fxe_reset_sync"
text = ["assign sync_rst_n = scan_mode ? rst_n : second_stage"]
reason = "the reset bypass acts only with scan_mode = 1, and scan_mode is 0 in functional use, the only use that the specification defines"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack", "u_cdc.config_request", "u_cdc.status_ack", "u_cdc.status_request"]
reason = "request and acknowledge levels of the configuration and status handshakes, each into a two-flop fxe_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "the core reset enters its two-flop synchronizer, whose output resets the clk domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_config_reset_sync.first_stage"]
reason = "the configuration reset enters its two-flop synchronizer, whose output resets the cfg_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_strip", "u_cdc.held_line", "u_cdc.held_frames", "u_cdc.held_busy", "u_cdc.held_framing_error"]
reason = "status words held in clk from the raise of status_request until its acknowledge; the register side loads them only while its synchronized copy of status_request is high and its acknowledge low, and never from the first transfer seen after a configuration reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_width", "u_cdc.held_height", "u_cdc.held_fraction", "u_cdc.held_error", "u_cdc.held_enable"]
reason = "configuration words held in cfg_clk from the raise of config_ack until the request falls; the core loads them when its synchronized copy of config_ack rises"

# PORTS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["pix_tdata[30]", "pix_tdata[31]", "pix_tdata[62]", "pix_tdata[63]", "pix_tdata[94]", "pix_tdata[95]",
         "pix_tdata[126]", "pix_tdata[127]", "pix_tdata[158]", "pix_tdata[159]", "pix_tdata[190]", "pix_tdata[191]",
         "pix_tdata[222]", "pix_tdata[223]", "pix_tdata[254]", "pix_tdata[255]"]
reason = "bits 31:30 of each 32-bit pixel slot are unused and driven 0 (interface.rst, pixel stream)"

[[allow]]
what = "constant_output"
names = ["reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has fields above bit 27, and unused bits read 0"

[[allow]]
what = "unread_input"
names = ["frame_tdata[30]", "frame_tdata[31]", "frame_tdata[62]", "frame_tdata[63]", "frame_tdata[94]",
         "frame_tdata[95]", "frame_tdata[126]", "frame_tdata[127]", "frame_tdata[158]", "frame_tdata[159]",
         "frame_tdata[190]", "frame_tdata[191]", "frame_tdata[222]", "frame_tdata[223]", "frame_tdata[254]",
         "frame_tdata[255]", "vec_tdata[48]", "vec_tdata[49]", "vec_tdata[50]", "vec_tdata[51]", "vec_tdata[52]",
         "vec_tdata[53]", "vec_tdata[54]", "vec_tdata[55]", "vec_tdata[56]", "vec_tdata[57]", "vec_tdata[58]",
         "vec_tdata[59]", "vec_tdata[60]", "vec_tdata[61]", "vec_tdata[62]", "vec_tdata[63]"]
reason = "unused bits of the frame stream's 32-bit pixel slots and of the vector word, ignored by the specification"


[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
         "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
         "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field lies above bit 11"
