# Second base of the subsystem: build rules
# The level lies in a folder of its own beside a link to the revision's engine, so that the flow reads the
# revision's abstract and timing views where it looks for a block's views.

BD2_ROOT := $(BUILD_ROOT)/bd2
BD2 := $(BD2_ROOT)/hutt_bd2
BD2_SETUP := flow/hutt_bd2/setup.tcl flow/hutt_bd/setup.tcl designs/hutt_bd2.json $(LIB)
BD2_RTL := $(shell echo 'source flow/hutt_bd2/setup.tcl; puts $$rtl_files' | tclsh)
BD2_SDC := flow/hutt_bd2/func.sdc flow/hutt_bd2/shift.sdc flow/hutt_bd/func.sdc flow/hutt_bd/shift.sdc
BD2_ENGINE := $(LP_VIEWS) $(LP_ENGINE)/6_final.gds

# Link to the revision's engine
$(BD2_ROOT)/hutt_engine:
	@mkdir -p $(BD2_ROOT)
	ln -sfn ../hutt_engine_lp $@

# Synthesis, with each engine's release register kept apart
$(BD2)/1_synth.hash: FORCE
	$(call stamp,$(BD2_RTL) $(BD2_SETUP) flow/lib/synth.tcl)

$(BD2)/1_synth.v: $(BD2)/1_synth.hash | $(BD2_ROOT)/hutt_engine
	$(call eco_session,hutt_bd2,$(BD2),1_synth,$(YOSYS) -c flow/lib/synth.tcl)
	@echo "hutt_bd2: logic cells $$(cat $(BD2)/reports/1_synth_logic.txt), all cells $$(cat $(BD2)/reports/1_synth_all.txt)"
	@count=$$(grep -c "u_engine_port_[0-3]/release_engine_reg" $(BD2)/1_synth.v); \
	  echo "hutt_bd2: $$count engine release registers"; test $$count -eq 4

# Floorplan, the released top's
$(BD2)/2_floorplan.hash: $(BD2)/1_synth.v $(BD2_ENGINE) FORCE
	$(call stamp,$< $(BD2_SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/hutt_bd2/floorplan.tcl \
	  flow/hutt_bd/floorplan.tcl $(BD2_SDC) $(LP_VIEWS))

$(BD2)/2_floorplan.odb: $(BD2)/2_floorplan.hash
	$(call eco_session,hutt_bd2,$(BD2),2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

# Global placement and scan stitching, then the reset trees on the placed registers, in one database
BD2_RESET := flow/hutt_bd2/reset_tree.tcl flow/hutt_bd2/reset_procs.tcl flow/hutt_engine_lp/tree_procs.tcl \
  flow/lib/late_procs.tcl

$(BD2)/3_1_global.hash: $(BD2)/2_floorplan.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/parasitics.tcl $(BD2_RESET) \
	  $(LP_ENGINE)/hutt_engine_fast.lib $(BD2_SDC))

$(BD2)/3_1_global.odb: $(BD2)/3_1_global.hash
	$(call eco_session,hutt_bd2,$(BD2),3_1_global,$(OPENROAD) flow/lib/global_place.tcl)
	@grep "^scan:" $(BD2)/logs/3_1_global.log
	$(call eco_session,hutt_bd2,$(BD2),3_1_reset,$(OPENROAD) flow/hutt_bd2/reset_tree.tcl)
	@grep "^reset:\|^tree:" $(BD2)/logs/3_1_reset.log

# Repair and detailed placement
$(BD2)/3_place.hash: $(BD2)/3_1_global.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/lib/detail_place.tcl flow/lib/parasitics.tcl $(BD2_SDC))

$(BD2)/3_place.odb: $(BD2)/3_place.hash
	$(call eco_session,hutt_bd2,$(BD2),3_place,$(OPENROAD) flow/lib/detail_place.tcl)

bd2-synth: $(BD2)/1_synth.v
bd2-place: $(BD2)/3_place.odb

.PHONY: bd2-synth bd2-place

