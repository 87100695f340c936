# ==========================================================================
# config.mk  ORFS settings of the channel partition
# ==========================================================================

# Paths count from the repository root, where flow.mk runs the flow.
FLOW_DIR                      = flow/ilv_channel

export PLATFORM               = asap7
export DESIGN_NAME            = ilv_channel
export DESIGN_NICKNAME        = ilv_channel
export NUM_CORES              = 8

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(addprefix rtl/, \
                                  ilv_pkg.sv \
                                  ilv_clock_gate.sv \
                                  ilv_sram_1r1w_128x64.sv \
                                  ilv_sram_1rw_256x64.sv \
                                  ilv_input_slicer.sv \
                                  ilv_crc32.sv \
                                  ilv_conv_encoder.sv \
                                  ilv_codeword_writer.sv \
                                  ilv_codeword_banks.sv \
                                  ilv_qpp_address.sv \
                                  ilv_bit_pick.sv \
                                  ilv_symbol_mapper.sv \
                                  ilv_row_pointers.sv \
                                  ilv_channel_interleaver.sv \
                                  ilv_slot_mapper.sv \
                                  ilv_channel.sv)
export SDC_FILE               = $(FLOW_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Units stay whole in the netlist, so paths read by unit name.
export SYNTH_HIERARCHICAL     = 1

# The stock adder map and ABC's own pre-mapping give slow adders here.
# LVT comes first, so flops and clock buffers are LVT. With SLVT offered,
# ABC made 41% of the cells SLVT, over the specification's 35%, so it is
# left out.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ASAP7_USE_VT           = LVT RVT

# Liberty for synthesis
export CORNER                 = WC

# DONT_USE_CELLS adds DFFHQx4, which has no scan twin, to the platform's
# list. The platform overwrites the variable, so flow.mk sets it on make's
# command line.

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(LIB_DIR)/fakeregfile_128x64.lib \
                                $(LIB_DIR)/fakeram_256x64.lib
export GDS_ALLOW_EMPTY        = fake.*

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# The macros have one typical view, which both corners read.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view serves the top's power and its early checks only
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires above the leaf level are estimated as M5 in every stage.
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/wire_rc.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core on the routed
# database; the target is 53%. The die is the one frozen with the RTL,
# 130.68 x 86.40 um; the core is derived in the specification, section 10.1
# (Partition area). Its height, 82.08 um (304 rows), is a multiple of
# 2.16 um, the common pitch of rows and M4 tracks, so banks flush with the
# north and south edges keep their pins on track, and the north and south
# margins of 2.16 um carry the signal pins. Its width, 124.20 um (2,300
# sites), is what the target leaves for the routed cells of run P5, and the
# east and west margins, which carry no pins, take the rest of the die.
export DIE_AREA               = 0 0 130.68 86.40
export CORE_AREA              = 3.24 2.16 127.44 84.24
export PLACE_DENSITY          = 0.55

export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
# Pins go in after the macros, into the free stretches of their edges
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)/pins.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# Flops become scan flops once the netlist is read
export POST_FLOORPLAN_TCL     = flow/common/scan_replace.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The legalizer keeps padding in its own session, so every stage that
# legalizes sources padding.tcl first. The global placer ignores padding by
# master, so it reserves one site beside every cell instead.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PRE_DETAIL_PLACE_TCL   = flow/common/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/common/padding.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_global_route.tcl

# The floorplan's regions are released and the chains are stitched by
# location once the cells are placed
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# One buffer size for the whole tree, estimated on M5 (wire_rc.tcl), keeps
# the branches of the free and the gated registers alike. pre_cts.tcl takes
# the SRAM clock pins off the clock and moves each pointer gate to its
# registers. post_cts.tcl then rebuilds the gated branches on location
# clusters, gives each gate a driver of its own and drives the SRAM pins
# from the register tree.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Port budgets follow the tree, so the SDC is read again after it and timing
# is repaired there (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export ILV_SDC_FILE           = $(SDC_FILE)

# Hold inside a block reads a few ps worse in the top's flat timing than in
# the block alone, so hold is repaired to 15 ps of slack. At 20 ps the
# repair ran out of buffers (RSZ-0060, 2,048 inserted).
export HOLD_SLACK_MARGIN      = 15

# Repair leaves a fifth of each slew limit spare; at the full limit, routed
# wires took eleven interleaver pins up to 327 ps against 320.
export SLEW_MARGIN            = 20

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# M1 to M6; clock nets above the leaf level on M5 and M6
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLK_ROUTING_LAYER  = M5

# Global routing limits signals to M2 to M5 while it places the clock
# trunks (pre_global_route.tcl); M6 is restored for detailed routing.
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl
