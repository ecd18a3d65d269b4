package vre_core_pkg;

  typedef struct packed {
    logic        done;
    logic [2:0][15:0] colour;
    logic [15:0] trans;
    logic [9:0]  k_out;
    logic [9:0]  k_next;
  } ray_state_t;

  typedef struct packed {
    logic [9:0]       steps;
    logic [2:0][23:0] pixel_u;
    logic [2:0][23:0] pixel_v;
    logic [2:0][17:0] step;
    logic [2:0][11:0] recip_m;
    logic [2:0][3:0]  recip_e;
    logic [7:0]       opacity_lo;
    logic [7:0]       opacity_slope;
    logic [2:0][7:0]  colour_lo;
    logic [2:0][7:0]  colour_hi;
    logic [7:0]       ambient;
    logic [7:0]       diffuse;
    logic [15:0]      terminate;
    logic [2:0][7:0]  background;
  } frame_cfg_t;

  typedef struct packed {
    logic             epoch;
    logic [2:0]       first_layer;
    logic [2:0]       last_layer;
    logic [2:0][7:0]  low;
    logic [2:0][8:0]  high;
  } slot_geom_t;

  typedef struct packed {
    logic [7:0]       ray;
    logic             slot;
    ray_state_t       state;
    logic [2:0][28:0] pos;
  } visit_t;

  typedef struct packed {
    logic [7:0]  ray;
    logic [9:0]  k_out;
    logic [15:0] trans;
    logic [2:0][15:0] colour;
  } visit_info_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       done;
    logic [9:0] k_end;
  } sample_tag_t;

endpackage
