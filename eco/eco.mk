# LAYOUT ECOS
# eco_a is made on the base's routed database and eco_b on eco_a's. ECO_BASE_DB names the base database, by default
# the flow's finished one (ECO_BASE_STAGE=route_split takes it before fill).
ECO_BASE_STAGE ?= finish
ECO_BASE_DB ?= build/flow/$(ECO_BASE_STAGE)/violin_rc.odb
ECO_BASE_ROUTED ?= $(patsubst %/,%,$(dir $(ECO_BASE_DB)))/../route_split
ECO_THREADS ?= 8
ECO_CELL_LIMIT ?= 300
ECO_BUILD := build/eco
ECO_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
eco_sources := $(sort $(wildcard rtl/*.sv tb/*.sv)) flow/synth.tcl flow/settings.tcl eco/apply.sh eco/synth.sh
eco_flow := flow/settings.tcl flow/common.tcl flow/wire_rc.tcl constraints/violin_rc.sdc

# A step runs again only when the hash of its inputs' contents changes, as the base flow's stages do. The stamp
# keeps its date while the hash is equal.
define eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

eco_base_db_eco_a := $(ECO_BASE_DB)
eco_base_db_eco_b := $(ECO_BUILD)/eco_a/flow/finish/violin_rc.odb
eco_patches_eco_a := eco/eco_a.patch
eco_patches_eco_b := eco/eco_a.patch eco/eco_b.patch
eco_runs_eco_a := eco_a_short_off eco_a_short_on eco_a_off_hull eco_a_zero_on
eco_runs_eco_b := $(eco_runs_eco_a) eco_b_count eco_b_saturate

# A bench may have twelve runs, so sign-off's bench takes the revision's own runs and the base runs nearest the
# change. The other base runs stand under [[extra_bench]] in the revision's configuration, and eco/bench.sh runs all.
eco_bench_eco_a := $(eco_runs_eco_a) workload idle core_reset reg_reset budget_edge budget_zero budget_probes short_flush
eco_bench_eco_b := $(eco_runs_eco_b) workload idle core_reset reg_reset budget_edge status_pairs

.PHONY: eco_layout eco_a_layout eco_b_layout eco_views eco_a_views eco_b_views eco_checks eco_a_checks eco_b_checks \
  eco_signoff FORCE

# One revision's rules: synthesis of the patched copy, the patch on the routed database, sizing, sizing in place,
# finish, timing, cell count,
# scan shift and the design file that sign-off reads for the revision's bench.
define eco_revision
$(ECO_BUILD)/$(1)/flow/synth/inputs.sha: FORCE
	$$(call eco_stamp,$(eco_sources) $(eco_patches_$(1)),THRESHOLDS=$$(or $$(THRESHOLDS),6) $$(shell yosys -V))

$(ECO_BUILD)/$(1)/flow/synth/violin_rc.v: $(ECO_BUILD)/$(1)/flow/synth/inputs.sha
	eco/synth.sh $(1)

$(ECO_BUILD)/$(1)/flow/eco/netlist.sha: $(ECO_BUILD)/$(1)/flow/synth/violin_rc.v FORCE
	$$(call eco_stamp,$(ECO_BUILD)/$(1)/flow/synth/violin_rc.v eco/netlist.tcl $(eco_flow),$$(shell openroad -version))

$(ECO_BUILD)/$(1)/flow/eco/synth.odb: $(ECO_BUILD)/$(1)/flow/eco/netlist.sha
	@mkdir -p $$(@D)
	ECO_NETLIST=$(ECO_BUILD)/$(1)/flow/synth/violin_rc.v ECO_NETLIST_DB=$$@ THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }

$(ECO_BUILD)/$(1)/flow/eco/inputs.sha: $(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/eco/synth.odb FORCE
	$$(call eco_stamp,$(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/eco/synth.odb eco/patch.tcl $(eco_flow),$$(shell openroad -version) $$(shell z3 --version))

$(ECO_BUILD)/$(1)/flow/route/violin_rc.odb: $(ECO_BUILD)/$(1)/flow/eco/inputs.sha
	@mkdir -p $(ECO_BUILD)/$(1)/flow/eco
	ECO_NAME=$(1) ECO_BASE=$(eco_base_db_$(1)) ECO_NETLIST_DB=$(ECO_BUILD)/$(1)/flow/eco/synth.odb \
	  FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/patch.tcl > $(ECO_BUILD)/$(1)/flow/eco/patch.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/$(1)/flow/eco/patch.log; exit 1; }
	@grep -h "^Endpoints\|^Changed\|^Built\|^Fanout\|^Patch\|^Proofs\|^Check\|^Clock\|^Scan\|^Reset\|^Recovery\|^Hold\|^Repair\|^Moved" \
	  $(ECO_BUILD)/$(1)/flow/eco/patch.txt

$(ECO_BUILD)/$(1)/flow/buffer/inputs.sha: $(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/route/violin_rc.odb FORCE
	$$(call eco_stamp,$(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/route/violin_rc.odb eco/buffer.tcl eco/limits.tcl eco/reroute.tcl eco/gaps.tcl $(eco_flow),$$(shell openroad -version))

# Buffers on the long nets of the patch, found on extracted parasitics, then placed and routed on the routed database.
$(ECO_BUILD)/$(1)/flow/buffer/violin_rc.odb: $(ECO_BUILD)/$(1)/flow/buffer/inputs.sha
	ECO_NAME=$(1) ECO_BASE=$(eco_base_db_$(1)) FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/buffer.tcl > $$(@D)/buffer.log 2>&1 || { tail -40 $$(@D)/buffer.log; exit 1; }
	ECO_NAME=$(1) ECO_STAGE=buffer FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/reroute.tcl > $$(@D)/reroute.log 2>&1 || { tail -40 $$(@D)/reroute.log; exit 1; }
	@grep -h "^Long nets\|^Legalization\|^Reroute" $$(@D)/buffer.txt

$(ECO_BUILD)/$(1)/flow/size/inputs.sha: $(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/buffer/violin_rc.odb FORCE
	$$(call eco_stamp,$(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/buffer/violin_rc.odb eco/size.tcl eco/sizing.tcl eco/limits.tcl eco/reroute.tcl eco/gaps.tcl $(eco_flow),$$(shell openroad -version))

# Sizing and hold on extracted parasitics, then the changes on the routed database and the reroute of their nets.
$(ECO_BUILD)/$(1)/flow/size/violin_rc.odb: $(ECO_BUILD)/$(1)/flow/size/inputs.sha
	ECO_NAME=$(1) ECO_BASE=$(eco_base_db_$(1)) FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/size.tcl > $$(@D)/size.log 2>&1 || { tail -40 $$(@D)/size.log; exit 1; }
	ECO_NAME=$(1) ECO_STAGE=size FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/reroute.tcl > $$(@D)/reroute.log 2>&1 || { tail -40 $$(@D)/reroute.log; exit 1; }
	@grep -h "^New\|^Hold\|^Before\|^Sizing\|^Resized\|^Limits: [0-9]\|^Estimate\|^Legalization\|^Reroute" $$(@D)/size.txt

$(ECO_BUILD)/$(1)/flow/close/inputs.sha: $(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/size/violin_rc.odb FORCE
	$$(call eco_stamp,$(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/size/violin_rc.odb eco/close.tcl eco/sizing.tcl eco/limits.tcl eco/reroute.tcl eco/gaps.tcl $(eco_flow),$$(shell openroad -version))

# The last sizing on the sized and routed database, in place or for a cell of the patch in a gap nearby, then the
# reroute of the changed cells' nets.
$(ECO_BUILD)/$(1)/flow/close/violin_rc.odb: $(ECO_BUILD)/$(1)/flow/close/inputs.sha
	ECO_NAME=$(1) ECO_BASE=$(eco_base_db_$(1)) FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/close.tcl > $$(@D)/close.log 2>&1 || { tail -40 $$(@D)/close.log; exit 1; }
	ECO_NAME=$(1) ECO_STAGE=close FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/reroute.tcl > $$(@D)/reroute.log 2>&1 || { tail -40 $$(@D)/reroute.log; exit 1; }
	@grep -h "^Before\|^Pass\|^Resized\|^Limits\|^Estimate\|^In place\|^Placed\|^Reroute" $$(@D)/close.txt

$(ECO_BUILD)/$(1)/flow/route_repair/inputs.sha: $(ECO_BUILD)/$(1)/flow/close/violin_rc.odb FORCE
	$$(call eco_stamp,$(ECO_BUILD)/$(1)/flow/close/violin_rc.odb eco/antennas.tcl eco/markers.tcl $(eco_flow))

$(ECO_BUILD)/$(1)/flow/route_repair/violin_rc.odb: $(ECO_BUILD)/$(1)/flow/route_repair/inputs.sha
	ECO_NAME=$(1) FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) $(ECO_OPENROAD) eco/antennas.tcl > $$(@D)/antennas.log 2>&1 \
	  || { tail -40 $$(@D)/antennas.log; exit 1; }
	ECO_NAME=$(1) FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) $(ECO_OPENROAD) eco/markers.tcl > $$(@D)/markers.log 2>&1 \
	  || { tail -40 $$(@D)/markers.log; exit 1; }
	@grep -h "^Detailed route\|^Antenna diodes" $$(@D)/antennas.log
	@grep -h "^Markers" $$(@D)/markers.log

$(ECO_BUILD)/$(1)/flow/finish/inputs.sha: $(ECO_BUILD)/$(1)/flow/route_repair/violin_rc.odb FORCE
	$$(call eco_stamp,$(ECO_BUILD)/$(1)/flow/route_repair/violin_rc.odb flow/finish.tcl $(eco_flow))

$(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb: $(ECO_BUILD)/$(1)/flow/finish/inputs.sha
	FINISH_SOURCE=route_repair FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) $(ECO_OPENROAD) flow/finish.tcl \
	  > $$(@D)/finish.log 2>&1 || { tail -40 $$(@D)/finish.log; exit 1; }

$(ECO_BUILD)/$(1)/flow/timing/inputs.sha: $(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb FORCE
	$$(call eco_stamp,$(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb eco/timing.tcl $(eco_flow))

$(ECO_BUILD)/$(1)/flow/timing/timing.txt: $(ECO_BUILD)/$(1)/flow/timing/inputs.sha
	FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) $(ECO_OPENROAD) eco/timing.tcl > $$(@D)/timing.log 2>&1 \
	  || { tail -40 $$(@D)/timing.log; exit 1; }
	@cat $$@

$(ECO_BUILD)/$(1)/count.sha: $(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb FORCE
	$$(call eco_stamp,$(eco_base_db_$(1)) $(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb eco/count_cells.tcl,$(ECO_CELL_LIMIT))

$(ECO_BUILD)/$(1)/cells.txt: $(ECO_BUILD)/$(1)/count.sha
	COUNT_BASE=$(eco_base_db_$(1)) COUNT_REVISION=$(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb COUNT_REPORT=$$@.tmp \
	  COUNT_LIMIT=$(ECO_CELL_LIMIT) $(ECO_OPENROAD) eco/count_cells.tcl > $(ECO_BUILD)/$(1)/count_cells.log 2>&1; \
	  status=$$$$?; tail -2 $(ECO_BUILD)/$(1)/count_cells.log; test $$$$status -eq 0 && mv $$@.tmp $$@

$(ECO_BUILD)/$(1)/scan/inputs.sha: $(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb FORCE
	$$(call eco_stamp,$(ECO_BUILD)/$(1)/flow/finish/violin_rc.v scripts/scan_shift.sh scripts/scan_shift.tcl)

$(ECO_BUILD)/$(1)/scan/result.txt: $(ECO_BUILD)/$(1)/scan/inputs.sha
	SCAN_NETLIST=$(ECO_BUILD)/$(1)/flow/finish/violin_rc.v SCAN_DIR=$(ECO_BUILD)/$(1)/scan THREADS=$(ECO_THREADS) \
	  scripts/scan_shift.sh > $$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@tail -1 $$@

# The revision's bench: the patched sources and the runs above, each with the revision's case folder, where a case
# that the revision changes stands under the base run's name.
$(ECO_BUILD)/$(1)/design.sha: $(ECO_BUILD)/$(1)/flow/synth/violin_rc.v FORCE
	$$(call eco_stamp,design.json signoff/violin_rc.toml eco/eco.mk $(ECO_BUILD)/$(1)/flow/synth/violin_rc.v,$$(wildcard tests/cases/$(1)_*))

$(ECO_BUILD)/$(1)/design.json: $(ECO_BUILD)/$(1)/design.sha
	@rm -rf $(ECO_BUILD)/$(1)/cases
	@mkdir -p $(ECO_BUILD)/$(1)/cases
	@for run in $$$$(python3 -c 'import json, tomllib; \
	  arguments = json.load(open("design.json"))["bench"]["plusargs"]; \
	  arguments += [a for b in tomllib.load(open("signoff/violin_rc.toml", "rb")).get("extra_bench", []) for a in b["plusargs"]]; \
	  print(" ".join(a.split("=", 1)[1] for a in arguments))') \
	  $(eco_runs_$(1)); do \
	  folder=tests/cases/$$$$run; \
	  if [ -d tests/cases/$(1)_$$$$run ]; then folder=tests/cases/$(1)_$$$$run; fi; \
	  test -d $$$$folder || { echo "no case folder $$$$folder"; exit 1; }; \
	  ln -s $(CURDIR)/$$$$folder $(ECO_BUILD)/$(1)/cases/$$$$run; \
	done
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); folder = sys.argv[1]; cases = folder + "/cases"; \
	  design["files"] = [folder + "/" + path for path in design["files"]]; \
	  design["bench"]["files"] = [folder + "/" + path for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [cases]; \
	  design["bench"]["plusargs"] = ["+test=" + run + " +cases=" + cases for run in sys.argv[2:]]; \
	  json.dump(design, open(folder + "/design.json", "w"), indent=2)' $(ECO_BUILD)/$(1) $(eco_bench_$(1))

$(1)_layout: $(ECO_BUILD)/$(1)/flow/timing/timing.txt $(ECO_BUILD)/$(1)/cells.txt $(ECO_BUILD)/$(1)/scan/result.txt \
  $(ECO_BUILD)/$(1)/design.json

# Hand-off views, written as for the base
$(ECO_BUILD)/$(1)/flow/views/inputs.sha: $(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb FORCE
	$$(call eco_stamp,$(ECO_BUILD)/$(1)/flow/finish/violin_rc.odb flow/views.tcl $(eco_flow),$$(shell openroad -version))

$(ECO_BUILD)/$(1)/flow/views/views.log: $(ECO_BUILD)/$(1)/flow/views/inputs.sha
	FLOW_BUILD=$(ECO_BUILD)/$(1)/flow THREADS=$(ECO_THREADS) $(ECO_OPENROAD) flow/views.tcl > $$@.tmp 2>&1 \
	  || { tail -20 $$@.tmp; exit 1; }
	@mv $$@.tmp $$@

$(1)_views: $(ECO_BUILD)/$(1)/flow/views/views.log

# The project's own checks on the finished revision: idle power on the views' parasitics and the clock report. A new
# flop may take a leaf up to the kit's fanout limit of 8, above the six sinks that the tree builder gives a leaf.
$(1)_checks: $(ECO_BUILD)/$(1)/flow/views/views.log $(ECO_BUILD)/$(1)/design.json
	@status=0; \
	FLOW_BUILD=$(ECO_BUILD)/$(1)/flow POWER_DIR=$(ECO_BUILD)/$(1)/power POWER_TB=$(ECO_BUILD)/$(1)/tb \
	  POWER_CASES=$(ECO_BUILD)/$(1)/cases THREADS=$(ECO_THREADS) scripts/idle_power.sh \
	  || status=1; \
	FLOW_BUILD=$(ECO_BUILD)/$(1)/flow CLOCK_STAGE=finish CLOCK_SPEF_DIR=$(ECO_BUILD)/$(1)/flow/views LEAF_LIMIT=8 \
	  $(ECO_OPENROAD) scripts/clock_report.tcl \
	  > $(ECO_BUILD)/$(1)/clock_report.txt 2>&1 || status=1; \
	tail -30 $(ECO_BUILD)/$(1)/clock_report.txt; \
	exit $$$$status
endef

$(eval $(call eco_revision,eco_a))
$(eval $(call eco_revision,eco_b))

eco_layout: eco_a_layout eco_b_layout

eco_views: eco_a_views eco_b_views

# Both revisions' checks in the make that runs them, with no make of their own: a make of its own, beside the sign-off
# runs in make signoff, evaluated the same stamps at the same time, and one removed the other's new stamp (release run).
# make -k runs the second when the first fails.
eco_checks: eco_a_checks eco_b_checks

# Sign-off of both revisions, each in its own folder. Both run even when the first fails, and whatever the cell count
# gave. eco_a's [frozen] table compares with the base's routed database before fill, beside the finished one.
# SIGNOFF_ARGS reaches both runs as it reaches the base's, so that the closing run records all three revisions.
# The two runs go side by side, ECO_SIGNOFF_JOBS cores each, and each writes its output to a log in build/signoff.
ECO_SIGNOFF_JOBS ?= 6

eco_signoff: $(ECO_BUILD)/eco_a/flow/finish/violin_rc.odb $(ECO_BUILD)/eco_b/flow/finish/violin_rc.odb \
  $(ECO_BUILD)/eco_a/design.json $(ECO_BUILD)/eco_b/design.json
	@mkdir -p build/signoff
	@signoff run signoff/violin_rc_eco_a.toml -j $(ECO_SIGNOFF_JOBS) -D base=$(ECO_BASE_ROUTED) $(SIGNOFF_ARGS) \
	  --out build/signoff/eco_a > build/signoff/eco_a.log 2>&1 & a=$$!; \
	signoff run signoff/violin_rc_eco_b.toml -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/eco_b > build/signoff/eco_b.log 2>&1 & b=$$!; \
	status=0; wait $$a || status=1; wait $$b || status=1; \
	tail -3 build/signoff/eco_a.log build/signoff/eco_b.log; \
	exit $$status
