# Gate-level checks of the final netlists

GATESIM := build/checks/gatesim
GATESIM_SCRIPTS := scripts/gatesim

# Final views of each level. The top links the bank's own netlist.
GATESIM_NETLISTS_greta_bank ?= build/greta_bank/6_final.v
GATESIM_NETLISTS_greta_pb ?= build/greta_pb/6_final.v build/greta_bank/6_final.v
# Bad inputs are applied to the bank's netlist
GATESIM_FAULT_NETLIST ?= build/greta_bank/6_final.v

gatesim_netlists = $(foreach file,$(GATESIM_NETLISTS_$(1)),--netlist $(file))

.PHONY: gatesim gatesim-faults gatesim-faults-bench

# The IR-drop analyses read the instance power that gatesim-power-table
# leaves, so this file must be included ahead of the layout checks
OWN_CHECKS += gatesim gatesim-faults gatesim-faults-bench gatesim-faults-bist gatesim-faults-power

# The breakdown and the table read what gatesim-power leaves, so they follow it
GATESIM_CHECKS := gatesim-scan-greta_bank gatesim-scan-greta_pb gatesim-four-state-greta_bank \
  gatesim-four-state-greta_pb gatesim-latency gatesim-enables gatesim-bist-greta_bank gatesim-bist-greta_pb \
  gatesim-power gatesim-power-breakdown gatesim-power-table

# Every check runs, and reports, even when one before it fails
gatesim:
	@$(MAKE) --no-print-directory -k -f scripts/gatesim.mk $(GATESIM_CHECKS)

# Scan shift through every chain, in the shift mode's case analysis
gatesim-scan-%:
	python3 $(GATESIM_SCRIPTS)/scan_chains.py --top $* $(call gatesim_netlists,$*) --sdc constraints/$*_shift.sdc \
	  --out $(GATESIM)/scan_$* --key gatesim_scan_$*

# No control output unknown after reset, in Icarus
gatesim-four-state-%:
	python3 $(GATESIM_SCRIPTS)/four_state.py --top $* $(call gatesim_netlists,$*) --out $(GATESIM)/four_state_$* \
	  --key gatesim_four_state_$*

# The top bench on the final netlists, in Verilator. The three checks share
# one build of the bench.
GATESIM_SPEF_greta_pb ?= build/greta_pb/6_final.spef
GATESIM_SPEF_greta_bank ?= build/greta_bank/6_final.spef
GATESIM_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
GATESIM_BENCH = python3 $(GATESIM_SCRIPTS)/top_bench.py $(1) $(call gatesim_netlists,greta_pb) \
  --build $(GATESIM)/bench --out $(GATESIM)/$(1) --key gatesim_$(1)

.PHONY: gatesim-latency gatesim-enables gatesim-power

# Dequeue latency of the bench's latency run
gatesim-latency:
	$(call GATESIM_BENCH,latency)

# Data macro enables against the accesses of the full-load workload
gatesim-enables:
	$(call GATESIM_BENCH,enables)

# Standard-cell power at idle, 25% and full load. The full-load activity of
# the top and of bank 0 is left in $(GATESIM).
gatesim-power:
	$(call GATESIM_BENCH,power) --top greta_pb --sdc constraints/greta_pb.sdc \
	  --spef $(GATESIM_SPEF_greta_pb) $(foreach bank,$(GATESIM_BANKS),--block-spef $(bank)=$(GATESIM_SPEF_greta_bank)) \
	  --activity-dir $(GATESIM)

# Memory test of each level's bench on its final netlist, clean and then with
# a stuck bit planted in one SRAM of each kind. A top plant names the
# BIST_RESULT that it must give, a bank plant the bist_fail.
GATESIM_PLANTS_greta_pb ?= u_bank2.u_mem1/u_macro:613:41:1:0x04 u_bank1.u_mem2/u_macro:77:5:0:0x02 \
  u_nptr/u_macro:500:17:1:0x10 u_qtab/u_macro:200:3:0:0x20
