# Low-power engine revision: build rules

LP_ENGINE := $(BUILD_ROOT)/hutt_engine_lp
LP_SETUP := flow/hutt_engine_lp/setup.tcl flow/hutt_engine/setup.tcl $(LIB)
LP_RTL := $(shell echo 'source flow/hutt_engine_lp/setup.tcl; puts $$rtl_files' | tclsh)
LP_SDC := flow/hutt_engine_lp/func.sdc flow/hutt_engine_lp/shift.sdc flow/hutt_engine/func.sdc \
  flow/hutt_engine/shift.sdc
LP_CLOCK := flow/hutt_engine_lp/clock.tcl flow/hutt_engine/clock.tcl
LP_VIEWS := $(LP_ENGINE)/hutt_engine.lef $(LP_ENGINE)/hutt_engine_slow.lib $(LP_ENGINE)/hutt_engine_fast.lib \
  $(LP_ENGINE)/hutt_engine_typ.lib
LP_REFERENCE := $(ENGINE_ECO)

# Synthesis
$(LP_ENGINE)/1_synth.hash: FORCE
	$(call stamp,$(LP_RTL) $(LP_SETUP) flow/lib/synth.tcl)

$(LP_ENGINE)/1_synth.v: $(LP_ENGINE)/1_synth.hash
	$(call session,hutt_engine_lp,1_synth,$(YOSYS) -c flow/lib/synth.tcl)
	@echo "hutt_engine_lp: logic cells $$(cat $(LP_ENGINE)/reports/1_synth_logic.txt), all cells $$(cat $(LP_ENGINE)/reports/1_synth_all.txt)"

# Floorplan, the released engine's
$(LP_ENGINE)/2_floorplan.hash: $(LP_ENGINE)/1_synth.v FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/hutt_engine_lp/floorplan.tcl \
	  flow/hutt_engine/floorplan.tcl $(LP_SDC))

$(LP_ENGINE)/2_floorplan.odb: $(LP_ENGINE)/2_floorplan.hash
	$(call session,hutt_engine_lp,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

# Global placement and scan stitching, then the reset tree on the placed registers, in one database
$(LP_ENGINE)/3_1_global.hash: $(LP_ENGINE)/2_floorplan.odb FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/parasitics.tcl \
	  flow/hutt_engine_lp/reset_tree.tcl flow/hutt_engine_lp/reset_procs.tcl flow/hutt_engine_lp/tree_procs.tcl flow/lib/late_procs.tcl $(LP_SDC))

$(LP_ENGINE)/3_1_global.odb: $(LP_ENGINE)/3_1_global.hash
	$(call session,hutt_engine_lp,3_1_global,$(OPENROAD) flow/lib/global_place.tcl)
	@grep "^scan:" $(LP_ENGINE)/logs/3_1_global.log
	$(call session,hutt_engine_lp,3_1_reset,$(OPENROAD) flow/hutt_engine_lp/reset_tree.tcl)
	@grep "^reset:" $(LP_ENGINE)/logs/3_1_reset.log

# Repair and detailed placement
$(LP_ENGINE)/3_place.hash: $(LP_ENGINE)/3_1_global.odb FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/detail_place.tcl flow/lib/parasitics.tcl $(LP_SDC))

$(LP_ENGINE)/3_place.odb: $(LP_ENGINE)/3_place.hash
	$(call session,hutt_engine_lp,3_place,$(OPENROAD) flow/lib/detail_place.tcl)

$(LP_ENGINE)/3_report.hash: $(LP_ENGINE)/3_place.odb FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/report.tcl flow/lib/parasitics.tcl $(LP_SDC))

$(LP_ENGINE)/3_report.done: $(LP_ENGINE)/3_report.hash
	$(call reports,hutt_engine_lp,3_place)
	@touch $@

# Clock tree, with each clock gate at the root of its own subtree
$(LP_ENGINE)/4_cts.hash: $(LP_ENGINE)/3_place.odb FORCE
	$(call stamp,$< $(LP_SETUP) $(LP_CLOCK) flow/hutt_engine_lp/clock_tree.tcl flow/hutt_engine_lp/clock_procs.tcl flow/hutt_engine_lp/tree_procs.tcl \
	  flow/hutt_engine_lp/reset_procs.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(LP_SDC))

