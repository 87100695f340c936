# ==========================================================================
# handoff.mk  Hand-off views of both levels for chip integration
# ==========================================================================

# Included by the top Makefile after flat.mk, whose Liberty lists it reads.
# The views are written from the routed databases named below and never
# rebuild them. An ECO database can be named on the command line, with its
# GDS where that does not stand beside it under the same name.
HANDOFF_DIR            ?= build/handoff
HANDOFF_CHANNEL_ODB    ?= build/ilv_channel/results/asap7/ilv_channel/base/6_final.odb
HANDOFF_TOP_ODB        ?= build/ilv_top/results/asap7/ilv_top/base/6_final.odb
HANDOFF_CHANNEL_GDS    ?= $(HANDOFF_CHANNEL_ODB:.odb=.gds)
HANDOFF_TOP_GDS        ?= $(HANDOFF_TOP_ODB:.odb=.gds)

HANDOFF_THREADS         = 4
HANDOFF_JOBS            = 2
HANDOFF_RCX_RULES       = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_LIBS_slow       = $(FLAT_LIBS_slow)
HANDOFF_LIBS_fast       = $(FLAT_LIBS_fast)

HANDOFF_LEVELS          = ilv_channel ilv_top
HANDOFF_CORNERS         = slow fast
HANDOFF_MODES           = func shift

HANDOFF_ODB_ilv_channel = $(HANDOFF_CHANNEL_ODB)
HANDOFF_ODB_ilv_top     = $(HANDOFF_TOP_ODB)
HANDOFF_SDC_ilv_channel_func  = flow/ilv_channel/func.sdc
HANDOFF_SDC_ilv_channel_shift = flow/ilv_channel/shift.sdc
HANDOFF_SDC_ilv_top_func      = flow/ilv_top/ilv_top.sdc
HANDOFF_SDC_ilv_top_shift     = flow/ilv_top/ilv_top.sdc

# Abstract layers (blocked, supply, reserved)
HANDOFF_BLOCKED_ilv_channel  = M1 M2 M3 M4 M5 M6
HANDOFF_SUPPLY_ilv_channel   = M6
HANDOFF_RESERVED_ilv_channel = none
HANDOFF_BLOCKED_ilv_top      = M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_ilv_top       = M8 M9
HANDOFF_RESERVED_ilv_top     = M7

# View against flat timing (ps)
HANDOFF_TIMING_TOLERANCE = 10

HANDOFF_OPENROAD        = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA             = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# Run into its own log
handoff_run = mkdir -p $(HANDOFF_DIR)/logs; \
              $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || \
              { tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

HANDOFF_SPEF    = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_VERILOG = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/verilog/$(level).v)
HANDOFF_LIB     = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
                    $(HANDOFF_DIR)/lib/$(level)_$(corner)_$(mode).lib $(HANDOFF_DIR)/lib/$(level)_$(corner)_$(mode)_early.lib)))
HANDOFF_SDC     = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc))
HANDOFF_LEF     = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/lef/$(level).lef)
HANDOFF_GDS     = $(HANDOFF_DIR)/gds/ilv_top.gds
HANDOFF_VIEWS   = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_VERILOG) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# Parasitics per level and corner
define handoff_spef_rule
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: scripts/handoff/extract.tcl
	@$$(call handoff_run,spef_$(1)_$(2),ILV_ODB=$$(HANDOFF_ODB_$(1)) ILV_CORNER=$(2) \
	  ILV_RCX_RULES=$$(HANDOFF_RCX_RULES) ILV_SPEF=$$@ $$(HANDOFF_OPENROAD) scripts/handoff/extract.tcl)
	@echo "handoff: $$@"
endef

# Netlist per level
define handoff_verilog_rule
$(HANDOFF_DIR)/verilog/$(1).v: scripts/handoff/extract.tcl
	@$$(call handoff_run,verilog_$(1),ILV_ODB=$$(HANDOFF_ODB_$(1)) ILV_CORNER=none \
	  ILV_RCX_RULES=$$(HANDOFF_RCX_RULES) ILV_VERILOG=$$@ $$(HANDOFF_OPENROAD) scripts/handoff/extract.tcl)
	@echo "handoff: $$@"
