# ==========================================================================
# config.mk  ORFS settings of the top level
# ==========================================================================

# Paths count from the repository root, where flow.mk runs the flow.
FLOW_DIR                      = flow/ilv_top

export PLATFORM               = asap7
export DESIGN_NAME            = ilv_top
export DESIGN_NICKNAME        = ilv_top
export NUM_CORES              = 8

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------

# The abstract of ilv_channel (LEF and one Liberty view a corner) comes from
# the partition's own flow. flow.mk can point ILV_CHANNEL_VIEWS elsewhere
# while that flow has not yet placed the partition.
ILV_CHANNEL_VIEWS            ?= build/ilv_channel/abstract
ILV_CHANNEL_LEF               = $(ILV_CHANNEL_VIEWS)/ilv_channel.lef
ILV_CHANNEL_SLOW_LIB          = $(ILV_CHANNEL_VIEWS)/ilv_channel_slow.lib
ILV_CHANNEL_FAST_LIB          = $(ILV_CHANNEL_VIEWS)/ilv_channel_fast.lib

export ADDITIONAL_LEFS        = $(ILV_CHANNEL_LEF)
export ADDITIONAL_LIBS        = $(ILV_CHANNEL_SLOW_LIB)

# The slow view also gives the clock tree the partition's insertion
export ILV_CHANNEL_SLOW_LIB

# The partition's own GDS, merged into the top's
ILV_CHANNEL_GDS              ?= build/ilv_channel/results/asap7/ilv_channel/base/6_final.gds
export ADDITIONAL_GDS         = $(ILV_CHANNEL_GDS)
export GDS_ALLOW_EMPTY        = fake.*

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The top's own units; ilv_channel is a black box from its Liberty view.
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = rtl/ilv_pkg.sv \
                                rtl/ilv_top.sv \
                                rtl/ilv_ingress.sv \
                                rtl/ilv_egress.sv \
                                rtl/ilv_ahb_regs.sv \
                                rtl/ilv_config_sync.sv \
                                rtl/ilv_status_sync.sv \
                                rtl/ilv_reset_sync.sv \
                                rtl/ilv_reset_stage.sv \
                                rtl/ilv_sync.sv \
                                rtl/ilv_clock_gate.sv
export SDC_FILE               = $(FLOW_DIR)/ilv_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Flat netlist, so the SDC and the scan scripts name leaf cells only
export SYNTH_HIERARCHICAL     = 0

# The stock adder map gives ripple adders, too slow for the 32-bit
# codeword counters at the slow corner.
export ADDER_MAP_FILE         =

# LVT first, so flops and clock buffers are LVT. The top stays out of SLVT
# to leave the block's SLVT share to the partitions.
export ASAP7_USE_VT           = LVT RVT
export CORNER                 = WC

# DONT_USE_CELLS adds DFFHQx4, which has no scan twin. The platform
# overwrites the variable, so flow.mk sets it on make's command line.

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ILV_CHANNEL_SLOW_LIB)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ILV_CHANNEL_FAST_LIB)

# Clock wires as M6/M7, and M8/M9 given a resistance, in every stage
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/rc.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The outline follows from the partition's outline of 130.68 x 86.40 um
# (its die), two rows of four:
#   grid width   4 x 130.68 + 3 x 10.152 (channels)          553.176
#   west edge    1.08 core margin + 11.88 of top logic        12.96
#   east side    9.666 channel to the keep-out, which is a tenth of the
#                width: W = (12.96 + 553.176 + 9.666) / 0.9    639.78,
#                kept at                                       639.792
#   height       south strip 8.10, 2 x 86.40 partitions,
#                channel 10.26, north strip 28.62, margins     221.94
#   aspect       639.792 / 221.94                              2.88:1
# With a north strip of 15.66 um (3:1) global routing overflowed by about
# 39,000 and did not converge: the strip's horizontal tracks carry the
# ingress buses, the FIFOs and every net from the west end to the
# partitions, and nets were pushed over the partitions, where only M7
# is free. At 28.62 um it routed with no overflow.
# floorplan.tcl reads the partition's size from its LEF and stops if it
# differs from the figures below.
export DIE_AREA               = 0 0 639.792 221.94
export CORE_AREA              = 1.08 1.08 638.712 220.86