GATESIM_PLANTS_greta_bank ?= u_mem0/u_macro:5:0:0:1 u_mem2/u_macro:77:5:1:1
GATESIM_BIST_BUILD_greta_pb = $(GATESIM)/bench
GATESIM_BIST_BUILD_greta_bank = $(GATESIM)/bank_bench

gatesim-bist-%:
	python3 $(GATESIM_SCRIPTS)/bist.py $* $(call gatesim_netlists,$*) --build $(GATESIM_BIST_BUILD_$*) \
	  $(foreach plant,$(GATESIM_PLANTS_$*),--plant $(plant)) --out $(GATESIM)/bist_$* --key gatesim_bist_$*

# Each bad input must make its check fail with the expected message
define gatesim_expect_failure
	@mkdir -p $(GATESIM)/faults
	@if $(2) > $(GATESIM)/faults/$(1).log 2>&1; then \
	  echo "$(1): not detected"; exit 1; \
	elif grep -q "$(3)" $(GATESIM)/faults/$(1).log; then \
	  echo "$(1): detected"; \
	else \
	  tail -5 $(GATESIM)/faults/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; \
	fi
endef

gatesim-faults:
	$(call gatesim_expect_failure,scan_flop_capturing,python3 $(GATESIM_SCRIPTS)/scan_chains.py --top greta_bank \
	  --netlist $(GATESIM_FAULT_NETLIST) --sdc constraints/greta_bank_shift.sdc \
	  --edit tests/cases/scan_flop_capturing.edit --out $(GATESIM)/faults/scan_flop_capturing,does not return the pattern)
	$(call gatesim_expect_failure,scan_broken_link,python3 $(GATESIM_SCRIPTS)/scan_chains.py --top greta_bank \
	  --netlist $(GATESIM_FAULT_NETLIST) --sdc constraints/greta_bank_shift.sdc \
	  --edit tests/cases/scan_broken_link.edit --out $(GATESIM)/faults/scan_broken_link,without reaching a scan_out port)
	$(call gatesim_expect_failure,scan_flop_unchained,python3 $(GATESIM_SCRIPTS)/scan_chains.py --top greta_bank \
	  --netlist $(GATESIM_FAULT_NETLIST) --sdc constraints/greta_bank_shift.sdc \
	  --edit tests/cases/scan_flop_unchained.edit --out $(GATESIM)/faults/scan_flop_unchained,1 of [0-9]* scan flops are on no chain .cmd_addr)
	$(call gatesim_expect_failure,deq_latency_late,python3 $(GATESIM_SCRIPTS)/top_bench.py latency \
	  --transcript tests/cases/deq_latency_late.log \
	  --out $(GATESIM)/faults/deq_latency_late,dequeue latency 10 cycles)
	$(call gatesim_expect_failure,four_state_unknown_flag,python3 $(GATESIM_SCRIPTS)/four_state.py --top greta_bank \
	  --netlist $(GATESIM_FAULT_NETLIST) --edit tests/cases/four_state_unknown_flag.edit \
	  --out $(GATESIM)/faults/four_state_unknown_flag,out_uncorrectable from cycle)

# Bad inputs of the bench checks, each on a build of the bench of its own
gatesim-faults-bench:
	$(call gatesim_expect_failure,macro_enable_stuck,python3 $(GATESIM_SCRIPTS)/top_bench.py enables \
	  $(call gatesim_netlists,greta_pb) --edit tests/cases/macro_enable_stuck.edit \
	  --out $(GATESIM)/faults/macro_enable_stuck,u_bank0.u_mem0/u_macro enabled in)
	$(call gatesim_expect_failure,power_gates_open,python3 $(GATESIM_SCRIPTS)/top_bench.py power \
	  $(call gatesim_netlists,greta_pb) --edit tests/cases/power_gates_open.edit --top greta_pb \
	  --sdc constraints/greta_pb.sdc --spef $(GATESIM_SPEF_greta_pb) \
	  $(foreach bank,$(GATESIM_BANKS),--block-spef $(bank)=$(GATESIM_SPEF_greta_bank)) \
	  --out $(GATESIM)/faults/power_gates_open,idle at)