$(LP_ENGINE)/4_cts.odb: $(LP_ENGINE)/4_cts.hash
	$(call session,hutt_engine_lp,4_cts,$(OPENROAD) flow/hutt_engine_lp/clock_tree.tcl)
	@grep -E "^(clock|gate|reset) " $(LP_ENGINE)/logs/4_cts.log | tail -16

$(LP_ENGINE)/4_report.hash: $(LP_ENGINE)/4_cts.odb FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/report.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(LP_SDC))

$(LP_ENGINE)/4_report.done: $(LP_ENGINE)/4_report.hash
	$(call reports,hutt_engine_lp,4_cts)
	@touch $@

# Global and detailed routing, antennas and extraction, as in the released engine
$(LP_ENGINE)/5_1_grt.hash: $(LP_ENGINE)/4_cts.odb FORCE
	$(call stamp,$< $(LP_SETUP) $(LP_CLOCK) flow/lib/global_route.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl \
	  $(LP_SDC))

$(LP_ENGINE)/5_1_grt.odb: $(LP_ENGINE)/5_1_grt.hash
	$(call session,hutt_engine_lp,5_1_grt,$(OPENROAD) flow/lib/global_route.tcl)
	@grep -E "^worst slack|^tns|^antenna|Total +[0-9]|overflow" $(LP_ENGINE)/logs/5_1_grt.log | tail -16

$(LP_ENGINE)/5_2_route.hash: $(LP_ENGINE)/5_1_grt.odb FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/detail_route.tcl)

$(LP_ENGINE)/5_2_route.odb: $(LP_ENGINE)/5_2_route.hash
	$(call session,hutt_engine_lp,5_2_route,$(OPENROAD) flow/lib/detail_route.tcl)
	@grep -E "Number of violations|Total wire length|antenna" $(LP_ENGINE)/logs/5_2_route.log | tail -4 || true

$(LP_ENGINE)/5_3_eco.hash: $(LP_ENGINE)/5_2_route.odb FORCE
	$(call stamp,$< $(LP_SETUP) $(LP_CLOCK) flow/lib/eco.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(LP_SDC))

$(LP_ENGINE)/5_3_eco.odb: $(LP_ENGINE)/5_3_eco.hash
	$(call session,hutt_engine_lp,5_3_eco,$(OPENROAD) flow/lib/eco.tcl)
	@grep -E "^eco:|ANT-0002|Number of violations" $(LP_ENGINE)/logs/5_3_eco.log | tail -4

$(LP_ENGINE)/5_3_extract.hash: $(LP_ENGINE)/5_3_eco.odb FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/extract.tcl)

$(LP_ENGINE)/5_3_eco.spef: $(LP_ENGINE)/5_3_extract.hash $(LP_ENGINE)/5_3_eco.odb
	$(call session,hutt_engine_lp,5_3_extract,$(OPENROAD) flow/lib/extract.tcl,SOURCE=5_3_eco)

# Headroom on the extraction: every pin at or under 98% of its load and slew limits, and timing met
$(LP_ENGINE)/5_4_headroom.hash: $(LP_ENGINE)/5_3_eco.odb $(LP_ENGINE)/5_3_eco.spef FORCE
	$(call stamp,$(LP_ENGINE)/5_3_eco.hash $(LP_ENGINE)/5_3_eco.spef $(LP_SETUP) $(LP_CLOCK) \
	  flow/hutt_engine_lp/headroom.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(LP_SDC))

$(LP_ENGINE)/5_4_headroom.odb: $(LP_ENGINE)/5_4_headroom.hash
	$(call session,hutt_engine_lp,5_4_headroom,$(OPENROAD) flow/hutt_engine_lp/headroom.tcl,SOURCE=5_3_eco \
	  TARGET=5_4_headroom)
	@grep -hE "^headroom: (start|end|[0-9]+ nets|every)|^eco: (setup|[0-9]+ misses)" \
	  $(LP_ENGINE)/logs/5_4_headroom.log

# The routed revision's views before its antenna diodes, which the second base's layout stages read: that layout
# was built on them, and it takes the final views, with the diodes, from its own diode stage on
LP_LAYOUT := $(LP_ENGINE)/layout_views
LP_LAYOUT_VIEWS := $(LP_LAYOUT)/hutt_engine.lef $(LP_LAYOUT)/hutt_engine_slow.lib $(LP_LAYOUT)/hutt_engine_fast.lib \
  $(LP_LAYOUT)/hutt_engine_typ.lib

