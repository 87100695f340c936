# ==========================================================================
# checks.mk  Four-state and scan shift simulations
# ==========================================================================

# Included by the top Makefile, with paths from the repository root.
FLOW_HOME       ?= /opt/orfs/flow
STDCELL_VERILOG  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_WORK      = build/checks

.PHONY: xcheck scan-sim scan-sim-top

# --------------------------------------------------------------------------
# Four-state simulation of ilv_top after reset
# --------------------------------------------------------------------------

XCHECK_WORK      = $(CHECKS_WORK)/xcheck
XCHECK_DEFINES  ?=
XCHECK_FILES     = tests/xcheck/ilv_xcheck_tb.sv \
                   $(shell jq -r '.files[]' design.json) \
                   tb/models/fakeram_256x64.sv \
                   tb/models/fakeregfile_128x64.sv \
                   $(STDCELL_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck:
	mkdir -p $(XCHECK_WORK)
	iverilog -g2012 $(XCHECK_DEFINES) -s ilv_xcheck_tb -o $(XCHECK_WORK)/ilv_xcheck.vvp \
	  $(XCHECK_FILES) > $(XCHECK_WORK)/iverilog.log 2>&1 || { cat $(XCHECK_WORK)/iverilog.log; exit 1; }
	vvp -n $(XCHECK_WORK)/ilv_xcheck.vvp | tee $(XCHECK_WORK)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_WORK)/xcheck.log

# --------------------------------------------------------------------------
# Scan shift simulation of a placed netlist
# --------------------------------------------------------------------------

# The partition by default. The netlist is written from SCAN_ODB. Another
# netlist of the same design can be simulated against that database's
# chains by setting SCAN_NETLIST.
SCAN_ODB        ?= $(ILV_CHANNEL_RESULTS)/3_3_place_gp.odb
SCAN_TOP        ?= ilv_channel
SCAN_IN         ?= scan_in
SCAN_OUT        ?= scan_out
SCAN_CLOCKS     ?= clk_core
SCAN_HOLD       ?= scan_en=1 rst_n=1
SCAN_EXCLUDE    ?=
SCAN_MODELS     ?= tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
SCAN_WRITTEN     = build/scan/$(SCAN_TOP).v
SCAN_NETLIST    ?= $(SCAN_WRITTEN)
SCAN_WORK        = $(CHECKS_WORK)/scan/$(SCAN_TOP)

