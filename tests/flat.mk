# ==========================================================================
# flat.mk  Flat timing of the routed top and partitions
# ==========================================================================

FLOW_HOME          ?= /opt/orfs/flow
FLAT_WORK          ?= build/checks/flat
FLAT_THREADS       ?= 4
FLAT_CORNERS        = slow fast
FLAT_MODES          = func shift
FLAT_RUNS           = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)-$(mode)))

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

ILV_CHANNEL_NETLIST ?= build/ilv_channel/results/asap7/ilv_channel/base/6_final.v
ILV_CHANNEL_SPEF    ?= build/ilv_channel/results/asap7/ilv_channel/base/6_final.spef
ILV_TOP_NETLIST     ?= build/ilv_top/results/asap7/ilv_top/base/6_final.v
ILV_TOP_SPEF        ?= build/ilv_top/results/asap7/ilv_top/base/6_final.spef
ILV_TOP_SDC         ?= flow/ilv_top/ilv_top.sdc

# The platform's own lists, for every Vt flavour, so that a cell of any
# flavour either level picks is linked.
FLAT_PLATFORM       = $(FLOW_HOME)/platforms/asap7
FLAT_VT             = LVT RVT SLVT
FLAT_SRAM_LIBS      = $(FLAT_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
                      $(FLAT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
flat_platform_libs  = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLAT_PLATFORM)/config.mk \
                        PLATFORM_DIR=$(FLAT_PLATFORM) ASAP7_USE_VT='$(FLAT_VT)' \
                        --eval 'flat-list: ; @echo $$($(1)_NLDM_LIB_FILES)' flat-list)
FLAT_LIBS_slow      = $(call flat_platform_libs,WC) $(FLAT_SRAM_LIBS)
FLAT_LIBS_fast      = $(call flat_platform_libs,BC) $(FLAT_SRAM_LIBS)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

FLAT_TARGETS        = $(addprefix flat-timing-,$(FLAT_RUNS))

.PHONY: flat-timing $(FLAT_TARGETS)

# Every corner and mode runs, even after a failure, and the target fails at
# the end.
flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory flat-timing-$$run || status=1; \
	done; \
	grep -H '^FLAT ' $(addprefix $(FLAT_WORK)/,$(addsuffix .log,$(FLAT_RUNS))) || status=1; \
	exit $$status

# The crossing nets joined across the partition edge (stitch_spef.py)
FLAT_CROSSING_SPEF  = $(FLAT_WORK)/crossing.spef

$(FLAT_CROSSING_SPEF): $(ILV_TOP_SPEF) $(ILV_CHANNEL_SPEF) scripts/stitch_spef.py
	@mkdir -p $(FLAT_WORK)
	python3 scripts/stitch_spef.py $(ILV_TOP_SPEF) $(ILV_CHANNEL_SPEF) $@ || { rm -f $@; exit 1; }

$(FLAT_TARGETS): flat-timing-%: $(FLAT_CROSSING_SPEF)
	@mkdir -p $(FLAT_WORK)
	@echo "flat timing $*: $(FLAT_WORK)/$*.log"
	@status=0; \
	ILV_CORNER=$(word 1,$(subst -, ,$*)) \
	ILV_MODE=$(word 2,$(subst -, ,$*)) \
	ILV_LIBERTY='$(FLAT_LIBS_$(word 1,$(subst -, ,$*)))' \
	ILV_CHANNEL_NETLIST=$(ILV_CHANNEL_NETLIST) \
	ILV_CHANNEL_SPEF=$(ILV_CHANNEL_SPEF) \
	ILV_TOP_NETLIST=$(ILV_TOP_NETLIST) \
	ILV_TOP_SPEF=$(ILV_TOP_SPEF) \
	ILV_CROSSING_SPEF=$(FLAT_CROSSING_SPEF) \
	ILV_TOP_SDC=$(ILV_TOP_SDC) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_WORK)/$*.log 2>&1 || status=$$?; \
	grep -E '^(note|FAIL|FLAT)|^  (setup|hold) |skew' $(FLAT_WORK)/$*.log || true; \
	tail -n 1 $(FLAT_WORK)/$*.log | grep -q '^FLAT PASS$$' || exit 1; \
	exit $$status

# The joining seen to fail: a partition SPEF whose in_ready port has lost
# its net must stop stitch_spef.py
FLAT_BAD            = $(FLAT_WORK)/bad

.PHONY: flat-stitch-bad
flat-stitch-bad:
	@mkdir -p $(FLAT_BAD)
	sed 's/^\*P in_ready O$$/*P in_ready_lost O/' $(ILV_CHANNEL_SPEF) > $(FLAT_BAD)/channel.spef
	@if python3 scripts/stitch_spef.py $(ILV_TOP_SPEF) $(FLAT_BAD)/channel.spef $(FLAT_BAD)/crossing.spef; then \
	  echo "FLAT STITCH BAD-INPUT FAIL: a lost port net went unnoticed"; exit 1; \
	fi; \
	echo "FLAT STITCH BAD-INPUT PASS: the lost port net stopped the joining"