$(LP_LAYOUT)/6_final.hash: $(LP_ENGINE)/5_4_headroom.odb FORCE
	$(call stamp,$(LP_ENGINE)/5_4_headroom.hash $(LP_SETUP) flow/lib/final.tcl flow/lib/late_procs.tcl)

$(LP_LAYOUT)/6_final.odb: $(LP_LAYOUT)/6_final.hash
	ln -sfn ../5_4_headroom.odb $(LP_LAYOUT)/5_4_headroom.odb
	$(call eco_session,hutt_engine_lp,$(LP_LAYOUT),6_final,$(OPENROAD) flow/lib/final.tcl,SOURCE=5_4_headroom)

$(LP_LAYOUT)/abstract.hash: $(LP_LAYOUT)/6_final.odb FORCE
	$(call stamp,$(LP_LAYOUT)/6_final.hash $(LP_LAYOUT)/6_final.spef $(LP_SETUP) flow/lib/abstract.tcl \
	  flow/lib/late_procs.tcl flow/hutt_engine_lp/abstract_obstruction.py $(LP_SDC))

$(LP_LAYOUT_VIEWS) &: $(LP_LAYOUT)/abstract.hash
	$(call eco_session,hutt_engine_lp,$(LP_LAYOUT),7_abstract_slow,$(OPENROAD) flow/lib/abstract.tcl,CORNER=slow)
	$(call eco_session,hutt_engine_lp,$(LP_LAYOUT),7_abstract_fast,$(OPENROAD) flow/lib/abstract.tcl,CORNER=fast)
	$(call eco_session,hutt_engine_lp,$(LP_LAYOUT),7_abstract_typ,$(OPENROAD) flow/lib/abstract.tcl,CORNER=typ)
	python3 flow/hutt_engine_lp/abstract_obstruction.py $(LP_REFERENCE)/hutt_engine.lef $(LP_LAYOUT)/hutt_engine.lef \
	  $(LP_LAYOUT)/reports/hutt_engine_generated.lef

# Its clock insertion at slow and fast, which the second base's tree is balanced to
LP_LAYOUT_CLOCK := $(LP_LAYOUT)/reports/6_clock_revision_slow.txt $(LP_LAYOUT)/reports/6_clock_revision_fast.txt

$(LP_LAYOUT)/6_clock.hash: $(LP_LAYOUT)/6_final.odb FORCE
	$(call stamp,$(LP_LAYOUT)/6_final.hash $(LP_LAYOUT)/6_final.spef scripts/clock_insertion.tcl $(LP_SETUP) $(LP_SDC))

$(LP_LAYOUT_CLOCK) &: $(LP_LAYOUT)/6_clock.hash
	@for corner in slow fast; do \
	  env ODB=$(LP_LAYOUT)/6_final.odb SPEF=$(LP_LAYOUT)/6_final.spef CORNER=$$corner SDC=flow/hutt_engine_lp/func.sdc \
	    OUT=$(LP_LAYOUT)/reports/6_clock_revision_$$corner.txt $(OPENROAD) scripts/clock_insertion.tcl \
	    > $(LP_LAYOUT)/logs/6_clock_revision_$$corner.log 2>&1 || { tail -5 $(LP_LAYOUT)/logs/6_clock_revision_$$corner.log; exit 1; }; \
	  grep -E "^clock_insertion: (registers|memory pins):" $(LP_LAYOUT)/logs/6_clock_revision_$$corner.log; \
	done

lp-layout-views: $(LP_LAYOUT_VIEWS) $(LP_LAYOUT_CLOCK)

.PHONY: lp-layout-views

# Antenna diodes beside the SRAMs' input pins, on the last routed stage (flow/lib/diodes.tcl)
$(LP_ENGINE)/5_5_diodes.hash: $(LP_ENGINE)/5_4_headroom.odb FORCE
	$(call stamp,$(LP_ENGINE)/5_4_headroom.hash $(LP_SETUP) flow/lib/diodes.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl)

$(LP_ENGINE)/5_5_diodes.odb: $(LP_ENGINE)/5_5_diodes.hash
	$(call session,hutt_engine_lp,5_5_diodes,$(OPENROAD) flow/lib/diodes.tcl,SOURCE=5_4_headroom TARGET=5_5_diodes)
	@grep -E "^diodes: |^eco: cells" $(LP_ENGINE)/logs/5_5_diodes.log | tail -8

