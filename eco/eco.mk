# Functional ECO of the routed top (release 1.1)

ECO_BUILD = $(BUILD)/eco
ECO_SRC   = $(ECO_BUILD)/src

# Patch a copy of the released RTL and benches. The copy is made again
# whenever a patch or a patched file changes.
ECO_PATCHES  = $(wildcard eco/*.patch)
ECO_BASE     = $(shell find rtl tb model tests -type f | sort)

$(ECO_BUILD)/src.key: FORCE
	@mkdir -p $(@D)
	@cat $(ECO_PATCHES) $(ECO_BASE) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: sources changed"; fi

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.key
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model tests $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/src.done

# The ECO's stages, in the top's build folder under a flow variant of their
# own. The released stages are read only.
ECO_VARIANT   = eco1
eco_flow      = $(call flow,ness_tf) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS   = $(BUILD)/ness_tf/results/asap7/ness_tf/$(ECO_VARIANT)
ECO_REPORTS   = $(BUILD)/ness_tf/reports/asap7/ness_tf/$(ECO_VARIANT)
ECO_RTL_FILES = $(call design_files,eco/ness_tf_eco1.json)
ECO_SCRIPTS   = $(addprefix eco/,flow.mk eco.tcl patch.py dump_netlist.tcl new_netlist.tcl frozen_except.py)

$(eval $(call stage_key,ness_tf,eco1_synth,,$(ECO_RTL_FILES) tools/synth.tcl $(TOP_SDC) $(call CONFIG_FILES,ness_tf) $(BUILD)/tf_tile/views.key))
$(eval $(call stage_key,ness_tf,eco1_route,eco1_synth,$(ECO_SCRIPTS) $(BUILD)/ness_tf/final.key))
$(eval $(call stage_key,ness_tf,eco1_final,eco1_route,flow/scripts/top_final_report.tcl eco/frozen_except.py))
$(eval $(call stage_key,ness_tf,eco1_gds,eco1_final,$(BUILD)/tf_tile/gds.key scripts/gds_merge.py scripts/gds_duplicates.py flow/flow.mk))

$(BUILD)/ness_tf/eco1_synth.key: $(ECO_BUILD)/src.done $(BUILD)/tf_tile/views.done
$(BUILD)/ness_tf/eco1_route.key: $(BUILD)/ness_tf/final.done
$(BUILD)/ness_tf/eco1_gds.key: $(BUILD)/tf_tile/gds.done

$(BUILD)/ness_tf/eco1_synth.done: $(BUILD)/ness_tf/eco1_synth.key
	$(eco_flow) RTL_FILES="$(ECO_RTL_FILES)" do-netlist
	@touch $@

# The frozen check's exceptions are committed, and each ECO run checks
# that they are those of its own result.
ECO_WORK_DIR = $(BUILD)/ness_tf/objects/asap7/ness_tf/$(ECO_VARIANT)/eco
ECO_EXCEPT   = signoff/ness_tf_eco1.except.toml

$(BUILD)/ness_tf/eco1_route.done: $(BUILD)/ness_tf/eco1_route.key
	$(eco_flow) -f $(PROJECT_DIR)/eco/flow.mk do-eco-netlist do-eco
	@test ! -s $(ECO_REPORTS)/5_route_drc.rpt || \
	  { echo "eco: detailed routing left violations, see $(ECO_REPORTS)/5_route_drc.rpt"; exit 1; }
	@touch $@

$(BUILD)/ness_tf/eco1_final.done: $(BUILD)/ness_tf/eco1_final.key
	$(eco_flow) $(FINAL_TARGETS)
	python3 eco/frozen_except.py --removed $(ECO_WORK_DIR)/removed_cells.txt \
	  --flops $(ECO_WORK_DIR)/added_flops.txt --rerouted $(ECO_WORK_DIR)/rerouted_nets_first.txt \
	  --start $(call results,ness_tf)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  --out $(ECO_BUILD)/frozen_except.toml
	@cmp -s $(ECO_BUILD)/frozen_except.toml $(ECO_EXCEPT) || \
	  { echo "eco: $(ECO_EXCEPT) is not that of this ECO, see $(ECO_BUILD)/frozen_except.toml"; exit 1; }
	@touch $@

$(BUILD)/ness_tf/eco1_gds.done: $(BUILD)/ness_tf/eco1_gds.key
	$(eco_flow) do-gds-once
	@touch $@

.PHONY: eco-synth eco-route eco-final eco-gds
eco-synth: $(BUILD)/ness_tf/eco1_synth.done
eco-route: $(BUILD)/ness_tf/eco1_route.done
eco-final: $(BUILD)/ness_tf/eco1_final.done
eco-gds: $(BUILD)/ness_tf/eco1_gds.done

# The hand-off of release 1.1 carries the ECO's top beside the tile.
HANDOFF_TOP_RESULTS = $(ECO_RESULTS)
handoff: eco-gds

# Sign-off of the ECO's top, after the tile's
.PHONY: signoff-eco
signoff-eco: eco-gds signoff-tile
	signoff run signoff/ness_tf_eco1.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_ness_tf_eco1.log
include eco/checks.mk

# Picture of the ECO: release 1.0's and 1.1's hub side by side, with the
# removed and the added cells marked
.PHONY: eco-image
eco-image: eco-gds
	BUILD=$(BUILD) ECO_VARIANT=$(ECO_VARIANT) eco/eco_image.sh doc/images/ness_tf_eco1.png