endef

# The top's view reads the partition's view of the same corner and mode.
# Each session writes the view for setup and, beside it, the early view
# for hold (timing_view.tcl).
handoff_partition_view = $(if $(filter ilv_top,$(1)),$(HANDOFF_DIR)/lib/ilv_channel_$(2)_$(3).lib)

define handoff_lib_rule
$(HANDOFF_DIR)/lib/$(1)_$(2)_$(3).lib: $(HANDOFF_DIR)/spef/$(1)_$(2).spef $(call handoff_partition_view,$(1),$(2),$(3)) \
                                       scripts/handoff/timing_view.tcl
	@$$(call handoff_run,lib_$(1)_$(2)_$(3),ILV_WRITE=view ILV_LEVEL=$(1) ILV_CORNER=$(2) ILV_MODE=$(3) \
	  ILV_ODB=$$(HANDOFF_ODB_$(1)) ILV_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(2).spef ILV_SDC=$$(HANDOFF_SDC_$(1)_$(3)) \
	  ILV_LIBERTY='$$(HANDOFF_LIBS_$(2)) $(call handoff_partition_view,$(1),$(2),$(3))' ILV_OUTPUT=$$@ \
	  ILV_EARLY_OUTPUT=$(HANDOFF_DIR)/lib/$(1)_$(2)_$(3)_early.lib $$(HANDOFF_OPENROAD) scripts/handoff/timing_view.tcl)
	@grep '^view: wrote .*_early.lib' $(HANDOFF_DIR)/logs/lib_$(1)_$(2)_$(3).log
	@echo "handoff: $$@"

$(HANDOFF_DIR)/lib/$(1)_$(2)_$(3)_early.lib: $(HANDOFF_DIR)/lib/$(1)_$(2)_$(3).lib
	@test -s $$@ || { echo "handoff: $$@ was not written"; exit 1; }
endef

# Constraints as resolved on the layout, from the slow corner
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(HANDOFF_DIR)/spef/$(1)_slow.spef $(call handoff_partition_view,$(1),slow,$(2)) \
                                  scripts/handoff/timing_view.tcl
	@$$(call handoff_run,sdc_$(1)_$(2),ILV_WRITE=sdc ILV_LEVEL=$(1) ILV_CORNER=slow ILV_MODE=$(2) \
	  ILV_ODB=$$(HANDOFF_ODB_$(1)) ILV_SPEF=$(HANDOFF_DIR)/spef/$(1)_slow.spef ILV_SDC=$$(HANDOFF_SDC_$(1)_$(2)) \
	  ILV_LIBERTY='$$(HANDOFF_LIBS_slow) $(call handoff_partition_view,$(1),slow,$(2))' ILV_OUTPUT=$$@ \
	  $$(HANDOFF_OPENROAD) scripts/handoff/timing_view.tcl)
	@echo "handoff: $$@"
endef

# LEF abstract per level
define handoff_lef_rule
$(HANDOFF_DIR)/lef/$(1).lef: scripts/handoff/abstract_lef.tcl
	@$$(call handoff_run,lef_$(1),ILV_ODB=$$(HANDOFF_ODB_$(1)) ILV_LEF=$$@ \
	  ILV_BLOCKED_LAYERS='$$(HANDOFF_BLOCKED_$(1))' ILV_SUPPLY_LAYERS='$$(HANDOFF_SUPPLY_$(1))' \
	  ILV_RESERVED_LAYER=$$(HANDOFF_RESERVED_$(1)) $$(HANDOFF_OPENROAD) scripts/handoff/abstract_lef.tcl)
	@echo "handoff: $$@"
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_verilog_rule,$(level)))\
  $(eval $(call handoff_lef_rule,$(level)))\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner))))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode))))\
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_lib_rule,$(level),$(corner),$(mode))))))