# The kit's Verilog covers RVT only, so the L and SL cells get renamed
# copies under build/. In every copy a flop's output takes 1 ns, because
# the models have no delays. With a clock tree in the netlist a flop on a
# later branch took its neighbour's new value in the same edge, and five
# chains of the global-routed top measured 2 to 15 stages short.
SCAN_CELL_WORK   = $(CHECKS_WORK)/cells
SCAN_KIT_CELLS   = $(filter-out %/dff.v,$(wildcard $(STDCELL_VERILOG)/*.v))
scan_cells       = $(foreach vt,R L SL,$(patsubst $(STDCELL_VERILOG)/%.v,$(1)/%_$(vt).v,$(SCAN_KIT_CELLS)))
SCAN_CELLS       = $(call scan_cells,$(SCAN_CELL_WORK))

define scan_cell_copies
	for file in $(SCAN_KIT_CELLS); do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e "s/buf (QN, int_fwire_IQN);/buf #1 (QN, int_fwire_IQN);/" \
	        $$file > $(1)/$$(basename $$file .v)_$$vt.v; \
	  done; \
	done
endef

scan-sim:
	mkdir -p $(SCAN_WORK) $(SCAN_CELL_WORK) build/scan
	$(call scan_cell_copies,$(SCAN_CELL_WORK))
	SCAN_ODB=$(SCAN_ODB) SCAN_TOP=$(SCAN_TOP) SCAN_IN=$(SCAN_IN) SCAN_OUT=$(SCAN_OUT) \
	  SCAN_CLOCKS='$(SCAN_CLOCKS)' SCAN_HOLD='$(SCAN_HOLD)' SCAN_EXCLUDE='$(SCAN_EXCLUDE)' \
	  SCAN_NETLIST=$(SCAN_WRITTEN) SCAN_WORK=$(SCAN_WORK) \
	  openroad -exit -no_splash -threads 4 tests/scan/chains.tcl | tee $(SCAN_WORK)/chains.log
	iverilog -g2012 -I $(SCAN_WORK) -s ilv_scan_tb -o $(SCAN_WORK)/ilv_scan.vvp \
	  tests/scan/ilv_scan_tb.sv $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_CELLS) \
	  > $(SCAN_WORK)/iverilog.log 2>&1 || { cat $(SCAN_WORK)/iverilog.log; exit 1; }
	vvp -n $(SCAN_WORK)/ilv_scan.vvp | tee $(SCAN_WORK)/scan.log
	grep -q '^SCAN PASS' $(SCAN_WORK)/scan.log

# --------------------------------------------------------------------------
# Scan shift simulation of the top through the partitions
# --------------------------------------------------------------------------

# The partition's chain table comes from SCAN_PARTITION_ODB, and its netlist
# stands in for the module ilv_channel in place of the timing view. Chains 0
# to 7 of the top then run through the four chains of one partition each.
# The two stages of the core reset synchronizer are kit flops without scan.
SCAN_TOP_ODB           ?= $(ILV_TOP_RESULTS)/3_place.odb
SCAN_PARTITION_ODB     ?= $(ILV_CHANNEL_RESULTS)/6_final.odb
SCAN_TOP_CLOCKS         = clk_core clk_ahb
SCAN_TOP_HOLD           = scan_en=1 scan_mode=1 rst_core_n=1 rst_ahb_n=1
SCAN_TOP_EXCLUDE        = DFFASR*
SCAN_TOP_NETLISTS       = build/scan_top
SCAN_TOP_NETLIST       ?= $(SCAN_TOP_NETLISTS)/ilv_top.v
SCAN_PARTITION_NETLIST ?= $(SCAN_TOP_NETLISTS)/ilv_channel.v
SCAN_TOP_WORK           = $(CHECKS_WORK)/scan/ilv_top
SCAN_PARTITION_WORK     = $(SCAN_TOP_WORK)/ilv_channel
SCAN_TOP_CELL_WORK      = $(SCAN_TOP_WORK)/cells

scan-sim-top:
	mkdir -p $(SCAN_PARTITION_WORK) $(SCAN_TOP_CELL_WORK) $(SCAN_TOP_NETLISTS)
	$(call scan_cell_copies,$(SCAN_TOP_CELL_WORK))

# Partition chains
	SCAN_ODB=$(SCAN_PARTITION_ODB) SCAN_TOP=ilv_channel SCAN_IN=scan_in SCAN_OUT=scan_out \
	  SCAN_CLOCKS=clk_core SCAN_HOLD='scan_en=1 rst_n=1' SCAN_EXCLUDE= \
	  SCAN_NETLIST=$(SCAN_TOP_NETLISTS)/ilv_channel.v SCAN_WORK=$(SCAN_PARTITION_WORK) \
	  openroad -exit -no_splash -threads 4 tests/scan/chains.tcl | tee $(SCAN_PARTITION_WORK)/chains.log

# Top chains through the partitions
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_TOP=ilv_top SCAN_IN=scan_in SCAN_OUT=scan_out \
	  SCAN_CLOCKS='$(SCAN_TOP_CLOCKS)' SCAN_HOLD='$(SCAN_TOP_HOLD)' SCAN_EXCLUDE='$(SCAN_TOP_EXCLUDE)' \
	  SCAN_PARTITIONS=$(SCAN_PARTITION_WORK)/scan_chains.txt \
	  SCAN_NETLIST=$(SCAN_TOP_NETLISTS)/ilv_top.v SCAN_WORK=$(SCAN_TOP_WORK) \
	  openroad -exit -no_splash -threads 4 tests/scan/chains.tcl | tee $(SCAN_TOP_WORK)/chains.log

# Shift
	iverilog -g2012 -I $(SCAN_TOP_WORK) -s ilv_scan_tb -o $(SCAN_TOP_WORK)/ilv_scan.vvp \
	  tests/scan/ilv_scan_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_MODELS) \
	  $(call scan_cells,$(SCAN_TOP_CELL_WORK)) \
	  > $(SCAN_TOP_WORK)/iverilog.log 2>&1 || { cat $(SCAN_TOP_WORK)/iverilog.log; exit 1; }
	vvp -n $(SCAN_TOP_WORK)/ilv_scan.vvp | tee $(SCAN_TOP_WORK)/scan.log
	grep -q '^SCAN PASS' $(SCAN_TOP_WORK)/scan.log