export ILV_PARTITION_WIDTH    = 130.68
export ILV_PARTITION_HEIGHT   = 86.40
# The partition's signal pins stand on its M5 tracks (pitch 0.048 um). The
# column pitch is a multiple of 0.432 um, the common pitch of those tracks
# and the sites, so every column's pins land on the top's M5 tracks. At
# 140.724 um the pins of columns 1 to 3 stood off the tracks, and the
# router found no access to cfg_enable there (DRT-0073).
export ILV_COLUMN_PITCH       = 140.832
export ILV_WEST_EDGE          = 12.96
export ILV_SOUTH_ROW_Y        = 9.18
export ILV_NORTH_ROW_Y        = 105.84
export ILV_CHANNEL_MAX        = 12.0

export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Top logic fills under a third of its strips
export PLACE_DENSITY          = 0.45

# Buffers that the placer and repair drop beside the south row's north pins
# stand in a channel, and the nearest rows are up to 100 um away in the
# strips, beyond the legalizer's stock reach of 100 rows (27 um). The
# reach is given in um.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {150 120}

# The legalizer keeps padding in its own session, so every stage that
# legalizes sources the partition's padding.tcl, which states the same
# rule, first. The global placer ignores padding by master, so it
# reserves one site beside every cell instead.
PADDING_TCL                   = flow/common/padding.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PRE_DETAIL_PLACE_TCL   = $(PADDING_TCL)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PADDING_TCL)
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_global_route.tcl

# The placement stage buffers the long wires between the strips and the
# partitions for slew only, so setup is repaired there as well.
export POST_RESIZE_TCL        = $(FLOW_DIR)/post_resize.tcl

# The detailed improver left a FIFO flop without its padding (DPL-0033),
# so the legalized placement stands as it is.
export ENABLE_DPO             = 0
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/post_detail_place.tcl

# Pins are placed at the floorplan, so global placement skips its run
# without pins. After the placed run the FIFOs move over their partitions
# and the chains are stitched.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# One buffer size for the whole tree, as in the partition. The builder's
# own balance of the partitions' insertion put a chain of ten delay
# buffers ahead of the partition pins and another ahead of the register
# tree (run T3), and its stock buffer spacing strung the register tree nine
# levels deep. It builds the tree for the top's registers and gates alone
# here, with buffers up to 100 um apart. post_cts.tcl rebuilds the gated
# branches as the partition does, gives each gate a driver of its own,
# buffers the long clock nets, hangs the gates higher by their branch,
# gives the partitions a branch of their own and delays every early group
# to the latest leaf of the free tree (clock_balance.tcl).
export ILV_CLOCK_BUFFER       = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST           = $(ILV_CLOCK_BUFFER)
export CTS_ARGS               = -sink_clustering_enable -buf_list $(CTS_BUF_LIST) \
                                -no_insertion_delay -distance_between_buffers 100
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
# Where clock_balance.tcl puts a delay buffer ahead of a group's entry pin:
# beside the pin's present driver (driver), as in runs R1 to R5, or beside
# the pin's own cell (load). At the driver, some 230 delay buffers of the
# north tree stood along the north strip's top rows, and their nets ran in
# parallel there until M6 was full (design review, row I26). Trial s10 on
# run R3's placement: load gave 186 delay buffers for 251 and put 320 um
# of the tree's guides off M6 and M7 for 1,411 um.
export ILV_DELAY_AT          ?= driver
# The north strip's tree: the stock builder's below one root (builder), as
# in runs R1 to R8, or the balanced spine of north_spine.tcl (spine), eight
# taps 71.8 um apart with every group four cells below its tap. Trial s13 on
# R8's placement: groups 622.4 to 651.2 ps at SS after 85 delay buffers
# (R8: 653.2 to 689.7 ps after 251), and 12 nets of the tree with 320.9 um
# of guides off M6 and M7 at global routing (R8: 34 nets, 1,454.1 um).
export ILV_NORTH_TREE        ?= builder

# Port budgets follow the tree, so the SDC is read again after it and timing
# is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export ILV_SDC_FILE           = $(SDC_FILE)
# The partition keeps 15 ps of hold for flat timing inside it; the top's
# own paths are timed from the same views at sign-off and keep 10.
export HOLD_SLACK_MARGIN      = 10
# The global-route stage repairs hold in a run of its own (post_global_route.tcl)
export ILV_GRT_HOLD_MARGIN    = 10
export SLEW_MARGIN            = 20

# grt_hold.tcl moves the guides of the clock tree above the leaf level
# that the router left off M6 and M7 onto those layers, and widens every
# guide of the tree by one gcell across its direction (clock_guides.tcl),
# when this is 1. Off in runs R1 to R5, on in run R6, which signed off
# with its tree 1,398.1 um off M6 and M7 (R5: 3,084.2 um) but missed flat
# setup by 16.5 ps at SS, where R5 met it by 0.8 ps, so it stays off.
export ILV_CLOCK_GUIDES      ?= 0

