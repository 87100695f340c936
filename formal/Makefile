# =============================================================================
# Makefile  Proofs of the partition's address logic
# =============================================================================

BUILD ?= ../build/formal
ROWS  := 100 104 124 128

# Sources of a copy
INTERLEAVER_RTL    := ilv_pkg.sv ilv_clock_gate.sv ilv_sram_1rw_256x64.sv \
                      ilv_row_pointers.sv ilv_channel_interleaver.sv
INTERLEAVER_FORMAL := ilv_interleaver.sby ilv_interleaver_harness.sv \
                      formal_clock.v ICGx1_ASAP7_75t_R.sv fakeram_256x64.sv

.PHONY: all interleaver interleaver-mutants

all: interleaver

# -----------------------------------------------------------------------------
# Channel interleaver, one induction proof for each accepted row count
# -----------------------------------------------------------------------------

# Bound on solver processes (two a proof)
JOBS ?= 4

interleaver:
	mkdir -p $(BUILD)
	sby -f -j $(JOBS) --prefix $(BUILD)/ilv_interleaver ilv_interleaver.sby $(ROWS:%=rows%)

# One row count alone
interleaver-rows%:
	mkdir -p $(BUILD)
	sby -f --prefix $(BUILD)/ilv_interleaver ilv_interleaver.sby rows$*

# -----------------------------------------------------------------------------
# The same proofs on mutated copies, each of which must fail
# -----------------------------------------------------------------------------

# Mutated copies
MUTANTS        := swapped ungated unswapped
ROWS_unswapped := 124

interleaver-mutants: $(MUTANTS:%=interleaver-%)

interleaver-%:
	rm -rf $(BUILD)/$*
	mkdir -p $(BUILD)/$*/rtl $(BUILD)/$*/formal
	cp $(addprefix ../rtl/,$(INTERLEAVER_RTL)) $(BUILD)/$*/rtl/
	cp $(INTERLEAVER_FORMAL) $(BUILD)/$*/formal/
	$(MAKE) --no-print-directory mutate-$* COPY=$(BUILD)/$*/rtl
	for rows in $(or $(ROWS_$*),$(ROWS)); do \
	  (cd $(BUILD)/$*/formal && sby -f --prefix ../ilv_interleaver ilv_interleaver.sby rows$$rows); \
	  result=$(BUILD)/$*/ilv_interleaver_rows$$rows; \
	  test ! -e $$result/PASS -a ! -e $$result/ERROR || exit 1; \
	  grep -q 'returned FAIL for' $$result/logfile.txt || exit 1; \
	done

.PHONY: mutate-swapped mutate-ungated mutate-unswapped

# Rows 1 and 2 exchange banks, so rows 2 and 4 share bank 1 two cycles
# apart. The collision needs the 256-cycle clearing first, beyond the base
# case, so it shows as a failed induction step.
mutate-swapped:
	sed -i -e 's/rows == 124 && row == 122/row == 2/' \
	       -e 's/rows == 124 && row == 123/row == 1/' $(COPY)/ilv_pkg.sv
	grep -q 'if (row == 2)' $(COPY)/ilv_pkg.sv

# The pointer gates stay shut in reset, so the pointers keep their start
# values. The base case fails from reset.
mutate-ungated:
	sed -i 's/(update_group\[group\] || clear_pointers)/(update_group[group])/' $(COPY)/ilv_row_pointers.sv
	grep -q '(update_group\[group\]),' $(COPY)/ilv_row_pointers.sv

# Rows 122 and 123 keep the plain mapping at 124 rows, so the write-back of
# row 123 meets the read of row 1 in bank 1.
mutate-unswapped:
	sed -i -e '/if (rows == 124 && row == 122)/,+1d' \
	       -e '/if (rows == 124 && row == 123)/,+1d' $(COPY)/ilv_pkg.sv
	! grep -q 'rows == 124' $(COPY)/ilv_pkg.sv
