# Ramie-OIS build: synthesis by OpenROAD-flow-scripts, then our own OpenROAD stages

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
FLOW := build/flow
THREADS := 8
SIGNOFF_CONFIG := signoff/ramie_ois.toml
SIGNOFF_ARGS ?=

export RAMIE_ROOT := $(CURDIR)
export RAMIE_FLOW := $(CURDIR)/$(FLOW)
export RAMIE_THREADS := $(THREADS)
export FLOW_HOME

OPENROAD := openroad -no_init -exit -threads $(THREADS)

# The platform resets DONT_USE_CELLS, so the list is given on the command line.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW)/orfs \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
ORFS_RESULTS := $(FLOW)/orfs/results/asap7/ramie_ois/base

RTL := $(shell jq -r '.files[]' design.json)
SYNTH_INPUTS := design.json $(RTL) flow/config.mk flow/synth.tcl flow/clock_gate.v
FLOORPLAN_INPUTS := flow/load.tcl flow/floorplan.tcl flow/scan.tcl
PDN_INPUTS := flow/load.tcl flow/pdn.tcl
PLACE_INPUTS := flow/load.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl constraints/func.sdc
CTS_INPUTS := flow/load.tcl flow/cts.tcl flow/scan.tcl constraints/func.sdc
CTS_REPAIR_INPUTS := flow/load.tcl flow/cts_repair.tcl constraints/func.sdc
ROUTE_INPUTS := flow/load.tcl flow/route.tcl constraints/func.sdc
ECO_INPUTS := flow/load.tcl flow/eco.tcl flow/clock_flavors.tcl flow/footprint.tcl flow/eco_hold.tcl flow/eco_reroute.tcl constraints/func.sdc
LEAKAGE_INPUTS := flow/load.tcl flow/leakage.tcl flow/footprint.tcl constraints/func.sdc
FINAL_INPUTS := flow/load.tcl flow/final.tcl constraints/func.sdc
GDS_INPUTS := flow/gds.py

.PHONY: synth floorplan place cts cts-repair route eco leakage final gds views clock-tree-check signoff signoff-run signoff-release
.PHONY: ci ci-bench ci-early ci-floorplan ci-gaps-case fourstate scan-flush power-ratios ir-groups cell-shares hold-buffers views-check mutant-proofs short-edge-gaps picture clean FORCE

synth: $(FLOW)/1_synth.odb
floorplan: $(FLOW)/2_2_pdn.odb
place: $(FLOW)/3_place.odb
cts: $(FLOW)/4_cts.odb
cts-repair: $(FLOW)/4_2_cts_repair.odb
route: $(FLOW)/5_route.odb
eco: $(FLOW)/5_3_eco.odb
leakage: $(FLOW)/5_4_leakage.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

# Content stamps
# A stage reruns only when the hash of its inputs, and of the stage before it, changes.
# The stamp is rewritten only then, so touching a file without changing it rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(FLOW)/2_1_floorplan.stamp: $(FLOW)/1_synth.stamp FORCE
	$(call stamp,$(FLOW)/1_synth.stamp $(FLOORPLAN_INPUTS))

$(FLOW)/2_2_pdn.stamp: $(FLOW)/2_1_floorplan.stamp FORCE
	$(call stamp,$(FLOW)/2_1_floorplan.stamp $(PDN_INPUTS))

$(FLOW)/3_place.stamp: $(FLOW)/2_2_pdn.stamp FORCE
	$(call stamp,$(FLOW)/2_2_pdn.stamp $(PLACE_INPUTS))

$(FLOW)/4_cts.stamp: $(FLOW)/3_place.stamp FORCE
	$(call stamp,$(FLOW)/3_place.stamp $(CTS_INPUTS))

$(FLOW)/4_2_cts_repair.stamp: $(FLOW)/4_cts.stamp FORCE
	$(call stamp,$(FLOW)/4_cts.stamp $(CTS_REPAIR_INPUTS))

$(FLOW)/5_route.stamp: $(FLOW)/4_2_cts_repair.stamp FORCE
	$(call stamp,$(FLOW)/4_2_cts_repair.stamp $(ROUTE_INPUTS))

$(FLOW)/5_3_eco.stamp: $(FLOW)/5_route.stamp FORCE
	$(call stamp,$(FLOW)/5_route.stamp $(ECO_INPUTS))

$(FLOW)/5_4_leakage.stamp: $(FLOW)/5_3_eco.stamp FORCE
	$(call stamp,$(FLOW)/5_3_eco.stamp $(LEAKAGE_INPUTS))

$(FLOW)/6_final.stamp: $(FLOW)/5_4_leakage.stamp FORCE
	$(call stamp,$(FLOW)/5_4_leakage.stamp $(FINAL_INPUTS))

$(FLOW)/6_gds.stamp: $(FLOW)/6_final.stamp FORCE
	$(call stamp,$(FLOW)/6_final.stamp $(GDS_INPUTS))

# Stages
# Each stage removes what it writes before its tool starts, and fails if the tool leaves
# any of it unwritten, so that an older database never stands in for a new one.
define fresh
	@rm -f $(1)
