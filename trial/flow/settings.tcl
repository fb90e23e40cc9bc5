# Chip trial layout settings

# Design and kit
set DESIGN_NAME chip_trial
set BLOCK_MASTER csi_agg
set BLOCK_INSTANCE u_csi_agg
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
set KIT_LIBS $::env(PDK_ROOT)/sky130A/libs.ref
set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set PLACE_SITE unithd
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set ENDCAP_CELL_NAME sky130_fd_sc_hd__decap_3

# Timing corners
# Setup is judged at the first corner and hold at the last. Each corner reads the kit's cells and the block's own
# timing model of that corner.
set TIMING_CORNERS {slow fast}
set CORNER_NAMES {slow ss_100C_1v60 fast ff_n40C_1v95}
set CELL_LIB_FORMAT $KIT_LIBS/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%s.lib
set BLOCK_LIB_FORMAT csi_agg_modes_%s.lib
set CORNER_RC {slow rc_max fast rc_min}

# Floorplan
# The ring around the block holds 10 um for the ports, about 60 um of rows and a 10 um halo to the block. The
# rows must take each side's stand-ins and port buffers beside their pins, the hold delay cells of the 136 lane
# inputs, which reach the block unregistered, the clock trees' cells, a met4 strap of each net, and on the north
# and south a pair of met5 straps of their own. Cells take a few percent of that area, so the width is set by
# the straps and by the reach of the pins rather than by area.
set RING_WIDTH 80.0
set CORE_MARGIN 10.0
set BLOCK_HALO 10.0
set MIN_ROW_WIDTH 14.0
set TAP_DISTANCE 14
# The block's origin lies on the site and on the met2 and met4 tracks in x, and on the rows and the met3 and
# met5 tracks in y, so that its pins and straps sit on the top's grids.
set BLOCK_GRID_LAYERS_X {met2 met4}
set BLOCK_GRID_LAYERS_Y {met3 met5}
# The chip bus enters on the west and leaves on the east at one height, in the gap between the block's pins on
# those two edges that lies nearest its middle and keeps the clearance from them.
set CHIP_BUS_IN chip_bus_in
set CHIP_BUS_OUT chip_bus_out
set CHIP_BUS_PORT_LAYER met3
set CHIP_BUS_PITCH 2.72
set CHIP_BUS_CLEARANCE 40.0

# Power grid
set VDD_NET VDD
set VSS_NET VSS
set PDN_POWER_PINS {^(VPWR|VPB)$}
set PDN_GROUND_PINS {^(VGND|VNB)$}
set BLOCK_POWER_PIN VDD
set BLOCK_GROUND_PIN VSS
set PDN_RAIL_LAYER met1
set PDN_RAIL_WIDTH 0.48
# Two nets 20 um apart at a 40 um pitch put a strap of each net into any row band over 42 um wide.
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 40.0
# The met5 straps repeat the block's supply straps across the die. The north and south rings get one more pair
# each, since the block's pattern leaves at most one net there.
set PDN_MET5_WIDTH 3.2
set PDN_RING_STRAP_SPACING 10.0

# Routing layers
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met5
set MIN_CLK_ROUTING_LAYER met3
set MAX_CLK_ROUTING_LAYER met4

# Placement
set PLACE_DENSITY 0.30
# Each register that meets a port or a block pin is placed beside it, in the middle of its side's row band, and
# the placer spreads the other cells around them.
set REGISTER_PATTERN {__s?e?df}
# Each net of the chip bus crosses the block on met5 alone, between an inverter beside the west register and
# another beside the east one, and no repair may cut it. Its met5 has about 7,400 um2 of side area. The kit
# allows a side-area ratio of 2,609 plus 400 for each um2 of diffusion, 4,025 with the driver's 3.56 um2, and
# the receiver's 3.96 um2 of gate bring the wire to about 1,900. Two inverters keep the bus's polarity.
set CHIP_BUS_NET_PATTERN bus_west*
set CHIP_BUS_DRIVER sky130_fd_sc_hd__inv_16
set CHIP_BUS_RECEIVER sky130_fd_sc_hd__inv_16
set PORT_BUFFER sky130_fd_sc_hd__buf_4
set CASE_ANALYSIS_PORTS {scan_mode scan_en}
# A tie cell that abuts some cells breaks npc.2, so it gets a site of padding each side.
set TIE_CELL sky130_fd_sc_hd__conb_1
set TIE_SEPARATION 2.0
set TIE_PADDING_SITES 1

# Clock tree
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
set CTS_BUFFERS {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_MAX_SKEW 0.2

# Timing repair
set SETUP_SLACK_MARGIN 0.1
set HOLD_SLACK_MARGIN 0.1

# Global route
set GRT_LAYER_ADJUSTMENTS {met1 0.0 met2 0.0 met3 0.0 met4 0.0 met5 0.0}
set ANTENNA_DIODE sky130_fd_sc_hd__diode_2
set ANTENNA_RATIO_MARGIN 30

# Detailed route
set DRT_END_ITERATION 64
set DRT_ROUTE_ATTEMPTS 2

# Finish
set FILL_CELLS {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set KIT_RCX_RULES $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.RC.calibre
set KIT_CUT_RESISTANCE {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set VIEW_CORNER_RC {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