# Clock trees, planned: a trunk from each clock pin, band subtrees, gate subtrees, and the engines' and
# memories' branches, balanced to the released subsystem's insertion delay
BD2_CLOCK := flow/hutt_bd2/clock.tcl flow/hutt_bd/clock.tcl flow/hutt_bd2/clock_tree.tcl flow/hutt_bd2/clock_procs.tcl \
  flow/hutt_engine_lp/clock_procs.tcl flow/hutt_engine_lp/tree_procs.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl

$(BD2)/4_cts.hash: $(BD2)/3_place.odb FORCE
	$(call stamp,$< $(BD2_SETUP) $(BD2_CLOCK) $(LP_ENGINE)/reports/6_clock_revision_slow.txt $(BD2_SDC))

$(BD2)/4_cts.odb: $(BD2)/4_cts.hash
	$(call eco_session,hutt_bd2,$(BD2),4_cts,$(OPENROAD) flow/hutt_bd2/clock_tree.tcl)
	@grep -E "^(clock|reset) " $(BD2)/logs/4_cts.log | tail -40

bd2-cts: $(BD2)/4_cts.odb

.PHONY: bd2-cts

# Global and detailed routing, antennas and extraction, as in the released top
$(BD2)/5_1_grt.hash: $(BD2)/4_cts.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/hutt_bd2/clock.tcl flow/hutt_bd/clock.tcl flow/lib/global_route.tcl \
	  flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(BD2_SDC))

$(BD2)/5_1_grt.odb: $(BD2)/5_1_grt.hash
	$(call eco_session,hutt_bd2,$(BD2),5_1_grt,$(OPENROAD) flow/lib/global_route.tcl)
	@grep -E "^worst slack|^tns|^antenna|Total +[0-9]|overflow" $(BD2)/logs/5_1_grt.log | tail -16

$(BD2)/5_2_route.hash: $(BD2)/5_1_grt.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/lib/detail_route.tcl)

$(BD2)/5_2_route.odb: $(BD2)/5_2_route.hash
	$(call eco_session,hutt_bd2,$(BD2),5_2_route,$(OPENROAD) flow/lib/detail_route.tcl)
	@grep -E "Number of violations|Total wire length|antenna" $(BD2)/logs/5_2_route.log | tail -4 || true

$(BD2)/5_3_eco.hash: $(BD2)/5_2_route.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/hutt_bd2/clock.tcl flow/hutt_bd/clock.tcl flow/lib/eco.tcl flow/lib/late_procs.tcl \
	  flow/lib/parasitics.tcl $(BD2_SDC))

$(BD2)/5_3_eco.odb: $(BD2)/5_3_eco.hash
	$(call eco_session,hutt_bd2,$(BD2),5_3_eco,$(OPENROAD) flow/lib/eco.tcl)
	@grep -E "^eco:|ANT-0002|Number of violations" $(BD2)/logs/5_3_eco.log | tail -4

$(BD2)/5_3_extract.hash: $(BD2)/5_3_eco.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/lib/extract.tcl)

$(BD2)/5_3_eco.spef: $(BD2)/5_3_extract.hash $(BD2)/5_3_eco.odb
	$(call eco_session,hutt_bd2,$(BD2),5_3_extract,$(OPENROAD) flow/lib/extract.tcl,SOURCE=5_3_eco)

bd2-grt: $(BD2)/5_1_grt.odb
bd2-route: $(BD2)/5_3_eco.spef

.PHONY: bd2-grt bd2-route

# The project's own checks of the second base must each reject a bad input: a reference whose clk_core mean
# lies 0.1 ns off, release 1.2's subsystem with its repair-built reset nets, views with a shifted arc, and a
# LEF with one pin moved
BD2_REFERENCE := $(BUILD_ROOT)/hutt_bd_lp

