include flow/files.mk

FLOW_DESIGN := tamegan_acq
FLOW_BUILD ?= build/flow/$(FLOW_DESIGN)
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_THREADS := 8

FLOW_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" \
  NUM_CORES=$(FLOW_THREADS)
FLOW_ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(FLOW_DESIGN)/base
FLOW_ORFS_REPORTS := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/$(FLOW_DESIGN)/base

export FLOW_BUILD FLOW_THREADS
export KIT_TECH_LEF KIT_CELL_LEF KIT_CELL_SLOW_LIB KIT_CELL_FAST_LIB
export KIT_MACRO_LEFS KIT_MACRO_SLOW_LIBS KIT_MACRO_FAST_LIBS

FLOW_OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$(2).log $(1)
PLACED_ODB := $(FLOW_BUILD)/placed.odb

FLOW_CONSTRAINTS := $(sort $(wildcard flow/constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/load.tcl

# stamps hold the hashes of a stage's inputs and are rewritten only when the
# hashes change, so a stage reruns on new content and never on a new date
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

.PHONY: synth floorplan place ci-place check-floorplan FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/reports/placed.png

# synthesis
$(FLOW_BUILD)/stamps/synth: $(FLOW_RTL) flow/config.mk flow/files.mk FORCE
	$(flow_stamp)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth
	rm -f $(FLOW_ORFS_RESULTS)/1_*
	$(FLOW_ORFS) do-yosys-canonicalize
	$(FLOW_ORFS) do-yosys
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, scan replacement and power grid
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(call FLOW_OPENROAD,flow/floorplan.tcl,floorplan)

# placement; the run also leaves the database after global placement
$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/floorplan.odb flow/place.tcl $(FLOW_COMMON) flow/constraints/func.sdc FORCE
	$(flow_stamp)

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/stamps/place
	$(call FLOW_OPENROAD,flow/place.tcl,place)

$(FLOW_BUILD)/reports/placed.png: $(FLOW_BUILD)/placed.odb flow/picture.py
	PICTURE_DEF=$(FLOW_BUILD)/placed.def PICTURE_PNG=$(FLOW_BUILD)/reports/placed.png \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
	  PICTURE_LAYERS=$(KIT_PLATFORM)/sg13g2.lyp klayout -b -r flow/picture.py

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/stamps/place
	FLOW_STOP=global $(call FLOW_OPENROAD,flow/place.tcl,global_place)

# continuous integration
ci-place: $(FLOW_BUILD)/global.odb
	FLOW_MODE=func $(call FLOW_OPENROAD,flow/ci_checks.tcl,ci_func)
	FLOW_MODE=shift $(call FLOW_OPENROAD,flow/ci_checks.tcl,ci_shift)
	CHECK_DATABASE=$(FLOW_BUILD)/global.odb $(call FLOW_OPENROAD,scripts/check_floorplan.tcl,check_global)

check-floorplan: $(PLACED_ODB)
	CHECK_DATABASE=$(PLACED_ODB) $(call FLOW_OPENROAD,scripts/check_floorplan.tcl,check_placed)
