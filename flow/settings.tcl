# ============================================================================
# settings.tcl : floorplan, pin and placement settings of lenc
# ============================================================================
# Lengths in um, areas in um2.

# ============================================================================
# Outline
# ============================================================================
# The core is sized from the synthesized cell area. Scan, hold buffers, taps
# and the clock tree add about a quarter to it before routing.
set utilization           0.52
set aspect_ratio          1.40
set cell_growth           1.25

# A placed layout is held to these within the margins, because the clock
# tree and hold buffers are still to come and the height is rounded to
# whole steps.
set utilization_margin    0.04
set aspect_margin         0.02

# Target of the first floorplan, from the plan's estimate of the cells
set planned_cell_area     9400
set planned_macro_area    22940
set planned_core_width    295
set planned_core_height   211

# Frozen outline. The first routed pass held 35,050 um2 of cells, taps and
# macros, which at 52% and 1.4:1 gives this core after rounding the height
# to the bank pin grid (runs/2026-12-20_outline.rst).
set routed_area           35050
set core_width            308.448
set core_height           220.32

# Die margin and core height are multiples of 2.16 um, eight rows of
# 0.27 um that are also 45 tracks of M4, so the pins of both bank rows
# land on M4 tracks.
set site_width            0.054
set core_margin           2.16
set core_height_step      2.16

# ============================================================================
# Macros
# ============================================================================
set bank_master           fakeram_256x128
set buffer_master         fakeregfile_64x64
set bank_count            16
set buffer_count          2

# Instance names give each bank's stream and subblock (slice).
set bank_name_pattern     {stream\D*(\d+)\D.*slice\D*(\d+)}

# Each row holds four facing pairs, MY on the left and R0 on the right,
# with a lane channel between the pin edges and the pairs back to back.
set lane_channel          15.0
set bank_orient_left      MY
set bank_orient_right     R0

# The two codeword-buffer macros stand back to back at the middle band,
# pins out, at this fraction of the west region from its west edge.
set buffer_position       0.62
set buffer_orient_left    R0
set buffer_orient_right   MY

# ============================================================================
# Keep-outs
# ============================================================================
# Halos keep cells off the macro edges. Each lane channel and the middle
# band are held below full density, to leave sites for hold buffers and
# the late change beside the bank pins (global placement only).
set macro_halo            1.0
set channel_density       70
set band_density          80

# ============================================================================
# Pins
# ============================================================================
# Sides by port pattern. The LLR buses stand over the bank columns in the
# same bit order on both edges, the stream outputs at the middle band. On
# the west edge the clocks and resets stand at the middle, the registers
# and descriptors north of them, data in and scan south.
set pins_north            {llr_in*}
set pins_south            {llr_out*}
set pins_east             {stream*}
set pins_west_north       {axi_* desc_*}
set pins_west_middle      {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en}
set pins_west_south       {din_* scan_in* scan_out*}
set west_middle_window    6.0

set pin_layers_vertical   {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_depth             0.4

# ============================================================================
# Taps
# ============================================================================
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25

# ============================================================================
# Routing and placement
# ============================================================================
# Signals are routed on M2 to M7, and M1 carries the cell pins and rails.
set signal_layer_low      M2
set signal_layer_high     M7
set clock_layer_low       M4
set clock_layer_high      M7

set place_density         0.62
set port_buffer           BUFx2_ASAP7_75t_L

# ============================================================================
# Spare cells
# ============================================================================
# Half the diagonal of a 35 um grid square is 24.7 um, so every point of
# the standard-cell area lies within about 25 um of a cluster. Grid points
# that land closer than the merge distance after moving off a macro are
# one cluster. Bus clusters stand about every 50 um along the middle band.
set spare_pitch           35.0
set spare_reach           25.0
set spare_merge           12.0
set bus_spacing           50.0

# ============================================================================
# Scan
# ============================================================================
# Synchronizer flops are not scanned. Chains 0 to 14 run on clk_core, chain
# 15 on clk_reg.
set sync_name_pattern     {u_sync\.stage_}
set scan_chains_core      15
set scan_chain_reg        15
set scan_enable_port      scan_en
set scan_twins            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
