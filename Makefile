# Hutt-BD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_ROOT ?= build
RTL_DIR ?= rtl
THREADS ?= 4
export RTL_DIR THREADS
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -exit
LIB := flow/lib/kit.tcl flow/lib/procs.tcl

# Write the hash of a stage's inputs, touching the file only when the hash changes
# $(1): input files, $(2): settings as text
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one tool session with its log, and keep its run time
# $(1): block, $(2): stage name, $(3): command, $(4): extra environment
define session
	@echo "$(1): $(2) started"
	@start=$$(date +%s); \
	if BLOCK=$(1) BUILD=$(BUILD_ROOT)/$(1) $(4) $(3) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" > $(BUILD_ROOT)/$(1)/reports/$(2).time; \
	  echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(BUILD_ROOT)/$(1)/logs/$(2).log; echo "$(1): $(2) failed"; exit 1; \
	fi
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(BUILD_ROOT)/$(1)/logs/$(2).log; then \
	  echo "$(1): $(2) has a constraint that matches nothing"; exit 1; \
	fi
endef

# Timing reports of both modes at the slow and fast corners, each in a session of its own
# $(1): block, $(2): stage
define reports
	$(call session,$(1),$(2)_report_func_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=$(2) MODE=func CORNER=slow)
	$(call session,$(1),$(2)_report_func_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=$(2) MODE=func CORNER=fast)
	$(call session,$(1),$(2)_report_shift_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=$(2) MODE=shift CORNER=slow)
	$(call session,$(1),$(2)_report_shift_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=$(2) MODE=shift CORNER=fast)
	@grep -H . $(BUILD_ROOT)/$(1)/reports/$(2)_*.summary.txt
endef

# Stages of one block
# $(1): block, $(2): extra inputs of its floorplan, $(3): extra inputs of its stream, $(4): its RTL folder where
# that is not RTL_DIR, with the same file names, $(5): the target that makes that folder
define block_stages
$(1)_DIR := $(BUILD_ROOT)/$(1)
$(1)_RTL_DIR := $(or $(4),$(RTL_DIR))
$(1)_RTL := $$(patsubst $(RTL_DIR)/%,$$($(1)_RTL_DIR)/%,$$(shell echo 'source flow/$(1)/setup.tcl; puts $$$$rtl_files' | RTL_DIR=$(RTL_DIR) tclsh))
$(1)_SETUP := flow/$(1)/setup.tcl $(LIB)

$$($(1)_DIR)/1_synth.hash: $(5) FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SETUP) flow/lib/synth.tcl,$$($(1)_RTL_DIR))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.hash
	$$(call session,$(1),1_synth,$(YOSYS) -c flow/lib/synth.tcl,RTL_DIR=$$($(1)_RTL_DIR))
	@echo "$(1): logic cells $$$$(cat $$($(1)_DIR)/reports/1_synth_logic.txt), all cells $$$$(cat $$($(1)_DIR)/reports/1_synth_all.txt)"

$$($(1)_DIR)/2_floorplan.hash: $$($(1)_DIR)/1_synth.v $(2) FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.hash
	$$(call session,$(1),2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$$($(1)_DIR)/3_1_global.hash: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/3_1_global.odb: $$($(1)_DIR)/3_1_global.hash
	$$(call session,$(1),3_1_global,$(OPENROAD) flow/lib/global_place.tcl)
	@grep "^scan:" $$($(1)_DIR)/logs/3_1_global.log

$$($(1)_DIR)/3_place.hash: $$($(1)_DIR)/3_1_global.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/detail_place.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.hash
	$$(call session,$(1),3_place,$(OPENROAD) flow/lib/detail_place.tcl)

$$($(1)_DIR)/3_report.hash: $$($(1)_DIR)/3_place.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/report.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc $(2))

$$($(1)_DIR)/3_report.done: $$($(1)_DIR)/3_report.hash
	$$(call session,$(1),3_report_func_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=3_place MODE=func CORNER=slow)
	$$(call session,$(1),3_report_func_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=3_place MODE=func CORNER=fast)
	$$(call session,$(1),3_report_shift_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=3_place MODE=shift CORNER=slow)
	$$(call session,$(1),3_report_shift_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=3_place MODE=shift CORNER=fast)
	@grep -H . $$($(1)_DIR)/reports/3_place_*.summary.txt
	@touch $$@

$$($(1)_DIR)/4_cts.hash: $$($(1)_DIR)/3_place.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/$(1)/clock.tcl flow/lib/clock_tree.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.hash
	$$(call session,$(1),4_cts,$(OPENROAD) flow/lib/clock_tree.tcl)
	@grep -E "^clock " $$($(1)_DIR)/logs/4_cts.log | tail -12

$$($(1)_DIR)/4_report.hash: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/report.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc $(2))

$$($(1)_DIR)/4_report.done: $$($(1)_DIR)/4_report.hash
	$$(call reports,$(1),4_cts)
	@touch $$@

