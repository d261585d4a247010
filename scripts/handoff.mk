# Hand-off views of both levels, for chip integration. Included from the
# Makefile after the flow and the own checks.

HANDOFF ?= build/handoff
HANDOFF_FROM ?= build
HANDOFF_LOG := $(HANDOFF)/log

.PHONY: abstract-greta_pb handoff-views handoff-copy handoff-faults

# Abstract of the top: LEF, and Liberty in a session per corner, as for the
# bank. Each corner reads the banks' Liberty and the top's extraction of that
# corner.
build/greta_pb/7_abstract.hash: build/greta_pb/6_final.odb flow/lib/abstract.tcl flow/lib/lef_antenna.py \
  $(FLOW_LIB) flow/greta_pb/setup.tcl constraints/greta_pb_abstract.sdc $(FLOORPLAN_VIEWS_greta_pb) FORCE
	$(hash_inputs)

build/greta_pb/greta_pb.lef: build/greta_pb/7_abstract.hash
	$(call run_stage,greta_pb,7_abstract_lef,env SOURCE=6_final CORNER=lef $(OPENROAD) flow/lib/abstract.tcl)

build/greta_pb/greta_pb_%.lib: build/greta_pb/7_abstract.hash
	$(call run_stage,greta_pb,7_abstract_$*,env SOURCE=6_final CORNER=$* $(OPENROAD) flow/lib/abstract.tcl)

abstract-greta_pb: build/greta_pb/greta_pb.lef $(foreach corner,$(CORNERS),build/greta_pb/greta_pb_$(corner).lib)

# Constraints by mode, written out of the final database with every port
# budget resolved, so that they read without the sign-off tool's helper
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: build/$(1)/6_final.odb scripts/handoff/write_sdc.tcl $(FLOW_LIB) \
  flow/lib/corners.tcl flow/lib/extract.tcl flow/$(1)/setup.tcl $(call sdc_files,$(1)) $(FLOORPLAN_VIEWS_$(1))
	@mkdir -p $$(@D) $(HANDOFF_LOG)
	@echo "$(1): $(2) constraints"
	@LEVEL=$(1) MODE=$(2) FROM_DIR=build/$(1) SDC_OUT=$$@ $(OPENROAD) scripts/handoff/write_sdc.tcl \
	  > $(HANDOFF_LOG)/$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(HANDOFF_LOG)/$(1)_$(2)_sdc.log; rm -f $$@; exit 1; }
	@grep -q '^create_clock ' $$@ || { echo "handoff: $$@ defines no clock"; rm -f $$@; exit 1; }
endef

HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# A view goes into the hand-off only if it is there, holds data and names its
# design. Used as: view SOURCE COPY TEXT.
HANDOFF_VIEW := view() { \
  test -e "$$1" || { echo "handoff: $$1 is missing"; exit 1; }; \
  test -s "$$1" || { echo "handoff: $$1 is empty"; exit 1; }; \
  LC_ALL=C grep -a -q -F -e "$$3" "$$1" || { echo "handoff: $$1 holds no '$$3'"; exit 1; }; \
  cp "$$1" "$$2"; \
}

