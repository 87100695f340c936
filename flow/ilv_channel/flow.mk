# ==========================================================================
# flow.mk  Make targets of the channel partition flow
# ==========================================================================

# Included by the top Makefile; paths count from the repository root.
FLOW_HOME              ?= /opt/orfs/flow

ILV_CHANNEL_CONFIG      = flow/ilv_channel/config.mk
ILV_CHANNEL_WORK        = build/ilv_channel
ILV_CHANNEL_VARIANT     = base
ILV_CHANNEL_RESULTS     = $(ILV_CHANNEL_WORK)/results/asap7/ilv_channel/$(ILV_CHANNEL_VARIANT)
ILV_CHANNEL_LOGS        = $(ILV_CHANNEL_WORK)/logs/asap7/ilv_channel/$(ILV_CHANNEL_VARIANT)
ILV_CHANNEL_ABSTRACT    = $(ILV_CHANNEL_WORK)/abstract

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list
# goes on make's command line. DFFHQx4 has no scan twin.
ILV_CHANNEL_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Threads of every OpenROAD stage: 8, as in every recorded run
ILV_CHANNEL_CORES      ?= 8

ILV_CHANNEL_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                          DESIGN_CONFIG=$(ILV_CHANNEL_CONFIG) \
                          WORK_HOME=$(CURDIR)/$(ILV_CHANNEL_WORK) \
                          FLOW_VARIANT=$(ILV_CHANNEL_VARIANT) \
                          NUM_CORES=$(ILV_CHANNEL_CORES) \
                          DONT_USE_CELLS='$(ILV_CHANNEL_DONT_USE)'

.PHONY: ilv_channel-synth ilv_channel-floorplan ilv_channel-place ilv_channel-check-floorplan \
        ilv_channel-cts ilv_channel-route ilv_channel-final ilv_channel-gds \
        ilv_channel-abstract

ilv_channel-synth:
	$(ILV_CHANNEL_ORFS) synth

ilv_channel-floorplan:
	$(ILV_CHANNEL_ORFS) floorplan

# Through global placement, with the chains stitched
ilv_channel-place:
	$(ILV_CHANNEL_ORFS) 3_3_place_gp

# Clock tree, then timing repair against it (post_cts.tcl)
ilv_channel-cts:
	$(ILV_CHANNEL_ORFS) cts

# Global and detailed route, fill
ilv_channel-route:
	$(ILV_CHANNEL_ORFS) route

ilv_channel-final:
	$(ILV_CHANNEL_ORFS) finish

ilv_channel-gds:
	$(ILV_CHANNEL_ORFS) gds

# Abstract LEF and the timing views, one session a corner (abstract.tcl).
# They are written again only when the routed partition or the scripts that
# write them change: the top's flow reads the views, and views written anew
# with the same content made a second make signoff build the whole top
# again.
ILV_CHANNEL_VIEWS_DONE  = $(ILV_CHANNEL_ABSTRACT)/views.done

ilv_channel-abstract: ilv_channel-gds
	$(MAKE) --no-print-directory $(ILV_CHANNEL_VIEWS_DONE)

$(ILV_CHANNEL_VIEWS_DONE): $(ILV_CHANNEL_RESULTS)/6_final.odb $(ILV_CHANNEL_RESULTS)/6_final.spef \
                          flow/ilv_channel/abstract.tcl flow/ilv_channel/func.sdc flow/ilv_channel/boundary.sdc
	for corner in slow fast typical; do \
	  $(ILV_CHANNEL_ORFS) CORNERS=$$corner ILV_ABSTRACT_DIR=$(CURDIR)/$(ILV_CHANNEL_ABSTRACT) \
	    RUN_SCRIPT=$(CURDIR)/flow/ilv_channel/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	touch $@

# Early views from the placed database, so the top can be synthesized and
# checked before the partition is routed
ILV_CHANNEL_EARLY_VIEWS = build/ilv_channel/abstract_placed

ilv_channel-abstract-placed: ilv_channel-place
	for corner in slow fast typical; do \
	  $(ILV_CHANNEL_ORFS) CORNERS=$$corner ILV_ABSTRACT_DIR=$(CURDIR)/$(ILV_CHANNEL_EARLY_VIEWS) \
	    ILV_ABSTRACT_ODB=$(CURDIR)/$(ILV_CHANNEL_RESULTS)/3_3_place_gp.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/ilv_channel/abstract.tcl RUN_LOG_NAME_STEM=abstract_placed_$$corner run || exit 1; \
	done

ilv_channel-check-floorplan: ilv_channel-place
	ILV_CONFIG=$(ILV_CHANNEL_CONFIG) ILV_ODB=$(ILV_CHANNEL_RESULTS)/3_3_place_gp.odb \
	  openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