endef

define written
	@for file in $(1); do [[ -s $$file ]] || { echo "stage failed: $$file was not written"; exit 1; }; done
endef

$(FLOW)/1_synth.odb: $(FLOW)/1_synth.stamp
	$(call fresh,$@ $(FLOW)/1_synth.v)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(call written,$@ $(FLOW)/1_synth.v)

$(FLOW)/2_1_floorplan.odb: $(FLOW)/2_1_floorplan.stamp $(FLOW)/1_synth.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/2_1_floorplan.log flow/floorplan.tcl
	$(call written,$@)

$(FLOW)/2_2_pdn.odb: $(FLOW)/2_2_pdn.stamp $(FLOW)/2_1_floorplan.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/2_2_pdn.log flow/pdn.tcl
	$(call written,$@)

$(FLOW)/3_place.odb: $(FLOW)/3_place.stamp $(FLOW)/2_2_pdn.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/3_place.log flow/place.tcl
	$(call written,$@)

$(FLOW)/4_cts.odb: $(FLOW)/4_cts.stamp $(FLOW)/3_place.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/4_cts.log flow/cts.tcl
	$(call written,$@)

$(FLOW)/4_2_cts_repair.odb: $(FLOW)/4_2_cts_repair.stamp $(FLOW)/4_cts.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/4_2_cts_repair.log flow/cts_repair.tcl
	$(call written,$@)

$(FLOW)/5_route.odb: $(FLOW)/5_route.stamp $(FLOW)/4_2_cts_repair.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/5_route.log flow/route.tcl
	$(call written,$@)

$(FLOW)/5_3_eco.odb: $(FLOW)/5_3_eco.stamp $(FLOW)/5_route.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/5_3_eco.log flow/eco.tcl
	$(OPENROAD) -log $(FLOW)/5_3_eco_hold.log flow/eco_hold.tcl
	$(call written,$@)

$(FLOW)/5_4_leakage.odb: $(FLOW)/5_4_leakage.stamp $(FLOW)/5_3_eco.odb
	$(call fresh,$@)
	$(OPENROAD) -log $(FLOW)/5_4_leakage.log flow/leakage.tcl
	$(call written,$@)

# The DEF, netlist and SPEF are written by the same run.
$(FLOW)/6_final.odb: $(FLOW)/6_final.stamp $(FLOW)/5_4_leakage.odb
	$(call fresh,$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef)
	$(OPENROAD) -log $(FLOW)/6_final.log flow/final.tcl
	$(call written,$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef)

$(FLOW)/6_final.gds: $(FLOW)/6_gds.stamp $(FLOW)/6_final.odb
	$(call fresh,$@)
	klayout -zz -r flow/gds.py > $(FLOW)/6_gds.log 2>&1 || { tail -20 $(FLOW)/6_gds.log; exit 1; }
	$(call written,$@)
	tail -3 $(FLOW)/6_gds.log

# Hand-off views
# Liberty is written in one session a corner. The netlist, SPEF and GDS are the final stage's.
views: $(FLOW)/views/ramie_ois_SS.lib $(FLOW)/views/ramie_ois_SS_early.lib $(FLOW)/views/ramie_ois_FF.lib $(FLOW)/views/ramie_ois_FF_early.lib $(FLOW)/6_final.gds
	cp $(FLOW)/6_final.gds $(FLOW)/views/ramie_ois.gds
	cp $(FLOW)/6_final.v $(FLOW)/views/ramie_ois.v
	cp $(FLOW)/6_final.spef $(FLOW)/views/ramie_ois.spef
	ls -l $(FLOW)/views

# Each session writes its corner's late and early model.
$(FLOW)/views/ramie_ois_SS.lib $(FLOW)/views/ramie_ois_SS_early.lib &: $(FLOW)/6_final.odb flow/views.tcl scripts/timing_model.tcl constraints/func.sdc
	$(call fresh,$(FLOW)/views/ramie_ois_SS.lib $(FLOW)/views/ramie_ois_SS_early.lib $(FLOW)/views/ramie_ois.lef $(FLOW)/views/ramie_ois_func.sdc)
	RAMIE_CORNER=slow $(OPENROAD) -log $(FLOW)/views_slow.log flow/views.tcl
	$(call written,$(FLOW)/views/ramie_ois_SS.lib $(FLOW)/views/ramie_ois_SS_early.lib $(FLOW)/views/ramie_ois.lef $(FLOW)/views/ramie_ois_func.sdc)

$(FLOW)/views/ramie_ois_FF.lib $(FLOW)/views/ramie_ois_FF_early.lib &: $(FLOW)/6_final.odb flow/views.tcl scripts/timing_model.tcl constraints/func.sdc
	$(call fresh,$(FLOW)/views/ramie_ois_FF.lib $(FLOW)/views/ramie_ois_FF_early.lib)
	RAMIE_CORNER=fast $(OPENROAD) -log $(FLOW)/views_fast.log flow/views.tcl
	$(call written,$(FLOW)/views/ramie_ois_FF.lib $(FLOW)/views/ramie_ois_FF_early.lib)