# Headroom after the diodes, on the diode stage's extraction, as the last routed stage: the diode stage routes the
# memories' input nets anew, and in diodes-lp-1 a memory read-data net beside them stood at 98.8% of its load limit
# on the stage's extraction
$(LP_ENGINE)/5_5_extract.hash: $(LP_ENGINE)/5_5_diodes.odb FORCE
	$(call stamp,$(LP_ENGINE)/5_5_diodes.hash $(LP_SETUP) flow/lib/extract.tcl)

$(LP_ENGINE)/5_5_diodes.spef: $(LP_ENGINE)/5_5_extract.hash $(LP_ENGINE)/5_5_diodes.odb
	$(call session,hutt_engine_lp,5_5_extract,$(OPENROAD) flow/lib/extract.tcl,SOURCE=5_5_diodes)

$(LP_ENGINE)/5_6_headroom.hash: $(LP_ENGINE)/5_5_diodes.odb $(LP_ENGINE)/5_5_diodes.spef FORCE
	$(call stamp,$(LP_ENGINE)/5_5_diodes.hash $(LP_ENGINE)/5_5_diodes.spef $(LP_SETUP) $(LP_CLOCK) \
	  flow/hutt_engine_lp/headroom.tcl flow/lib/eco_procs.tcl flow/lib/late_procs.tcl flow/lib/parasitics.tcl $(LP_SDC))

$(LP_ENGINE)/5_6_headroom.odb: $(LP_ENGINE)/5_6_headroom.hash
	$(call session,hutt_engine_lp,5_6_headroom,$(OPENROAD) flow/hutt_engine_lp/headroom.tcl,SOURCE=5_5_diodes \
	  TARGET=5_6_headroom)
	@grep -hE "^headroom: (start|end|[0-9]+ nets|every)|^eco: (setup|[0-9]+ misses)" \
	  $(LP_ENGINE)/logs/5_6_headroom.log

# Final database, GDS and reports
$(LP_ENGINE)/6_final.hash: $(LP_ENGINE)/5_6_headroom.odb FORCE
	$(call stamp,$(LP_ENGINE)/5_6_headroom.hash $(LP_SETUP) flow/lib/final.tcl flow/lib/late_procs.tcl)

$(LP_ENGINE)/6_final.odb: $(LP_ENGINE)/6_final.hash
	$(call session,hutt_engine_lp,6_final,$(OPENROAD) flow/lib/final.tcl,SOURCE=5_6_headroom)

$(LP_ENGINE)/6_final.gds: $(LP_ENGINE)/6_final.odb flow/lib/stream.py
	$(call session,hutt_engine_lp,6_stream,klayout -b -r flow/lib/stream.py -rd design=$(LP_ENGINE)/6_final.def \
	  -rd views=$(LP_ENGINE)/6_final.views -rd output=$@)
	@grep "^stream:" $(LP_ENGINE)/logs/6_stream.log

$(LP_ENGINE)/6_report.hash: $(LP_ENGINE)/6_final.odb FORCE
	$(call stamp,$(LP_ENGINE)/6_final.hash $(LP_SETUP) flow/lib/report.tcl flow/lib/late_procs.tcl $(LP_SDC))

$(LP_ENGINE)/6_report.done: $(LP_ENGINE)/6_report.hash
	$(call reports,hutt_engine_lp,6_final)
	@touch $@

# Clock insertion against the released engine's late change, and the reset tree beside release 1.1's,
# at slow and fast (scripts/clock_insertion.tcl, scripts/reset_tree_report.tcl)
$(LP_ENGINE)/6_trees.hash: $(LP_ENGINE)/6_final.odb FORCE
	$(call stamp,$(LP_ENGINE)/6_final.hash $(LP_REFERENCE)/6_final.hash scripts/clock_insertion.tcl \
	  scripts/reset_tree_report.tcl flow/hutt_engine_lp/reset_procs.tcl $(LP_SETUP) $(LP_SDC))

