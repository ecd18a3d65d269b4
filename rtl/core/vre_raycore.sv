module vre_raycore
  import vre_core_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   core_id,

  input  logic         bk_valid,
  input  logic [1:0]   bk_kind,
  input  logic [3:0]   bk_mask,
  input  logic [14:0]  bk_brick,
  input  logic [7:0]   bk_row,
  input  logic [4:0]   bk_shift,
  input  logic         bk_part,
  input  logic         bk_first,
  input  logic         bk_last,
  input  logic [255:0] bk_data,
  output logic         bk_ready,

  output logic         px_valid,
  output logic [31:0]  px_data,
  input  logic         px_ready,

  output logic         st_tile_done,
  output logic         st_sample,
  output logic         st_stranded,
  output logic         st_idle,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // reset pipeline
  logic [1:0] reset_pipe;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign reset_n = reset_pipe[1];

  // the core number is a static tie, registered here to take it off the input budget
  logic [1:0] core_number;

  always_ff @(posedge clk) begin
    core_number <= core_id;
  end

  // brick fill
  logic [7:0]       echo_write_enable;
  logic [6:0]       echo_write_address;
  logic [1:0][63:0] echo_write_data;
  logic [1:0][63:0] echo_write_mask;
  logic [3:0]       shadow_write_enable;
  logic [5:0]       shadow_write_address;
  logic [63:0]      shadow_write_data;
  logic [63:0]      shadow_write_mask;
  frame_cfg_t       cfg;
  logic [1:0][2:0][23:0] tile_base;
  slot_geom_t [1:0] geom;
  logic             row_beat;
  logic             brick_open;
  logic             brick_loaded;
  logic             event_slot;
  logic             tile_end;
  logic             fill_epoch;

  vre_core_fill u_fill (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .core_id              (core_number),
    .bk_valid             (bk_valid),
    .bk_kind              (bk_kind),
    .bk_mask              (bk_mask),
    .bk_brick             (bk_brick),
    .bk_row               (bk_row),
    .bk_shift             (bk_shift),
    .bk_part              (bk_part),
    .bk_first             (bk_first),
    .bk_last              (bk_last),
    .bk_data              (bk_data),
    .echo_write_enable    (echo_write_enable),
    .echo_write_address   (echo_write_address),
    .echo_write_data      (echo_write_data),
    .echo_write_mask      (echo_write_mask),
    .shadow_write_enable  (shadow_write_enable),
    .shadow_write_address (shadow_write_address),
    .shadow_write_data    (shadow_write_data),
    .shadow_write_mask    (shadow_write_mask),
    .cfg                  (cfg),
    .tile_base            (tile_base),
    .geom                 (geom),
    .row_beat             (row_beat),
    .brick_open           (brick_open),
    .brick_loaded         (brick_loaded),
    .event_slot           (event_slot),
    .tile_end             (tile_end),
    .fill_epoch           (fill_epoch)
  );

  // slot state
  logic [1:0] occupied;
  logic [1:0] loaded;
  logic [1:0] swept;
  logic       head_slot;
  logic       tile_pending;
  logic       readout_allowed;
  logic       visit_issue;
  logic       issue_slot;
  logic [1:0] hit_any;
  logic       visit_read;
  logic       read_slot;
  logic       sweep_finish;
  logic       finish_slot;
  logic       readout_finish;
  logic       writeback_valid;
  logic [7:0] writeback_ray;
  ray_state_t writeback_state;

  vre_core_slots u_slots (
    .clk             (clk),
    .reset_n         (reset_n),
    .brick_open      (brick_open),
    .brick_loaded    (brick_loaded),
    .event_slot      (event_slot),
    .tile_end        (tile_end),
    .fill_epoch      (fill_epoch),
    .slot_epoch      ({geom[1].epoch, geom[0].epoch}),
    .visit_issue     (visit_issue),
    .issue_slot      (issue_slot),
    .visit_read      (visit_read),
    .read_slot       (read_slot),
    .hit_any         (hit_any),
    .sweep_finish    (sweep_finish),
    .finish_slot     (finish_slot),
    .readout_finish  (readout_finish),
    .occupied        (occupied),
    .loaded          (loaded),
    .swept           (swept),
    .head_slot       (head_slot),
    .tile_pending    (tile_pending),
    .readout_allowed (readout_allowed),
    .bk_ready        (bk_ready)
  );

  // busy and fresh rays
  logic [7:0] scan_ray;
  logic       scan_busy;
  logic [7:0] sweep_ray;
  logic       scan_fresh;
  logic       scan_step;
  logic [1:0][7:0] visit_ray;
  logic [1:0] visit_fresh;
  logic [8:0] readout_pointer;
  logic       readout_fresh;
  logic       readout_pending;
  logic       readout_busy;
  logic       entered;
  logic [7:0] entered_ray;
  logic       renew;

  vre_core_raymap u_raymap (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .scan_ray      (scan_ray),
    .scan_step     (scan_step),
    .scan_busy     (scan_busy),
    .scan_fresh    (scan_fresh),
    .visit_ray     (visit_ray),
    .visit_fresh   (visit_fresh),
    .readout_ray   (readout_pointer[7:0]),
    .readout_fresh (readout_fresh),
    .readout_pending (readout_pending),
    .readout_busy  (readout_busy),
    .mark_pending  (entered),
    .pending_ray   (entered_ray),
    .mark_busy     (visit_issue),
    .busy_ray      (sweep_ray),
    .retire        (writeback_valid),
    .retire_ray    (writeback_ray),
    .renew         (renew),
    .renew_ray     (readout_pointer[7:0])
  );

  // ray-state memory
  logic         readout_request;
  logic         readout_grant;
  logic         sweep_request;
  logic [7:0]   sweep_read_ray;
  logic         retire_ahead;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  ray_state_t   ram_state;

  vre_core_port u_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .writeback_valid (writeback_valid),
    .writeback_ray   (writeback_ray),
    .writeback_state (writeback_state),
    .readout_request (readout_request),
    .readout_ray     (readout_pointer[7:0]),
    .readout_grant   (readout_grant),
    .sweep_request   (sweep_request),
    .sweep_ray       (sweep_read_ray),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data)
  );

  // The SRAM views draw their clock power on every edge, enabled or not, so each
  // macro clock pin is gated by the enable that the macro itself samples.
  logic ram_clock;

  vre_clock_gate u_ray_state_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clock (ram_clock)
  );

  vre_ram_256x128 u_ray_state (
    .clock      (ram_clock),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  assign ram_state = ram_read_data[$bits(ray_state_t)-1:0];

  // ray scheduler
  logic   visit_valid;
  visit_t visit;
  logic   visit_take;

  vre_core_sweep u_sweep (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .steps           (cfg.steps),
    .pixel_u         (cfg.pixel_u),
    .pixel_v         (cfg.pixel_v),
    .step            (cfg.step),
    .recip_m         (cfg.recip_m),
    .recip_e         (cfg.recip_e),
    .tile_base       (tile_base),
    .geom            (geom),
    .occupied        (occupied),
    .loaded          (loaded),
    .swept           (swept),
    .head_slot       (head_slot),
    .tile_pending    (tile_pending),
    .fill_epoch      (fill_epoch),
    .readout_pointer (readout_pointer),
    .scan_ray        (scan_ray),
    .scan_step       (scan_step),
    .scan_busy       (scan_busy),
    .sweep_ray       (sweep_ray),
    .scan_fresh      (scan_fresh),
    .visit_fresh     (visit_fresh),
    .visit_ray       (visit_ray),
    .retire_ahead    (retire_ahead),
    .read_request    (sweep_request),
    .read_ray        (sweep_read_ray),
    .ram_state       (ram_state),
    .visit_issue     (visit_issue),
    .issue_slot      (issue_slot),
    .hit_any         (hit_any),
    .entered         (entered),
    .entered_ray     (entered_ray),
    .sweep_finish    (sweep_finish),
    .finish_slot     (finish_slot),
    .visit_valid     (visit_valid),
    .visit           (visit),
    .visit_take      (visit_take)
  );

  // ray stepper
  logic             info_full;
  logic             info_push;
  visit_info_t      info;
  sample_tag_t      step_tag;
  logic             step_slot;
  logic [2:0][28:0] step_position;

  vre_core_stepper u_stepper (
    .clk         (clk),
    .reset_n     (reset_n),
    .step        (cfg.step),
    .geom        (geom),
    .visit_valid (visit_valid),
    .visit       (visit),
    .visit_take  (visit_take),
    .info_full   (info_full),
    .info_push   (info_push),
    .info        (info),
    .tag         (step_tag),
    .slot        (step_slot),
    .position    (step_position)
  );

  // bank addresses
  logic             read_enable;
  logic [7:0][6:0]  echo_read_address;
  logic [3:0][5:0]  shadow_read_address;
  logic [1:0][2:0]  echo_lane;
  logic [2:0]       echo_odd;
  logic [2:0][5:0]  echo_fraction;
  logic [2:0]       shadow_column;
  logic [1:0]       shadow_odd;
  logic [2:0][5:0]  shadow_fraction;
  sample_tag_t      read_tag;

  vre_core_locate u_locate (
    .clk             (clk),
    .reset_n         (reset_n),
    .geom            (geom),
    .tag_in          (step_tag),
    .slot_in         (step_slot),
    .position        (step_position),
    .read_enable     (read_enable),
    .echo_address    (echo_read_address),
    .shadow_address  (shadow_read_address),
    .echo_lane       (echo_lane),
    .echo_odd        (echo_odd),
    .echo_fraction   (echo_fraction),
    .shadow_column   (shadow_column),
    .shadow_odd      (shadow_odd),
    .shadow_fraction (shadow_fraction),
    .tag_out         (read_tag)
  );

  // a visit's last bank read ends its hold on the slot
  assign visit_read = read_tag.valid && read_tag.last;
  assign read_slot  = echo_read_address[0][6];

  // echo and shadow banks
  logic [7:0][63:0] echo_read_data;
  logic [3:0][63:0] shadow_read_data;

  for (genvar b = 0; b < 8; b++) begin : g_echo
    logic read_clock;
    logic write_clock;

    vre_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clock (read_clock)
    );

    vre_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (echo_write_enable[b]),
      .test_enable (scan_en),
      .gated_clock (write_clock)
    );

    vre_rf_128x64 u_bank (
      .read_clock    (read_clock),
      .read_enable   (read_enable),
      .read_address  (echo_read_address[b]),
      .read_data     (echo_read_data[b]),
      .write_clock   (write_clock),
      .write_enable  (echo_write_enable[b]),
      .write_address (echo_write_address),
      .write_data    (echo_write_data[b % 2]),
      .write_mask    (echo_write_mask[b % 2])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_shadow
    logic read_clock;
    logic write_clock;

    vre_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clock (read_clock)
    );

    vre_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (shadow_write_enable[b]),
      .test_enable (scan_en),
      .gated_clock (write_clock)
    );

    vre_rf_64x64 u_bank (
      .read_clock    (read_clock),
      .read_enable   (read_enable),
      .read_address  (shadow_read_address[b]),
      .read_data     (shadow_read_data[b]),
      .write_clock   (write_clock),
      .write_enable  (shadow_write_enable[b]),
      .write_address (shadow_write_address),
      .write_data    (shadow_write_data),
      .write_mask    (shadow_write_mask)
    );
  end

  // samplers
  logic [7:0]  echo_value;
  logic [7:0]  shadow_value;
  sample_tag_t value_tag;

  vre_core_echo_sampler u_echo (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_data (echo_read_data),
    .lane      (echo_lane),
    .odd       (echo_odd),
    .fraction  (echo_fraction),
    .tag_in    (read_tag),
    .value     (echo_value),
    .tag_out   (value_tag)
  );

  vre_core_shadow_sampler u_shadow (
    .clk       (clk),
    .read_data (shadow_read_data),
    .column    (shadow_column),
    .odd       (shadow_odd),
    .fraction  (shadow_fraction),
    .value     (shadow_value)
  );

  // classification and shading
  logic [7:0]      alpha;
  logic [2:0][7:0] lit;
  sample_tag_t     shade_tag;

  vre_core_shade u_shade (
    .clk     (clk),
    .reset_n (reset_n),
    .opacity_lo    (cfg.opacity_lo),
    .opacity_slope (cfg.opacity_slope),
    .colour_lo     (cfg.colour_lo),
    .colour_hi     (cfg.colour_hi),
    .ambient       (cfg.ambient),
    .diffuse       (cfg.diffuse),
    .echo    (echo_value),
    .shadow  (shadow_value),
    .tag_in  (value_tag),
    .alpha   (alpha),
    .lit     (lit),
    .tag_out (shade_tag),
    .last_ahead (retire_ahead)
  );

  // compositor
  logic composite_busy;

  vre_core_composite u_composite (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .terminate       (cfg.terminate),
    .info_push       (info_push),
    .info            (info),
    .info_full       (info_full),
    .alpha           (alpha),
    .lit             (lit),
    .tag_in          (shade_tag),
    .sample          (st_sample),
    .writeback_valid (writeback_valid),
    .writeback_ray   (writeback_ray),
    .writeback_state (writeback_state),
    .busy            (composite_busy)
  );

  // pixel output
  logic pixel_busy;

  vre_core_pixel u_pixel (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .background      (cfg.background),
    .readout_allowed (readout_allowed),
    .readout_pointer (readout_pointer),
    .readout_finish  (readout_finish),
    .readout_request (readout_request),
    .readout_grant   (readout_grant),
    .readout_fresh   (readout_fresh),
    .readout_pending (readout_pending),
    .readout_busy    (readout_busy),
    .renew           (renew),
    .ram_trans       (ram_state.trans),
    .ram_colour      (ram_state.colour),
    .ram_done        (ram_state.done),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_ready        (px_ready),
    .st_tile_done    (st_tile_done),
    .st_stranded     (st_stranded),
    .busy            (pixel_busy)
  );

  // idle status, low from the first beat of a brick on the bus
  logic beat_arriving;

  assign beat_arriving = bk_valid && bk_mask[core_number] && !bk_kind[1];

  always_ff @(posedge clk) begin
    if (!reset_n)
      st_idle <= 1'b0;
    else
      st_idle <= occupied == 2'b00 && !beat_arriving && !row_beat && !brick_open && !tile_pending && !composite_busy && !pixel_busy;
  end

endmodule
