set platform $::env(PLATFORM_DIR)
set design gallery_hdp
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES
set flavours {L SL}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L

# FLOORPLAN
# The outline and the pins are release 1.0's, which the parent holds as the block's abstract. Pins stand in
# pin_places.tcl, written from that layout.
set die_area {0 0 280.80 187.92}
set core_area {2.16 2.16 278.64 185.76}
# The floorplan stops above this starting utilization of the fixed core.
set start_utilization_limit 0.56
# Core offsets and macro places are multiples of 2.16 um, a common multiple of the row height and the M4 and M5
# pitches, so that flush macros have their M4 pins on tracks.
set floorplan_step 2.16
set placement_step 0.432
set macro_halo 2.16
set channel_width 10.8
set channel_mouth 5.4
set west_share 0.14
set tap_distance 25

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal M4
set pin_layers_vertical M5

# PLACEMENT
set place_density 0.62
# No margin: on the run-008 layout the estimates read the worst ends 14 to 20 ps slower than sign-off (run 009).
set setup_margin 0
# Setup repair at placement may swap to SLVT only while the share is under this, well below the 32% cap.
set slvt_share_limit 20

# SPARE CELLS
# Clusters of x1 gates for metal-only fixes, one at each point of a square grid over the standard-cell area. At
# this pitch no point of the area lies more than 12.2 um from a grid point; an x1 NAND2 reaches 90 ps at SS at about
# 38 um of route. The mix and its reasons are in the specification.
set spare_cells {INVx1 INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 XOR2x1 AO22x1}
set spare_flavour ASAP7_75t_L
set spare_pitch 17.28
# A grid point inside a macro halo or blockage moves along its row, or to the next rows, by up to this much.
set spare_shift 8.64
# Every placed cell must lie within this distance of a cluster.
set spare_reach 15

# SCAN
set core_chains 15
set reg_chain 15
# In the chain order after the tree, a leaf clocked up to this much later (ps) still counts as no later. Without
# it the chains' wire grew from 85 to 287 mm, with it to 152 mm, for 939 hold buffers at the tree instead of 470
# (run 010).
set scan_order_slack 5

# CLOCK TREE
set corners {slow fast}
# The tree is built of large SLVT buffers, to keep the insertion delay from the south-west corner under 350 ps
# (run 007: 317 ps at the tree's own estimate, against 350 with BUFx4 to BUFx12).
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_clock_gate ICGx*
set clock_wire_layer M5
# Trunk from the port toward the core's centre, as a share of the way there (0: none). Built to the centre, it
# put the insertion delay 23 ps above the builder's own tree on the routed layout, and half way it gained nothing
# at the builder's estimate (run 010): the builder adds its own levels below the trunk's end. The builder therefore
# starts at the port.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_layers M6:M7
# M6 and M7 take only the widths of their width table (0.032, 0.16, 0.288 um and up); the router tapers a wire of
# any other width back to the default. Wires of 0.16 um keep twice the 0.072 um that the spacing table asks of them.
set trunk_width 0.16
set trunk_spacing 0.144
set trunk_step 125
set trunk_reach 0
set trunk_inset 3
set clock_inner_slew 40
# Hold is repaired 3 ps past the uncertainty, since the router's extraction reads hold at FF up to 1.7 ps above
# sign-off (runs 009, 015, 017). B0's 5 ps more is left to its ECO, which padded 73 ends in run 012 and none in
# run 018: a 10 ps margin here gave 26,588 hold buffers at the tree against 9,608 (run 007).
set hold_margin 3

# ROUTING
set global_route_adjustment 0.25
# No margin: the routed extraction reads the worst ends 6 to 12 ps slower than sign-off (run 009).
set setup_margin_routed 0
# LVT cells on paths under this slack (ps) at the router's extraction go to SLVT after routing. That extraction
# reads the worst ends 6 to 12 ps slower than sign-off (run 009), so a target of zero leaves that much in hand.
set vt_swap_target 0
set vt_swap_rounds 4