# Views that the flow wrote, copied from $(HANDOFF_FROM)
handoff-copy:
	@$(HANDOFF_VIEW); \
	from=$(HANDOFF_FROM); bank=$(HANDOFF)/greta_bank; top=$(HANDOFF)/greta_pb; \
	mkdir -p $$bank $$top; \
	view $$from/greta_bank/greta_bank.lef $$bank/greta_bank.lef 'MACRO greta_bank'; \
	for corner in $(CORNERS); do \
	  view $$from/greta_bank/greta_bank_$$corner.lib $$bank/greta_bank_$$corner.lib 'cell ("greta_bank")'; \
	done; \
	view $$from/greta_bank/6_final.v $$bank/greta_bank.v 'module greta_bank '; \
	view $$from/greta_bank/6_final.spef $$bank/greta_bank_typ.spef '*DESIGN "greta_bank"'; \
	view $$from/greta_bank/6_final_slow.spef $$bank/greta_bank_slow.spef '*DESIGN "greta_bank"'; \
	view $$from/greta_bank/6_final_fast.spef $$bank/greta_bank_fast.spef '*DESIGN "greta_bank"'; \
	view $$from/greta_bank/6_final.gds $$bank/greta_bank.gds greta_bank; \
	view $$from/greta_pb/greta_pb.lef $$top/greta_pb.lef 'MACRO greta_pb'; \
	for corner in $(CORNERS); do \
	  view $$from/greta_pb/greta_pb_$$corner.lib $$top/greta_pb_$$corner.lib 'cell ("greta_pb")'; \
	done; \
	view $$from/greta_pb/6_final.v $$top/greta_pb.v 'module greta_pb '; \
	view $$from/greta_pb/6_final.def $$top/greta_pb.def 'DESIGN greta_pb ;'; \
	view $$from/greta_pb/6_final.spef $$top/greta_pb_typ.spef '*DESIGN "greta_pb"'; \
	view $$from/greta_pb/6_final_slow.spef $$top/greta_pb_slow.spef '*DESIGN "greta_pb"'; \
	view $$from/greta_pb/6_final_fast.spef $$top/greta_pb_fast.spef '*DESIGN "greta_pb"'; \
	view $$from/greta_pb/6_final.gds $$top/greta_pb.gds greta_pb; \
	LC_ALL=C grep -a -q -F greta_bank $$top/greta_pb.gds || { echo "handoff: $$top/greta_pb.gds holds no greta_bank"; exit 1; }; \
	cat $$top/greta_pb.v $$bank/greta_bank.v > $$top/greta_pb_with_banks.v; \
	for corner in $(CORNERS); do \
	  merged=$$top/greta_pb_with_banks_$$corner.spef; \
	  python3 scripts/layout/merge_spef.py --top $$top/greta_pb_$$corner.spef \
	    --block $$bank/greta_bank_$$corner.spef --instances u_bank0 u_bank1 u_bank2 u_bank3 \
	    --out $$merged || { echo "handoff: $$merged not merged"; rm -f $$merged; exit 1; }; \
	  for instance in u_bank0 u_bank1 u_bank2 u_bank3; do \
	    LC_ALL=C grep -q -F "*D_NET $$instance/" $$merged || { echo "handoff: $$merged holds no net of $$instance"; exit 1; }; \
	  done; \
	done; \
	echo "handoff: views of both levels copied from $$from"

# Power figures and IR maps. The own checks read build/ alone. Each runs
# again when a final view is newer than its figures. A check that misses its
# limit still leaves its figures, and the table shows the miss; one that
# leaves none fails the hand-off here.
HANDOFF_POWER := build/checks/gatesim/power
HANDOFF_IR := build/checks/layout/ir

define handoff_rerun
	@mkdir -p $(HANDOFF_LOG)
	@$(MAKE) --no-print-directory -f $(1) $(2) > $(HANDOFF_LOG)/$(2).log 2>&1 || \
	  echo "handoff: $(2) failed ($$(grep -m1 '^FAIL' $(HANDOFF_LOG)/$(2).log)), its figures go into the table"
	@for input in $(filter-out FORCE,$^); do \
	  test $@ -nt $$input || { echo "handoff: $(2) left no new $@, see $(HANDOFF_LOG)/$(2).log"; exit 1; }; \
	done
endef

$(HANDOFF_POWER)/power.json: build/greta_pb/6_final.v build/greta_bank/6_final.v build/greta_pb/6_final.spef \
  build/greta_bank/6_final.spef
	$(call handoff_rerun,scripts/gatesim.mk,gatesim-power)

