module vre_core_locate
  import vre_core_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  slot_geom_t [1:0] geom,

  input  sample_tag_t      tag_in,
  input  logic             slot_in,
  input  logic [2:0][28:0] position,

  output logic             read_enable,
  output logic [7:0][6:0]  echo_address,
  output logic [3:0][5:0]  shadow_address,
  output logic [1:0][2:0]  echo_lane,
  output logic [2:0]       echo_odd,
  output logic [2:0][5:0]  echo_fraction,
  output logic [2:0]       shadow_column,
  output logic [1:0]       shadow_odd,
  output logic [2:0][5:0]  shadow_fraction,
  output sample_tag_t      tag_out
);

  // clamped voxel and fraction
  logic [2:0][7:0] voxel;
  logic [2:0][5:0] fraction;
  logic            slot;
  sample_tag_t     tag;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      if (position[a][28]) begin
        voxel[a]     <= 8'd0;
        fraction[a] <= 6'd0;
      end else if (position[a][27:16] >= 12'd255) begin
        voxel[a]     <= 8'd254;
        fraction[a] <= 6'd63;
      end else begin
        voxel[a]     <= position[a][23:16];
        fraction[a] <= position[a][15:10];
      end
    end
    slot <= slot_in;
    tag  <= tag_in;
    if (!reset_n)
      tag.valid <= 1'b0;
  end

  // brick-local echo and shadow cells
  logic [2:0][3:0] local_cell;
  logic [2:0][2:0] half_even;
  logic [2:0][2:0] half_odd;
  logic [2:0][6:0] shadow_cell;
  logic [2:0][5:0] shadow_frac;
  logic [2:0][2:0] shadow_local;
  logic [2:1][1:0] shadow_even;
  logic [2:1][1:0] shadow_odd_half;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      local_cell[a] = 4'(voxel[a] - geom[slot].low[a]);
      half_odd[a]   = local_cell[a][3:1];
      half_even[a]  = half_odd[a] + {2'b00, local_cell[a][0]};

      if (voxel[a] == 8'd254) begin
        shadow_cell[a] = 7'd126;
        shadow_frac[a] = 6'd63;
      end else begin
        shadow_cell[a] = voxel[a][7:1];
        shadow_frac[a] = {voxel[a][0], fraction[a][5:1]};
      end
      shadow_local[a] = 3'(shadow_cell[a] - geom[slot].low[a][7:1]);
    end
    for (int a = 1; a < 3; a++) begin
      shadow_odd_half[a] = shadow_local[a][2:1];
      shadow_even[a]     = shadow_odd_half[a] + {1'b0, shadow_local[a][0]};
    end
  end

  // bank read addresses
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_enable <= 1'b0;
    else
      read_enable <= tag.valid;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      echo_address[b] <= {slot,
                          b[2] ? half_odd[2] : half_even[2],
                          b[1] ? half_odd[1] : half_even[1]};
    for (int b = 0; b < 4; b++)
      shadow_address[b] <= {1'b0, slot,
                            b[1] ? shadow_odd_half[2] : shadow_even[2],
                            b[0] ? shadow_odd_half[1] : shadow_even[1]};
    echo_lane[0]    <= half_even[0];
    echo_lane[1]    <= half_odd[0];
    shadow_column   <= shadow_local[0];
    for (int a = 0; a < 3; a++)
      echo_odd[a] <= local_cell[a][0];
    shadow_odd      <= {shadow_local[2][0], shadow_local[1][0]};
    echo_fraction   <= fraction;
    shadow_fraction <= shadow_frac;
    tag_out         <= tag;
    if (!reset_n)
      tag_out.valid <= 1'b0;
  end

endmodule
