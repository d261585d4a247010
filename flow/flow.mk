# Implementation flow of both levels: one Yosys or OpenROAD session a stage.
# A stage runs again only when the content of its inputs changes: each has a
# hash file that is rewritten only when the hashes of its inputs differ, and
# the stage's output depends on that file, never on the inputs' dates.

OPENROAD := openroad -no_init -exit
YOSYS := yosys -q
FLOW_LIB := flow/lib/kit.tcl flow/lib/load.tcl
CORNERS := slow typ fast

export TMPDIR := /tmp

.PHONY: FORCE
FORCE:

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
setup_files = flow/$(1)/setup.tcl
sdc_files = $(wildcard constraints/$(1).sdc constraints/$(1)_*.sdc)

# Rewrite the hash file $@ from its prerequisites only when they changed
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run a stage's session with its log and run time
define run_stage
	@echo "$(1): $(2)"
	@set -o pipefail; LEVEL=$(1) OUT_DIR=build/$(1) /usr/bin/time -f "$(2): %e s, %M kB" \
	  $(3) > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }
	@tail -1 build/$(1)/$(2).log
endef

# Stages of one level, $(1): synthesis, floorplan, placement
define level_rules
build/$(1)/1_synth.hash: $(call rtl_files,$(1)) flow/lib/synth.tcl flow/lib/abc.script \
  $(FLOW_LIB) $(call setup_files,$(1)) FORCE
	$$(hash_inputs)

build/$(1)/1_synth.v: build/$(1)/1_synth.hash
	$$(call run_stage,$(1),1_synth,env RTL_FILES="$(call rtl_files,$(1))" $(YOSYS) -c flow/lib/synth.tcl)
	@python3 scripts/cell_report.py build/$(1)/1_synth_stat.json > build/$(1)/1_synth_cells.txt
	@cat build/$(1)/1_synth_cells.txt