# Standard-cell power of the power check's three workloads by unit and by
# clock-network section, in one sta session. It reads what gatesim-power
# left, so that must have run on the same netlists. The merged parasitics
# are the same file for every workload, so the idle one is read.
GATESIM_POWER := $(GATESIM)/power
GATESIM_BREAKDOWN_SAIF ?= $(foreach load,idle quarter full,--saif $(load)=$(GATESIM_POWER)/greta_pb_$(load).saif)
GATESIM_BREAKDOWN_SCOPE ?= greta_pb
GATESIM_BREAKDOWN_OUT ?= $(GATESIM_POWER)/breakdown
GATESIM_BREAKDOWN_REPORT ?= $(GATESIM_POWER)/breakdown.txt

.PHONY: gatesim-power-breakdown

gatesim-power-breakdown:
	python3 $(GATESIM_SCRIPTS)/power_breakdown.py --top greta_pb $(call gatesim_netlists,greta_pb) \
	  --sdc constraints/greta_pb.sdc --spef $(GATESIM_POWER)/merged_idle.spef $(GATESIM_BREAKDOWN_SAIF) \
	  --scope $(GATESIM_BREAKDOWN_SCOPE) --reference $(GATESIM_POWER)/power.json \
	  --out $(GATESIM_BREAKDOWN_OUT) --report $(GATESIM_BREAKDOWN_REPORT)

# Standard-cell power by unit and by level with the SRAMs' estimate beside it,
# from what gatesim-power and gatesim-power-breakdown left
.PHONY: gatesim-power-table

GATESIM_TABLE ?= $(GATESIM_POWER)/table

gatesim-power-table:
	python3 $(GATESIM_SCRIPTS)/power_table.py --power $(GATESIM_POWER) \
	  --breakdown $(basename $(GATESIM_BREAKDOWN_REPORT)).json --text $(GATESIM_TABLE).txt \
	  --csv $(GATESIM_TABLE).csv

# Bad inputs of the breakdown and the table, on what gatesim-power left. The
# trunk case moves one pin in a copy of the top's netlist.
.PHONY: gatesim-faults-power

gatesim-faults-power:
	$(call gatesim_expect_failure,power_table_without_breakdown,python3 $(GATESIM_SCRIPTS)/power_table.py \
	  --power $(GATESIM_POWER) --breakdown $(GATESIM)/faults/no_breakdown.json \
	  --text $(GATESIM)/faults/power_table.txt --csv $(GATESIM)/faults/power_table.csv,is missing or empty)
	$(call gatesim_expect_failure,trunk_gate_bypassed,python3 $(GATESIM_SCRIPTS)/power_breakdown.py --top greta_pb \
	  $(call gatesim_netlists,greta_pb) --edit tests/cases/trunk_gate_bypassed.edit \
	  --sdc constraints/greta_pb.sdc --spef $(GATESIM_POWER)/merged_idle.spef $(GATESIM_BREAKDOWN_SAIF) \
	  --scope $(GATESIM_BREAKDOWN_SCOPE) --reference $(GATESIM_POWER)/power.json \
	  --out $(GATESIM)/faults/trunk_gate_bypassed \
	  --report $(GATESIM)/faults/trunk_gate_bypassed.txt,u_bank2/clk is not driven through the trunk gate)

# A plant in bank 1 that the check is told to expect in bank 2. It runs on the
# memory test's own build of the bench.
.PHONY: gatesim-faults-bist

gatesim-faults-bist:
	$(call gatesim_expect_failure,bist_plant_wrong_bank,python3 $(GATESIM_SCRIPTS)/bist.py greta_pb \
	  $(call gatesim_netlists,greta_pb) --build $(GATESIM)/bench --plants-only \
	  --plant-file tests/cases/bist_plant_wrong_bank.plant \
	  --out $(GATESIM)/faults/bist_plant_wrong_bank,BIST_RESULT 0x02. expected 0x04)
