# ==========================================================================
# flow.mk  Make targets of the top-level flow
# ==========================================================================

# Included by the top Makefile; paths count from the repository root.
FLOW_HOME              ?= /opt/orfs/flow

ILV_TOP_CONFIG          = flow/ilv_top/config.mk
ILV_TOP_WORK            = build/ilv_top
ILV_TOP_VARIANT         = base
ILV_TOP_RESULTS         = $(ILV_TOP_WORK)/results/asap7/ilv_top/$(ILV_TOP_VARIANT)
ILV_TOP_LOGS            = $(ILV_TOP_WORK)/logs/asap7/ilv_top/$(ILV_TOP_VARIANT)

# The partition's abstract, from its own flow unless given on the command line
ILV_CHANNEL_VIEWS      ?= build/ilv_channel/abstract

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list
# goes on make's command line. DFFHQx4 has no scan twin.
ILV_TOP_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Threads of every OpenROAD stage: 10, as in the recorded runs (R3 to R5,
# R7 and R8). The detailed router and the repair stages give another
# database at another thread count, so a run that should repeat a recorded
# one keeps this figure.
ILV_TOP_CORES          ?= 10

ILV_TOP_ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                          DESIGN_CONFIG=$(ILV_TOP_CONFIG) \
                          WORK_HOME=$(CURDIR)/$(ILV_TOP_WORK) \
                          FLOW_VARIANT=$(ILV_TOP_VARIANT) \
                          ILV_CHANNEL_VIEWS=$(ILV_CHANNEL_VIEWS) \
                          NUM_CORES=$(ILV_TOP_CORES) \
                          DONT_USE_CELLS='$(ILV_TOP_DONT_USE)'

.PHONY: ilv_top-synth ilv_top-floorplan ilv_top-global-place ilv_top-place \
        ilv_top-cts ilv_top-grt ilv_top-route ilv_top-eco ilv_top-final ilv_top-gds \
        ilv_top-serializer-pins ilv_top-power-sources ilv_top-check-floorplan

ilv_top-synth:
	$(ILV_TOP_ORFS) synth

ilv_top-floorplan:
	$(ILV_TOP_ORFS) floorplan

# Through global placement, with the top's chains stitched
ilv_top-global-place:
	$(ILV_TOP_ORFS) 3_3_place_gp

# Resized and legalized
ilv_top-place:
	$(ILV_TOP_ORFS) place

# Clock tree balanced against the partitions' insertion, then timing
# repair against it (post_cts.tcl)
ilv_top-cts:
	$(ILV_TOP_ORFS) cts

# Global route alone, to judge overflow and timing before detailed
# routing. The stock repair of this stage fixes setup only: its hold repair
# legalizes after every buffer on one thread, and it had reached 100 of
# 428 endpoints after 20 minutes (run T3). Its hold margin therefore lies
# below any miss, and grt_hold.tcl repairs hold afterwards in a session of
# its own, which rewrites the stage's database and guides. The tree stage
# is made first, since the margin given here would reach its repair too.
ILV_TOP_GRT_HOLD_MARGIN = -300
ILV_TOP_GRT_HOLD        = $(ILV_TOP_LOGS)/5_1_grt_hold.log

ilv_top-grt: ilv_top-cts
	$(ILV_TOP_ORFS) HOLD_SLACK_MARGIN=$(ILV_TOP_GRT_HOLD_MARGIN) grt
	$(MAKE) --no-print-directory $(ILV_TOP_GRT_HOLD)

$(ILV_TOP_GRT_HOLD): $(ILV_TOP_RESULTS)/5_1_grt.odb flow/ilv_top/grt_hold.tcl
	$(ILV_TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/ilv_top/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold run \
	  || { rm -f $@; exit 1; }

# Detailed route and filler cells, then the ECO stage: the clock trim
# (eco_trim.tcl), then eco.tcl, which repairs the last slew and hold misses
# on extracted parasitics with the typical corner loaded as well and
# reroutes what it changed, into a database of its own. This platform's
# fill stage only copies the routed database, so the ECO's database takes
# its place, and the final report, the GDS and the sign-off read it.
ILV_TOP_ROUTED          = $(ILV_TOP_RESULTS)/5_route.odb
ILV_TOP_TRIM            = $(ILV_TOP_RESULTS)/5_4_trim.odb
ILV_TOP_ECO             = $(ILV_TOP_RESULTS)/5_4_eco.odb
ILV_TOP_FILL            = $(ILV_TOP_RESULTS)/6_1_fill.odb

ilv_top-route: ilv_top-grt
	$(ILV_TOP_ORFS) $(CURDIR)/$(ILV_TOP_ROUTED) $(CURDIR)/$(ILV_TOP_RESULTS)/5_route.sdc

# The clock trim against the partitions, at the slow corner alone, on the
# routed database (eco_trim.tcl); flavour swaps only, so every wire stays
$(ILV_TOP_TRIM): $(ILV_TOP_ROUTED) flow/ilv_top/eco_trim.tcl flow/ilv_top/eco_extract.tcl \
                 flow/ilv_top/view_insertion.tcl scripts/clock_arrival.tcl
	$(ILV_TOP_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/ilv_top/eco_trim.tcl \
	  RUN_LOG_NAME_STEM=5_4_trim run || { rm -f $@; exit 1; }
	test -f $@

# One OpenROAD session a round, each on the last round's routed database,
# until a round finds no miss and writes the stage's database, and a last
# session after the last round where misses are left
ILV_TOP_ECO_ROUNDS      = $(shell sed -n 's/^export ILV_ECO_ROUNDS *= *//p' $(ILV_TOP_CONFIG))

$(ILV_TOP_ECO): $(ILV_TOP_TRIM) flow/ilv_top/eco.tcl flow/ilv_top/eco_extract.tcl flow/ilv_top/eco_route.tcl
	rm -f $@ $(ILV_TOP_RESULTS)/5_4_eco_route_*.odb
	for round in $$(seq 1 $(ILV_TOP_ECO_ROUNDS)) finish; do \
	  $(ILV_TOP_ORFS) CORNERS='$$(ILV_ECO_CORNERS)' TYPICAL_LIB_FILES='$$(ILV_ECO_TYPICAL_LIBS)' \
	    ILV_ECO_ROUND=$$round RUN_SCRIPT=$(CURDIR)/flow/ilv_top/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$$round run || { rm -f $@; exit 1; }; \
	  test -f $@ && break; \
	done; \
	test -f $@

ilv_top-eco: ilv_top-route
	$(MAKE) --no-print-directory $(ILV_TOP_ECO)

$(ILV_TOP_FILL): $(ILV_TOP_ECO)
	cp $(ILV_TOP_ECO) $@
	cp $(ILV_TOP_RESULTS)/5_4_eco.sdc $(ILV_TOP_RESULTS)/6_1_fill.sdc

# Metal fill (the ECO's database), extraction and the final report with the
# grid's IR drop
ilv_top-final: ilv_top-eco
	$(MAKE) --no-print-directory $(ILV_TOP_FILL)
	$(ILV_TOP_ORFS) $(CURDIR)/$(ILV_TOP_LOGS)/6_report.log $(CURDIR)/$(ILV_TOP_RESULTS)/6_final.sdc

ilv_top-gds: ilv_top-final
	$(ILV_TOP_ORFS) gds

# The bump feed points of the IR-drop check, committed beside their script
ilv_top-power-sources:
	ILV_ODB=$(ILV_TOP_RESULTS)/4_cts.odb ILV_SOURCES=signoff/ilv_top_sources.toml \
	  openroad -exit -no_splash -threads 4 scripts/power_sources.tcl

# The hand-off file of the egress pin order, committed beside its script
ilv_top-serializer-pins:
	tclsh flow/ilv_top/serializer_pins.tcl

ilv_top-check-floorplan: ilv_top-place
	ILV_TOP_ODB=$(ILV_TOP_RESULTS)/3_place.odb \
	  openroad -exit -no_splash -threads 4 scripts/check_top_floorplan.tcl