build/$(1)/2_floorplan.hash: build/$(1)/1_synth.v flow/lib/floorplan.tcl flow/lib/pins.tcl \
  flow/lib/tracks.tcl $(FLOW_LIB) $(call setup_files,$(1)) flow/$(1)/floorplan.tcl \
  $(call sdc_files,$(1)) $(FLOORPLAN_VIEWS_$(1)) FORCE
	$$(hash_inputs)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.hash
	$$(call run_stage,$(1),2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

build/$(1)/3_place.hash: build/$(1)/2_floorplan.odb flow/lib/place.tcl flow/lib/cones.tcl $(FLOW_LIB) \
  $(call setup_files,$(1)) flow/$(1)/clock.tcl flow/$(1)/eco.tcl $(call sdc_files,$(1)) FORCE
	$$(hash_inputs)

build/$(1)/3_place.odb: build/$(1)/3_place.hash
	$$(call run_stage,$(1),3_place,$(OPENROAD) flow/lib/place.tcl)
	@QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT_DIR=build/$(1) $(OPENROAD) flow/lib/image.tcl \
	  > build/$(1)/3_place_image.log 2>&1 || { tail build/$(1)/3_place_image.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb
endef

# The top places the bank by its abstract
FLOORPLAN_VIEWS_greta_pb := build/greta_bank/greta_bank.lef \
  $(foreach corner,$(CORNERS),build/greta_bank/greta_bank_$(corner).lib)

$(eval $(call level_rules,greta_bank))
$(eval $(call level_rules,greta_pb))

# Abstract of the bank: LEF, and Liberty in a session per corner. The top is
# built on the abstract of the finished bank. The landing checks take one
# from the placed bank instead (ABSTRACT_SOURCE=3_place), with ideal clocks,
# into a folder of its own, so it never replaces the finished bank's.
ABSTRACT_SOURCE ?= 6_final
VIEWS := build/greta_bank$(if $(filter-out 6_final,$(ABSTRACT_SOURCE)),/$(ABSTRACT_SOURCE)_views)

$(VIEWS)/4_abstract.hash: build/greta_bank/$(ABSTRACT_SOURCE).odb flow/lib/abstract.tcl \
  flow/lib/lef_antenna.py $(FLOW_LIB) constraints/greta_bank_abstract.sdc FORCE
	$(hash_inputs)

$(VIEWS)/greta_bank.lef: $(VIEWS)/4_abstract.hash
	$(call run_stage,greta_bank,4_abstract_lef,env SOURCE=$(ABSTRACT_SOURCE) VIEWS=$(VIEWS) CORNER=lef $(OPENROAD) flow/lib/abstract.tcl)

$(VIEWS)/greta_bank_%.lib: $(VIEWS)/4_abstract.hash
	$(call run_stage,greta_bank,4_abstract_$*,env SOURCE=$(ABSTRACT_SOURCE) VIEWS=$(VIEWS) CORNER=$* $(OPENROAD) flow/lib/abstract.tcl)

.PHONY: abstract-greta_bank
abstract-greta_bank: $(VIEWS)/greta_bank.lef $(foreach corner,$(CORNERS),$(VIEWS)/greta_bank_$(corner).lib)

# Stages after placement, each from the one before: scan stitching, the
# clock tree with repair at both corners, global routing, detailed routing,
# repair in two rounds on the extracted parasitics, and the final views
define late_stage
build/$(1)/$(2).hash: build/$(1)/$(3).odb flow/lib/$(4).tcl $(5) $(FLOW_LIB) \
  flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(call sdc_files,$(1)) $(FLOORPLAN_VIEWS_$(1)) FORCE
	$$(hash_inputs)

build/$(1)/$(2).odb: build/$(1)/$(2).hash
	$$(call run_stage,$(1),$(2),env ECO_SOURCE=$(3) ECO_STAGE=$(2) $(OPENROAD) flow/lib/$(4).tcl)
endef

define late_stages
$(eval $(call late_stage,$(1),4_1_scan,3_place,scan,))
$(eval $(call late_stage,$(1),4_cts,4_1_scan,cts,flow/lib/corners.tcl flow/lib/cones.tcl flow/$(1)/clock.tcl))
$(eval $(call late_stage,$(1),5_1_grt,4_cts,grt,flow/lib/corners.tcl))
$(eval $(call late_stage,$(1),5_route,5_1_grt,route,flow/lib/corners.tcl flow/lib/extract.tcl))
$(eval $(call late_stage,$(1),6_1_eco,5_route,eco,flow/lib/corners.tcl flow/lib/extract.tcl))
$(eval $(call late_stage,$(1),6_2_eco,6_1_eco,eco,flow/lib/corners.tcl flow/lib/extract.tcl))
$(eval $(call late_stage,$(1),6_final,6_2_eco,final,flow/lib/corners.tcl flow/lib/extract.tcl))

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/lib/gds.sh $(FINAL_GDS_$(1))
	@echo "$(1): 6_gds"
	@LEVEL=$(1) OUT_DIR=build/$(1) flow/lib/gds.sh $(FINAL_GDS_$(1)) > build/$(1)/6_gds.log 2>&1 || \
	  { tail -20 build/$(1)/6_gds.log; exit 1; }
	@tail -1 build/$(1)/6_gds.log

build/$(1)/%.png: build/$(1)/%.odb flow/lib/image.tcl
	@QT_QPA_PLATFORM=offscreen STAGE=$$* OUT_DIR=build/$(1) $(OPENROAD) flow/lib/image.tcl \
	  > build/$(1)/$$*_image.log 2>&1 || { tail build/$(1)/$$*_image.log; exit 1; }

.PHONY: scan-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)
scan-$(1): build/$(1)/4_1_scan.odb
cts-$(1): build/$(1)/4_cts.odb
grt-$(1): build/$(1)/5_1_grt.odb build/$(1)/5_1_grt.png
route-$(1): build/$(1)/5_route.odb build/$(1)/5_route.png
eco-$(1): build/$(1)/6_2_eco.odb
final-$(1): build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.png
endef

# The top's GDS takes in the bank's
FINAL_GDS_greta_pb := build/greta_bank/6_final.gds

$(eval $(call late_stages,greta_bank))
$(eval $(call late_stages,greta_pb))

# Checks on a placed level: constraints in every mode, macros and supplies.
# Every landing runs them on the bank.
MODES := func shift bist

.PHONY: ci-place ci-place-faults scan-faults check-floorplan check-floorplan-faults test-place test-early test-floorplan
check-place-%: build/%/3_place.odb
	@for mode in $(MODES); do \
	  LEVEL=$* MODE=$$mode $(OPENROAD) -db $< flow/lib/check_constraints.tcl \
	    > build/$*/check_constraints_$$mode.log 2>&1 || \
	    { tail -20 build/$*/check_constraints_$$mode.log; exit 1; }; \
	  tail -1 build/$*/check_constraints_$$mode.log; \
	done
	@LEVEL=$* $(OPENROAD) -db $< flow/lib/check_layout.tcl > build/$*/check_layout.log 2>&1 || \
	  { tail -20 build/$*/check_layout.log; exit 1; }
	@tail -1 build/$*/check_layout.log

ci-place: check-place-greta_bank

# Each fault case must make its check fail with the expected message
define expect_failure
	@if $(2) > build/greta_bank/fault_$(1).log 2>&1; then \
	  echo "$(1): not detected"; exit 1; \
	elif grep -q "$(3)" build/greta_bank/fault_$(1).log; then \
	  echo "$(1): detected"; \
	else \
	  tail -5 build/greta_bank/fault_$(1).log; echo "$(1): failed without '$(3)'"; exit 1; \
	fi
endef

ci-place-faults: build/greta_bank/3_place.odb
	$(call expect_failure,unmatched_constraint,LEVEL=greta_bank MODE=func \
	  SDC=tests/cases/unmatched_constraint.sdc $(OPENROAD) -db $< flow/lib/check_constraints.tcl,matches nothing)
	$(call expect_failure,unconstrained_output,LEVEL=greta_bank MODE=func \
	  SDC=tests/cases/unconstrained_output.sdc $(OPENROAD) -db $< flow/lib/check_constraints.tcl,unconstrained)
	$(call expect_failure,overlapping_macro,LEVEL=greta_bank \
	  DAMAGE=tests/cases/overlapping_macro.tcl $(OPENROAD) -db $< flow/lib/check_layout.tcl,overlaps)
	$(call expect_failure,open_supply,LEVEL=greta_bank \
	  DAMAGE=tests/cases/open_supply.tcl $(OPENROAD) -db $< flow/lib/check_layout.tcl,supply pin)

# Floorplan and scan targets of a placed level
check-floorplan-%: build/%/3_place.odb
	@LEVEL=$* $(OPENROAD) -db $< scripts/check_floorplan

check-floorplan: check-floorplan-greta_bank

check-floorplan-faults: build/greta_bank/3_place.odb
	$(call expect_failure,unflipped_macro,LEVEL=greta_bank \
	  DAMAGE=tests/cases/unflipped_macro.tcl $(OPENROAD) -db $< scripts/check_floorplan,orientation)
	$(call expect_failure,moved_pin,LEVEL=greta_bank \
	  DAMAGE=tests/cases/moved_pin.tcl $(OPENROAD) -db $< scripts/check_floorplan,not on the west edge)
	$(call expect_failure,open_scan_enable,LEVEL=greta_bank \
	  DAMAGE=tests/cases/open_scan_enable.tcl $(OPENROAD) -db $< scripts/check_floorplan,SCE open)

# The scan stage on a copy of the bank's placement, with one flop dropped
# from its chain
scan-faults: build/greta_bank/3_place.odb
	@rm -rf build/checks/scan_faults && mkdir -p build/checks/scan_faults
	@cp $< build/checks/scan_faults/3_place.odb
	$(call expect_failure,scan_flop_left_off,LEVEL=greta_bank OUT_DIR=build/checks/scan_faults \
	  DAMAGE=tests/cases/scan_flop_left_off.tcl $(OPENROAD) flow/lib/scan.tcl,on no chain)

# The same at the top, where the first register on a bank's clock net is
# moved to the end of the last chain. Run among the own checks, since the top
# is placed only in a full build.
.PHONY: scan-faults-greta_pb
OWN_CHECKS += scan-faults-greta_pb
scan-faults-greta_pb: build/greta_pb/3_place.odb
	@rm -rf build/checks/scan_faults_greta_pb && mkdir -p build/checks/scan_faults_greta_pb
	@cp $< build/checks/scan_faults_greta_pb/3_place.odb
	$(call expect_failure,scan_trunk_flop_at_end,LEVEL=greta_pb OUT_DIR=build/checks/scan_faults_greta_pb \
	  DAMAGE=tests/cases/scan_trunk_flop_at_end.tcl $(OPENROAD) flow/lib/scan.tcl,on a block's clock net)

test-place: ci-place ci-place-faults scan-faults

test-floorplan: check-floorplan check-floorplan-faults

# Constraints of both levels held to their limits: the bank on its placed
# database, the top on its netlist with the placed bank's views, so that paths
# into and out of the banks are judged too. Both run even when the first fails.
test-early: build/greta_bank/3_place.odb abstract-greta_bank build/greta_pb/1_synth.v
	@status=0; \
	signoff run signoff/greta_bank.toml --early build/greta_bank/3_place.odb --out build/greta_bank/early || status=1; \
	signoff run signoff/greta_pb.toml -D bank_views=$(VIEWS) --early build/greta_pb/1_synth.v --out build/greta_pb/early || status=1; \
	exit $$status
