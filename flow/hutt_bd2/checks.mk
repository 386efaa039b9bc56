# Second base of the subsystem: own checks

BD2_SIGNOFF ?= build/signoff/hutt_bd2
BD2_ENGINE_SIGNOFF := build/signoff/hutt_engine_lp
BD2_FLAT := $(BUILD_ROOT)/flat/bd2
BD2_CHECKS := $(BUILD_ROOT)/bd2_checks

# Flat timing across both levels, on the sign-off outputs of the base and of the revision
BD2_FLAT_INPUTS := --engine-netlist $(BD2_ENGINE_SIGNOFF)/layout/final.v \
  --engine-spef "$(BD2_ENGINE_SIGNOFF)/parasitics/{corner}.spef" \
  --top-netlist $(BD2_SIGNOFF)/layout/final.v \
  --top-spef "$(BD2_SIGNOFF)/parasitics/{corner}.spef" \
  --top-sdc "$(BD2_SIGNOFF)/timing/{mode}/{corner}/effective.sdc"
BD2_FLAT_TARGETS := --top-margins 0.10 0.05 --engine-report $(BD2_ENGINE_SIGNOFF)/report.json --release-margin 0.10

bd2-flat:
	python3 scripts/flat_timing.py $(BD2_FLAT_INPUTS) $(BD2_FLAT_TARGETS) --out $(BD2_FLAT)

# The flat run must fail on a shortened period, a missing SPEF or engine netlist, port budgets referred to
# every register, and margins 10 ns beyond the targets
bd2-flat-selftest:
	python3 scripts/flat_timing.py $(BD2_FLAT_INPUTS) $(BD2_FLAT_TARGETS) --out $(BD2_FLAT) --selftest

# Engine pin budgets in all four placements, from the top's side
bd2-budgets:
	env LEVEL=top ODB=$(BD2)/6_final.odb SPEF=$(BD2)/6_final_slow.spef ENGINE_LIB=$(LP_ENGINE)/hutt_engine_slow.lib \
	  CLOCKS=propagated $(OPENROAD) scripts/engine_budgets.tcl

# The two capture-bus stages of the routed base
bd2-capture:
	python3 scripts/capture_stages.py --netlist $(BD2)/6_final.v --def $(BD2)/6_final.def

# Cell views that sign-off read, and the worst load and slew of any pin against its limit
bd2-cells:
	python3 scripts/check_cell_views.py --bd2 $(BD2_SIGNOFF)

bd2-ratios:
	bash scripts/limit_ratios.sh --bd2 $(BD2_SIGNOFF)

# The top's own power by group against release 1.2's subsystem, each engine at its own run's power
# The power run's instance table lists the fill cells, which only the flow's netlist holds.
BD2_POWER_NETLIST ?= $(BD2)/6_final.v

bd2-power:
	python3 scripts/power_breakdown.py build/signoff/hutt_bd_lp --top --netlist $(TOP_LP)/6_final.v \
	  --design designs/hutt_bd_lp.json --before-name "hutt_bd_lp, release 1.2" \
	  --after $(BD2_SIGNOFF) --after-netlist $(BD2_POWER_NETLIST) --after-design designs/hutt_bd2.json \
	  --after-name hutt_bd2 --engine-signoff $(BD2_ENGINE_SIGNOFF) --engine-liberty $(LP_ENGINE)/hutt_engine_typ.lib \
	  --limits signoff/hutt_bd2.limits.toml --out $(BD2_CHECKS)

.PHONY: bd2-flat bd2-flat-selftest bd2-budgets bd2-capture bd2-cells bd2-ratios bd2-power
