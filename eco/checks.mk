# Project checks of the ECO's top

# These repeat eco.mk's values, since the prerequisite below is expanded when
# this file is read, which can be before eco.mk sets them.
ECO_VARIANT ?= eco1
ECO_BUILD   ?= $(BUILD)/eco
ECO_DESIGN  ?= eco/ness_tf_eco1.json
ECO_SIGNOFF ?= $(BUILD)/signoff/ness_tf_eco1

eco_settings   = FLOW_VARIANT=$(ECO_VARIANT) TOP_DESIGN=$(ECO_DESIGN)
eco_check_make = $(MAKE) --no-print-directory $(eco_settings) TOP_SIGNOFF=$(ECO_SIGNOFF)

# The checks of the signoff target, on the patched RTL and the ECO's layout
# with the unchanged tile. Each step runs even when an earlier one fails, and
# the target fails if any did. The bus plan must find every cycle count and
# routed slack here, since both come from the steps before it.
.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/src.done
	@failed=""; \
	echo "eco checks: latency bench"; \
	$(eco_settings) scripts/run_latency_bench.sh || failed="$$failed latency-bench"; \
	echo "eco checks: reset check"; \
	$(eco_settings) scripts/check_reset_x.sh || failed="$$failed reset-x"; \
	echo "eco checks: scan shift"; \
	$(eco_settings) scripts/scan_shift_sim.sh || failed="$$failed scan-shift"; \
	echo "eco checks: flat timing"; \
	$(eco_check_make) flat-timing || failed="$$failed flat-timing"; \
	echo "eco checks: layout targets"; \
	$(eco_check_make) check-targets || failed="$$failed check-targets"; \
	echo "eco checks: bus plan"; \
	$(eco_check_make) BUS_PLAN_FLAGS=--require-figures bus-plan || failed="$$failed bus-plan"; \
	if [ -n "$$failed" ]; then echo "eco checks: FAILED:$$failed"; exit 1; fi; \
	echo "eco checks: passed"
