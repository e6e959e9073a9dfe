# floorplan
set design_name tamegan_acq
set die_size {2814.72 1874.88}
set core_utilization 0.52
set utilization_tolerance 0.01
set die_aspect 1.5
set core_margin 20.0
set macro_halo 40.0
set macro_gap 80.0
set site CoreSite

# macro rows, west to east
set north_row {snap0 snap1 code}
set middle_row {wb0a acc wb1a}
set south_row {wb0b wb1b}
set south_channel_share 0.6

# macro roles by master and instance name
set macro_roles {
  snap0 {RM_IHPSG13_1P_2048x64_c2_bm_bist snap0}
  snap1 {RM_IHPSG13_1P_2048x64_c2_bm_bist snap1}
  code {RM_IHPSG13_1P_1024x64_c2_bm_bist code}
  acc {RM_IHPSG13_1P_1024x64_c2_bm_bist acc}
  wb0a {RM_IHPSG13_2P_512x32_c2_bm_bist {(unit|butterfly)0.*bank_a}}
  wb0b {RM_IHPSG13_2P_512x32_c2_bm_bist {(unit|butterfly)0.*bank_b}}
  wb1a {RM_IHPSG13_2P_512x32_c2_bm_bist {(unit|butterfly)1.*bank_a}}
  wb1b {RM_IHPSG13_2P_512x32_c2_bm_bist {(unit|butterfly)1.*bank_b}}
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# routing
set signal_layers {Metal1 Metal5}
set min_route_layer Metal2

# scan
# Chains stay inside one clock domain, in proportion to the domains' flop
# counts (about 4,100 clk and 650 ctl_clk flops), so no chain needs a lockup
# latch. The shift constraints time each chain's ports against this clock.
set scan_chains 8
set scan_chain_clocks {clk clk clk clk clk clk clk ctl_clk}
set scan_chain_spread 1.15

# spares
set spare_pitch 210.0
set spare_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_distance 150.0

# placement
set place_density 0.60
