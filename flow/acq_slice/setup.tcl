# ------------------------------------------------------------------------------
# setup.tcl : implementation settings of the search slice
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------
set design_name          acq_slice
set clock_port           clk_core
set macro_masters        {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set lib_corners          {slow {cells slow_1p08V_125C macros slow_1p08V_125C} typ {cells typ_1p20V_25C macros typ_1p20V_25C} fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}}
set dont_use_cells       {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# A slice 1,260 um wide and about 1,040 um high gives the top, two slices
# across and two high around the spine, an aspect of about 1.4.
set core_utilization     0.52
set core_width           1260.0

# From release 1.3 the outline stays that of releases 1.0 to 1.2 (275 rows of
# core), however many cells the RTL adds.
set core_rows            275
set site_name            CoreSite
set row_height           3.78
set site_width           0.48

# Macros by master, then their rows, north to south. Each macro sits flush
# with the core edge named. The two grids share a master, so their wrappers
# tell them apart.
set macro_master         {u_code RM_IHPSG13_1P_512x64_c2_bm_bist u_coh_data RM_IHPSG13_2P_512x32_c2_bm_bist u_coh_pilot RM_IHPSG13_2P_512x32_c2_bm_bist u_noncoh RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_row            {u_code north u_coh_data middle u_coh_pilot south u_noncoh south}
set macro_align          {u_code east u_coh_data east u_coh_pilot east u_noncoh west}
set macro_orient         {u_code R0 u_coh_data R0 u_coh_pilot MX u_noncoh MX}
set macro_halo_pin_edge  10.0
set macro_halo_other     5.0

# Share of the free height between the macro rows that goes to band A.
set band_a_share         0.55

# Pins on the west edge, at the north end beside the code memory's row, so
# that the top can turn the slice until they face the die's middle. The last
# few um at the corner stay free of pins.
set pin_side             west
set pin_row              north
set pin_corner_gap       10.0
set pin_layers_hor       {Metal3 Metal5}
set pin_layers_ver       {Metal2 Metal4}
set pin_keepout_depth    7.56
set pin_min_distance     0.84

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains          {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_port     scan_en
set test_mode_port       test_mode
set scan_flop_map        {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_sync_pattern    {*sync_stage1_q* *reset_stage1_q*}
set scan_band_height     40.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set pdn_rail_width       0.44
set pdn_tm1_width        2.2
set pdn_tm1_pitch        75.6
set pdn_tm1_offset       13.6
set pdn_macro_m5_width   2.0
set pdn_macro_m5_pitch   25.0
set pdn_macro_m5_offset  8.0

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# Groups by module at the k-means centres of the module's registers, enough
# of them for 90% of the registers to lie within 120 um of a group
# (specification, floorplan section). Every input is tied low, eight pins to
# a tie cell.
set spare_groups         {u_slot_seq 10 u_win_if 6 u_coh_update 14}
set spare_mix            {sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_a21o_2 sg13g2_mux2_1 sg13g2_sdfrbp_1 sg13g2_buf_4 sg13g2_tiehi}
set spare_tie_low        sg13g2_tielo
set spare_tie_loads      8

# Tie pairs of the metal revision bits in the register file
set metal_bit_pattern    {*.u_metal_bit.u_tie_*}
set metal_bits           0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density        0.60
set place_seed           1
set port_buffer_cell     sg13g2_buf_2

# Nets with more loads, the scan enable and resets among them, get buffer
# trees of this fanout after the scan chains are stitched.
set fanout_threshold     32
set fanout_limit         8
set fanout_buffers       {sg13g2_buf_4 sg13g2_buf_8}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_max_skew         0.12
set cts_max_latency      1.9

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
set setup_margin         0.0
set hold_margin          0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set signal_layer_min     Metal2
set signal_layer_max     Metal5
set clock_layer_min      Metal3
set clock_layer_max      Metal5
set groute_adjustment    {Metal2 0.5 Metal3 0.5 Metal4 0.1 Metal5 0.15}
set antenna_margin       15
set antenna_cell         sg13g2_antennanp
set antenna_blocks       {}
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap cells with their typical capacitance in pF. The target is the level's
# need (specification, power grid section), more than its free rows hold.
set decap_target         7500
set decap_cells          {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

# ------------------------------------------------------------------------------
# Drop estimate
# ------------------------------------------------------------------------------
set ir_activity          0.2