$(LP_ENGINE)/6_trees.done: $(LP_ENGINE)/6_trees.hash
	@for corner in slow fast; do \
	  for side in reference revision; do \
	    folder=$$([ $$side = reference ] && echo $(LP_REFERENCE) || echo $(LP_ENGINE)); \
	    check=$$([ $$side = reference ] && echo "" || echo "REFERENCE=$(LP_ENGINE)/reports/6_clock_reference_$$corner.txt"); \
	    echo "hutt_engine_lp: clock insertion of the $$side at $$corner"; \
	    env ODB=$$folder/6_final.odb SPEF=$$folder/6_final.spef CORNER=$$corner SDC=flow/hutt_engine_lp/func.sdc \
	      OUT=$(LP_ENGINE)/reports/6_clock_$${side}_$$corner.txt $$check \
	      $(OPENROAD) scripts/clock_insertion.tcl > $(LP_ENGINE)/logs/6_clock_$${side}_$$corner.log 2>&1 \
	      || { tail -5 $(LP_ENGINE)/logs/6_clock_$${side}_$$corner.log; exit 1; }; \
	    grep -E "^clock_insertion: (registers|memory pins):|mean .* against" $(LP_ENGINE)/logs/6_clock_$${side}_$$corner.log; \
	    echo "hutt_engine_lp: reset tree of the $$side at $$corner"; \
	    env ODB=$$folder/6_final.odb SPEF=$$folder/6_final.spef CORNER=$$corner \
	      OUT=$(LP_ENGINE)/reports/6_reset_$${side}_$$corner.txt $$([ $$side = revision ] && echo CHECK=1) \
	      $(OPENROAD) scripts/reset_tree_report.tcl > $(LP_ENGINE)/logs/6_reset_$${side}_$$corner.log 2>&1 \
	      || { tail -5 $(LP_ENGINE)/logs/6_reset_$${side}_$$corner.log; exit 1; }; \
	    grep "^reset:" $(LP_ENGINE)/logs/6_reset_$${side}_$$corner.log; \
	  done; \
	done
	@touch $@

# Timing views from the routed revision, each corner in a session of its own
$(LP_ENGINE)/abstract.hash: $(LP_ENGINE)/6_final.odb FORCE
	$(call stamp,$(LP_ENGINE)/6_final.hash $(LP_ENGINE)/6_final.spef $(LP_SETUP) flow/lib/abstract.tcl \
	  flow/lib/late_procs.tcl flow/hutt_engine_lp/abstract_obstruction.py $(LP_SDC))

$(LP_VIEWS) &: $(LP_ENGINE)/abstract.hash
	$(call session,hutt_engine_lp,7_abstract_slow,$(OPENROAD) flow/lib/abstract.tcl,CORNER=slow)
	$(call session,hutt_engine_lp,7_abstract_fast,$(OPENROAD) flow/lib/abstract.tcl,CORNER=fast)
	$(call session,hutt_engine_lp,7_abstract_typ,$(OPENROAD) flow/lib/abstract.tcl,CORNER=typ)
	python3 flow/hutt_engine_lp/abstract_obstruction.py $(LP_REFERENCE)/hutt_engine.lef $(LP_ENGINE)/hutt_engine.lef \
	  $(LP_ENGINE)/reports/hutt_engine_generated.lef

# The abstract against the released engine's late change: outline, pins and obstructions
$(LP_ENGINE)/reports/lef_compare.txt: $(LP_ENGINE)/hutt_engine.lef scripts/lef_compare.py
	python3 scripts/lef_compare.py $(LP_REFERENCE)/hutt_engine.lef $(LP_ENGINE)/hutt_engine.lef > $@.new
	@mv $@.new $@
	@tail -3 $@

# Checks of the revision up to global placement, as CI runs them on the released engine
$(LP_ENGINE)/ci.hash: $(LP_ENGINE)/3_1_global.odb FORCE
	$(call stamp,$< $(LP_SETUP) flow/lib/check.tcl $(LP_SDC))

$(LP_ENGINE)/ci.done: $(LP_ENGINE)/ci.hash
	$(call session,hutt_engine_lp,3_1_check_func,$(OPENROAD) flow/lib/check.tcl,STAGE=3_1_global MODE=func)
	$(call session,hutt_engine_lp,3_1_check_shift,$(OPENROAD) flow/lib/check.tcl,STAGE=3_1_global MODE=shift)
	@touch $@