bd2-selftest:
	@mkdir -p $(BD2)/selftest
	@env ODB=$(BD2_REFERENCE)/6_final.odb SPEF=$(BD2_REFERENCE)/6_final.spef CORNER=slow ENGINE=$(LP_ENGINE) \
	  OUT=$(BD2)/selftest/clock_reference.txt $(OPENROAD) scripts/top_clock_report.tcl > $(BD2)/selftest/clock_reference.log 2>&1
	@awk '/^clk_core registers:/ { sub(/mean [0-9.]+/, sprintf("mean %.3f", $$5 + 0.1)) } { print }' \
	  $(BD2)/selftest/clock_reference.txt > $(BD2)/selftest/clock_shifted.txt
	@if env ODB=$(BD2_REFERENCE)/6_final.odb SPEF=$(BD2_REFERENCE)/6_final.spef CORNER=slow ENGINE=$(LP_ENGINE) \
	    OUT=$(BD2)/selftest/clock_again.txt REFERENCE=$(BD2)/selftest/clock_shifted.txt \
	    $(OPENROAD) scripts/top_clock_report.tcl > $(BD2)/selftest/clock_shifted.log 2>&1; then \
	  echo "selftest: top_clock_report passed a reference 0.1 ns off, but must fail"; exit 1; \
	elif grep -q "clk_core registers mean off the reference's" $(BD2)/selftest/clock_shifted.log; then \
	  grep "clk_core registers mean .* against" $(BD2)/selftest/clock_shifted.log; \
	  echo "selftest: top_clock_report rejected a reference 0.1 ns off, as expected"; \
	else \
	  tail -5 $(BD2)/selftest/clock_shifted.log; echo "selftest: top_clock_report failed for another reason"; exit 1; \
	fi
	@if env ODB=$(BD2_REFERENCE)/6_final.odb SPEF=$(BD2_REFERENCE)/6_final.spef CORNER=slow ENGINE=$(LP_ENGINE) CHECK=1 \
	    OUT=$(BD2)/selftest/reset_released.txt $(OPENROAD) scripts/top_reset_report.tcl \
	    > $(BD2)/selftest/reset_released.log 2>&1; then \
	  echo "selftest: top_reset_report passed release 1.2's reset nets, but must fail"; exit 1; \
	elif grep -q "top_reset: FAIL, .*pins at [0-9]* depths" $(BD2)/selftest/reset_released.log; then \
	  grep "top_reset: FAIL" $(BD2)/selftest/reset_released.log; \
	  echo "selftest: top_reset_report rejected release 1.2's reset nets, as expected"; \
	else \
	  tail -5 $(BD2)/selftest/reset_released.log; echo "selftest: top_reset_report failed for another reason"; exit 1; \
	fi
	python3 scripts/view_compare.py --selftest $(BD2_REFERENCE)/hutt_bd_slow.lib
	python3 scripts/lef_compare.py --self-test $(BD2_REFERENCE)/hutt_bd.lef

.PHONY: bd2-selftest

# Timing repair of the routed base on its extracted parasitics, in two rounds, the second on the first one's
# extraction
BD2_ECO := $(BD2_SETUP) flow/hutt_bd2/clock.tcl flow/hutt_bd/clock.tcl flow/lib/eco_timing.tcl flow/lib/eco_procs.tcl \
  flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(BD2_SDC)

$(BD2)/5_4_eco.hash: $(BD2)/5_3_eco.odb $(BD2)/5_3_eco.spef FORCE
	$(call stamp,$(BD2)/5_3_eco.hash $(BD2)/5_3_eco.spef $(BD2_ECO))

$(BD2)/5_4_eco.odb: $(BD2)/5_4_eco.hash
	$(call eco_session,hutt_bd2,$(BD2),5_4_eco,$(OPENROAD) flow/lib/eco_timing.tcl,SOURCE=5_3_eco TARGET=5_4_eco)
	@grep -E "^eco: (setup|cells|wires|[0-9]+ misses)" $(BD2)/logs/5_4_eco.log | tail -8

$(BD2)/5_5_eco.hash: $(BD2)/5_4_eco.odb FORCE
	$(call stamp,$(BD2)/5_4_eco.hash $(BD2)/5_4_eco.spef $(BD2_ECO))

$(BD2)/5_5_eco.odb: $(BD2)/5_5_eco.hash
	$(call eco_session,hutt_bd2,$(BD2),5_5_eco,$(OPENROAD) flow/lib/eco_timing.tcl,SOURCE=5_4_eco TARGET=5_5_eco)
	@grep -E "^eco: (setup|cells|wires|[0-9]+ misses)" $(BD2)/logs/5_5_eco.log | tail -8

bd2-eco: $(BD2)/5_5_eco.odb

.PHONY: bd2-eco
