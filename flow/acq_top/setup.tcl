# ------------------------------------------------------------------------------
# setup.tcl : implementation settings of the top level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------
set design_name          acq_top
set clock_port           clk_core
set macro_masters        {RM_IHPSG13_1P_256x64_c2_bm_bist}
set lib_corners          {slow {cells slow_1p08V_125C macros slow_1p08V_125C} typ {cells typ_1p20V_25C macros typ_1p20V_25C} fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}}
set dont_use_cells       {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set slice_views          build/acq_slice
set extra_lefs           [list $slice_views/acq_slice.lef]
set extra_libs           [list slow $slice_views/acq_slice_slow.lib typ $slice_views/acq_slice_typ.lib fast $slice_views/acq_slice_fast.lib]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilization     0.50
set site_name            CoreSite
set row_height           3.78
set site_width           0.48

# The spine is sized from the top's cells at the starting utilization, less
# the rows of the south channel. A channel along the south edge carries the
# clocks, resets and samples from the southwest corner to the spine. The
# slices' pin ends meet at the die's middle across their halos alone, and the
# north slices reach the north edge's last row.
set south_channel        30.0
set repeater_row         2
set middle_channel       10.0
set north_margin         10.0

# Margin beyond each slice's outer end, which carries the TopMetal1 bars
set slice_edge_margin    30.0

# From release 1.3 the die keeps the width of releases 1.0 to 1.2, however
# many cells the RTL adds to the spine.
set die_width_kept       2840.64

# Slices by column and row. The pins lie at the north end of a slice's west
# edge, so the west column is mirrored about y and the north row about x:
# every slice then faces the spine with its pin edge, and every pin region
# lies next to the die's middle.
set slice_column         {u_slice0 west u_slice1 west u_slice2 east u_slice3 east}
set slice_row            {u_slice0 south u_slice1 north u_slice2 south u_slice3 north}
set slice_orient         {u_slice0 MY u_slice1 R180 u_slice2 R0 u_slice3 MX}

# Halos of the slices and the assistance table, on the pin edge and elsewhere
set macro_halo_pin_edge  10.0
set macro_halo_other     5.0

# The assistance table stands upright at the spine's west side, pins east, at
# its south end, which carries fewer nets than the north end.
set macro_master         {u_assist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_orient         {u_assist R90}
set assist_offset        10.0

# Pin groups by edge and span, as shares of the die width.
set pins_southwest       {clk_core clk_smp clk_apb rst_core_n rst_smp_n smp_i* smp_q*}
set pins_north_west      {rst_apb_n apb_* res_*}
set pins_north_east      {test_mode scan_en scan_in* scan_out* mbist_*}
set pin_layers_hor       {Metal3 Metal5}
set pin_layers_ver       {Metal2 Metal4}
set pin_keepout_depth    7.56
set pin_min_distance     0.96

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains          {16 clk_core 17 clk_core 18 clk_smp 19 clk_apb}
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
# TopMetal1 straps come in pairs, VDD and VSS 37.8 um apart, every
# 151.2 um. Each strap's via stacks down to the rails block about five
# tracks of Metal2 to Metal5, and with a strap every 37.8 um the spine's
# middle, where about 650 nets cross, overflowed on 60 gcell edges in global
# routing. Pairs keep both nets' rails short beside the assistance table.
set pdn_rail_width       0.44
set pdn_tm1_width        2.2
set pdn_tm1_pitch        151.2
set pdn_tm1_pair         37.8

# TopMetal2 straps of 10 um carry the slices' current from the edge bars to
# the spine. At 6 um the spine's drop was 0.98% against the top's 1.0%.
set pdn_tm2_width        10.0
set pdn_tm2_pitch        60.0
set pdn_tm2_offset       20.0
set pdn_tap_length       30.0

# Edge bars on TopMetal1, one per net on each side in the margin beyond the
# slices' outer ends: centres in um from the nearer edge of the die. VDD lies
# 5 to 15 um and VSS 17 to 27 um in, 3 um clear of the slice.
set pdn_bar_width        10.0
set pdn_bar_inset        {VDD 10.0 VSS 22.0}

# Supply taps: the power sources of the top's limits file, which the grid
# script reads, so that both keep one list. Each must lie on the full-width
# TopMetal2 strap of its net, at the die's east or west edge.
set pdn_taps_file        signoff/acq_top.limits.toml

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# Groups by module at the k-means centres of the module's registers, enough
# of them for 90% of the registers to lie within 120 um of a group
# (specification, floorplan section). Every input is tied low, eight pins to
# a tie cell.
set spare_groups         {u_reg_file 10 u_scheduler 16 u_peak_sorter 6}
set spare_mix            {sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_a21o_2 sg13g2_mux2_1 sg13g2_sdfrbp_1 sg13g2_buf_4 sg13g2_tiehi}
set spare_tie_low        sg13g2_tielo
set spare_tie_loads      8

# Tie pairs of the metal revision bits in the register file
set metal_bit_pattern    {*.u_metal_bit.u_tie_*}
set metal_bits           4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density        0.50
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
set cts_max_skew         0.3
set cts_trunk_width      2

# Clocks whose trunks cross the die from the southwest corner, each about
# 2.5 to 3.1 mm long, get the double rule on their first three levels.
set cts_trunk_ports      {clk_core clk_apb}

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
set antenna_blocks       {acq_slice}
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap cells with their typical capacitance in pF. The target is the level's
# need (specification, power grid section), more than its free rows hold.
set decap_target         3190
set decap_cells          {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

# ------------------------------------------------------------------------------
# Drop estimate
# ------------------------------------------------------------------------------
set ir_activity          0.2