# The kit's SRAM macros have no layout, so their cells stay empty.
$(HANDOFF_GDS): scripts/handoff/merge_gds.py
	@$(call handoff_run,gds_ilv_top,$(PYTHON_EXE) scripts/handoff/merge_gds.py \
	  --top $(HANDOFF_TOP_GDS) --partition $(HANDOFF_CHANNEL_GDS) \
	  --empty-allowed fakeram_256x64 fakeregfile_128x64 --output $@)
	@grep '^gds:' $(HANDOFF_DIR)/logs/gds_ilv_top.log
	@echo "handoff: $@"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

HANDOFF_CHECKS = handoff-check-lef handoff-check-timing handoff-check-pins

.PHONY: handoff handoff-inputs handoff-views $(HANDOFF_CHECKS) handoff-doc \
        handoff-check-bad handoff-check-lef-bad handoff-check-timing-bad handoff-check-pins-bad

# LEF abstract against its database
handoff_lef_check = ILV_ODB=$(HANDOFF_ODB_$(1)) ILV_LEF=$(2) ILV_BLOCKED_LAYERS='$(HANDOFF_BLOCKED_$(1))' \
                    ILV_SUPPLY_LAYERS='$(HANDOFF_SUPPLY_$(1))' ILV_RESERVED_LAYER=$(HANDOFF_RESERVED_$(1)) \
                    $(HANDOFF_OPENROAD) scripts/handoff/check_lef.tcl

handoff-check-lef:
	@mkdir -p $(HANDOFF_DIR)/checks
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-check-lef-$$level || status=1; \
	done; \
	exit $$status

handoff-check-lef-%:
	@mkdir -p $(HANDOFF_DIR)/checks
	@$(call handoff_lef_check,$*,$(HANDOFF_DIR)/lef/$*.lef) > $(HANDOFF_DIR)/checks/lef_$*.log 2>&1; \
	status=$$?; grep -E '^(lef:|FAIL|LEF )' $(HANDOFF_DIR)/checks/lef_$*.log; \
	tail -n 1 $(HANDOFF_DIR)/checks/lef_$*.log | grep -q '^LEF PASS' && exit $$status; exit 1

# The top's view against flat timing of both netlists on the boundary
# ports, at both corners in the functional mode. The flat side also gives
# the clock insertion figures.
HANDOFF_FLAT_INPUTS = ILV_CHANNEL_NETLIST=$(HANDOFF_DIR)/verilog/ilv_channel.v \
                      ILV_TOP_NETLIST=$(HANDOFF_DIR)/verilog/ilv_top.v

handoff-check-timing:
	@mkdir -p $(HANDOFF_DIR)/checks
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory handoff-check-timing-$$corner || status=1; \
	done; \
	exit $$status

handoff-check-timing-%:
	@mkdir -p $(HANDOFF_DIR)/checks
	python3 scripts/stitch_spef.py $(HANDOFF_DIR)/spef/ilv_top_$*.spef $(HANDOFF_DIR)/spef/ilv_channel_$*.spef \
	  $(HANDOFF_DIR)/checks/crossing_$*.spef
	@$(call handoff_run,flat_boundary_$*,ILV_SIDE=flat ILV_CORNER=$* ILV_LIBERTY='$(HANDOFF_LIBS_$*)' \
	  $(HANDOFF_FLAT_INPUTS) ILV_CHANNEL_SPEF=$(HANDOFF_DIR)/spef/ilv_channel_$*.spef \
	  ILV_TOP_SPEF=$(HANDOFF_DIR)/spef/ilv_top_$*.spef ILV_SLACKS=$(HANDOFF_DIR)/checks/flat_$*.tsv \
	  ILV_CROSSING_SPEF=$(HANDOFF_DIR)/checks/crossing_$*.spef \
	  ILV_CLOCK_REPORT=$(HANDOFF_DIR)/checks/clock_insertion_$*.tsv \
	  $(HANDOFF_STA) scripts/handoff/boundary_timing.tcl)
	@grep '^insertion:' $(HANDOFF_DIR)/logs/flat_boundary_$*.log
	@$(call handoff_run,view_boundary_$*,ILV_SIDE=view ILV_CORNER=$* ILV_LIBERTY='$(HANDOFF_LIBS_$*)' \
	  ILV_VIEW=$(HANDOFF_DIR)/lib/ilv_top_$*_func.lib ILV_EARLY_VIEW=$(HANDOFF_DIR)/lib/ilv_top_$*_func_early.lib \
	  ILV_SLACKS=$(HANDOFF_DIR)/checks/view_$*.tsv \
	  $(HANDOFF_STA) scripts/handoff/boundary_timing.tcl)
	@tclsh scripts/handoff/compare_boundary.tcl $(HANDOFF_DIR)/checks/flat_$*.tsv \
	  $(HANDOFF_DIR)/checks/view_$*.tsv $(HANDOFF_TIMING_TOLERANCE) $* | tee $(HANDOFF_DIR)/checks/timing_$*.log

