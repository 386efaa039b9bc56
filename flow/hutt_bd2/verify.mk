# Second base of the subsystem: verification

BD2_VERIFY := $(BUILD_ROOT)/bd2_verify
BD2_JOBS ?= 4

# Netlists of the checks, placed by default
BD2_NETLIST ?= $(BD2)/3_place.v
BD2_ENGINE_NETLIST ?= $(BUILD_ROOT)/hutt_engine_lp/6_final.v
BD2_SCAN_LOG ?= $(BD2)/logs/3_1_global.log
BD2_ENGINE_SCAN_LOG ?= $(BUILD_ROOT)/hutt_engine_lp/logs/3_1_global.log

# Report stream against the late change's top on every top bench run
bd2-compare: eco-src
	python3 scripts/bd2_compare.py --jobs $(BD2_JOBS) --work $(BD2_VERIFY)/compare

# The comparison must fail on a validator copy with one report field changed, a late beat and swapped beats
bd2-compare-selftest: eco-src
	python3 scripts/bd2_compare.py --selftest --jobs $(BD2_JOBS) --work $(BD2_VERIFY)/compare

# Reset tests on the RTL from random start states, then on the netlist from unknown values
bd2-resets: eco-src
	python3 scripts/bd2_resets.py --jobs $(BD2_JOBS) --work $(BD2_VERIFY)/resets_rtl
	python3 scripts/bd2_resets.py --netlist $(BD2_NETLIST) --jobs $(BD2_JOBS) --work $(BD2_VERIFY)/resets_netlist

# The reset tests must fail without an engine's release register, with one on the fabric reset, and on a netlist
# copy whose engine 2 release register is never reset
bd2-resets-selftest: eco-src
	python3 scripts/bd2_resets.py --selftest --netlist $(BD2_NETLIST) --jobs $(BD2_JOBS) \
	  --work $(BD2_VERIFY)/resets_selftest

# Scan shift through every chain of the top and of the four engines under it
bd2-scan:
	python3 scripts/scan_shift_check.py hutt_bd --netlist $(BD2_NETLIST) --engine-netlist $(BD2_ENGINE_NETLIST) \
	  --log $(BD2_SCAN_LOG) --engine-log $(BD2_ENGINE_SCAN_LOG) --work $(BD2_VERIFY)/scan

# Four-state reset check of the top on the second base's RTL, gathered into one folder from its file list, then
# on the netlist with the engine's RTL under it
bd2-xcheck:
	rm -rf $(BD2_VERIFY)/xcheck_rtl
	mkdir -p $(BD2_VERIFY)/xcheck_rtl
	cp $$(python3 -c 'import json; print(" ".join(json.load(open("designs/hutt_bd2.json"))["files"]))') \
	  $(BD2_VERIFY)/xcheck_rtl/
	python3 scripts/reset_xcheck.py hutt_bd --rtl $(BD2_VERIFY)/xcheck_rtl --work $(BD2_VERIFY)/xcheck
	python3 scripts/reset_xcheck.py hutt_bd --rtl $(BD2_VERIFY)/xcheck_rtl --netlist $(BD2_NETLIST) \
	  --work $(BD2_VERIFY)/xcheck_netlist

# Without a reset the check must fail, on the RTL and on the netlist
bd2-xcheck-selftest: bd2-xcheck
	python3 scripts/reset_xcheck.py hutt_bd --selftest --rtl $(BD2_VERIFY)/xcheck_rtl \
	  --work $(BD2_VERIFY)/xcheck_selftest
	python3 scripts/reset_xcheck.py hutt_bd --selftest --rtl $(BD2_VERIFY)/xcheck_rtl --netlist $(BD2_NETLIST) \
	  --work $(BD2_VERIFY)/xcheck_netlist_selftest

.PHONY: bd2-compare bd2-compare-selftest bd2-resets bd2-resets-selftest bd2-scan bd2-xcheck bd2-xcheck-selftest