# The project's own checks of the revision must each reject a bad input: a LEF with one pin moved, an
# abstract whose shapes reach 11 um past the released obstruction, a reference whose mean insertion delay
# lies 0.1 ns off, and release 1.1's reset net, whose pins lie at six depths
lp-selftest:
	@mkdir -p $(LP_ENGINE)/selftest
	python3 scripts/lef_compare.py --self-test $(LP_REFERENCE)/hutt_engine.lef
	@sed 's/RECT  17.135 0 1012.32 1319.85/RECT  17.135 0 1023.505 1319.85/' $(LP_REFERENCE)/hutt_engine.lef \
	  > $(LP_ENGINE)/selftest/wide.lef
	@if python3 flow/hutt_engine_lp/abstract_obstruction.py $(LP_REFERENCE)/hutt_engine.lef $(LP_ENGINE)/selftest/wide.lef \
	    $(LP_ENGINE)/selftest/wide_kept.lef > $(LP_ENGINE)/selftest/wide.log 2>&1; then \
	  echo "selftest: abstract_obstruction passed shapes past the released obstruction, but must fail"; exit 1; \
	elif grep -q "leave the released obstruction" $(LP_ENGINE)/selftest/wide.log; then \
	  echo "selftest: abstract_obstruction rejected shapes 11 um past the released obstruction, as expected"; \
	else \
	  cat $(LP_ENGINE)/selftest/wide.log; echo "selftest: abstract_obstruction failed for another reason"; exit 1; \
	fi
	@env ODB=$(LP_REFERENCE)/6_final.odb SPEF=$(LP_REFERENCE)/6_final.spef CORNER=slow SDC=flow/hutt_engine_lp/func.sdc \
	  OUT=$(LP_ENGINE)/selftest/clock_reference.txt $(OPENROAD) scripts/clock_insertion.tcl > $(LP_ENGINE)/selftest/clock_reference.log 2>&1
	@awk '/^registers:/ { sub(/mean [0-9.]+/, sprintf("mean %.3f", $$4 + 0.1)) } { print }' \
	  $(LP_ENGINE)/selftest/clock_reference.txt > $(LP_ENGINE)/selftest/clock_shifted.txt
	@if env ODB=$(LP_REFERENCE)/6_final.odb SPEF=$(LP_REFERENCE)/6_final.spef CORNER=slow SDC=flow/hutt_engine_lp/func.sdc \
	    OUT=$(LP_ENGINE)/selftest/clock_again.txt REFERENCE=$(LP_ENGINE)/selftest/clock_shifted.txt \
	    $(OPENROAD) scripts/clock_insertion.tcl > $(LP_ENGINE)/selftest/clock_shifted.log 2>&1; then \
	  echo "selftest: clock_insertion passed a reference 0.1 ns off, but must fail"; exit 1; \
	elif grep -q "differs from the reference's by more than" $(LP_ENGINE)/selftest/clock_shifted.log; then \
	  grep "mean .* against" $(LP_ENGINE)/selftest/clock_shifted.log; echo "selftest: clock_insertion rejected a reference 0.1 ns off, as expected"; \
	else \
	  tail -5 $(LP_ENGINE)/selftest/clock_shifted.log; echo "selftest: clock_insertion failed for another reason"; exit 1; \
	fi
	@if env ODB=$(LP_REFERENCE)/6_final.odb SPEF=$(LP_REFERENCE)/6_final.spef CORNER=slow CHECK=1 \
	    OUT=$(LP_ENGINE)/selftest/reset_released.txt $(OPENROAD) scripts/reset_tree_report.tcl \
	    > $(LP_ENGINE)/selftest/reset_released.log 2>&1; then \
	  echo "selftest: reset_tree_report passed release 1.1's reset net, but must fail"; exit 1; \
	elif grep -q "FAIL, pins at [0-9]* depths" $(LP_ENGINE)/selftest/reset_released.log; then \
	  grep -E "^reset: .* depth|FAIL" $(LP_ENGINE)/selftest/reset_released.log; echo "selftest: reset_tree_report rejected release 1.1's reset net, as expected"; \
	else \
	  tail -5 $(LP_ENGINE)/selftest/reset_released.log; echo "selftest: reset_tree_report failed for another reason"; exit 1; \
	fi

lp-synth-engine: $(LP_ENGINE)/1_synth.v
lp-place-engine: $(LP_ENGINE)/3_report.done
lp-cts-engine: $(LP_ENGINE)/4_report.done
lp-route-engine: $(LP_ENGINE)/5_4_headroom.odb
lp-diodes-engine: $(LP_ENGINE)/5_5_diodes.odb
lp-engine: $(LP_ENGINE)/6_final.gds $(LP_ENGINE)/6_report.done $(LP_ENGINE)/6_trees.done $(LP_VIEWS) \
  $(LP_ENGINE)/reports/lef_compare.txt
ci-lp-engine: $(LP_ENGINE)/ci.done

.PHONY: lp-selftest lp-synth-engine lp-place-engine lp-cts-engine lp-route-engine lp-diodes-engine lp-engine ci-lp-engine