$$($(1)_DIR)/5_1_grt.hash: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/$(1)/clock.tcl flow/lib/global_route.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.hash
	$$(call session,$(1),5_1_grt,$(OPENROAD) flow/lib/global_route.tcl)
	@grep -E "^worst slack|^tns|^antenna|Total +[0-9]|overflow" $$($(1)_DIR)/logs/5_1_grt.log | tail -16

$$($(1)_DIR)/5_2_route.hash: $$($(1)_DIR)/5_1_grt.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/detail_route.tcl)

$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/5_2_route.hash
	$$(call session,$(1),5_2_route,$(OPENROAD) flow/lib/detail_route.tcl)
	@grep -E "Number of violations|Total wire length|antenna" $$($(1)_DIR)/logs/5_2_route.log | tail -4 || true

$$($(1)_DIR)/5_3_eco.hash: $$($(1)_DIR)/5_2_route.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/eco.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl flow/$(1)/clock.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/5_3_eco.hash
	$$(call session,$(1),5_3_eco,$(OPENROAD) flow/lib/eco.tcl)
	@grep -E "^eco:|ANT-0002|Number of violations" $$($(1)_DIR)/logs/5_3_eco.log | tail -4

$$($(1)_DIR)/5_3_extract.hash: $$($(1)_DIR)/5_3_eco.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/extract.tcl)

# The database too, since a stage that writes the same content again leaves the extraction's hash as it was,
# and the stages that read the extraction require it to be newer than the database
$$($(1)_DIR)/5_3_eco.spef: $$($(1)_DIR)/5_3_extract.hash $$($(1)_DIR)/5_3_eco.odb
	$$(call session,$(1),5_3_extract,$(OPENROAD) flow/lib/extract.tcl,SOURCE=5_3_eco)

# Timing repair of the routed block on its extracted parasitics, in two rounds, the second on the
# first one's extraction
$$($(1)_DIR)/5_4_eco.hash: $$($(1)_DIR)/5_3_eco.odb $$($(1)_DIR)/5_3_eco.spef FORCE
	$$(call stamp,$$< $$($(1)_DIR)/5_3_eco.spef $$($(1)_SETUP) flow/$(1)/clock.tcl flow/lib/eco_timing.tcl \
	  flow/lib/eco_procs.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/5_4_eco.odb: $$($(1)_DIR)/5_4_eco.hash
	$$(call session,$(1),5_4_eco,$(OPENROAD) flow/lib/eco_timing.tcl,SOURCE=5_3_eco TARGET=5_4_eco)
	@grep -E "^eco: (setup|cells|wires|[0-9]+ misses)" $$($(1)_DIR)/logs/5_4_eco.log | tail -8

$$($(1)_DIR)/5_5_eco.hash: $$($(1)_DIR)/5_4_eco.odb FORCE
	$$(call stamp,$$< $$($(1)_DIR)/5_4_eco.spef $$($(1)_SETUP) flow/$(1)/clock.tcl flow/lib/eco_timing.tcl \
	  flow/lib/eco_procs.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc $(2))

$$($(1)_DIR)/5_5_eco.odb: $$($(1)_DIR)/5_5_eco.hash
	$$(call session,$(1),5_5_eco,$(OPENROAD) flow/lib/eco_timing.tcl,SOURCE=5_4_eco TARGET=5_5_eco)
	@grep -E "^eco: (setup|cells|wires|[0-9]+ misses)" $$($(1)_DIR)/logs/5_5_eco.log | tail -8

$$($(1)_DIR)/6_final.hash: $$($(1)_DIR)/$$($(1)_ROUTED).odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/final.tcl flow/lib/late_procs.tcl,$$($(1)_ROUTED))

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.hash
	$$(call session,$(1),6_final,$(OPENROAD) flow/lib/final.tcl,SOURCE=$$($(1)_ROUTED))

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/lib/stream.py $(3)
	$$(call session,$(1),6_stream,klayout -b -r flow/lib/stream.py -rd design=$$($(1)_DIR)/6_final.def \
	  -rd views=$$($(1)_DIR)/6_final.views -rd output=$$@)
	@grep "^stream:" $$($(1)_DIR)/logs/6_stream.log

$$($(1)_DIR)/6_report.hash: $$($(1)_DIR)/6_final.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/report.tcl flow/lib/late_procs.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc $(2))

$$($(1)_DIR)/6_report.done: $$($(1)_DIR)/6_report.hash
	$$(call reports,$(1),6_final)
	@touch $$@
endef

ENGINE := $(BUILD_ROOT)/hutt_engine
TOP := $(BUILD_ROOT)/hutt_bd
ENGINE_VIEWS := $(ENGINE)/hutt_engine.lef $(ENGINE)/hutt_engine_slow.lib $(ENGINE)/hutt_engine_fast.lib \
  $(ENGINE)/hutt_engine_typ.lib

hutt_engine_ROUTED ?= 5_3_eco
hutt_bd_ROUTED ?= 5_5_eco

