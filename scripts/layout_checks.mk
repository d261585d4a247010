# Layout checks of the final views, beside the sign-off command's. Any input
# can be named on the command line, as in make flat-timing TOP_SPEF=...

LAYOUT_MK := $(lastword $(MAKEFILE_LIST))
LAYOUT_OUT := build/checks/layout
TOP_NETLIST ?= build/greta_pb/6_final.v
TOP_SPEF ?= build/greta_pb/6_final.spef
BANK_NETLIST ?= build/greta_bank/6_final.v
BANK_SPEF ?= build/greta_bank/6_final.spef
FINAL_ODB_greta_bank ?= build/greta_bank/6_final.odb
FINAL_ODB_greta_pb ?= build/greta_pb/6_final.odb
FINAL_SPEF_greta_bank ?= $(BANK_SPEF)
FINAL_SPEF_greta_pb ?= $(TOP_SPEF)
STRICT_GDS_greta_bank ?= build/greta_bank/6_final.gds
STRICT_GDS_greta_pb ?= build/greta_pb/6_final.gds
LAYOUT_PENDING ?= signoff/pending
# Full-load power of every instance, and the table whose totals the IR-drop
# analyses must spread (scripts/gatesim/power_table.py)
IR_POWER ?= build/checks/gatesim/power/instances_full.tsv
POWER_TABLE ?= build/checks/gatesim/power/table.csv

OWN_CHECKS += layout-checks test-layout-checks

.PHONY: layout-checks flat-timing ir-map final-floorplan antenna-strict topmetal2-space test-layout-checks

# Every check runs even when one before it fails
layout-checks:
	@status=0; \
	for target in flat-timing ir-map final-floorplan antenna-strict topmetal2-space; do \
	  $(MAKE) --no-print-directory -f $(LAYOUT_MK) $$target || status=1; \
	done; \
	exit $$status

flat-timing:
	@mkdir -p $(LAYOUT_OUT)
	python3 scripts/layout/flat_timing.py --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) \
	  --bank-netlist $(BANK_NETLIST) --bank-spef $(BANK_SPEF) --out $(LAYOUT_OUT)/flat_timing \
	  --pending $(LAYOUT_PENDING)

# The top's run adds the bank's own drop from the bank's run
ir-map:
	@status=0; \
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) ir-map-greta_bank || status=1; \
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) ir-map-greta_pb || status=1; \
	exit $$status

ir-map-%:
	@mkdir -p $(LAYOUT_OUT)/ir
	python3 scripts/layout/ir_drop.py --level $* --odb $(FINAL_ODB_$*) --instance-power $(IR_POWER) \
	  --table $(POWER_TABLE) --bank-summary $(LAYOUT_OUT)/ir/greta_bank/summary.json --out $(LAYOUT_OUT)/ir/$*

# Trace of the power that release 1.0's IR-drop analyses spread against the
# power table, term by term. It is a report, not a check, and needs a build
# on which release 1.0's IR check left its normalised activity.
.PHONY: ir-power-trace
ir-power-trace:
	python3 scripts/layout/ir_power_trace.py --out $(LAYOUT_OUT)/ir_trace

final-floorplan:
	@status=0; \
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) final-floorplan-greta_bank || status=1; \
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) final-floorplan-greta_pb || status=1; \
	exit $$status

final-floorplan-%:
	@mkdir -p $(LAYOUT_OUT)
	@LEVEL=$* python3 scripts/layout/run_check.py --key floorplan_final_$* --log $(LAYOUT_OUT)/floorplan_$*.log \
	  -- openroad -no_init -exit -db $(FINAL_ODB_$*) scripts/check_floorplan

# Antenna ratios under a stricter run-time copy of the kit's deck. The kit's
# deck lets any diffusion on a net protect every gate on it, even a driver
# that only a higher metal joins, which passes most breaks at a partition's
# edge. The copy counts a diffusion only from the layer that joins it. A
# ratio up to 1.1 times the limit may stand, 220 against the limit of 200.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

define strict_antenna_deck
	@mkdir -p $(dir $(1))
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(1)
endef

# The top takes over half an hour, so the levels run one after the other
antenna-strict:
	@status=0; \
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) antenna-strict-greta_bank || status=1; \
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) antenna-strict-greta_pb || status=1; \
	exit $$status

antenna-strict-%:
	$(call strict_antenna_deck,$(LAYOUT_OUT)/antenna_strict/$*/strict.drc)
	python3 scripts/layout/antenna_strict.py --deck $(LAYOUT_OUT)/antenna_strict/$*/strict.drc \
	  --gds $(STRICT_GDS_$*) --topcell $* --key antenna_strict_$* --out $(LAYOUT_OUT)/antenna_strict/$* \
	  --pending $(LAYOUT_PENDING)

# TopMetal2 space beside wide lines (TM2.bR) on the top's GDS, which holds
# the banks' layouts too. The kit's form of the rule passes two wide lines at
# any space, so the check runs a deck of its own. A miss is a known issue
# under the rule's name, not a row in signoff/pending.
TOPMETAL2_GDS ?= build/greta_pb/6_final.gds

