# Second base of the subsystem: build rules
# The level lies in a folder of its own beside a link to the revision's engine, so that the flow reads the
# revision's abstract and timing views where it looks for a block's views.

BD2_ROOT := $(BUILD_ROOT)/bd2
BD2 := $(BD2_ROOT)/hutt_bd2
BD2_SETUP := flow/hutt_bd2/setup.tcl flow/hutt_bd/setup.tcl designs/hutt_bd2.json $(LIB)
BD2_RTL := $(shell echo 'source flow/hutt_bd2/setup.tcl; puts $$rtl_files' | BD2_BASE_RTL=$(BASE_RTL) tclsh)
BD2_MEND_RTL := $(shell echo 'source flow/hutt_bd2/setup.tcl; puts $$rtl_files' | tclsh)
BD2_SDC := flow/hutt_bd2/func.sdc flow/hutt_bd2/shift.sdc flow/hutt_bd/func.sdc flow/hutt_bd/shift.sdc
BD2_ENGINE := $(LP_LAYOUT_VIEWS)

# The layout stages, up to the register block mend, read the revision's views from before its antenna diodes
# (flow/hutt_bd2/setup.tcl), on which the layout was built; the diode stage and every later one read the final ones
BD2_LAYOUT_STAGES := $(addprefix $(BD2)/,2_floorplan.odb 3_1_global.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
  5_3_eco.odb 5_3_eco.spef 5_4_clock.odb 5_5_eco.odb 5_6_headroom.odb 5_7_headroom.odb 5_1_change.odb 5_2_resets.odb)
$(BD2_LAYOUT_STAGES): export BLOCK_VIEWS := $(LP_LAYOUT)

# Every stage runs at 8 threads, whatever the caller gives, since a run repeats exactly only at a fixed count
$(BD2)/%: override THREADS := 8

# Link to the revision's engine
$(BD2_ROOT)/hutt_engine:
	@mkdir -p $(BD2_ROOT)
	ln -sfn ../hutt_engine_lp $@

# Synthesis, with each engine's release register kept apart
# The layout is built on release 1.2's register block and takes the register block mend as an ECO after its
# last routed stage, as the released tops do, so that the mend leaves the planned trees as they were built.
$(BD2)/1_synth.hash: $(BASE_ROOT)/src.done FORCE
	$(call stamp,$(BD2_RTL) $(BD2_SETUP) flow/lib/synth.tcl)

$(BD2)/1_synth.v: $(BD2)/1_synth.hash | $(BD2_ROOT)/hutt_engine
	$(call eco_session,hutt_bd2,$(BD2),1_synth,$(YOSYS) -c flow/lib/synth.tcl,BD2_BASE_RTL=$(BASE_RTL))
	@echo "hutt_bd2: logic cells $$(cat $(BD2)/reports/1_synth_logic.txt), all cells $$(cat $(BD2)/reports/1_synth_all.txt)"
	@count=$$(grep -c "u_engine_port_[0-3]/release_engine_reg" $(BD2)/1_synth.v); \
	  echo "hutt_bd2: $$count engine release registers"; test $$count -eq 4