# Release 1.2's sources, for the top layouts that the register block mend patches (mend/bd_regs.patch)
BASE_ROOT := $(BUILD_ROOT)/base
BASE_RTL := $(BASE_ROOT)/src/rtl
BASE_ECO_RTL := $(BASE_ROOT)/src/eco/rtl

$(BASE_ROOT)/src.hash: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) eco/late_change_rtl.patch mend/bd_regs.patch scripts/base_src.sh)

$(BASE_ROOT)/src.done: $(BASE_ROOT)/src.hash
	bash scripts/base_src.sh > $(BASE_ROOT)/logs/src.log
	@touch $@

$(eval $(call block_stages,hutt_engine,,))
$(eval $(call block_stages,hutt_bd,$(ENGINE_VIEWS),$(ENGINE)/6_final.gds,$(BASE_RTL),$(BASE_ROOT)/src.done))

# Engine timing views from the routed engine, each corner in a session of its own
$(ENGINE)/abstract.hash: $(ENGINE)/6_final.odb FORCE
	$(call stamp,$< $(ENGINE)/6_final.spef $(hutt_engine_SETUP) flow/lib/abstract.tcl flow/lib/late_procs.tcl flow/hutt_engine/func.sdc)

$(ENGINE_VIEWS) &: $(ENGINE)/abstract.hash
	$(call session,hutt_engine,4_abstract_slow,$(OPENROAD) flow/lib/abstract.tcl,CORNER=slow)
	$(call session,hutt_engine,4_abstract_fast,$(OPENROAD) flow/lib/abstract.tcl,CORNER=fast)
	$(call session,hutt_engine,4_abstract_typ,$(OPENROAD) flow/lib/abstract.tcl,CORNER=typ)

# Checks of the engine up to global placement
$(ENGINE)/ci.hash: $(ENGINE)/3_1_global.odb FORCE
	$(call stamp,$< $(hutt_engine_SETUP) flow/lib/check.tcl flow/hutt_engine/func.sdc flow/hutt_engine/shift.sdc)

$(ENGINE)/ci.done: $(ENGINE)/ci.hash
	$(call session,hutt_engine,3_1_check_func,$(OPENROAD) flow/lib/check.tcl,STAGE=3_1_global MODE=func)
	$(call session,hutt_engine,3_1_check_shift,$(OPENROAD) flow/lib/check.tcl,STAGE=3_1_global MODE=shift)
	@touch $@

.PHONY: FORCE synth-engine floorplan-engine place-engine cts-engine route-engine final-engine abstract-engine synth-top \
  floorplan-top place-top cts-top route-top final-top \
  ci-flow check-floorplan check-floorplan-selftest test

synth-engine: $(ENGINE)/1_synth.v
floorplan-engine: $(ENGINE)/2_floorplan.odb
place-engine: $(ENGINE)/3_report.done
cts-engine: $(ENGINE)/4_report.done
route-engine: $(ENGINE)/$(hutt_engine_ROUTED).odb
final-engine: $(ENGINE)/6_final.gds $(ENGINE)/6_report.done
abstract-engine: $(ENGINE_VIEWS)
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_report.done
cts-top: $(TOP)/4_report.done
route-top: $(TOP)/$(hutt_bd_ROUTED).odb
final-top: $(TOP)/6_final.gds $(TOP)/6_report.done
ci-flow: $(ENGINE)/ci.done