# Hand-off views against the netlist, the final database and flat timing
views-check: views
	python3 scripts/check_views.py --views $(FLOW)/views --odb $(FLOW)/6_final.odb --work build/views_check

# Insertion delay and skew at every compute sink, SRAM clock pins included, on the routed tree
clock-tree-check: $(FLOW)/6_final.odb
	$(OPENROAD) -log $(FLOW)/clock_tree_check.log scripts/clock_tree_check.tcl

# SLVT share and flops behind clock gates on the final database
cell-shares: $(FLOW)/6_final.odb
	$(OPENROAD) -log $(FLOW)/cell_shares.log scripts/cell_shares.tcl

# Hold buffers by endpoint class, with the clock arrivals behind each class
# Another stage's database can be named, e.g. HOLD_BUFFERS_DATABASE=$(FLOW)/4_2_cts_repair.odb
# with HOLD_BUFFERS_PARASITICS=placement, since only the final database has its SPEF.
HOLD_BUFFERS_DATABASE ?= $(FLOW)/6_final.odb
hold-buffers: $(HOLD_BUFFERS_DATABASE)
	HOLD_BUFFERS_DATABASE=$(HOLD_BUFFERS_DATABASE) $(OPENROAD) -log $(FLOW)/hold_buffers.log scripts/hold_buffers.tcl

# Sign-off
# Every stage is rebuilt from a clean build folder, and the project's own checks run even
# when the command fails (make -k), so one run shows every failure. Up to three jobs run side
# by side once the layout is built. The IR groups read the sign-off run's drop files, so they
# come after.
signoff:
	rm -rf $(FLOW) build/signoff-full
	status=0; $(MAKE) -k -j 3 signoff-run clock-tree-check cell-shares hold-buffers ci-floorplan fourstate scan-flush power-ratios \
	  short-edge-gaps views views-check || status=$$?; \
	  $(MAKE) -k ir-groups || status=1; exit $$status

# The release bars on the same build: nothing may be open
signoff-release: $(FLOW)/6_final.odb $(FLOW)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) --out build/signoff-release -j $(THREADS) --release

# The project's own checks
fourstate:
	scripts/fourstate.sh build/fourstate

scan-flush: $(FLOW)/6_final.odb
	scripts/scan_flush.sh $(FLOW)/6_final.odb build/scan_flush

power-ratios: $(FLOW)/6_final.odb
	scripts/power_ratios.sh $(FLOW)/6_final.odb build/power_ratios

# Metal gaps at short edges over the whole die, which the deck leaves unmeasured
short-edge-gaps: $(FLOW)/6_final.gds
	python3 scripts/short_edge_gaps.py $(FLOW)/6_final.gds --report build/short_edge_gaps/markers.txt

# Formal equivalence of surviving mutants with the unit they mutate
mutant-proofs:
	python3 scripts/mutant_equivalence.py tests/cases/mutant_divide_done.patch tests/cases/mutant_row_index_handshake.patch
	python3 scripts/handshake_proof.py

# Static IR drop of each SRAM group, from the ir files of a sign-off run
IR_OUT ?= build/signoff-full
IR_ODB ?= $(FLOW)/6_final.odb
ir-groups:
	python3 scripts/ir_groups.py --out $(IR_OUT) --odb $(IR_ODB)

# Layout picture for the README, from the database that PICTURE names
PICTURE ?= $(FLOW)/6_final.odb
picture:
	mkdir -p build/picture
	printf 'read_db %s\nwrite_def build/picture/layout.def\n' $(PICTURE) > build/picture/def.tcl
	$(OPENROAD) build/picture/def.tcl
	python3 scripts/layout_picture.py build/picture/layout.def doc/layout.png

signoff-run: $(FLOW)/6_final.odb $(FLOW)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) --out build/signoff-full -j $(THREADS) $(SIGNOFF_ARGS)

# Continuous integration
# Each part runs even when an earlier one fails (make -k), so one run shows every failure.
ci: ci-bench ci-early ci-floorplan ci-gaps-case

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(THREADS)

ci-early: $(FLOW)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_place.odb --out build/signoff-early -j $(THREADS)

ci-floorplan: $(FLOW)/3_place.odb
	$(OPENROAD) -log $(FLOW)/check_floorplan.log scripts/check_floorplan.tcl

# The gap check on a written case: every planted gap reported once, and its clean twin passes
GAPS_CASE := build/short_edge_gaps_case
ci-gaps-case:
	python3 tests/cases/short_edge_gaps_case.py $(GAPS_CASE)
	python3 scripts/short_edge_gaps.py $(GAPS_CASE)/gaps_clean.gds --report $(GAPS_CASE)/clean.txt
	status=0; python3 scripts/short_edge_gaps.py $(GAPS_CASE)/gaps_bad.gds --report $(GAPS_CASE)/bad.txt || status=$$?; \
	  [[ $$status == 1 ]] || { echo "the bad case ended with $$status, not 1"; exit 1; }
	cut -d ' ' -f 1 $(GAPS_CASE)/bad.txt | sort | diff - $(GAPS_CASE)/gaps_expected.txt

clean:
	rm -rf $(FLOW)
