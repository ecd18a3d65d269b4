module vre_top #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          clk_lite,
  input  logic          rst_n,
  input  logic          s_axil_aresetn,

  output logic [3:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  output logic [3:0]    m_axi_awid,
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,

  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic [0:0]    m_axis_tuser,

  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [7:0]    s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]   scan_out
);

  // resets
  logic          core_rst_n;
  logic          core_open;
  logic          pixel_open;
  logic          dispatch_rst_n;
  logic          lite_rst_n;
  logic          lite_open;

  // commands, status and job copies
  logic [2:0]    command;
  logic          start_frame;
  logic          start_refresh;
  logic          stop;
  logic          walk_stop;
  logic          frame_busy;
  logic          refresh_busy;
  logic          idle;
  logic [6:0]    event_hold;
  logic [31:0]   perf_samples;
  logic [31:0]   perf_cycles;

  logic [27:0]   echo_base;
  logic [27:0]   shadow_rd_base;
  logic [27:0]   shadow_wr_base;
  logic [4:0]    tiles_across;
  logic [4:0]    tiles_down;
  logic [1:0]    view_axis;
  logic [9:0]    view_steps;
  logic [71:0]   origin;
  logic [71:0]   pixel_u;
  logic [71:0]   pixel_v;
  logic [53:0]   step;
  logic [47:0]   recip;
  logic [17:0]   ratio_b;
  logic [17:0]   ratio_c;
  logic [15:0]   margin;
  logic [15:0]   opacity;
  logic [23:0]   colour_lo;
  logic [23:0]   colour_hi;
  logic [15:0]   light;
  logic [15:0]   terminate;
  logic [23:0]   background;
  logic          refresh_axis;
  logic [6:0]    refresh_first;
  logic [6:0]    refresh_last;
  logic [15:0]   refresh_opacity;
  logic [23:0]   blur;

  logic [27:0]   frame_echo_base;
  logic [27:0]   frame_shadow_base;
  logic [4:0]    frame_tiles_across;
  logic [4:0]    frame_tiles_down;
  logic [8:0]    frame_tiles;
  logic [1:0]    frame_axis;
  logic [9:0]    frame_steps;
  logic [71:0]   frame_origin;
  logic [71:0]   frame_pixel_u;
  logic [71:0]   frame_pixel_v;
  logic [2:0]    frame_step_negative;
  logic [17:0]   frame_ratio_b;
  logic [17:0]   frame_ratio_c;
  logic [15:0]   frame_margin;
  logic [221:0]  frame_header1;
  logic [27:0]   job_echo_base;
  logic [27:0]   job_shadow_base;
  logic          job_axis_y;
  logic [6:0]    job_first_slice;
  logic [6:0]    job_last_slice;
  logic [15:0]   job_ramp;
  logic [23:0]   job_blur;

  // memory clients
  logic          brick_ar_valid;
  logic [39:0]   brick_ar_addr;
  logic          brick_ar_two;
  logic          brick_ar_take;
  logic          prop_ar_valid;
  logic [39:0]   prop_ar_addr;
  logic          prop_ar_take;
  logic          prop_aw_valid;
  logic [39:0]   prop_aw_addr;
  logic          prop_aw_take;
  logic          prop_w_valid;
  logic [255:0]  prop_w_data;
  logic          prop_w_last;
  logic          prop_w_ready;
  logic          prop_write_open;
  logic          brick_r_valid;
  logic          prop_r_valid;
  logic [255:0]  r_data;
  logic          writes_pending;
  logic          rd_error;
  logic          wr_error;
  logic          drained;
  logic          frame_done;
  logic          refresh_done;

  // dispatcher
  logic [3:0]    credit_return;
  logic [3:0]    tile_return;
  logic [3:0]    sample;
  logic          stranded;
  logic          annotate_idle;
  logic [3:0]    descriptor_count;
  logic          descriptor_pop;
  logic          descriptor_push;
  logic [14:0]   descriptor_brick;
  logic [3:0]    descriptor_mask;
  logic          local_send;
  logic [1:0]    send_kind;
  logic          send_row;
  logic [71:0]   next_origin;

  // brick bus, annotation stage and hub stage
  logic          note_valid;
  logic [1:0]    note_kind;
  logic [3:0]    note_mask;
  logic [14:0]   note_brick;
  logic [7:0]    note_row;
  logic [4:0]    note_shift;
  logic          note_part;
  logic          note_first;
  logic          note_last;
  logic [255:0]  note_data;
  logic [3:0]         bk_valid;
  logic [3:0][1:0]    bk_kind;
  logic [3:0][3:0]    bk_mask;
  logic [3:0][14:0]   bk_brick;
  logic [3:0][7:0]    bk_row;
  logic [3:0][4:0]    bk_shift;
  logic [3:0]         bk_part;
  logic [3:0]         bk_first;
  logic [3:0]         bk_last;
  logic [3:0][255:0]  bk_data;

  // cores
  logic [3:0]    core_bk_ready;
  logic [3:0]    core_px_valid;
  logic [127:0]  core_px_data;
  logic [3:0]    core_px_ready;
  logic [3:0]    core_tile_done;
  logic [3:0]    core_sample;
  logic [3:0]    core_stranded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    core_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  // slice pair
  logic [3:0]    ram_ce;
  logic [3:0]    ram_we;
  logic [31:0]   ram_addr;
  logic [255:0]  ram_write_data;
  logic [1023:0] ram_read_data;

  vre_reset_pipe #(.STAGES(3)) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n),
    .port_open (core_open)
  );

  vre_reset_pipe #(.STAGES(2)) u_lite_reset (
    .clk       (clk_lite),
    .rst_in_n  (s_axil_aresetn),
    .rst_out_n (lite_rst_n),
    .port_open (lite_open)
  );

  // The dispatcher takes its reset through a register of its own, placed beside the walk,
  // and so enters and leaves reset one cycle after the rest of the top.
  always_ff @(posedge clk) begin
    dispatch_rst_n <= core_rst_n;
  end

  // At the release its inputs carry no event, and at the assertion its last outputs meet
  // neighbours that are already in reset.
  dispatch_release: assert property (@(posedge clk) disable iff (!rst_n)
    core_rst_n && !dispatch_rst_n |-> !start_frame && !walk_stop && credit_return == 4'h0 && tile_return == 4'h0
                                      && !descriptor_pop);

  dispatch_entry: assert property (@(posedge clk) disable iff (!rst_n)
    !core_rst_n && dispatch_rst_n |=> !core_rst_n);

  // The pixel port is gated by a copy of the core gate, placed beside the port, with the
  // same next state. Both registers carry keep, so that synthesis does not merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    pixel_open <= rst_n & core_rst_n;
  end

  pixel_gate: assert property (@(posedge clk) disable iff (!rst_n) pixel_open == core_open);

  vre_lite_regs #(.LANES(LANES)) u_lite_regs (
    .clk_lite        (clk_lite),
    .rst_lite_n      (lite_rst_n),
    .scan_en         (scan_en),
    .lite_open       (lite_open),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .command         (command),
    .frame_busy      (frame_busy),
    .refresh_busy    (refresh_busy),
    .idle            (idle),
    .core_reset      (~core_open),
    .event_hold      (event_hold),
    .perf_samples    (perf_samples),
    .perf_cycles     (perf_cycles),
    .echo_base       (echo_base),
    .shadow_rd_base  (shadow_rd_base),
    .shadow_wr_base  (shadow_wr_base),
    .tiles_across    (tiles_across),
    .tiles_down      (tiles_down),
    .view_axis       (view_axis),
    .view_steps      (view_steps),
    .origin          (origin),
    .pixel_u         (pixel_u),
    .pixel_v         (pixel_v),
    .step            (step),
    .recip           (recip),
    .ratio_b         (ratio_b),
    .ratio_c         (ratio_c),
    .margin          (margin),
    .opacity         (opacity),
    .colour_lo       (colour_lo),
    .colour_hi       (colour_hi),
    .light           (light),
    .terminate       (terminate),
    .background      (background),
    .refresh_axis    (refresh_axis),
    .refresh_first   (refresh_first),
    .refresh_last    (refresh_last),
    .refresh_opacity (refresh_opacity),
    .blur            (blur)
  );

  vre_control u_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .command             (command),
    .frame_done          (frame_done),
    .refresh_done        (refresh_done),
    .rd_error            (rd_error),
    .wr_error            (wr_error),
    .stranded            (stranded),
    .drained             (drained),
    .start_frame         (start_frame),
    .start_refresh       (start_refresh),
    .stop                (stop),
    .walk_stop           (walk_stop),
    .frame_busy          (frame_busy),
    .refresh_busy        (refresh_busy),
    .idle                (idle),
    .event_hold          (event_hold),
    .echo_base           (echo_base),
    .shadow_rd_base      (shadow_rd_base),
    .shadow_wr_base      (shadow_wr_base),
    .tiles_across        (tiles_across),
    .tiles_down          (tiles_down),
    .view_axis           (view_axis),
    .view_steps          (view_steps),
    .origin              (origin),
    .pixel_u             (pixel_u),
    .pixel_v             (pixel_v),
    .step                (step),
    .recip               (recip),
    .ratio_b             (ratio_b),
    .ratio_c             (ratio_c),
    .margin              (margin),
    .opacity             (opacity),
    .colour_lo           (colour_lo),
    .colour_hi           (colour_hi),
    .light               (light),
    .terminate           (terminate),
    .background          (background),
    .refresh_axis        (refresh_axis),
    .refresh_first       (refresh_first),
    .refresh_last        (refresh_last),
    .refresh_opacity     (refresh_opacity),
    .blur                (blur),
    .frame_echo_base     (frame_echo_base),
    .frame_shadow_base   (frame_shadow_base),
    .frame_tiles_across  (frame_tiles_across),
    .frame_tiles_down    (frame_tiles_down),
    .frame_tiles         (frame_tiles),
    .frame_axis          (frame_axis),
    .frame_steps         (frame_steps),
    .frame_origin        (frame_origin),
    .frame_pixel_u       (frame_pixel_u),
    .frame_pixel_v       (frame_pixel_v),
    .frame_step_negative (frame_step_negative),
    .frame_ratio_b       (frame_ratio_b),
    .frame_ratio_c       (frame_ratio_c),
    .frame_margin        (frame_margin),
    .frame_header1       (frame_header1),
    .refresh_echo_base   (job_echo_base),
    .refresh_shadow_base (job_shadow_base),
    .refresh_axis_y      (job_axis_y),
    .refresh_first_slice (job_first_slice),
    .refresh_last_slice  (job_last_slice),
    .refresh_ramp        (job_ramp),
    .refresh_blur        (job_blur)
  );

  vre_perf u_perf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start_frame (start_frame),
    .sample      (sample),
    .samples     (perf_samples),
    .cycles      (perf_cycles)
  );

  vre_memory u_memory (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .port_open       (core_open),
    .brick_ar_valid  (brick_ar_valid),
    .brick_ar_addr   (brick_ar_addr),
    .brick_ar_two    (brick_ar_two),
    .brick_ar_take   (brick_ar_take),
    .prop_ar_valid   (prop_ar_valid),
    .prop_ar_addr    (prop_ar_addr),
    .prop_ar_take    (prop_ar_take),
    .prop_aw_valid   (prop_aw_valid),
    .prop_aw_addr    (prop_aw_addr),
    .prop_aw_take    (prop_aw_take),
    .prop_w_valid    (prop_w_valid),
    .prop_w_data     (prop_w_data),
    .prop_w_last     (prop_w_last),
    .prop_w_ready    (prop_w_ready),
    .prop_write_open (prop_write_open),
    .brick_r_valid   (brick_r_valid),
    .prop_r_valid    (prop_r_valid),
    .r_data          (r_data),
    .writes_pending  (writes_pending),
    .rd_error        (rd_error),
    .wr_error        (wr_error),
    .drained         (drained),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready)
  );

  vre_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (dispatch_rst_n),
    .start_frame      (start_frame),
    .stop             (walk_stop),
    .echo_base        (frame_echo_base),
    .shadow_base      (frame_shadow_base),
    .tiles_across     (frame_tiles_across),
    .tiles_down       (frame_tiles_down),
    .axis             (frame_axis),
    .steps            (frame_steps),
    .step             (frame_header1[53:0]),
    .origin           (frame_origin),
    .pixel_u          (frame_pixel_u),
    .pixel_v          (frame_pixel_v),
    .step_negative    (frame_step_negative),
    .ratio_b          (frame_ratio_b),
    .ratio_c          (frame_ratio_c),
    .margin           (frame_margin),
    .credit_return    (credit_return),
    .tile_return      (tile_return),
    .annotate_idle    (annotate_idle),
    .descriptor_pop   (descriptor_pop),
    .descriptor_count (descriptor_count),
    .ar_valid         (brick_ar_valid),
    .ar_addr          (brick_ar_addr),
    .ar_two           (brick_ar_two),
    .ar_take          (brick_ar_take),
    .descriptor_push  (descriptor_push),
    .descriptor_brick (descriptor_brick),
    .descriptor_mask  (descriptor_mask),
    .local_send       (local_send),
    .send_kind        (send_kind),
    .send_row         (send_row),
    .next_origin      (next_origin)
  );

  vre_annotate u_annotate (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .descriptor_push  (descriptor_push),
    .descriptor_brick (descriptor_brick),
    .descriptor_mask  (descriptor_mask),
    .descriptor_count (descriptor_count),
    .descriptor_pop   (descriptor_pop),
    .idle             (annotate_idle),
    .r_valid          (brick_r_valid),
    .r_data           (r_data),
    .local_send       (local_send),
    .send_kind        (send_kind),
    .send_row         (send_row),
    .frame_origin     (frame_origin),
    .frame_pixel_u    (frame_pixel_u),
    .frame_pixel_v    (frame_pixel_v),
    .frame_steps      (frame_steps),
    .frame_header1    (frame_header1),
    .next_origin      (next_origin),
    .bk_valid         (note_valid),
    .bk_kind          (note_kind),
    .bk_mask          (note_mask),
    .bk_brick         (note_brick),
    .bk_row           (note_row),
    .bk_shift         (note_shift),
    .bk_part          (note_part),
    .bk_first         (note_first),
    .bk_last          (note_last),
    .bk_data          (note_data)
  );

  vre_brick_hub u_hub (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (note_valid),
    .in_kind        (note_kind),
    .in_mask        (note_mask),
    .in_brick       (note_brick),
    .in_row         (note_row),
    .in_shift       (note_shift),
    .in_part        (note_part),
    .in_first       (note_first),
    .in_last        (note_last),
    .in_data        (note_data),
    .bk_valid       (bk_valid),
    .bk_kind        (bk_kind),
    .bk_mask        (bk_mask),
    .bk_brick       (bk_brick),
    .bk_row         (bk_row),
    .bk_shift       (bk_shift),
    .bk_part        (bk_part),
    .bk_first       (bk_first),
    .bk_last        (bk_last),
    .bk_data        (bk_data),
    .core_bk_ready  (core_bk_ready),
    .core_tile_done (core_tile_done),
    .core_sample    (core_sample),
    .core_stranded  (core_stranded),
    .credit_return  (credit_return),
    .tile_return    (tile_return),
    .sample         (sample),
    .stranded       (stranded)
  );

  vre_propagate #(.LANES(LANES)) u_propagate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start_refresh  (start_refresh),
    .stop           (stop),
    .echo_base      (job_echo_base),
    .shadow_base    (job_shadow_base),
    .axis_y         (job_axis_y),
    .first_slice    (job_first_slice),
    .last_slice     (job_last_slice),
    .ramp           (job_ramp),
    .blur           (job_blur),
    .ar_valid       (prop_ar_valid),
    .ar_addr        (prop_ar_addr),
    .ar_take        (prop_ar_take),
    .r_valid        (prop_r_valid),
    .r_data         (r_data),
    .aw_valid       (prop_aw_valid),
    .aw_addr        (prop_aw_addr),
    .aw_take        (prop_aw_take),
    .w_valid        (prop_w_valid),
    .w_data         (prop_w_data),
    .w_last         (prop_w_last),
    .w_ready        (prop_w_ready),
    .write_open     (prop_write_open),
    .writes_pending (writes_pending),
    .refresh_done   (refresh_done),
    .ram_ce         (ram_ce),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data)
  );

  vre_slice_pair u_slice_pair (
    .clk        (clk),
    .ce         (ram_ce),
    .we         (ram_we),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  vre_pixel_merge u_pixel_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_open     (pixel_open),
    .start_frame   (start_frame),
    .frame_tiles   (frame_tiles),
    .px_valid      (core_px_valid),
    .px_data       (core_px_data),
    .px_ready      (core_px_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_done    (frame_done)
  );

  // ray cores, 0 south-west, 1 south-east, 2 north-west, 3 north-east
  vre_raycore u_core0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_id      (2'd0),
    .bk_valid     (bk_valid[0]),
    .bk_kind      (bk_kind[0]),
    .bk_mask      (bk_mask[0]),
    .bk_brick     (bk_brick[0]),
    .bk_row       (bk_row[0]),
    .bk_shift     (bk_shift[0]),
    .bk_part      (bk_part[0]),
    .bk_first     (bk_first[0]),
    .bk_last      (bk_last[0]),
    .bk_data      (bk_data[0]),
    .bk_ready     (core_bk_ready[0]),
    .px_valid     (core_px_valid[0]),
    .px_data      (core_px_data[31:0]),
    .px_ready     (core_px_ready[0]),
    .st_tile_done (core_tile_done[0]),
    .st_sample    (core_sample[0]),
    .st_stranded  (core_stranded[0]),
    .st_idle      (core_idle[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  vre_raycore u_core1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_id      (2'd1),
    .bk_valid     (bk_valid[1]),
    .bk_kind      (bk_kind[1]),
    .bk_mask      (bk_mask[1]),
    .bk_brick     (bk_brick[1]),
    .bk_row       (bk_row[1]),
    .bk_shift     (bk_shift[1]),
    .bk_part      (bk_part[1]),
    .bk_first     (bk_first[1]),
    .bk_last      (bk_last[1]),
    .bk_data      (bk_data[1]),
    .bk_ready     (core_bk_ready[1]),
    .px_valid     (core_px_valid[1]),
    .px_data      (core_px_data[63:32]),
    .px_ready     (core_px_ready[1]),
    .st_tile_done (core_tile_done[1]),
    .st_sample    (core_sample[1]),
    .st_stranded  (core_stranded[1]),
    .st_idle      (core_idle[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  vre_raycore u_core2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_id      (2'd2),
    .bk_valid     (bk_valid[2]),
    .bk_kind      (bk_kind[2]),
    .bk_mask      (bk_mask[2]),
    .bk_brick     (bk_brick[2]),
    .bk_row       (bk_row[2]),
    .bk_shift     (bk_shift[2]),
    .bk_part      (bk_part[2]),
    .bk_first     (bk_first[2]),
    .bk_last      (bk_last[2]),
    .bk_data      (bk_data[2]),
    .bk_ready     (core_bk_ready[2]),
    .px_valid     (core_px_valid[2]),
    .px_data      (core_px_data[95:64]),
    .px_ready     (core_px_ready[2]),
    .st_tile_done (core_tile_done[2]),
    .st_sample    (core_sample[2]),
    .st_stranded  (core_stranded[2]),
    .st_idle      (core_idle[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  vre_raycore u_core3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_id      (2'd3),
    .bk_valid     (bk_valid[3]),
    .bk_kind      (bk_kind[3]),
    .bk_mask      (bk_mask[3]),
    .bk_brick     (bk_brick[3]),
    .bk_row       (bk_row[3]),
    .bk_shift     (bk_shift[3]),
    .bk_part      (bk_part[3]),
    .bk_first     (bk_first[3]),
    .bk_last      (bk_last[3]),
    .bk_data      (bk_data[3]),
    .bk_ready     (core_bk_ready[3]),
    .px_valid     (core_px_valid[3]),
    .px_data      (core_px_data[127:96]),
    .px_ready     (core_px_ready[3]),
    .st_tile_done (core_tile_done[3]),
    .st_sample    (core_sample[3]),
    .st_stranded  (core_stranded[3]),
    .st_idle      (core_idle[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[10:8] = 3'b000;

endmodule