# The breakdown and the table follow the power check; the IR-drop analyses
# spread the table's instance listing
$(HANDOFF_POWER)/breakdown.json: $(HANDOFF_POWER)/power.json
	$(call handoff_rerun,scripts/gatesim.mk,gatesim-power-breakdown)

$(HANDOFF_POWER)/table.csv: $(HANDOFF_POWER)/breakdown.json
	$(call handoff_rerun,scripts/gatesim.mk,gatesim-power-table)

$(HANDOFF_IR)/greta_bank/summary.json: build/greta_bank/6_final.odb $(HANDOFF_POWER)/table.csv
	$(call handoff_rerun,scripts/layout_checks.mk,ir-map-greta_bank)

$(HANDOFF_IR)/greta_pb/summary.json: build/greta_pb/6_final.odb $(HANDOFF_POWER)/table.csv \
  $(HANDOFF_IR)/greta_bank/summary.json
	$(call handoff_rerun,scripts/layout_checks.mk,ir-map-greta_pb)

# One map per rail of each level's cell rails (Metal1), and at the top also
# of the banks' supply pins (TopMetal1)
HANDOFF_MAPS := $(foreach rail,vdd vss,$(HANDOFF)/greta_bank/greta_bank_ir_$(rail).png \
  $(HANDOFF)/greta_pb/greta_pb_ir_$(rail).png $(HANDOFF)/greta_pb/greta_pb_ir_$(rail)_bank_pins.png)

$(HANDOFF)/greta_bank/greta_bank_ir_%.png: $(HANDOFF_IR)/greta_bank/summary.json
	@mkdir -p $(@D)
	@$(HANDOFF_VIEW); view $(<D)/$(shell echo $* | tr a-z A-Z)_Metal1.png $@ PNG

$(HANDOFF)/greta_pb/greta_pb_ir_%_bank_pins.png: $(HANDOFF_IR)/greta_pb/summary.json
	@mkdir -p $(@D)
	@$(HANDOFF_VIEW); view $(<D)/$(shell echo $* | tr a-z A-Z)_TopMetal1.png $@ PNG

$(HANDOFF)/greta_pb/greta_pb_ir_%.png: $(HANDOFF_IR)/greta_pb/summary.json
	@mkdir -p $(@D)
	@$(HANDOFF_VIEW); view $(<D)/$(shell echo $* | tr a-z A-Z)_Metal1.png $@ PNG

$(HANDOFF)/greta_pb/greta_pb_power_ir.rst: scripts/handoff/figures.py $(HANDOFF_POWER)/power.json \
  $(HANDOFF_POWER)/table.csv $(HANDOFF_IR)/greta_bank/summary.json $(HANDOFF_IR)/greta_pb/summary.json
	python3 scripts/handoff/figures.py --power $(HANDOFF_POWER)/power.json --table $(HANDOFF_POWER)/table.csv \
	  --bank-ir $(HANDOFF_IR)/greta_bank/summary.json --top-ir $(HANDOFF_IR)/greta_pb/summary.json --out $@

# Skew between clk and axi_clk that the top tolerates at its pins
$(HANDOFF)/greta_pb/greta_pb_clock_skew.txt: build/greta_pb/6_final.odb scripts/handoff/clock_skew.tcl $(FLOW_LIB) \
  flow/lib/corners.tcl flow/lib/extract.tcl flow/greta_pb/setup.tcl $(call sdc_files,greta_pb) $(FLOORPLAN_VIEWS_greta_pb)
	@mkdir -p $(@D) $(HANDOFF_LOG)
	@FROM_DIR=build/greta_pb SKEW_OUT=$@ $(OPENROAD) scripts/handoff/clock_skew.tcl \
	  > $(HANDOFF_LOG)/greta_pb_clock_skew.log 2>&1 || { tail -20 $(HANDOFF_LOG)/greta_pb_clock_skew.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_LOG)/greta_pb_clock_skew.log