# Serializer pin order
handoff_pins_check = ILV_ODB=$(HANDOFF_TOP_ODB) ILV_REFERENCE=$(1) ILV_CSV=$(2).csv ILV_TABLE=$(2).rst \
                     ILV_DOC=doc/integration.rst $(HANDOFF_OPENROAD) scripts/handoff/serializer_order.tcl

handoff-check-pins:
	@mkdir -p $(HANDOFF_DIR)/checks
	@$(call handoff_pins_check,flow/ilv_top/serializer_pins.csv,$(HANDOFF_DIR)/serializer_pins) \
	  > $(HANDOFF_DIR)/checks/serializer_pins.log 2>&1; \
	status=$$?; grep -E '^(serializer:|FAIL|SERIALIZER )' $(HANDOFF_DIR)/checks/serializer_pins.log; \
	tail -n 1 $(HANDOFF_DIR)/checks/serializer_pins.log | grep -q '^SERIALIZER PASS' && exit $$status; exit 1

# Pin table of the integration notes
handoff-doc:
	@mkdir -p $(HANDOFF_DIR)
	ILV_UPDATE_DOC=1 $(call handoff_pins_check,flow/ilv_top/serializer_pins.csv,$(HANDOFF_DIR)/serializer_pins)

# Workload power of each level at the slow corner, from the activity that
# the sign-off runs of both levels recorded. The top's view of the
# partition carries no power, so each level is reported alone.
HANDOFF_SIGNOFF_ilv_channel = build/signoff/ilv_channel
HANDOFF_SIGNOFF_ilv_top     = build/signoff/ilv_top

.PHONY: handoff-power
handoff-power:
	@$(foreach level,$(HANDOFF_LEVELS),\
	  $(call handoff_run,power_$(level),ILV_LEVEL=$(level) ILV_ODB=$(HANDOFF_ODB_$(level)) \
	    ILV_SPEF=$(HANDOFF_DIR)/spef/$(level)_slow.spef ILV_SDC=$(HANDOFF_SDC_$(level)_func) \
	    ILV_LIBERTY='$(HANDOFF_LIBS_slow) $(HANDOFF_DIR)/lib/ilv_channel_slow_func.lib' \
	    ILV_ACTIVITY=$(HANDOFF_SIGNOFF_$(level))/activity/activity.tcl \
	    $(HANDOFF_OPENROAD) scripts/handoff/power_slow.tcl); \
	  grep '^POWER' $(HANDOFF_DIR)/logs/power_$(level).log;)

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each check must fail on a perturbed copy of its input, and these targets
# pass only when it does. They read the views of the last 'make handoff'.
HANDOFF_BAD = $(HANDOFF_DIR)/bad

handoff-check-bad: handoff-check-lef-bad handoff-check-timing-bad handoff-check-pins-bad

