# Subsystem with the low-power engine revision: build rules
# The top late change with the register block mend is taken as it stands: its DEF is read with the revised
# engine's abstract and written back unchanged, and its GDS is streamed with the revised engine's.

TOP_LP := $(BUILD_ROOT)/hutt_bd_lp
LP_ENGINE_DIR ?= $(BUILD_ROOT)/hutt_engine_lp

$(TOP_LP)/6_final.hash: $(TOP_ECO_MEND)/6_final.odb $(LP_ENGINE_DIR)/hutt_engine.lef FORCE
	$(call stamp,$(TOP_ECO_MEND)/6_final.def $(LP_ENGINE_DIR)/hutt_engine.lef flow/hutt_bd_lp/assemble.tcl flow/hutt_bd/setup.tcl $(LIB))

$(TOP_LP)/6_final.odb: $(TOP_LP)/6_final.hash
	$(call session,hutt_bd_lp,6_assemble,$(OPENROAD) flow/hutt_bd_lp/assemble.tcl,RELEASED=$(TOP_ECO_MEND) ENGINE=$(LP_ENGINE_DIR))
	@cmp $(TOP_LP)/6_final.def $(TOP_ECO_MEND)/6_final.def && echo "hutt_bd_lp: DEF equal to the mended top late change's"

$(TOP_LP)/6_final.gds: $(TOP_LP)/6_final.odb flow/lib/stream.py $(LP_ENGINE_DIR)/6_final.gds
	$(call session,hutt_bd_lp,6_stream,klayout -b -r flow/lib/stream.py -rd design=$(TOP_LP)/6_final.def \
	  -rd views=$(TOP_LP)/6_final.views -rd output=$@)
	@grep "^stream:" $(TOP_LP)/logs/6_stream.log

# Timing views of the subsystem for integration, each corner in a session of its own
TOP_LP_VIEWS := $(TOP_LP)/hutt_bd.lef $(TOP_LP)/hutt_bd_slow.lib $(TOP_LP)/hutt_bd_fast.lib $(TOP_LP)/hutt_bd_typ.lib

$(TOP_LP)/abstract.hash: $(TOP_LP)/6_final.odb FORCE
	$(call stamp,$(TOP_LP)/6_final.hash $(TOP_LP)/6_final.spef $(LP_ENGINE_DIR)/hutt_engine_slow.lib \
	  $(LP_ENGINE_DIR)/hutt_engine_fast.lib $(LP_ENGINE_DIR)/hutt_engine_typ.lib flow/hutt_bd_lp/abstract.tcl \
	  flow/hutt_bd/setup.tcl flow/hutt_bd/func.sdc flow/lib/late_procs.tcl $(LIB))

$(TOP_LP_VIEWS) &: $(TOP_LP)/abstract.hash
	$(call session,hutt_bd_lp,7_abstract_slow,$(OPENROAD) flow/hutt_bd_lp/abstract.tcl,CORNER=slow ENGINE=$(LP_ENGINE_DIR))
	$(call session,hutt_bd_lp,7_abstract_fast,$(OPENROAD) flow/hutt_bd_lp/abstract.tcl,CORNER=fast ENGINE=$(LP_ENGINE_DIR))
	$(call session,hutt_bd_lp,7_abstract_typ,$(OPENROAD) flow/hutt_bd_lp/abstract.tcl,CORNER=typ ENGINE=$(LP_ENGINE_DIR))

lp-top: $(TOP_LP)/6_final.gds
lp-top-views: $(TOP_LP_VIEWS)

.PHONY: lp-top lp-top-views