# Everything, with a checksum of each file. The bad inputs go first, so
# that every hand-off shows its checks stopping on them.
handoff-views: abstract-greta_pb $(HANDOFF_SDC) $(HANDOFF_MAPS) $(HANDOFF)/greta_pb/greta_pb_power_ir.rst \
  $(HANDOFF)/greta_pb/greta_pb_clock_skew.txt
	@$(MAKE) --no-print-directory handoff-faults
	@$(MAKE) --no-print-directory handoff-copy
	@cd $(HANDOFF) && sha256sum greta_bank/* greta_pb/* > SHA256SUMS
	@ls -l $(HANDOFF)/greta_bank $(HANDOFF)/greta_pb

# Bad inputs: the copy step on a copy of the final views with one view
# missing, one empty, one of the other level and a bank SPEF that lost its
# nets, and the table on an IR summary that lost a rail. Each must stop with
# its message. They are made from the views and figures that handoff-views
# has built.
HANDOFF_FAULTS := build/checks/handoff_faults

define handoff_expect_failure
	@mkdir -p $(HANDOFF_FAULTS)
	@if $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): not detected"; exit 1; \
	elif grep -q -F "$(strip $(3))" $(HANDOFF_FAULTS)/$(1).log; then \
	  echo "$(1): detected"; \
	else \
	  tail -5 $(HANDOFF_FAULTS)/$(1).log; echo "$(1): failed without the message: $(strip $(3))"; exit 1; \
	fi
endef

# The views are linked, never copied, and $(2) damages the links alone
define handoff_copy_fault
	@rm -rf $(HANDOFF_FAULTS)/$(1) && mkdir -p $(HANDOFF_FAULTS)/$(1)/from
	@cp -rs $(abspath $(HANDOFF_FROM))/greta_bank $(abspath $(HANDOFF_FROM))/greta_pb $(HANDOFF_FAULTS)/$(1)/from/
	@cd $(HANDOFF_FAULTS)/$(1)/from && $(2)
	$(call handoff_expect_failure,$(1),$(MAKE) --no-print-directory handoff-copy \
	  HANDOFF_FROM=$(HANDOFF_FAULTS)/$(1)/from HANDOFF=$(HANDOFF_FAULTS)/$(1)/out,$(3))
	@rm -rf $(HANDOFF_FAULTS)/$(1)/out
endef

handoff-faults:
	$(call handoff_copy_fault,missing_spef,rm greta_pb/6_final_fast.spef,greta_pb/6_final_fast.spef is missing)
	$(call handoff_copy_fault,empty_liberty,rm greta_bank/greta_bank_typ.lib && touch greta_bank/greta_bank_typ.lib,\
	  greta_bank/greta_bank_typ.lib is empty)
	$(call handoff_copy_fault,bank_spef_without_nets,awk '/^\*D_NET/ {exit} {print}' greta_bank/6_final_slow.spef > header.spef \
	  && rm greta_bank/6_final_slow.spef && mv header.spef greta_bank/6_final_slow.spef,greta_pb_with_banks_slow.spef)
	$(call handoff_copy_fault,foreign_netlist,ln -sf $(abspath $(HANDOFF_FROM))/greta_bank/6_final.v greta_pb/6_final.v,\
	  greta_pb/6_final.v holds no 'module greta_pb ')
	@mkdir -p $(HANDOFF_FAULTS)/rail_lost
	jq 'del(.rails.VSS)' $(HANDOFF_IR)/greta_pb/summary.json > $(HANDOFF_FAULTS)/rail_lost/summary.json
	$(call handoff_expect_failure,rail_lost,python3 scripts/handoff/figures.py --power $(HANDOFF_POWER)/power.json \
	  --table $(HANDOFF_POWER)/table.csv \
	  --bank-ir $(HANDOFF_IR)/greta_bank/summary.json --top-ir $(HANDOFF_FAULTS)/rail_lost/summary.json \
	  --out $(HANDOFF_FAULTS)/rail_lost/greta_pb_power_ir.rst,has no rails/VSS/worst_mv)