# grt_hold.tcl, and each ECO round after its global route, guide every net
# from a partition pin facing the other row to cells beyond that row along
# M7, straight across the other row (crossing_guides.tcl), when this is 1.
# Off in runs R1 to R6. Trial s11x on R5's global-route stage: 0 of 375
# crossings off M7 over the other row's partition (R5: 135) and 19 with
# more than 1 um a pin below M7 in the channels (R5: 375), but the
# branches crowd the north strip: setup +9.5 ps after the ECO stage (R5:
# +37.4 ps) and one pin left over the slew limit.
export ILV_CROSSING_GUIDES   ?= 0
# grt_hold.tcl detailed-routes the tree above the leaf level alone with
# every layer below M6 obstructed but for a window round each of its pins,
# and the detailed route keeps those wires (trunk_route.tcl), when this is
# 1. Routed alone without the obstructions the tree still ran 1,412.6 um
# below M6 on 130 nets, and with them 752.7 um on 107, partly inside the
# obstructions, which the router did not honour (trial s13f).
export ILV_TRUNK_ROUTE       ?= 0

# The legalizer's reach of DETAIL_PLACEMENT_ARGS, which the flow passes
# to placement alone, for the hooks' own legalization after the tree
export ILV_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Signals on M2 to M7; m7_tracks.tcl narrows the clock tree above the
# leaf level to M6 and M7.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M6

# The global router sees M8 as its top layer (pre_global_route.tcl), the
# detailed router M7 again
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/pre_detail_route.tcl

# Global routing repairs in its own hook, with the hooks' legalizer reach
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl

# On run T5's placement the router's first three passes took 13, 9 and 6
# minutes and left 16,855, 5,769 and 4,621 violations, and it was stopped
# after its 7th pass with 391. With the north strip spread (run T6) its
# passes left 15,911, 5,114, and 16 after the 5th, then 11 after the 7th,
# all but one in 6 by 4 um above partition 0's pins, so it now runs to its
# 13th pass. Antenna repair after the route would rerun the router, and is
# left to the sign-off's antenna check.
export DETAILED_ROUTE_END_ITERATION = 12
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# --------------------------------------------------------------------------
# ECO stage (eco.tcl)
# --------------------------------------------------------------------------

# The repair on the routed top: slew kept a tenth under the libraries'
# limit of 320 ps, since new wires come after the repair is judged; hold
# repaired to 3 ps at every corner while setup keeps 30 ps, as the stage
# times extracted wires at the sign-off's corners and only the new wires
# are unknown; one round of repair and reroute, routed to the route
# stage's last pass at most. In run R2 a second round rerouted the north
# tree's root net and the clock leaves beside its new cells, and took hold
# from -12.0 ps on 14 endpoints to -28.3 ps on 126, and setup to -21.1 ps.
export ILV_ECO_SLEW_LIMIT     = 320
export ILV_ECO_SLEW_MARGIN    = 10
export ILV_ECO_HOLD_MARGIN    = 3
export ILV_ECO_SETUP_GUARD    = 30
export ILV_ECO_ROUNDS         = 1
# A clock gate with this many hold endpoints below the margin has its
# branch judged again (eco.tcl)
export ILV_ECO_BRANCH_ENDPOINTS = 8
export ILV_ECO_ROUTE_END_ITERATION = $(DETAILED_ROUTE_END_ITERATION)

# The clock trim ahead of the rounds (eco_trim.tcl) takes the hierarchy
# skew at SS on the routed wires to 80 ps, which leaves 20 ps of the
# specification's 100 ps to the wires that the rounds change and to the
# crossing nets' parasitics that only flat timing joins (3.6 ps at the
# partition pins in run R3). A branch of the top's tree moves by whole
# levels whose buffers differ in delay by 8 ps at most at SS (about 3 ps
# at FF), the skew that the trim may add inside the branch.
export ILV_ECO_TRIM_SKEW      = 80
export ILV_ECO_TRIM_LEVEL_SPREAD = 8

# The stage loads the typical corner too, since the sign-off judges hold
# there as well
ILV_CHANNEL_TYPICAL_LIB       = $(ILV_CHANNEL_VIEWS)/ilv_channel_typical.lib
export ILV_ECO_CORNERS        = slow typical fast
export ILV_ECO_TYPICAL_LIBS   = $(TC_NLDM_LIB_FILES) $(ILV_CHANNEL_TYPICAL_LIB)

# The clock pockets' blockages go before filler, which joins each pocket
# buffer's well to the end caps' taps
export PRE_FILLCELL_TCL       = $(FLOW_DIR)/pre_fillcell.tcl
