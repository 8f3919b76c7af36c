# floorplan
set utilization 0.54
set width_to_height 1.4
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# outline steps of 8 rows and 45 M4 tracks, 8 sites and 9 M5 tracks
set row_pitch 2.16
set column_pitch 0.432

# the core stands two rows inside the die, which keeps the edge rails' vias
# inside it and the grid clear of the pins
set core_margin 0.54

set keepout_fraction 0.10
set keepout_origin {0.57 0.45}
set keepout_width_to_height 1.25
set keepout_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# rows stop two rows short of the keep-out, so that their edge rails reach
# the straps clear of its obstructions
set keepout_row_halo 0.54

set bank_channel 10.0
set macro_orientations {R0 MY}
set macro_row_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins in the order of the interface document
set west_pins {in_valid in_ready in_last in_data}
set east_pins {out_valid out_ready out_last out_data}
set south_clock_pins {clk rst_n}
set south_pins {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_irq scan_en scan_in scan_out}
set clock_pin_position 0.45
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_depth 0.24

# scan
set scan_master_pattern {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$}
set unscanned_pattern {(^|[./])u_(sync[^./]*|[^./]*reset[^./]*)[./]}

# power grid
set bump_pitch 50.0
set bump_size 16.0
# Sign-off's drop analysis takes the kit's sheet resistance, 0.38 to 0.40
# ohm a square on M6 to M9, so the upper grid is sized by its squares: in
# run signoff-k the grid of 1.6 um M8 and M9 straps and 0.544 um M7 straps,
# one of each per rail every 50 um, dropped 5.06% (VDD) and 9.18% (VSS),
# 25 to 40 mV even under the bumps. With M8 straps of 2.0 um every 10 um a
# rail and M9 straps of 10 um on that routed database (run ir-g1) the drop
# was 2.92% and 3.49%, worst where no bump of the rail is near. M9 carries
# no signal, so each of its straps under the bump columns spans 15 um,
# leaving 10 um between columns; the deck allows no M9 shape over 2.0 um,
# so the span is laid as five 2.0 um straps 1.0 um apart (flow/pdn.tcl).
# With solid 15 um straps run signoff-n dropped 1.57% and 1.72% of the
# supply at 112.65 mW and failed M9.W.5; the bundles keep two thirds of
# that copper, and their drop has not been read yet. M8 carries no signal
# either: its straps are at the layer's widest, 2.0 um, with the 1.0 um
# that the kit's spacing rule asks between wide straps (a strap every
# 3.125 um, eight to a bump row pitch, so a rail every 6.25 um). M7 is a
# signal layer: its 0.544 um straps come one of each rail every 10 um, so
# that current runs at most 5 um along M6 and M7 before it climbs. Runs
# records route-r5 to route-r7.
set strap_width 15.0
set keepout_strap_width {M9 15.0}
set keepout_strap_clearance 1.0
set m7_mesh_step 5.0
set m8_mesh_step 3.125
set m8_strap_width 2.0
set m7_strap_width 0.544
# the deck's widest M8 and M9 shape and the spacing it asks between wide
# shapes (M9.W.5, M9.S.8): a wider M9 strap is laid as a bundle
set upper_strap_max_width 2.0
set upper_strap_gap 1.0

# the platform's straps: offset, width, spacing and pitch of each pair
set lower_straps {M5 {0.300 0.12 0.072 5.4} M6 {0.513 0.288 0.096 5.4}}
set top_supply_layer M9
set decap_cell DECAPx10_ASAP7_75t_L
set decap_ring_width 1.08

# placement
set packing_limit 1.2
# partial blockages for global placement (percent of the area): the band
# east of the keep-out, and squares of the given size (um) outside its
# corners
set keepout_band_density 0
set keepout_corner_size 15.0
set keepout_corner_density 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# routing
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M7
set routing_adjustment 0.25
set detour_buffer BUFx4_ASAP7_75t_L
set detour_clearance 3.0
set detour_step 1.5
# Detour buffers step over 8 positions from each corner. With 16 (commit
# 015d736), each extra iteration of the global route took about three times
# as long on the same repaired tree (runs record route-r6).
set detour_positions 8
set supply_layers {M8 M9}

# clock tree and repair
set clock_buffer_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_trunk_reach 70.0
set clock_trunk_clearance 8.0
set clock_ndr_layers {M4 M5 M6 M7}
# The trunk and branch nets' rule: double spacing on the clock layers, and
# a wider wire only on the layers listed, at the factor given. The deck
# forbids a width that is an even multiple of the layer's minimum (W.3) and
# bends of wide wires (AUX.3): run signoff-o's double-width clock wires
# broke both on M4 to M7, so no layer is widened.
set clock_ndr clock_1w2s
set clock_ndr_wide_layers {}
set clock_ndr_width_factor 3.0
# a gate gets a copy for each region that holds at least the smallest group
# of its registers, and a group over the largest or wider than the span
# (um) is halved, a wide one down to the smallest wide part
# The smallest wide part is one register: with four, the tree stage of the
# commit after signoff-o still had 20 leaf nets of two to eight registers
# spanning over 60 um (u_lane[0].u_lane.u_im_square's west copy: two
# registers 79 um apart), and after signoff-o's first route three
# registers of u_box_loop.spline[0] on such a leaf came 92 ps after the
# others of their group (560.6 ps at SS, 277 ps of slew).
set clock_gate_split_min 8
set clock_gate_split_max 96
set clock_group_span 40.0
set clock_group_span_min 1
set clock_cluster_size 24
set clock_cluster_diameter 30.0
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 30.0
set balance_percentile 0.95
set balance_buffer BUFx4_ASAP7_75t_L
set balance_buffer_delay 33
# a gate's balance buffers go below it where its enable keeps this much
# setup slack (ps) at the earlier clock (flow/cts.tcl, balance)
set balance_enable_margin 60
set sram_clock_lead 80
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_buffer_delay 35
set sram_clock_distance_weight 1.0
set sram_clock_reach 60.0
# signal wire estimate of the tree stage, fitted to run signoff-n's
# extracted parasitics (kohm and fF an um)
set signal_wire_resistance 0.0404
set signal_wire_capacitance 0.199
set hold_margin 5
# hold repair after the tree and after global routing keeps this much setup
# slack (ps) on the paths that it delays
set hold_setup_margin 20
# port registers whose clock driver's group is later than its clock's mean
# by more than the margin (ps) get that driver moved in the ECO to a net of
# the same domain with a sink within the reach (um), judged by the sink's
# arrival plus the weight (ps) for each um from it
set port_clock_margin 15.0
set port_clock_reach 30.0
set port_clock_distance_weight 0.3
# register clock pins over the limit (ps, the specification's bound at TT,
# applied to the slowest loaded corner) are given buffers in the ECO, one
# for each square of the reach (um) on each clock net
set clock_slew_limit 60.0
set clock_slew_reach 20.0
set clock_repeater_buffer BUFx8_ASAP7_75t_L

# finishing
# plain fillers only, since decap cells placed after routing can break
# spacing to the wires
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