# Floorplan and scan targets of the placed levels
check-floorplan: $(ENGINE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py hutt_engine $(ENGINE)/3_place.def
	python3 scripts/check_floorplan.py hutt_bd $(TOP)/3_place.def

# The checker must reject each bad input with the reason that its case names
check-floorplan-selftest:
	@mkdir -p $(ENGINE)/logs
	@for case in tests/cases/floorplan/*.def; do \
	  block=$$(basename $$case .def); block=$${block%%.*}; \
	  reason=$$(cat $${case%.def}.expect); \
	  if python3 scripts/check_floorplan.py $$block $$case > $(ENGINE)/logs/check_floorplan_selftest.log; then \
	    echo "selftest: $$case passed, but must fail"; exit 1; \
	  elif grep -F "MISS" $(ENGINE)/logs/check_floorplan_selftest.log | grep -qF "$$reason"; then \
	    echo "selftest: $$case rejected for $$reason, as expected"; \
	  else \
	    cat $(ENGINE)/logs/check_floorplan_selftest.log; echo "selftest: $$case failed for another reason"; exit 1; \
	  fi; \
	done

# The project's test suite, as CI runs it
test:
	bash scripts/run_tests.sh

# Timing views of the top for integration, each corner in a session of its own
TOP_VIEWS := $(TOP)/hutt_bd.lef $(TOP)/hutt_bd_slow.lib $(TOP)/hutt_bd_fast.lib $(TOP)/hutt_bd_typ.lib

$(TOP)/abstract.hash: $(TOP)/6_final.odb FORCE
	$(call stamp,$< $(TOP)/6_final.spef $(hutt_bd_SETUP) flow/lib/abstract.tcl flow/lib/late_procs.tcl flow/hutt_bd/func.sdc)

$(TOP_VIEWS) &: $(TOP)/abstract.hash
	$(call session,hutt_bd,7_abstract_slow,$(OPENROAD) flow/lib/abstract.tcl,CORNER=slow)
	$(call session,hutt_bd,7_abstract_fast,$(OPENROAD) flow/lib/abstract.tcl,CORNER=fast)
	$(call session,hutt_bd,7_abstract_typ,$(OPENROAD) flow/lib/abstract.tcl,CORNER=typ)

# Hand-off views of the frozen design and of the late change, each in a folder of its own
handoff:
	bash scripts/handoff.sh

# Every level to GDS, the late change included, sign-off at each, and the project's own checks
signoff:
	bash scripts/signoff_all.sh

.PHONY: handoff signoff

# Late change: the patched sources, and an ECO on each frozen routed level
# The ECO levels lie side by side under build/eco, so that the top's ECO reads the engine's ECO views
# where the flow looks for a block's views.
ECO_ROOT := $(BUILD_ROOT)/eco
ECO_SRC := $(ECO_ROOT)/src
ENGINE_ECO := $(ECO_ROOT)/hutt_engine
TOP_ECO := $(ECO_ROOT)/hutt_bd
ECO_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
ECO_LIBERTY := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*/*.sv tests/*.py model/*.py eco/*.patch)) scripts/eco_src.sh

# Run one tool session of an ECO level with its log
# $(1): block, $(2): folder, $(3): stage name, $(4): command, $(5): extra environment
define eco_session
	@echo "$(2): $(3) started"
	@start=$$(date +%s); \
	if BLOCK=$(1) BUILD=$(2) $(5) $(4) > $(2)/logs/$(3).log 2>&1; then \
	  echo "$(3) $$(( $$(date +%s) - start )) s" > $(2)/reports/$(3).time; \
	  echo "$(2): $(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(2)/logs/$(3).log; echo "$(2): $(3) failed"; exit 1; \
	fi
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(2)/logs/$(3).log; then \
	  echo "$(2): $(3) has a constraint that matches nothing"; exit 1; \
	fi
endef

$(ECO_ROOT)/src.hash: FORCE
	$(call stamp,$(ECO_SOURCES))

$(ECO_ROOT)/src.done: $(ECO_ROOT)/src.hash
	bash scripts/eco_src.sh > $(ECO_ROOT)/logs/src.log
	@touch $@

# The routed timing ECO of a level: its own script where it has one, else the frozen flow's
eco_timing = $(or $(wildcard flow/$(1)/eco_timing.tcl),flow/lib/eco_timing.tcl)

# Stages of one ECO level
# $(1): block, $(2): ECO folder, $(3): frozen folder, $(4): scan output bits of the chains that may take
# new registers, $(5): extra inputs, $(6): Liberty of hardened blocks, $(7): the sources' stamp and target
# without their ending (.hash, .done), $(8): their RTL folder
define eco_stages
$(2)/1_synth.hash: $(7).done FORCE
	$$(call stamp,$(7).hash $$($(1)_SETUP) flow/lib/synth.tcl)

$(2)/1_synth.v: $(2)/1_synth.hash
	$$(call eco_session,$(1),$(2),1_synth,$(YOSYS) -c flow/lib/synth.tcl,RTL_DIR=$(8))

$(2)/5_1_change.hash: $(2)/1_synth.v $(3)/6_final.odb $(5) FORCE
	$$(call stamp,$(2)/1_synth.v $(3)/6_final.hash $(3)/6_final.v $$($(1)_SETUP) scripts/eco_patch.py \
	  flow/lib/eco_apply.tcl flow/lib/eco_change.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl \
	  $(wildcard flow/$(1)/eco.tcl flow/$(1)/eco_place.tcl flow/$(1)/eco_start.tcl flow/$(1)/eco_leaves.tcl \
	    flow/$(1)/eco_keep.tcl) \
	  flow/$(1)/clock.tcl flow/$(1)/func.sdc flow/lib/parasitics.tcl $(5),$(4))

$(2)/5_1_change.odb: $(2)/5_1_change.hash
	python3 scripts/eco_patch.py --old $(3)/6_final.v --new $(2)/1_synth.v --top $(1) $(addprefix --liberty ,$(ECO_LIBERTY) $(6)) \
	  --hold test_se=0 --hold test_mode=0 --prefix eco_ --tcl $(2)/5_1_patch.tcl \
	  --report $(2)/reports/5_1_patch.json > $(2)/logs/5_1_patch.log
	@tail -12 $(2)/logs/5_1_patch.log
	python3 -c 'import json, sys; names = json.load(open(sys.argv[1]))["registers_new"]; \
	  print("set new_registers [list " + " ".join("{" + name + "}" for name in names) + "]")' \
	  $(2)/reports/5_1_patch.json > $(2)/5_1_registers.tcl
	$$(call eco_session,$(1),$(2),5_1_change,$(OPENROAD) flow/lib/eco_change.tcl,START=$(3)/6_final.odb SCAN_LOG=$(3)/logs/3_1_global.log SCAN_CHAINS="$(4)")
	@grep -E "^eco: (cells|wires|[0-9]+ nets)|^scan:|Number of violations" $(2)/logs/5_1_change.log | tail -12

$(2)/5_1_extract.hash: $(2)/5_1_change.odb FORCE
	$$(call stamp,$$< $$($(1)_SETUP) flow/lib/extract.tcl)

$(2)/5_1_change.spef: $(2)/5_1_extract.hash $(2)/5_1_change.odb
	$$(call eco_session,$(1),$(2),5_1_extract,$(OPENROAD) flow/lib/extract.tcl,SOURCE=5_1_change)

$(2)/5_2_eco.hash: $(2)/5_1_change.odb $(2)/5_1_change.spef $(5) FORCE
	$$(call stamp,$(2)/5_1_change.hash $(2)/5_1_change.spef $$($(1)_SETUP) flow/$(1)/clock.tcl $(call eco_timing,$(1)) \
	  flow/lib/eco_timing.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl flow/$(1)/func.sdc \
	  $(wildcard flow/$(1)/eco_keep.tcl) $(5))

$(2)/5_2_eco.odb: $(2)/5_2_eco.hash
	$$(call eco_session,$(1),$(2),5_2_eco,$(OPENROAD) $(call eco_timing,$(1)),SOURCE=5_1_change TARGET=5_2_eco)
	@grep -E "^eco: (setup|cells|wires|[0-9]+ misses)" $(2)/logs/5_2_eco.log | tail -8

$(2)/frozen_except.toml: $(2)/5_2_eco.odb $(2)/6_final.odb scripts/eco_frozen_except.py
	python3 scripts/eco_frozen_except.py $(2)/reports/5_1_patch.json $(2)/logs/5_1_change.log \
	  $(2)/reports/5_1_frozen_changes.txt $(if $(wildcard flow/$(1)/eco_timing.tcl),--resized \
	  $(2)/reports/5_2_eco_resized.txt --frozen-netlist $(3)/6_final.v --timing-log $(2)/logs/5_2_eco.log) \
	  --frozen-def $(3)/6_final.def --final-def $(2)/6_final.def > $$@.new && mv $$@.new $$@

$(2)/6_final.hash: $(2)/$$($(1)_ECO_LAST).odb FORCE
	$$(call stamp,$(2)/$$($(1)_ECO_LAST).hash $$($(1)_SETUP) flow/lib/final.tcl flow/lib/late_procs.tcl)

$(2)/6_final.odb: $(2)/6_final.hash
	$$(call eco_session,$(1),$(2),6_final,$(OPENROAD) flow/lib/final.tcl,SOURCE=$$($(1)_ECO_LAST))

$(2)/6_final.gds: $(2)/6_final.odb flow/lib/stream.py $(5)
	$$(call eco_session,$(1),$(2),6_stream,klayout -b -r flow/lib/stream.py -rd design=$(2)/6_final.def \
	  -rd views=$(2)/6_final.views -rd output=$$@)
	@grep "^stream:" $(2)/logs/6_stream.log

$(2)/6_report.hash: $(2)/6_final.odb FORCE
	$$(call stamp,$(2)/6_final.hash $$($(1)_SETUP) flow/lib/report.tcl flow/lib/late_procs.tcl flow/$(1)/func.sdc \
	  flow/$(1)/shift.sdc $(5))

$(2)/6_report.done: $(2)/6_report.hash
	$$(call eco_session,$(1),$(2),6_final_report_func_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=func CORNER=slow)
	$$(call eco_session,$(1),$(2),6_final_report_func_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=func CORNER=fast)
	$$(call eco_session,$(1),$(2),6_final_report_shift_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=shift CORNER=slow)
	$$(call eco_session,$(1),$(2),6_final_report_shift_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=shift CORNER=fast)
	@grep -H . $(2)/reports/6_final_*.summary.txt
	@touch $$@

$(2)/abstract.hash: $(2)/6_final.odb FORCE
	$$(call stamp,$(2)/6_final.hash $(2)/6_final.spef $$($(1)_SETUP) flow/lib/abstract.tcl flow/lib/late_procs.tcl \
	  flow/$(1)/func.sdc)

$(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_fast.lib $(2)/$(1)_typ.lib &: $(2)/abstract.hash
	$$(call eco_session,$(1),$(2),7_abstract_slow,$(OPENROAD) flow/lib/abstract.tcl,CORNER=slow)
	$$(call eco_session,$(1),$(2),7_abstract_fast,$(OPENROAD) flow/lib/abstract.tcl,CORNER=fast)
	$$(call eco_session,$(1),$(2),7_abstract_typ,$(OPENROAD) flow/lib/abstract.tcl,CORNER=typ)
endef

# The last routed stage of each ECO level ahead of the final database
hutt_engine_ECO_LAST := 5_2_eco
hutt_bd_ECO_LAST := 5_4_headroom

ENGINE_ECO_VIEWS := $(ENGINE_ECO)/hutt_engine.lef $(ENGINE_ECO)/hutt_engine_slow.lib \
  $(ENGINE_ECO)/hutt_engine_fast.lib $(ENGINE_ECO)/hutt_engine_typ.lib
TOP_ECO_VIEWS := $(TOP_ECO)/hutt_bd.lef $(TOP_ECO)/hutt_bd_slow.lib $(TOP_ECO)/hutt_bd_fast.lib \
  $(TOP_ECO)/hutt_bd_typ.lib

$(eval $(call eco_stages,hutt_engine,$(ENGINE_ECO),$(ENGINE),0 1 2 3 4 5,,,$(ECO_ROOT)/src,$(ECO_SRC)/rtl))
$(eval $(call eco_stages,hutt_bd,$(TOP_ECO),$(TOP),24 25 26 27 28 29 30 31 32 33,$(ENGINE_ECO_VIEWS) $(ENGINE_ECO)/6_final.gds,$(ENGINE_ECO)/hutt_engine_slow.lib,$(BASE_ROOT)/src,$(BASE_ECO_RTL)))

# The top's restore stage: frozen sizes, pins and wires back where timing and the layout allow
# (flow/hutt_bd/eco_restore_sizes.tcl, eco_restore.tcl, eco_restore_route.tcl, eco_restore_final.tcl)
RESTORE_FILES := scripts/eco_restore_wires.py flow/hutt_bd/eco_restore.tcl flow/hutt_bd/eco_restore_check.tcl \
  flow/hutt_bd/eco_restore_sizes.tcl flow/hutt_bd/eco_restore_route.tcl flow/hutt_bd/eco_restore_final.tcl \
  flow/hutt_bd/eco_restore_timing.tcl
RESTORE_ENV := FROZEN_DEF=$(TOP)/6_final.def

$(TOP_ECO)/5_3_restore.hash: $(TOP_ECO)/5_2_eco.odb $(TOP)/6_final.odb FORCE
	$(call stamp,$(TOP_ECO)/5_2_eco.hash $(TOP)/6_final.hash $(hutt_bd_SETUP) $(RESTORE_FILES) flow/hutt_bd/clock.tcl \
	  flow/hutt_bd/func.sdc flow/lib/eco_procs.tcl flow/lib/late_procs.tcl flow/lib/procs.tcl)

$(TOP_ECO)/5_3_restore.odb: $(TOP_ECO)/5_3_restore.hash
	$(call eco_session,hutt_bd,$(TOP_ECO),5_3_sizes,$(OPENROAD) flow/hutt_bd/eco_restore_sizes.tcl,$(RESTORE_ENV))
	$(call eco_session,hutt_bd,$(TOP_ECO),5_3_restore_1,$(OPENROAD) flow/hutt_bd/eco_restore.tcl,$(RESTORE_ENV) \
	  SOURCE=5_3_sized TARGET=5_3_restored_1 RESTORE_REVERTED=$(TOP_ECO)/reports/5_3_reverted.txt RESTORE_REROUTE=1)
	$(call eco_session,hutt_bd,$(TOP_ECO),5_3_route,$(OPENROAD) flow/hutt_bd/eco_restore_route.tcl,SOURCE=5_3_restored_1 TARGET=5_3_routed)
	$(call eco_session,hutt_bd,$(TOP_ECO),5_3_restore_2,$(OPENROAD) flow/hutt_bd/eco_restore.tcl,$(RESTORE_ENV) \
	  SOURCE=5_3_routed TARGET=5_3_restored_2)
	$(call eco_session,hutt_bd,$(TOP_ECO),5_3_restore,$(OPENROAD) flow/hutt_bd/eco_restore_final.tcl,$(RESTORE_ENV) \
	  SOURCE=5_3_restored_2 TARGET=5_3_restore)
	@grep -hE "^restore: [0-9]+ of|^restore: round [0-9]+: no|^eco: (setup|[0-9]+ misses)" $(TOP_ECO)/logs/5_3_*.log

# The top's headroom stage: a buffer beside each driver whose net comes within 3% of a capacitance or slew
# limit on the restore's extraction, and no pin over 98% of a limit after it (flow/hutt_bd/eco_headroom.tcl)
$(TOP_ECO)/5_4_headroom.hash: $(TOP_ECO)/5_3_restore.odb FORCE
	$(call stamp,$(TOP_ECO)/5_3_restore.hash $(TOP_ECO)/5_3_restore.spef $(hutt_bd_SETUP) flow/hutt_bd/eco_headroom.tcl \
	  flow/hutt_bd/eco_keep.tcl flow/hutt_bd/clock.tcl flow/hutt_bd/func.sdc flow/lib/eco_procs.tcl flow/lib/late_procs.tcl \
	  flow/lib/procs.tcl flow/lib/parasitics.tcl)

$(TOP_ECO)/5_4_headroom.odb: $(TOP_ECO)/5_4_headroom.hash
	$(call eco_session,hutt_bd,$(TOP_ECO),5_4_headroom,$(OPENROAD) flow/hutt_bd/eco_headroom.tcl,SOURCE=5_3_restore TARGET=5_4_headroom)
	@grep -hE "^headroom: (start|end|[0-9]+ nets|every)|^eco: (setup|[0-9]+ misses)" $(TOP_ECO)/logs/5_4_headroom.log

eco-src: $(ECO_ROOT)/src.done
eco-engine: $(ENGINE_ECO)/6_final.gds $(ENGINE_ECO)/6_report.done $(ENGINE_ECO_VIEWS)
eco-top: $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_report.done $(TOP_ECO_VIEWS) $(TOP_ECO)/frozen_except.toml

.PHONY: eco-src eco-engine eco-top

# Register block mend on the released routed tops (mend/bd_regs.patch)
# Each top's release 1.2 layout is patched towards its mended synthesis, the new cells placed and routed with
# every released cell in place, and nothing else repaired. The engine views are read where the flow looks
# for a block's views, beside the top's folder.
MEND_ROOT := $(BUILD_ROOT)/mend
TOP_MEND := $(MEND_ROOT)/hutt_bd
TOP_ECO_MEND := $(MEND_ROOT)/eco/hutt_bd

# Stages of one mended top
# $(1): mend folder, $(2): released folder, $(3): the mended sources' stamp and target without their ending,
# $(4): their RTL folder, $(5): the log that lists the released chains, $(6): engine folder, $(7): extra inputs
define mend_stages
$(1)/1_synth.hash: $(3).done FORCE
	$$(call stamp,$(3).hash $$(hutt_bd_SETUP) flow/lib/synth.tcl)

$(1)/1_synth.v: $(1)/1_synth.hash
	$$(call eco_session,hutt_bd,$(1),1_synth,$(YOSYS) -c flow/lib/synth.tcl,RTL_DIR=$(4))

$(1)/5_1_change.hash: $(1)/1_synth.v $(2)/6_final.odb $(7) FORCE
	$$(call stamp,$(1)/1_synth.v $(2)/6_final.hash $(2)/6_final.v $(5) $$(hutt_bd_SETUP) scripts/eco_patch.py \
	  flow/lib/eco_apply.tcl flow/lib/eco_change.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl \
	  flow/hutt_bd/clock.tcl flow/lib/parasitics.tcl $(7),$(MEND_SCAN_CHAINS))

$(1)/5_1_change.odb: $(1)/5_1_change.hash
	ln -sfn $$(abspath $(6)) $(1)/../hutt_engine
	python3 scripts/eco_patch.py --old $(2)/6_final.v --new $(1)/1_synth.v --top hutt_bd \
	  $$(addprefix --liberty ,$(ECO_LIBERTY) $(6)/hutt_engine_slow.lib) --hold test_se=0 --hold test_mode=0 \
	  --prefix mend_ --tcl $(1)/5_1_patch.tcl --report $(1)/reports/5_1_patch.json > $(1)/logs/5_1_patch.log
	@tail -12 $(1)/logs/5_1_patch.log
	python3 -c 'import json, sys; names = json.load(open(sys.argv[1]))["registers_new"]; \
	  print("set new_registers [list " + " ".join("{" + name + "}" for name in names) + "]")' \
	  $(1)/reports/5_1_patch.json > $(1)/5_1_registers.tcl
	$$(call eco_session,hutt_bd,$(1),5_1_change,$(OPENROAD) flow/lib/eco_change.tcl,START=$(2)/6_final.odb \
	  SCAN_LOG=$(5) SCAN_CHAINS="$(MEND_SCAN_CHAINS)" ECO_OWN_STEPS=0)
	@grep -E "^eco: (cells|wires|[0-9]+ nets)|^scan:|Number of violations" $(1)/logs/5_1_change.log | tail -12

$(1)/5_2_resets.hash: $(1)/5_1_change.odb FORCE
	$$(call stamp,$(1)/5_1_change.hash $$(hutt_bd_SETUP) flow/lib/eco_resets.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl)

$(1)/5_2_resets.odb: $(1)/5_2_resets.hash
	$$(call eco_session,hutt_bd,$(1),5_2_resets,$(OPENROAD) flow/lib/eco_resets.tcl,SOURCE=5_1_change TARGET=5_2_resets)
	@grep -E "^eco: .*(moved|over)" $(1)/logs/5_2_resets.log

$(1)/6_final.hash: $(1)/5_2_resets.odb FORCE
	$$(call stamp,$(1)/5_2_resets.hash $$(hutt_bd_SETUP) flow/lib/final.tcl flow/lib/late_procs.tcl)

$(1)/6_final.odb: $(1)/6_final.hash
	$$(call eco_session,hutt_bd,$(1),6_final,$(OPENROAD) flow/lib/final.tcl,SOURCE=5_2_resets)

$(1)/6_final.gds: $(1)/6_final.odb flow/lib/stream.py $(6)/6_final.gds
	$$(call eco_session,hutt_bd,$(1),6_stream,klayout -b -r flow/lib/stream.py -rd design=$(1)/6_final.def \
	  -rd views=$(1)/6_final.views -rd output=$$@)
	@grep "^stream:" $(1)/logs/6_stream.log

$(1)/6_report.hash: $(1)/6_final.odb FORCE
	$$(call stamp,$(1)/6_final.hash $$(hutt_bd_SETUP) flow/lib/report.tcl flow/lib/late_procs.tcl flow/hutt_bd/func.sdc \
	  flow/hutt_bd/shift.sdc $(7))

$(1)/6_report.done: $(1)/6_report.hash
	$$(call eco_session,hutt_bd,$(1),6_final_report_func_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=func CORNER=slow)
	$$(call eco_session,hutt_bd,$(1),6_final_report_func_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=func CORNER=fast)
	$$(call eco_session,hutt_bd,$(1),6_final_report_shift_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=shift CORNER=slow)
	$$(call eco_session,hutt_bd,$(1),6_final_report_shift_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=shift CORNER=fast)
	@grep -H . $(1)/reports/6_final_*.summary.txt
	@touch $$@

$(1)/frozen_except.toml: $(1)/6_final.odb scripts/eco_frozen_except.py
	python3 scripts/eco_frozen_except.py $(1)/reports/5_1_patch.json $(1)/logs/5_1_change.log \
	  $(1)/reports/5_1_frozen_changes.txt --frozen-def $(2)/6_final.def --final-def $(1)/6_final.def > $$@.new && mv $$@.new $$@

$(1)/abstract.hash: $(1)/6_final.odb FORCE
	$$(call stamp,$(1)/6_final.hash $(1)/6_final.spef $$(hutt_bd_SETUP) flow/lib/abstract.tcl flow/lib/late_procs.tcl \
	  flow/hutt_bd/func.sdc $(7))

$(1)/hutt_bd.lef $(1)/hutt_bd_slow.lib $(1)/hutt_bd_fast.lib $(1)/hutt_bd_typ.lib &: $(1)/abstract.hash
	$$(call eco_session,hutt_bd,$(1),7_abstract_slow,$(OPENROAD) flow/lib/abstract.tcl,CORNER=slow)
	$$(call eco_session,hutt_bd,$(1),7_abstract_fast,$(OPENROAD) flow/lib/abstract.tcl,CORNER=fast)
	$$(call eco_session,hutt_bd,$(1),7_abstract_typ,$(OPENROAD) flow/lib/abstract.tcl,CORNER=typ)
endef

# The mend's register is clocked by clk_fabric, so it joins one of the top's two clk_fabric chains
MEND_SCAN_CHAINS := 34 35

$(eval $(call mend_stages,$(TOP_MEND),$(TOP),$(BASE_ROOT)/src_mended,$(RTL_DIR),$(TOP)/logs/3_1_global.log,$(ENGINE),$(ENGINE_VIEWS) $(ENGINE)/6_final.gds))
$(eval $(call mend_stages,$(TOP_ECO_MEND),$(TOP_ECO),$(ECO_ROOT)/src,$(ECO_SRC)/rtl,$(TOP_ECO)/logs/5_1_change.log,$(ENGINE_ECO),$(ENGINE_ECO_VIEWS) $(ENGINE_ECO)/6_final.gds))

# The mended RTL of the frozen design is rtl/ itself
$(BASE_ROOT)/src_mended.hash: FORCE
	$(call stamp,$(sort $(wildcard $(RTL_DIR)/*.sv)))

$(BASE_ROOT)/src_mended.done: $(BASE_ROOT)/src_mended.hash
	@touch $@

# Stages under the mend's folder run at a pinned 8 threads, so that they repeat exactly
$(MEND_ROOT)/%: override THREADS := 8

MEND_VIEWS = $(1)/hutt_bd.lef $(1)/hutt_bd_slow.lib $(1)/hutt_bd_fast.lib $(1)/hutt_bd_typ.lib
mend-top: $(TOP_MEND)/6_final.gds $(TOP_MEND)/6_report.done $(TOP_MEND)/frozen_except.toml $(call MEND_VIEWS,$(TOP_MEND))
mend-eco-top: $(TOP_ECO_MEND)/6_final.gds $(TOP_ECO_MEND)/6_report.done $(TOP_ECO_MEND)/frozen_except.toml \
  $(call MEND_VIEWS,$(TOP_ECO_MEND))
mend-synth: $(TOP_MEND)/1_synth.v $(TOP_ECO_MEND)/1_synth.v

.PHONY: mend-top mend-eco-top mend-synth

# Low-power engine revision, and the released top late change with it in all four places
include flow/hutt_engine_lp/rules.mk
include flow/hutt_bd_lp/rules.mk
include flow/hutt_bd2/rules.mk
include flow/hutt_bd2/verify.mk
include flow/hutt_bd2/checks.mk