# One pin moved by one M5 track (0.048 um) and another pin's layer changed
handoff-check-lef-bad:
	@mkdir -p $(HANDOFF_BAD)
	@awk '/^  PIN clk_core$$/ { pin = 1 } \
	      pin && /^ +RECT/ { $$2 += 0.048; $$4 += 0.048; pin = 0 } \
	      /^  PIN cfg_enable$$/ { layer = 1 } \
	      layer && /LAYER M5/ { sub(/M5/, "M4"); layer = 0 } { print }' \
	  $(HANDOFF_DIR)/lef/ilv_channel.lef > $(HANDOFF_BAD)/ilv_channel.lef
	@if $(call handoff_lef_check,ilv_channel,$(HANDOFF_BAD)/ilv_channel.lef) > $(HANDOFF_BAD)/lef.log 2>&1; then \
	  echo "handoff: the LEF check passed a perturbed abstract"; exit 1; fi
	@grep -E '^(FAIL|LEF )' $(HANDOFF_BAD)/lef.log
	@echo "handoff: the LEF check failed on the perturbed abstract, as it must"

# Fast view against slow timing
handoff-check-timing-bad:
	@mkdir -p $(HANDOFF_BAD)
	@$(call handoff_run,view_boundary_bad,ILV_SIDE=view ILV_CORNER=slow ILV_LIBERTY='$(HANDOFF_LIBS_slow)' \
	  ILV_VIEW=$(HANDOFF_DIR)/lib/ilv_top_fast_func.lib ILV_EARLY_VIEW=$(HANDOFF_DIR)/lib/ilv_top_fast_func_early.lib \
	  ILV_SLACKS=$(HANDOFF_BAD)/view_slow.tsv \
	  $(HANDOFF_STA) scripts/handoff/boundary_timing.tcl)
	@if tclsh scripts/handoff/compare_boundary.tcl $(HANDOFF_DIR)/checks/flat_slow.tsv $(HANDOFF_BAD)/view_slow.tsv \
	    $(HANDOFF_TIMING_TOLERANCE) bad > $(HANDOFF_BAD)/timing.log 2>&1; then \
	  echo "handoff: the timing check passed the fast view against slow flat timing"; exit 1; fi
	@grep -E '^(FAIL|TIMING )' $(HANDOFF_BAD)/timing.log | tail -n 4
	@echo "handoff: the timing check failed on the wrong corner's view, as it must"

# Two egress pins exchanged
handoff-check-pins-bad:
	@mkdir -p $(HANDOFF_BAD)
	@sed -e 's/,egr_slot\[64\],/,held,/' -e 's/,egr_slot\[65\],/,egr_slot[64],/' -e 's/,held,/,egr_slot[65],/' \
	  flow/ilv_top/serializer_pins.csv > $(HANDOFF_BAD)/serializer_pins.csv
	@if $(call handoff_pins_check,$(HANDOFF_BAD)/serializer_pins.csv,$(HANDOFF_BAD)/serializer_pins) \
	    > $(HANDOFF_BAD)/pins.log 2>&1; then \
	  echo "handoff: the pin order check passed a perturbed pin file"; exit 1; fi
	@grep -E '^(FAIL|SERIALIZER )' $(HANDOFF_BAD)/pins.log
	@echo "handoff: the pin order check failed on the perturbed pin file, as it must"

# --------------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------------

handoff-inputs:
	@status=0; \
	for file in $(HANDOFF_CHANNEL_ODB) $(HANDOFF_TOP_ODB) $(HANDOFF_CHANNEL_GDS) $(HANDOFF_TOP_GDS) \
	            $(HANDOFF_RCX_RULES) $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast); do \
	  [ -r $$file ] || { echo "handoff: missing input $$file"; status=1; }; \
	done; \
	exit $$status

handoff-views: $(HANDOFF_VIEWS)

# Every view is written afresh, and every view and check that can be
# made is. The target fails at the end if one failed.
handoff:
	@started=$$(date +%s); \
	rm -rf $(HANDOFF_DIR); \
	$(MAKE) --no-print-directory handoff-inputs; \
	status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-views || status=1; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "handoff: $$(ls $(HANDOFF_VIEWS) 2>/dev/null | wc -l) of $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR) in $$(( $$(date +%s) - started )) s"; \
	if [ $$status -ne 0 ]; then echo "HANDOFF FAIL: a view or a check failed"; exit 1; fi; \
	echo "HANDOFF PASS"
