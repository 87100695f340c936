# ==========================================================================
# routed.mk  Yield rules on the routed databases
# ==========================================================================

# Included by the top Makefile after the flow fragments, with paths from
# the repository root. No target rebuilds its database.
ROUTED_WORK         ?= build/checks/routed
ROUTED_CHANNEL_ODB  ?= build/ilv_channel/results/asap7/ilv_channel/base/6_final.odb
ROUTED_TOP_ODB      ?= build/ilv_top/results/asap7/ilv_top/base/6_final.odb

# --------------------------------------------------------------------------
# Yield rules of both levels
# --------------------------------------------------------------------------

.PHONY: check-routed check-routed-channel check-routed-top

check-routed: check-routed-channel check-routed-top

check-routed-channel:
	mkdir -p $(ROUTED_WORK)
	ILV_LEVEL=ilv_channel ILV_CONFIG=flow/ilv_channel/config.mk ILV_ODB=$(ROUTED_CHANNEL_ODB) \
	  openroad -exit -no_splash -threads 4 scripts/check_routed.tcl | tee $(ROUTED_WORK)/ilv_channel.log

check-routed-top:
	mkdir -p $(ROUTED_WORK)
	ILV_LEVEL=ilv_top ILV_CONFIG=flow/ilv_top/config.mk ILV_ODB=$(ROUTED_TOP_ODB) \
	  openroad -exit -no_splash -threads 4 scripts/check_routed.tcl | tee $(ROUTED_WORK)/ilv_top.log

# --------------------------------------------------------------------------
# Partition power in the top's analysis
# --------------------------------------------------------------------------

# Reads the two sign-off runs. Each copy must draw its partition's own power.
.PHONY: check-partition-power
check-partition-power:
	python3 scripts/check_partition_power.py --top build/signoff/ilv_top --partition build/signoff/ilv_channel

# --------------------------------------------------------------------------
# Crossing nets of the top
# --------------------------------------------------------------------------

# Each crossing net must run straight over the other row on M7.
.PHONY: check-crossings-top
check-crossings-top:
	mkdir -p $(ROUTED_WORK)
	ILV_ODB=$(ROUTED_TOP_ODB) \
	  openroad -exit -no_splash -threads 4 scripts/check_crossings.tcl | tee $(ROUTED_WORK)/ilv_top_crossings.log