# Floorplan, the released top's
$(BD2)/2_floorplan.hash: $(BD2)/1_synth.v $(BD2_ENGINE) FORCE
	$(call stamp,$< $(BD2_SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/hutt_bd2/floorplan.tcl \
	  flow/hutt_bd/floorplan.tcl $(BD2_SDC) $(LP_LAYOUT_VIEWS))

$(BD2)/2_floorplan.odb: $(BD2)/2_floorplan.hash
	$(call eco_session,hutt_bd2,$(BD2),2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

# Global placement and scan stitching, then the reset trees on the placed registers, in one database
BD2_RESET := flow/hutt_bd2/reset_tree.tcl flow/hutt_bd2/reset_procs.tcl flow/hutt_engine_lp/tree_procs.tcl \
  flow/lib/late_procs.tcl

$(BD2)/3_1_global.hash: $(BD2)/2_floorplan.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/parasitics.tcl $(BD2_RESET) \
	  $(LP_LAYOUT)/hutt_engine_fast.lib $(BD2_SDC))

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

$(BD2)/4_cts.hash: $(BD2)/3_place.odb $(LP_LAYOUT_CLOCK) FORCE
	$(call stamp,$< $(BD2_SETUP) $(BD2_CLOCK) $(LP_LAYOUT_CLOCK) $(BD2_SDC))

$(BD2)/4_cts.odb: $(BD2)/4_cts.hash
	$(call eco_session,hutt_bd2,$(BD2),4_cts,$(OPENROAD) flow/hutt_bd2/clock_tree.tcl)
	@grep -E "^(clock|reset) " $(BD2)/logs/4_cts.log | tail -40

bd2-cts: $(BD2)/4_cts.odb

.PHONY: bd2-cts

# Global and detailed routing, antennas and extraction, as in the released top
# A trial build folder may route with port targets (flow/hutt_bd2/port_trial.tcl, bd2-port-grt-trial).
BD2_GRT_SCRIPT ?= flow/lib/global_route.tcl
BD2_GRT_SCRIPTS ?= flow/lib/global_route.tcl

$(BD2)/5_1_grt.hash: $(BD2)/4_cts.odb FORCE
	$(call stamp,$< $(BD2_SETUP) flow/hutt_bd2/clock.tcl flow/hutt_bd/clock.tcl $(BD2_GRT_SCRIPTS) \
	  flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(BD2_SDC))

$(BD2)/5_1_grt.odb: $(BD2)/5_1_grt.hash
	$(call eco_session,hutt_bd2,$(BD2),5_1_grt,$(OPENROAD) $(BD2_GRT_SCRIPT))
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

# Clock balance on the extraction: each group's delay chain set anew, and its nets routed again
$(BD2)/5_4_clock.hash: $(BD2)/5_3_eco.odb $(BD2)/5_3_eco.spef FORCE
	$(call stamp,$(BD2)/5_3_eco.hash $(BD2)/5_3_eco.spef $(BD2)/4_cts_groups.tcl $(BD2_SETUP) $(BD2_CLOCK) \
	  flow/hutt_bd2/clock_trim.tcl flow/lib/eco_procs.tcl $(LP_LAYOUT_CLOCK) $(BD2_SDC))

$(BD2)/5_4_clock.odb: $(BD2)/5_4_clock.hash
	$(call eco_session,hutt_bd2,$(BD2),5_4_clock,$(OPENROAD) flow/hutt_bd2/clock_trim.tcl,SOURCE=5_3_eco TARGET=5_4_clock)
	@grep -E "^clock: " $(BD2)/logs/5_4_clock.log

# Timing repair of the routed base on its extracted parasitics
# A second round on the first one's extraction stopped with RSZ-0074 in bd2-route-1, on a net whose global route
# the first round's incremental routing had left without one of its pins; the headroom stage follows instead.
BD2_ECO := $(BD2_SETUP) flow/hutt_bd2/clock.tcl flow/hutt_bd/clock.tcl flow/lib/eco_timing.tcl flow/lib/eco_procs.tcl \
  flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(BD2_SDC)

$(BD2)/5_5_eco.hash: $(BD2)/5_4_clock.odb FORCE
	$(call stamp,$(BD2)/5_4_clock.hash $(BD2)/5_4_clock.spef $(BD2_ECO))

$(BD2)/5_5_eco.odb: $(BD2)/5_5_eco.hash
	$(call eco_session,hutt_bd2,$(BD2),5_5_eco,$(OPENROAD) flow/lib/eco_timing.tcl,SOURCE=5_4_clock TARGET=5_5_eco)
	@grep -E "^eco: (setup|cells|wires|[0-9]+ misses)" $(BD2)/logs/5_5_eco.log | tail -8

bd2-eco: $(BD2)/5_5_eco.odb

.PHONY: bd2-eco

# Register block mend on the last routed stage, as on the released tops
# The change stage takes every released cell locked and none of a level's own steps, and the next stage moves
# a new register's reset to a leaf of the same depth of its tree where the patch filled the leaf. The change
# stage's clock leaf search knows only the flow's tree (clknet_leaf_*), so the new register keeps the clock
# leaf that the patch gave it (eco_own_clock), and the next stage moves its clock pin in the same way.
BD2_ROUTED := 5_7_headroom

$(BD2)/mend/1_synth.hash: FORCE
	$(call stamp,$(BD2_MEND_RTL) $(BD2_SETUP) flow/lib/synth.tcl)

$(BD2)/mend/1_synth.v: $(BD2)/mend/1_synth.hash | $(BD2_ROOT)/hutt_engine
	$(call eco_session,hutt_bd2,$(BD2)/mend,1_synth,$(YOSYS) -c flow/lib/synth.tcl)

$(BD2)/5_1_change.hash: $(BD2)/$(BD2_ROUTED).odb $(BD2)/mend/1_synth.v FORCE
	$(call stamp,$(BD2)/$(BD2_ROUTED).hash $(BD2)/mend/1_synth.v $(BD2_SETUP) scripts/eco_patch.py flow/lib/write_netlist.tcl \
	  flow/lib/eco_apply.tcl flow/lib/eco_change.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl \
	  flow/lib/parasitics.tcl $(LP_LAYOUT_VIEWS),$(MEND_SCAN_CHAINS))

$(BD2)/5_1_change.odb: $(BD2)/5_1_change.hash
	$(call eco_session,hutt_bd2,$(BD2),5_1_netlist,$(OPENROAD) flow/lib/write_netlist.tcl,SOURCE=$(BD2_ROUTED))
	python3 scripts/eco_patch.py --old $(BD2)/$(BD2_ROUTED).v --new $(BD2)/mend/1_synth.v --top hutt_bd \
	  $(addprefix --liberty ,$(ECO_LIBERTY) $(LP_LAYOUT)/hutt_engine_slow.lib) --hold test_se=0 --hold test_mode=0 \
	  --prefix mend_ --tcl $(BD2)/5_1_patch.tcl --report $(BD2)/reports/5_1_patch.json > $(BD2)/logs/5_1_patch.log
	@tail -12 $(BD2)/logs/5_1_patch.log
	python3 -c 'import json, sys; names = json.load(open(sys.argv[1]))["registers_new"]; \
	  print("set new_registers [list " + " ".join("{" + name + "}" for name in names) + "]")' \
	  $(BD2)/reports/5_1_patch.json > $(BD2)/5_1_registers.tcl
	echo 'set eco_own_clock $$new_registers' >> $(BD2)/5_1_registers.tcl
	$(call eco_session,hutt_bd2,$(BD2),5_1_change,$(OPENROAD) flow/lib/eco_change.tcl,START=$(BD2)/$(BD2_ROUTED).odb \
	  SCAN_LOG=$(BD2)/logs/3_1_global.log SCAN_CHAINS="$(MEND_SCAN_CHAINS)" ECO_OWN_STEPS=0)
	@grep -E "^eco: (cells|wires|[0-9]+ nets)|^scan:|Number of violations" $(BD2)/logs/5_1_change.log | tail -12

$(BD2)/5_2_resets.hash: $(BD2)/5_1_change.odb FORCE
	$(call stamp,$(BD2)/5_1_change.hash $(BD2_SETUP) flow/lib/eco_resets.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl)

$(BD2)/5_2_resets.odb: $(BD2)/5_2_resets.hash
	$(call eco_session,hutt_bd2,$(BD2),5_2_resets,$(OPENROAD) flow/lib/eco_resets.tcl,SOURCE=5_1_change TARGET=5_2_resets \
	  ECO_SAME_DEPTH=1)
	@grep -E "^eco: .*(moved|over)" $(BD2)/logs/5_2_resets.log

# Antenna diodes beside the engines' and SRAMs' input pins and the gates that an engine drives, on the last
# routed stage (flow/lib/diodes.tcl)
$(BD2)/5_3_diodes.hash: $(BD2)/5_2_resets.odb FORCE
	$(call stamp,$(BD2)/5_2_resets.hash $(BD2_SETUP) flow/lib/diodes.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl)

$(BD2)/5_3_diodes.odb: $(BD2)/5_3_diodes.hash
	$(call eco_session,hutt_bd2,$(BD2),5_3_diodes,$(OPENROAD) flow/lib/diodes.tcl,SOURCE=5_2_resets TARGET=5_3_diodes)
	@grep -E "^diodes: |^eco: cells" $(BD2)/logs/5_3_diodes.log | tail -8

bd2-mend-synth: $(BD2)/mend/1_synth.v
bd2-diodes: $(BD2)/5_3_diodes.odb

.PHONY: bd2-mend-synth bd2-diodes

# Final database, GDS, reports and views, from the last routed stage
BD2_LAST ?= 5_5_headroom
BD2_VIEWS := $(BD2)/hutt_bd.lef $(BD2)/hutt_bd_slow.lib $(BD2)/hutt_bd_fast.lib $(BD2)/hutt_bd_typ.lib

$(BD2)/6_final.hash: $(BD2)/$(BD2_LAST).odb FORCE
	$(call stamp,$(BD2)/$(BD2_LAST).hash $(BD2_SETUP) flow/lib/final.tcl flow/lib/late_procs.tcl,$(BD2_LAST))

$(BD2)/6_final.odb: $(BD2)/6_final.hash
	$(call eco_session,hutt_bd2,$(BD2),6_final,$(OPENROAD) flow/lib/final.tcl,SOURCE=$(BD2_LAST))

$(BD2)/6_final.gds: $(BD2)/6_final.odb flow/lib/stream.py $(LP_ENGINE)/6_final.gds
	$(call eco_session,hutt_bd2,$(BD2),6_stream,klayout -b -r flow/lib/stream.py -rd design=$(BD2)/6_final.def \
	  -rd views=$(BD2)/6_final.views -rd output=$@)
	@grep "^stream:" $(BD2)/logs/6_stream.log

$(BD2)/6_report.hash: $(BD2)/6_final.odb FORCE
	$(call stamp,$(BD2)/6_final.hash $(BD2_SETUP) flow/lib/report.tcl flow/lib/late_procs.tcl $(BD2_SDC) $(LP_VIEWS))

$(BD2)/6_report.done: $(BD2)/6_report.hash
	$(call eco_session,hutt_bd2,$(BD2),6_final_report_func_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=func CORNER=slow)
	$(call eco_session,hutt_bd2,$(BD2),6_final_report_func_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=func CORNER=fast)
	$(call eco_session,hutt_bd2,$(BD2),6_final_report_shift_slow,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=shift CORNER=slow)
	$(call eco_session,hutt_bd2,$(BD2),6_final_report_shift_fast,$(OPENROAD) flow/lib/report.tcl,STAGE=6_final MODE=shift CORNER=fast)
	@grep -H . $(BD2)/reports/6_final_*.summary.txt
	@touch $@

# Clock and reset trees against release 1.2's subsystem at slow and fast (scripts/top_clock_report.tcl,
# scripts/top_reset_report.tcl)
$(BD2)/6_trees.hash: $(BD2)/6_final.odb FORCE
	$(call stamp,$(BD2)/6_final.hash $(BD2_REFERENCE)/6_final.hash scripts/top_clock_report.tcl \
	  scripts/top_reset_report.tcl $(BD2_SETUP) $(BD2_SDC) $(LP_VIEWS))

$(BD2)/6_trees.done: $(BD2)/6_trees.hash
	@for corner in slow fast; do \
	  for side in reference second; do \
	    folder=$$([ $$side = reference ] && echo $(BD2_REFERENCE) || echo $(BD2)); \
	    check=$$([ $$side = reference ] && echo "" || echo "CHECK=1 REFERENCE=$(BD2)/reports/6_clock_reference_$$corner.txt"); \
	    echo "hutt_bd2: clock report of the $$side at $$corner"; \
	    env ODB=$$folder/6_final.odb SPEF=$$folder/6_final.spef CORNER=$$corner ENGINE=$(LP_ENGINE) \
	      OUT=$(BD2)/reports/6_clock_$${side}_$$corner.txt $$check \
	      $(OPENROAD) scripts/top_clock_report.tcl > $(BD2)/logs/6_clock_$${side}_$$corner.log 2>&1 \
	      || { grep "top_clock:" $(BD2)/logs/6_clock_$${side}_$$corner.log | tail -12; exit 1; }; \
	    grep -E "top_clock: (clk_|engine|.*against|PASS)" $(BD2)/logs/6_clock_$${side}_$$corner.log; \
	    echo "hutt_bd2: reset report of the $$side at $$corner"; \
	    env ODB=$$folder/6_final.odb SPEF=$$folder/6_final.spef CORNER=$$corner ENGINE=$(LP_ENGINE) \
	      OUT=$(BD2)/reports/6_reset_$${side}_$$corner.txt $$([ $$side = second ] && echo CHECK=1) \
	      $(OPENROAD) scripts/top_reset_report.tcl > $(BD2)/logs/6_reset_$${side}_$$corner.log 2>&1 \
	      || { grep "top_reset:" $(BD2)/logs/6_reset_$${side}_$$corner.log | tail -12; exit 1; }; \
	    grep "top_reset:" $(BD2)/logs/6_reset_$${side}_$$corner.log; \
	  done; \
	done
	@touch $@

# Timing views from the routed base, each corner in a session of its own
$(BD2)/abstract.hash: $(BD2)/6_final.odb FORCE
	$(call stamp,$(BD2)/6_final.hash $(BD2)/6_final.spef $(BD2_SETUP) flow/lib/abstract.tcl flow/lib/late_procs.tcl \
	  $(BD2_SDC) $(LP_VIEWS))

$(BD2_VIEWS) &: $(BD2)/abstract.hash
	$(call eco_session,hutt_bd2,$(BD2),7_abstract_slow,$(OPENROAD) flow/lib/abstract.tcl,CORNER=slow)
	$(call eco_session,hutt_bd2,$(BD2),7_abstract_fast,$(OPENROAD) flow/lib/abstract.tcl,CORNER=fast)
	$(call eco_session,hutt_bd2,$(BD2),7_abstract_typ,$(OPENROAD) flow/lib/abstract.tcl,CORNER=typ)

# The abstract against the released top's, and the timing views against release 1.2's subsystem, port by port
# A clock-to-output delay is judged on the side that binds at its corner: setup at slow, hold at fast.
$(BD2)/reports/lef_compare.done: $(BD2_VIEWS) scripts/lef_compare.py
	python3 scripts/lef_compare.py $(BD2_REFERENCE)/hutt_bd.lef $(BD2)/hutt_bd.lef > $(BD2)/reports/lef_compare.txt \
	  || { tail -3 $(BD2)/reports/lef_compare.txt; exit 1; }
	@tail -3 $(BD2)/reports/lef_compare.txt
	@touch $@

$(BD2)/reports/views_compare.done: $(BD2_VIEWS) scripts/view_compare.py
	@status=0; for corner in slow:--binding=setup fast:--binding=hold typ:; do \
	  python3 scripts/view_compare.py $(BD2_REFERENCE)/hutt_bd_$${corner%%:*}.lib $(BD2)/hutt_bd_$${corner%%:*}.lib \
	    $${corner#*:} --out $(BD2)/reports/view_compare_$${corner%%:*}.txt | tail -1 || status=1; \
	done; exit $$status
	@touch $@

bd2-final: $(BD2)/6_final.gds $(BD2)/6_report.done $(BD2)/6_trees.done $(BD2_VIEWS)
bd2-lef-compare: $(BD2)/reports/lef_compare.done
bd2-view-compare: $(BD2)/reports/views_compare.done
bd2-views: bd2-lef-compare bd2-view-compare

.PHONY: bd2-final bd2-views bd2-lef-compare bd2-view-compare

# Headroom on the extraction, in two rounds, the second on the first one's extraction: every pin at or under 95%
# of its load and slew limits, and the plan's margins
# In bd2-route-1 the first round left one pin at 95.9% of its capacitance limit on its own new wires, and the
# second took it to 92.8%.
BD2_HEADROOM := $(BD2_SETUP) flow/hutt_bd2/clock.tcl flow/hutt_bd/clock.tcl flow/hutt_bd2/headroom.tcl flow/lib/eco_procs.tcl \
  flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(BD2_SDC)

$(BD2)/5_6_headroom.hash: $(BD2)/5_5_eco.odb FORCE
	$(call stamp,$(BD2)/5_5_eco.hash $(BD2)/5_5_eco.spef $(BD2_HEADROOM))

$(BD2)/5_6_headroom.odb: $(BD2)/5_6_headroom.hash
	$(call eco_session,hutt_bd2,$(BD2),5_6_headroom,$(OPENROAD) flow/hutt_bd2/headroom.tcl,SOURCE=5_5_eco TARGET=5_6_headroom)
	@grep -hE "^headroom: (start|end|worst|[0-9]+ nets|every|left)|^eco: (setup|[0-9]+ misses)" $(BD2)/logs/5_6_headroom.log

$(BD2)/5_7_headroom.hash: $(BD2)/5_6_headroom.odb FORCE
	$(call stamp,$(BD2)/5_6_headroom.hash $(BD2)/5_6_headroom.spef $(BD2_HEADROOM))

$(BD2)/5_7_headroom.odb: $(BD2)/5_7_headroom.hash
	$(call eco_session,hutt_bd2,$(BD2),5_7_headroom,$(OPENROAD) flow/hutt_bd2/headroom.tcl,SOURCE=5_6_headroom \
	  TARGET=5_7_headroom LAST_ROUND=1)
	@grep -hE "^headroom: (start|end|worst|[0-9]+ nets|every|left)|^eco: (setup|[0-9]+ misses)" $(BD2)/logs/5_7_headroom.log

# Headroom after the diodes, on the diode stage's extraction, in two rounds: the diode stage routes the
# memories' and engines' input nets anew, and in diodes-bd2-1 left 18 memory data pins over their slew limit
$(BD2)/5_3_diodes_extract.hash: $(BD2)/5_3_diodes.odb FORCE
	$(call stamp,$(BD2)/5_3_diodes.hash $(BD2_SETUP) flow/lib/extract.tcl)

$(BD2)/5_3_diodes.spef: $(BD2)/5_3_diodes_extract.hash $(BD2)/5_3_diodes.odb
	$(call eco_session,hutt_bd2,$(BD2),5_3_diodes_extract,$(OPENROAD) flow/lib/extract.tcl,SOURCE=5_3_diodes)

$(BD2)/5_4_headroom.hash: $(BD2)/5_3_diodes.odb $(BD2)/5_3_diodes.spef $(LP_VIEWS) FORCE
	$(call stamp,$(BD2)/5_3_diodes.hash $(BD2)/5_3_diodes.spef $(BD2_HEADROOM) $(LP_VIEWS))

$(BD2)/5_4_headroom.odb: $(BD2)/5_4_headroom.hash
	$(call eco_session,hutt_bd2,$(BD2),5_4_headroom,$(OPENROAD) flow/hutt_bd2/headroom.tcl,SOURCE=5_3_diodes \
	  TARGET=5_4_headroom)
	@grep -hE "^headroom: (start|end|worst|[0-9]+ nets|every|left)|^eco: (setup|[0-9]+ misses)" $(BD2)/logs/5_4_headroom.log

# A second round on the first one's extraction, as before the mend: in diodes-bd2-2 the first round alone ended at
# +0.048 ns of hold at fast on its own extraction, under the plan's +0.05 ns
$(BD2)/5_5_headroom.hash: $(BD2)/5_4_headroom.odb FORCE
	$(call stamp,$(BD2)/5_4_headroom.hash $(BD2)/5_4_headroom.spef $(BD2_HEADROOM) $(LP_VIEWS))

$(BD2)/5_5_headroom.odb: $(BD2)/5_5_headroom.hash
	$(call eco_session,hutt_bd2,$(BD2),5_5_headroom,$(OPENROAD) flow/hutt_bd2/headroom.tcl,SOURCE=5_4_headroom \
	  TARGET=5_5_headroom LAST_ROUND=1)
	@grep -hE "^headroom: (start|end|worst|[0-9]+ nets|every|left)|^eco: (setup|[0-9]+ misses)" $(BD2)/logs/5_5_headroom.log

# Trial of port targets: the first headroom round on a copy of the timing round's database, with each port's
# budgets tightened in turn, setup then hold, to release 1.2's subsystem's slack less 0.03 ns, then the views
BD2_PORT_TRIAL := $(BD2_ROOT)/trial_ports

$(BD2_ROOT)/port_reference.txt: $(BD2_REFERENCE)/6_final.odb flow/hutt_bd2/port_reference.tcl flow/hutt_bd2/port_targets.tcl
	BLOCK=hutt_bd BUILD=$(BD2_REFERENCE) REFERENCE=$(BD2_REFERENCE) ENGINE=$(LP_ENGINE) OUT=$@ \
	  $(OPENROAD) flow/hutt_bd2/port_reference.tcl > $(BD2_ROOT)/port_reference.log 2>&1
	@grep "^port_reference:" $(BD2_ROOT)/port_reference.log

bd2-port-trial: $(BD2_ROOT)/port_reference.txt $(BD2)/5_5_eco.odb
	rm -rf $(BD2_PORT_TRIAL)
	mkdir -p $(BD2_PORT_TRIAL)/logs $(BD2_PORT_TRIAL)/reports
	cp $(BD2)/5_5_eco.odb $(BD2_PORT_TRIAL)/
	cp $(BD2)/5_5_eco.spef $(BD2_PORT_TRIAL)/
	BLOCK=hutt_bd2 BUILD=$(BD2_PORT_TRIAL) SOURCE=5_5_eco TARGET=6_final PORT_REFERENCE=$(BD2_ROOT)/port_reference.txt \
	  THREADS=4 $(OPENROAD) flow/hutt_bd2/headroom.tcl > $(BD2_PORT_TRIAL)/logs/headroom.log 2>&1 \
	  || { grep -E "^port_targets|^eco: setup|DPL-00|Error" $(BD2_PORT_TRIAL)/logs/headroom.log; exit 1; }
	for corner in slow fast; do \
	  BLOCK=hutt_bd2 BUILD=$(BD2_PORT_TRIAL) CORNER=$$corner THREADS=4 $(OPENROAD) flow/lib/abstract.tcl \
	    > $(BD2_PORT_TRIAL)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/view_compare.py $(BD2_REFERENCE)/hutt_bd_slow.lib $(BD2_PORT_TRIAL)/hutt_bd_slow.lib --binding setup \
	  --out $(BD2_PORT_TRIAL)/reports/view_compare_slow.txt | tail -1 || true
	python3 scripts/view_compare.py $(BD2_REFERENCE)/hutt_bd_fast.lib $(BD2_PORT_TRIAL)/hutt_bd_fast.lib --binding hold \
	  --out $(BD2_PORT_TRIAL)/reports/view_compare_fast.txt | tail -1 || true

.PHONY: bd2-port-trial

# Trial of port targets on the global routes: the second base from its clock tree on, in a folder of its own,
# with each repair on the routes aimed at release 1.2's subsystem's port slacks, then its view comparison
BD2_GRT_TRIAL := $(BD2_ROOT)/trial_grt

bd2-port-grt-trial: $(BD2_ROOT)/port_reference.txt $(BD2)/4_cts.odb
	rm -rf $(BD2_GRT_TRIAL)
	mkdir -p $(BD2_GRT_TRIAL)/logs $(BD2_GRT_TRIAL)/reports
	cp -p $(BD2)/1_synth.* $(BD2)/2_floorplan.* $(BD2)/3_1_global.* $(BD2)/3_place.* $(BD2)/4_cts* $(BD2)/abc.constr \
	  $(BD2_GRT_TRIAL)/
	$(MAKE) bd2-final bd2-view-compare BD2=$(BD2_GRT_TRIAL) BD2_GRT_SCRIPT=flow/hutt_bd2/port_trial.tcl \
	  BD2_GRT_SCRIPTS="flow/lib/global_route.tcl flow/hutt_bd2/port_trial.tcl flow/hutt_bd2/port_targets.tcl" \
	  PORT_TARGETS=$(BD2_ROOT)/port_reference.txt

.PHONY: bd2-port-grt-trial
