# Layout settings for csi_agg

# Design and kit
set DESIGN_NAME csi_agg
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
set KIT_LIBS $::env(PDK_ROOT)/sky130A/libs.ref
set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set SLOW_LIB_FILES [list $KIT_LIBS/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set MACRO_MASTER sky130_sram_2kbyte_1rw1r_32x512_8
set MACRO_KIT_DIR $KIT_LIBS/sky130_sram_macros
set MACRO_CORNER TT_1p8V_25C
set PLACE_SITE unithd
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set ENDCAP_CELL_NAME sky130_fd_sc_hd__decap_3
set REGISTER_PATTERN {__s?e?df}

# Technology set-up
# Cells that the block bars beside the platform's own list, each with its reason
set DONT_USE_PATTERNS {
  sky130_fd_sc_hd__*_0
  {The _0 drives are too weak for nets that run around eight macros, and o21ai_0 beside conb_1 breaks npc.2.}
  sky130_fd_sc_hd__a2111o*
  {Five inputs on one small cell crowd pin access in the write channels, the most congested part of the block.}
  sky130_fd_sc_hd__o2111a*
  {Five inputs on one small cell crowd pin access in the write channels, the most congested part of the block.}
  sky130_fd_sc_hd__a222oi_1
  {Six inputs crowd one met1 track, and the router slows down where many of them stand together.}
  sky130_fd_sc_hd__ebufn_*
  {The block has no three-state net.}
  sky130_fd_sc_hd__einv*
  {The block has no three-state net.}
  sky130_fd_sc_hd__macro_sparecell
  {A spare-cell cluster, not logic.}
  sky130_fd_sc_hd__probe*
  {Probe cells draw metal up to met5, which belongs to the chip.}
}
# Cells that synthesis, the constraints and the flow name, so the list must leave them usable
set REQUIRED_CELLS {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_8}
# Each neighbour track of a wire is taken as half full, and the layer above as half present, which is typical of
# routing at the block's utilization. The layer below is taken as a full plane. These two shares are what an RC
# correlation against OpenRCX should tune.
set RC_NEIGHBOUR_SHARE 0.5
set RC_ABOVE_SHARE 0.5
set RC_SIGNAL_LAYERS {met2 met3}
set RC_CLOCK_LAYERS {met3 met4}
# No cell of the library drives the macro's 0.04 ns slew limit on the address and mask buses at the slow corner,
# so repair stops on it. The copy of the Liberty drops it, and the SDC holds these pins to the design's own max
# transition instead.
set MACRO_DROPPED_SLEW 0.04
set MACRO_DROPPED_SLEW_COUNT 3
# The kit's LEF has no antenna values, so the copy gives every input pin this gate area (um2) and the router
# protects long nets into the macro.
set MACRO_INPUT_GATE_AREA 0.06
set MACRO_MIN_INPUT_PINS 50

# Floorplan
set CORE_UTILIZATION 45
set CORE_ASPECT_RATIO 1.4
# Width and height of the core in um once the outline is frozen at RTL freeze, else empty
set CORE_SIZE {3024.04 2159.68}
set CORE_MARGIN 10.0
set MACRO_COLUMN_CHANNEL 250.0
set MACRO_STRIP_RATIO {640 600}
set MACRO_ROW_GAPS {60 110 60 110 60}
set MACRO_ORIENTATIONS {MX R0 MX R0}
set MACRO_TOP_EDGE_GRID 6.9
set MACRO_TOP_EDGE_OFFSET 0.8
set MACRO_PLACE_HALO {10 10}
set MIN_ROW_WIDTH 14.0
set TAP_DISTANCE 14
set READ_CHANNEL_MAX_DENSITY 30
set READ_REGISTER_DEPTH 20.0
set IO_PLACER_H met3
set IO_PLACER_V met2
set IO_PIN_CORNER_AVOIDANCE 40
set REGISTER_PIN_BAND 250.0
# Each macro's read registers are fenced in a group named by this prefix and the macro's instance name.
set READ_GROUP_PREFIX read_

# Power grid
set VDD_NET VDD
set VSS_NET VSS
set PDN_POWER_PINS {^(VPWR|VPB|vccd1)$}
set PDN_GROUND_PINS {^(VGND|VNB|vssd1)$}
# The rail budget is 3% of 1.60 V at the slow corner, 48 mV. The load is 8 x 5 mW in the
# macros plus about 60 mW of logic, 100 mW or 62 mA over the 6.5 mm2 core, so the mean
# current density J is 9.7 nA/um2. The met5 straps dominate if the block is fed only at
# its east and west edges. A strap of width w and same-net pitch Q over the core width L
# of 3,000 um then drops J * Q * (Rs / w) * L^2 / 8, with Rs of met5 0.039 ohm/sq at the
# max RC corner. Q = 180 um and w = 3.2 um give 24 mV, half the budget, which leaves room
# for denser regions. The met4 straps (120 um pitch, 1.6 um, 0.070 ohm/sq) span 180 um
# between met5 straps and drop 0.2 mV, and the met1 rails between met4 straps drop under
# 0.1 mV. Each macro draws 3.1 mA into its met4 ring through the via4 arrays of two or
# three met5 straps.
set PDN_RAIL_LAYER met1
set PDN_RAIL_WIDTH 0.48
set PDN_LOWER_STRAP_LAYER met4
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 120.0
set PDN_UPPER_STRAP_LAYER met5
set PDN_MET5_WIDTH 3.2
set PDN_MET5_PITCH 180.0
set PDN_MACRO_HALO 2.0

# Scan
set SCAN_CHAIN_COUNT 16
# Chains 0 to 4 on clk_rx, 5 to 14 on clk_core and 15 on clk_reg, in scan port order
set SCAN_CHAIN_PLAN {clk_rx 5 clk_core 10 clk_reg 1}
set SCAN_CHAIN_MAX_LENGTH 1000
set SCAN_CLOCK_PORTS {clk_core clk_rx clk_reg}
# A synchronizer's stages are flattened to one vector, so its flops are matched by name.
# No chain may end on any of them, since the chain's last flop also drives a scan port.
set SCAN_SYNC_STAGES {
  *sync*.stage\[* *u_reset_*.stage\[*
}
set SCAN_ENABLE_PORT scan_en
set SCAN_ENABLE_FANOUT 24
set SCAN_ENABLE_BUFFER sky130_fd_sc_hd__buf_4
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
# Placement reports its slack also without the paths to and from ports of this pattern.
set SCAN_PORT_PATTERN scan_*
set SCAN_TWIN_PATTERN {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$}
set SCAN_TWIN_MASTER {sky130_fd_sc_hd__s\1\2}
set CLOCK_GATE_PATTERN sky130_fd_sc_hd__dlclkp_*
set SCAN_CLOCK_GATE_PATTERN sky130_fd_sc_hd__sdlclkp_*
set TIE_CELL_PATTERN sky130_fd_sc_hd__conb_*
# Stitching traces each flop's clock to its port through these cells.
set CLOCK_PATH_CELL_PATTERN {__(s?dlclkp|clkdlybuf|clkbuf|clkinv|buf|inv)[a-z0-9]*_[0-9]+$}
set SCAN_ORDER_BAND 50.0

# Spare cells
# Clusters go in after scan stitching, on a lattice over the whole core.
# Each spare is named SPARE_PREFIX_REGION_CLUSTER_KIND_INDEX; the cluster's own tie cell,
# which holds every spare input, is SPARE_PREFIX_REGION_CLUSTER_hold.
set SPARE_PREFIX spare
set SPARE_CELLS {
  dffr0 sky130_fd_sc_hd__sdfrtp_1 1
  dffr1 sky130_fd_sc_hd__sdfstp_1 1
  nand2 sky130_fd_sc_hd__nand2_1 2
  nor2 sky130_fd_sc_hd__nor2_1 1
  inv sky130_fd_sc_hd__inv_2 2
  aoi21 sky130_fd_sc_hd__a21oi_1 1
  oai21 sky130_fd_sc_hd__o21ai_1 1
  mux2 sky130_fd_sc_hd__mux2_1 1
  xor2 sky130_fd_sc_hd__xor2_1 1
  buf2 sky130_fd_sc_hd__buf_2 1
  buf8 sky130_fd_sc_hd__buf_8 1
  tie sky130_fd_sc_hd__conb_1 1
}
set SPARE_HOLD_CELL sky130_fd_sc_hd__conb_1
# Active-low set and reset pins are held high, every other input low.
set SPARE_HIGH_PINS {RESET_B SET_B}
# The weakest spare output (a21oi_1) may load 44.9 fF at the slow corner, 40.4 fF with the
# ECO's 10% in hand. Less one input pin that leaves 36 fF, or 175 um of met1 or met2 at
# 0.21 fF/um, and a patch net's route runs about 1.2 times its Manhattan span. Clusters on
# every other point of a 120 um grid reach every point within 120 um, which leaves 30 um
# for legalization (25 um left one cell 0.2 um over the reach after detailed placement).
set SPARE_REACH 150.0
set SPARE_PITCH 120.0
# Regions by the macro columns and their halos. Below the north band they run from west
# to east, each but the last ending at the next halo edge of a column (west side, then
# east side), so west lies west of the west column, writers is that column with its gaps,
# channel is the centre channel and east is the east column with all east of it. The
# north band above the highest macro holds the register port, and an empty name gives none.
set SPARE_COLUMN_REGIONS {west writers channel east}
set SPARE_NORTH_REGION north

# Routing layers
set MIN_ROUTING_LAYER met1
# met5 belongs to the grid straps and the chip above, so no signal may use it.
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3

# Global placement
set PLACE_DENSITY 0.60
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# Detailed placement
# A conb_1 that abuts some cells breaks npc.2, so it gets a site of padding each side.
set CONB_PADDING_CELL sky130_fd_sc_hd__conb_1
set CONB_PADDING_SITES 1

# Placement targets
set PLACE_WNS_MARGIN 1.0
set PLACE_WNS_STOP $PLACE_WNS_MARGIN

# Clock gate fences
# A gate of the core clock whose registers spread wider than the span gets them fenced
# in a square beside their centroid, clear of macros, blockages and other fences by the
# clearance. One clock leaf reaches about 150 um at the clock pin slew limit. Fences at
# that span took the core clock's insertion from 4.513 to 4.270 ns, but the registers
# that they pull across the macro columns overflowed global route at the south strip's
# mouth after repair, so this block fences none (run 17).
set CLOCK_GATE_FENCE_SPAN 0
set CLOCK_GATE_FENCE_DENSITY 0.3
set CLOCK_GATE_FENCE_CLEARANCE 4.0
set CLOCK_GATE_FENCE_PREFIX gate_

# Clock gate copies
# A gate of the core clock whose registers spread wider than the span is copied once for
# each cluster of its registers within the span, about one clock leaf's reach.
set CLOCK_GATE_CLONE_SPAN 60
set CLOCK_GATE_CLONE_MAX_SINKS 8
set CLOCK_GATE_CLONE_SUFFIX _copy_

# Timing corners
# Setup is judged at the first corner and hold at the last.
set TIMING_CORNERS {slow fast}
set CORNER_LIB_FILES [dict create \
  slow $SLOW_LIB_FILES \
  fast [list $KIT_LIBS/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]]
set CORNER_RC {slow rc_max fast rc_min}
# The flow's extraction reads the kit's rules, RC standing for max, nom or min, and the
# kit's resistance per cut in ohms.
set KIT_RCX_RULES $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.RC.calibre
set KIT_CUT_RESISTANCE {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Hand-off views
# Each view corner names the cell library by its corner and the kit's extraction RC.
set VIEW_CORNER_RC {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set VIEW_LIB_FORMAT $KIT_LIBS/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%s.lib
set VIEW_MODES {func shift}
set MODE_SDC_FORMAT constraints/%s.sdc

# Stage margins
# Global routes and the first detailed route are only reported. Routing ends with the
# timing ECO, and from there setup must not be negative.
set STAGE_SETUP_MARGINS {6_detail 1.0 7_cts 0.5 8_grt report 9_route report 9_eco 0.0 10_final 0.0}

# Reset, scan enable and port buffers
set RESET_TREE_MIN_PINS 200
set RESET_TREE_LEAF_SIZE 24
set RESET_TREE_BRANCH_SIZE 8
set RESET_TREE_LEAF_BUFFER sky130_fd_sc_hd__buf_8
set RESET_TREE_BRANCH_BUFFER sky130_fd_sc_hd__buf_16
set PORT_BUFFER sky130_fd_sc_hd__buf_4
# The ECO buffers every signal pin but one whose net has a single cell within this reach,
# since 20 um of met2 and one input pin stay under the 10 fF aim of a pin net.
set PORT_BUFFER_REACH 20.0
set BUFFER_PATTERN {__(buf|clkbuf)_\d+$}

# Clock tree
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
# A buffered clock wire at the slow corner costs 0.38 to 0.43 ns/mm with clkinv_16 every
# 650 to 750 um, 0.60 to 0.67 with clkinv_8, 0.73 to 0.80 with clkbuf_16 and over 1.0 with
# clkinv_4, so the tree is built of the two larger inverters.
set CTS_BUFFERS {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
# Stages cost more than wire at the slow corner, so the trunk gets as few as the slew allows.
set CTS_BUFFER_DISTANCE 1200
set CTS_MAX_SKEW 0.4
# A clkinv_16 leaf holds the clock pin slew over about 30 registers within 150 um at the slow
# corner, and the builder's own leaves were smaller, which cost a level.
set CTS_CLUSTER_SIZE 30
set CTS_CLUSTER_DIAMETER 150
# A grid of tap regions {columns rows} for a hand-built top of the core tree, empty for none,
# with its inverter and the longest step of its trunk in um.
set CTS_TAP_GRID {}
set TAP_TREE_CELL sky130_fd_sc_hd__clkinv_16
set TAP_TREE_SPACING 700
# The core tree's structure: "script" builds it from flow/clock_plan.py, "builder" leaves
# it to the tree builder as in release 1.1.
set CTS_STRUCTURE script
# Plan grid, clearance from the macros' halos, and the clusters: a leaf buffer drives at
# most LEAF_SINKS free sinks within LEAF_SPAN um, a tap at most TAP_LOADS leaf drivers
# within TAP_SPAN um.
set CLOCK_TREE_GRID 10
set CLOCK_TREE_MACRO_CLEARANCE 5
set CLOCK_TREE_LEAF_SINKS 24
set CLOCK_TREE_LEAF_SPAN 150
set CLOCK_TREE_TAP_LOADS 12
set CLOCK_TREE_TAP_SPAN 300
# A clkinv_16 stage over 650 um with a clkinv_16 load (150 fF of wire at 0.23 fF/um on
# met3 and met4 at the max corner, and 38 fF of pin) holds 0.21 ns of slew at the slow
# corner, so a cell drives at most 190 fF.
set CLOCK_TREE_DRIVE_LIMIT_FF 190
set CLOCK_TREE_WIRE_FF_PER_UM 0.23
set CLOCK_TREE_REPEATER_PIN_FF 38.3
set CLOCK_TREE_REPEATER_INVERTS 1
set CLOCK_TREE_BRANCH_PIN_FF 7.5
set CLOCK_TREE_TAP_PIN_FF 38.3
# A hub drives its taps directly, since four clkinv_16 pins are all that it drives within
# the limit. With up to 9 taps, the hubs far from the pin put a local level in front of
# their taps, and the spare cells moved the latest one 0.25 ns later (run 37).
set CLOCK_TREE_HUB_TAPS 4
set CLOCK_TREE_HUB_SPAN 450
set CLOCK_TREE_FAN 4
set CLOCK_TREE_LANE_STEP 650
set CLOCK_TREE_BRANCH sky130_fd_sc_hd__clkbuf_16
set CLOCK_TREE_REPEATER sky130_fd_sc_hd__clkinv_16
set CLOCK_TREE_TAP_INVERTER sky130_fd_sc_hd__clkinv_16
set CLOCK_TREE_TAP_BUFFER sky130_fd_sc_hd__clkbuf_16
set CLOCK_TREE_LEAF sky130_fd_sc_hd__clkbuf_16
set CLOCK_TREE_GATE_SIZES {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set CLOCK_TREE_LEAF_SIZES {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CLOCK_TREE_LEAF_SLEW 0.2
# Routing rule of the nets above the leaves, by the names of their drivers: spacing as
# pairs of layer and value, empty for the default rules. Double spacing on met4, where the
# lanes run up the centre channel, took their coupling from 61% to 47% of their capacitance
# and left global route without overflow. On met3 as well it overflowed at the channel's
# north mouth (run 33).
set CLOCK_TREE_RULE CLOCK_TREE_RULE
set CLOCK_TREE_RULE_SPACING {met4 *2}
set CLOCK_TREE_RULE_DRIVERS {^clock_(root|repeater_\d+|hub_\d+|tap_\d+|hub_\d+_pad_\w+|tap_\d+_pad_\w+|leaf_pad_\d+_\d+)$}
set CLOCK_TREE_LEAF_DELAY 0.45
set CLOCK_TREE_SPEED_WINDOW 0.1
set CLOCK_TREE_PAD_ROUNDS 4
set CLOCK_TREE_PAD_CELLS {sky130_fd_sc_hd__clkdlybuf4s50_2 1.17 sky130_fd_sc_hd__clkdlybuf4s25_2 0.75 sky130_fd_sc_hd__clkbuf_2 0.43 sky130_fd_sc_hd__clkbuf_8 0.25 sky130_fd_sc_hd__clkbuf_16 0.2}
set CLOCK_TREE_HUB_PATTERN clock_hub_*
set CLOCK_TREE_LEAF_PAD_PATTERN clock_leaf_pad_*
set CLOCK_TREE_LEAF_PAD_CELLS {sky130_fd_sc_hd__clkdlybuf4s50_1 0.7 sky130_fd_sc_hd__clkdlybuf4s25_1 0.5 sky130_fd_sc_hd__clkdlybuf4s15_1 0.39 sky130_fd_sc_hd__clkbuf_1 0.22 sky130_fd_sc_hd__clkbuf_4 0.15}
set CLOCK_TREE_TRIM_CELLS {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set CLOCK_TREE_PAD_TOLERANCE 0.08
# The technology set-up writes the tree's buffers and inverters, its pads among them, to the
# clock-cell lists, and the tree stage stops on a cell that the lists lack.
set CLOCK_TREE_CELLS [lsort -unique [concat $CTS_ROOT_BUFFER $CTS_BUFFERS $TAP_TREE_CELL $CLOCK_TREE_BRANCH \
  $CLOCK_TREE_REPEATER $CLOCK_TREE_TAP_INVERTER $CLOCK_TREE_TAP_BUFFER $CLOCK_TREE_LEAF $CLOCK_TREE_LEAF_SIZES \
  [dict keys $CLOCK_TREE_PAD_CELLS] [dict keys $CLOCK_TREE_LEAF_PAD_CELLS] $CLOCK_TREE_TRIM_CELLS]]
set MACRO_READ_CLOCK_PIN clk1
set MACRO_CLOCK_PINS {clk0 clk1}
# The clock report counts these cells as the tree's own.
set CLOCK_TREE_CELL_PATTERN {__(clkbuf|clkinv|buf|inv|clkdlybuf)}
set CORE_CLOCK clk_core
set CLOCK_INSERTION_LIMIT 3.5
set CLOCK_SKEW_LIMIT 0.6
# The half-period read path leaves 2.33 ns for read registers ahead of clk1 (setup, slow
# corner) and 6.54 ns for registers behind it (hold, fast corner), rounded down here.
set READ_SKEW_EARLY_LIMIT 2.3
set READ_SKEW_LATE_LIMIT 6.5

# Timing repair after the tree
set HOLD_SLACK_MARGIN 0.1
# The ECO reroutes what it changes, which gave back up to 10 ps, so it repairs setup with room.
set ECO_SETUP_MARGIN 0.1
set ECO_ROUNDS 2
set ECO_UPSIZE_ROUNDS 2
# Sign-off holds register clock pins to 150 ps at the typical corner, which reads about
# 1.6 times higher at the slow one (0.246 ns for 0.152 ns in run 14), so the sizing
# rounds split a clock leaf whose pins pass 0.22 ns there.
set ECO_CLOCK_PIN_SLEW 0.22
# The first round takes a faster pad, or none, for each leaf whose extracted clock arrival
# stands more than twice the tree's pad tolerance above the median leaf's.
set ECO_CLOCK_LATE_MARGIN 0.16
# Sign-off's max RC extraction put a net at 387 fF that the flow's own extraction had
# under its 361 fF limit, so the ECO keeps 10% of each load limit in hand.
set ECO_CAP_MARGIN 10
# The modes hold these ports constant, and the ECO repairs the nets behind them as well.
set CASE_ANALYSIS_PORTS {scan_mode scan_en}
# A route that ends with violations is called again from its wires, at most three times a round.
set ECO_ROUTE_ATTEMPTS 3

# Global route
# Every layer keeps its full capacity. With 5% held back on met1 and met2, global route
# left seven gcell edges over the held-back capacity, each with free tracks (run 17).
set GRT_LAYER_ADJUSTMENTS {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set ANTENNA_DIODE sky130_fd_sc_hd__diode_2
set ANTENNA_RATIO_MARGIN 30

# Detailed route
set DRT_END_ITERATION 64
set DRT_ROUTE_ATTEMPTS 2
# Wall-clock limit on detailed routing in seconds, 0 for none
set DRT_TIME_LIMIT 0

# Layout fixes
# The router reaches some li1 pins with an mcon beside the cell's own, which the LEF does
# not show, and the kit's deck reads the two as one contact over 0.17 um (ct.1_b). The fix
# stage mirrors each cell listed here in x where it stands, which gives the router other
# access points, and routes its nets again. A spare flop's SET_B can need this.
set ECO_FIX_MIRRORED_CELLS {}

# Finish
set FILL_CELLS {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Pictures
set PICTURE_HIDDEN_LAYERS {li1 met1 met2 met3}