topmetal2-space:
	python3 scripts/layout/topmetal2_space.py --gds $(TOPMETAL2_GDS) --topcell greta_pb \
	  --out $(LAYOUT_OUT)/topmetal2_space

# Each check must fail on its bad input, with its message. Misses go to a
# pending file of their own, never to signoff/pending.
LAYOUT_FAULTS := $(LAYOUT_OUT)/faults

define layout_expect_failure
	@mkdir -p $(LAYOUT_FAULTS)
	@if $(2) > $(LAYOUT_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): not detected"; exit 1; \
	elif grep -q "$(3)" $(LAYOUT_FAULTS)/$(1).log; then \
	  echo "$(1): detected"; \
	else \
	  tail -5 $(LAYOUT_FAULTS)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; \
	fi
endef

# The channel fault is made on the top's placed database, which every build
# of the top leaves behind
FLOORPLAN_FAULT_ODB ?= build/greta_pb/3_place.odb

test-layout-checks:
	$(call layout_expect_failure,truncated_spef,python3 scripts/layout/flat_timing.py \
	  --top-netlist tests/cases/flat_timing/greta_pb.v --top-spef tests/cases/flat_timing/greta_pb.spef \
	  --bank-netlist tests/cases/flat_timing/greta_bank.v \
	  --bank-spef tests/cases/flat_timing/greta_bank_truncated.spef \
	  --out $(LAYOUT_FAULTS)/truncated_spef --pending $(LAYOUT_FAULTS)/pending,ends inside net)
	@mkdir -p $(LAYOUT_FAULTS)/sram_left_out
	grep -v '/u_mem2/u_macro' $(IR_POWER) > $(LAYOUT_FAULTS)/sram_left_out/instances_full.tsv
	$(call layout_expect_failure,sram_left_out,python3 scripts/layout/ir_drop.py --level greta_bank \
	  --odb $(FINAL_ODB_greta_bank) --instance-power $(LAYOUT_FAULTS)/sram_left_out/instances_full.tsv \
	  --table $(POWER_TABLE) --out $(LAYOUT_FAULTS)/sram_left_out --pending $(LAYOUT_FAULTS)/pending,not 1.25 times the power table)
	$(call layout_expect_failure,wide_channel,LEVEL=greta_pb DAMAGE=tests/cases/wide_channel.tcl \
	  python3 scripts/layout/run_check.py --key floorplan_final_greta_pb --log $(LAYOUT_FAULTS)/wide_channel_check.log \
	  --pending $(LAYOUT_FAULTS)/pending -- openroad -no_init -exit -db $(FLOORPLAN_FAULT_ODB) scripts/check_floorplan,channel below)
	@mkdir -p $(LAYOUT_FAULTS)/antenna_long_wire
	$(KLAYOUT_PYTHON) tests/cases/antenna_long_wire.py $(LAYOUT_FAULTS)/antenna_long_wire/wire.gds
	$(call strict_antenna_deck,$(LAYOUT_FAULTS)/antenna_long_wire/strict.drc)
	$(call layout_expect_failure,antenna_long_wire,python3 scripts/layout/antenna_strict.py \
	  --deck $(LAYOUT_FAULTS)/antenna_long_wire/strict.drc --gds $(LAYOUT_FAULTS)/antenna_long_wire/wire.gds \
	  --topcell antenna_long_wire --key antenna_strict_fault --out $(LAYOUT_FAULTS)/antenna_long_wire \
	  --pending $(LAYOUT_FAULTS)/pending,over the allowed)
	@mkdir -p $(LAYOUT_FAULTS)/topmetal2_narrow_slit
	$(KLAYOUT_PYTHON) tests/cases/topmetal2_narrow_slit.py $(LAYOUT_FAULTS)/topmetal2_narrow_slit/trunk.gds
	$(call layout_expect_failure,topmetal2_narrow_slit,python3 scripts/layout/topmetal2_space.py \
	  --gds $(LAYOUT_FAULTS)/topmetal2_narrow_slit/trunk.gds --topcell topmetal2_narrow_slit \
	  --out $(LAYOUT_FAULTS)/topmetal2_narrow_slit,(TM2.bR))
	@mkdir -p $(LAYOUT_FAULTS)/pin_without_antenna
	FAULT_DIR=$(LAYOUT_FAULTS)/pin_without_antenna openroad -no_init -exit -db $(FINAL_ODB_greta_bank) \
	  tests/cases/pin_without_antenna.tcl > $(LAYOUT_FAULTS)/pin_without_antenna/damage.log 2>&1
	$(call layout_expect_failure,pin_without_antenna,env LEVEL=greta_bank OUT_DIR=$(LAYOUT_FAULTS)/pin_without_antenna \
	  SOURCE=6_final VIEWS=$(LAYOUT_FAULTS)/pin_without_antenna CORNER=lef openroad -no_init -exit flow/lib/abstract.tcl,pin rd_valid reaches no gate)
