// Test top that holds one fxe and gives each of its ports a register of its own.
module fxe_top (
    input logic clk,
    input logic cfg_clk
);

  // BLOCK PORTS
  logic [255:0] frame_tdata;
  logic         frame_tvalid;
  logic         frame_tlast;
  logic [1:0]   frame_tuser;
  logic         frame_tready;
  logic [63:0]  vec_tdata;
  logic         vec_tvalid;
  logic         vec_tlast;
  logic [1:0]   vec_tuser;
  logic         vec_tready;
  logic [255:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tlast;
  logic [1:0]   pix_tuser;
  logic         pix_tready;
  logic         reg_req;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         scan_en;
  logic         scan_mode;
  logic         rst_n;
  logic         cfg_rst_n;

  fxe u_fxe (
      .clk         (clk),
      .cfg_clk     (cfg_clk),
      .rst_n       (rst_n),
      .cfg_rst_n   (cfg_rst_n),
      .frame_tdata (frame_tdata),
      .frame_tvalid(frame_tvalid),
      .frame_tlast (frame_tlast),
      .frame_tuser (frame_tuser),
      .frame_tready(frame_tready),
      .vec_tdata   (vec_tdata),
      .vec_tvalid  (vec_tvalid),
      .vec_tlast   (vec_tlast),
      .vec_tuser   (vec_tuser),
      .vec_tready  (vec_tready),
      .pix_tdata   (pix_tdata),
      .pix_tvalid  (pix_tvalid),
      .pix_tlast   (pix_tlast),
      .pix_tuser   (pix_tuser),
      .pix_tready  (pix_tready),
      .reg_req     (reg_req),
      .reg_write   (reg_write),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata),
      .reg_ack     (reg_ack),
      .reg_rdata   (reg_rdata),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode)
  );

  // CLK INPUTS
  // Each launch register toggles and drives the block's pin through the BUFx2 that the block's budgets assume.
  logic [339:0] core_launch;
  assign {frame_tdata, frame_tvalid, frame_tlast, frame_tuser,
          vec_tdata, vec_tvalid, vec_tlast, vec_tuser,
          pix_tready, scan_in[7:0], scan_en, scan_mode, rst_n} = core_launch;

  logic [339:0] core_toggle;

  for (genvar index = 0; index < $bits(core_launch); index++) begin : g_core_launch
    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK(clk),
        .D  (core_toggle[index]),
        .QN (core_toggle[index])
    );
    BUFx2_ASAP7_75t_L u_drive (
        .A(core_toggle[index]),
        .Y(core_launch[index])
    );
  end

  // CFG_CLK INPUTS
  logic [41:0] cfg_launch;
  assign {reg_req, reg_write, reg_addr, reg_wdata, scan_in[8], cfg_rst_n} = cfg_launch;

  logic [41:0] cfg_toggle;

  for (genvar index = 0; index < $bits(cfg_launch); index++) begin : g_cfg_launch
    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK(cfg_clk),
        .D  (cfg_toggle[index]),
        .QN (cfg_toggle[index])
    );
    BUFx2_ASAP7_75t_L u_drive (
        .A(cfg_toggle[index]),
        .Y(cfg_launch[index])
    );
  end

  // CLK OUTPUTS
  logic [269:0] core_capture;
  assign core_capture = {frame_tready, vec_tready, pix_tdata, pix_tvalid, pix_tlast, pix_tuser, scan_out[7:0]};

  for (genvar index = 0; index < $bits(core_capture); index++) begin : g_core_capture
    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK(clk),
        .D  (core_capture[index]),
        .QN ()
    );
  end

  // CFG_CLK OUTPUTS
  logic [33:0] cfg_capture;
  assign cfg_capture = {reg_ack, reg_rdata, scan_out[8]};

  for (genvar index = 0; index < $bits(cfg_capture); index++) begin : g_cfg_capture
    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK(cfg_clk),
        .D  (cfg_capture[index]),
        .QN ()
    );
  end

endmodule
