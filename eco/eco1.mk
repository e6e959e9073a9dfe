ECO1_SOURCE := build/eco1/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RELEASED := design.json $(shell find rtl model tb tests doc flow/constraints -type f -not -path '*/__pycache__/*')

.PHONY: eco1-source eco1 eco1-synth eco1-patch eco1-final

eco1-source: $(ECO1_SOURCE)/design.json

# released sources, copied and patched again only when the content of a patch or
# a released source changes, so that a fresh checkout leaves a built copy alone
$(dir $(ECO1_SOURCE))stamps/source: $(ECO1_PATCHES) $(ECO1_RELEASED) FORCE
	$(flow_stamp)

$(ECO1_SOURCE)/design.json: $(dir $(ECO1_SOURCE))stamps/source
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	tar -c --exclude=__pycache__ rtl model tb tests doc flow/constraints design.json | tar -x -C $(ECO1_SOURCE)
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO1_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(FLOW_RTL))
ECO1_FUNC_SDC := $(ECO1_SOURCE)/flow/constraints/func.sdc
ECO1_SHIFT_SDC := $(ECO1_SOURCE)/flow/constraints/shift.sdc

$(ECO1_RTL) $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC): $(ECO1_SOURCE)/design.json

# synthesis of the patched RTL, with the release's settings
ECO1_FLOW := build/eco1/flow
ECO1_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO1_FLOW)/orfs) \
  VERILOG_FILES="$(abspath $(ECO1_RTL))" \
  SDC_FILE=$(abspath $(ECO1_FUNC_SDC)) \
  NUM_CORES=$(FLOW_THREADS)
ECO1_ORFS_RESULTS := $(ECO1_FLOW)/orfs/results/ihp-sg13g2/$(FLOW_DESIGN)/base
ECO1_ORFS_REPORTS := $(ECO1_FLOW)/orfs/reports/ihp-sg13g2/$(FLOW_DESIGN)/base

eco1-synth: $(ECO1_FLOW)/1_synth.v

$(ECO1_FLOW)/stamps/synth: $(ECO1_RTL) $(ECO1_FUNC_SDC) flow/config.mk flow/files.mk FORCE
	$(flow_stamp)

$(ECO1_FLOW)/1_synth.v: $(ECO1_FLOW)/stamps/synth
	rm -f $(ECO1_ORFS_RESULTS)/1_*
	$(ECO1_ORFS) do-yosys-canonicalize
	$(ECO1_ORFS) do-yosys
	cp $(ECO1_ORFS_REPORTS)/synth_stat.txt $(ECO1_FLOW)/synth_stat.txt
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@

# the physical ECO on the release's final database
ECO1_BACKEND := build/eco1/backend
ECO1_START_BUILD ?= $(BACKEND_BUILD)
ECO1_START_FLOW ?= $(FLOW_BUILD)
ECO1_RELEASE_CHECKSUMS ?= runs/release_checksums.txt

ECO1_OPENROAD = mkdir -p $(ECO1_BACKEND)/logs && BACKEND_BUILD=$(ECO1_BACKEND) ECO1_START_BUILD=$(ECO1_START_BUILD) \
  BACKEND_FUNC_SDC=$(ECO1_FUNC_SDC) BACKEND_SHIFT_SDC=$(ECO1_SHIFT_SDC) BACKEND_STEP=$(2) FLOW_THREADS=$(BACKEND_THREADS) \
  /usr/bin/time -a -o $(ECO1_BACKEND)/logs/times.txt -f "$(1) $(2) %e s %M kB" \
  openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(ECO1_BACKEND)/logs/$(1)_$(2).log $(3)
ECO1_COMMON := eco/eco1.tcl flow/backend.tcl $(FLOW_COMMON) $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC)

# the global route and antenna databases come with route.odb and have no rule of their own
ECO1_START_STAGES := $(ECO1_START_FLOW)/1_synth.v $(ECO1_START_FLOW)/floorplan.odb $(ECO1_START_FLOW)/placed.odb \
  $(addprefix $(ECO1_START_BUILD)/,scan.odb cts.odb route.odb route_eco.odb 6_final.odb 6_final.gds)

eco1: $(ECO1_BACKEND)/views/$(FLOW_DESIGN).lef
eco1-patch: $(ECO1_BACKEND)/patch.tcl
eco1-final: $(ECO1_BACKEND)/6_final.gds

# The start database must be the release's, stage by stage, or the patch
# would be computed against another layout.
$(ECO1_BACKEND)/stamps/start: $(ECO1_START_STAGES) $(ECO1_RELEASE_CHECKSUMS) FORCE
	$(flow_stamp)

$(ECO1_BACKEND)/reports/start_checksums.rpt: $(ECO1_BACKEND)/stamps/start
	@mkdir -p $(dir $@)
	rm -f $@
	BACKEND_BUILD=$(ECO1_START_BUILD) FLOW_BUILD=$(ECO1_START_FLOW) CHECKSUMS=$(ECO1_BACKEND)/reports/start_checksums.txt \
	  CHECKSUM_WORK=$(ECO1_BACKEND)/start_checksums scripts/checksums.sh
	scripts/compare_checksums.sh $(ECO1_BACKEND)/reports/start_checksums.txt $(ECO1_RELEASE_CHECKSUMS) >$@.new \
	  || (cat $@.new; rm -f $@.new; exit 1)
	mv $@.new $@

# netlist of the start database
$(ECO1_BACKEND)/stamps/netlist: $(ECO1_BACKEND)/reports/start_checksums.rpt $(ECO1_START_BUILD)/6_final.odb eco/eco1.tcl FORCE
	$(flow_stamp)

$(ECO1_BACKEND)/start.v: $(ECO1_BACKEND)/stamps/netlist
	$(call ECO1_OPENROAD,eco1,netlist,eco/eco1.tcl)

# netlist patch
$(ECO1_BACKEND)/stamps/patch: $(ECO1_BACKEND)/start.v $(ECO1_FLOW)/1_synth.v $(ECO1_START_FLOW)/1_synth.v \
  eco/eco1_patch.py FORCE
	$(flow_stamp)

$(ECO1_BACKEND)/patch.tcl: $(ECO1_BACKEND)/stamps/patch
	@mkdir -p $(ECO1_BACKEND)/reports
	/usr/bin/time -a -o $(ECO1_BACKEND)/logs/times.txt -f "eco1 patch %e s %M kB" \
	  $(PYTHON) eco/eco1_patch.py --released $(ECO1_START_FLOW)/1_synth.v --patched $(ECO1_FLOW)/1_synth.v \
	  --start $(ECO1_BACKEND)/start.v --cells $(ECO1_BACKEND)/start_cells.txt \
	  --liberty $(KIT_CELL_SLOW_LIB) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) \
	  --inserted 'scan_out*' --work $(ECO1_BACKEND)/proofs --tcl $@.new --report $(ECO1_BACKEND)/reports/patch.rpt
	mv $@.new $@

# edits, placement of the new cells and incremental global routing
$(ECO1_BACKEND)/stamps/place: $(ECO1_BACKEND)/patch.tcl $(ECO1_START_BUILD)/6_final.odb $(ECO1_COMMON) FORCE
	$(flow_stamp)

$(ECO1_BACKEND)/place.odb: $(ECO1_BACKEND)/stamps/place
	$(call ECO1_OPENROAD,eco1,start,eco/eco1.tcl)
	$(call ECO1_OPENROAD,eco1,place,eco/eco1.tcl)

# detailed routing and antennas
$(ECO1_BACKEND)/stamps/route: $(ECO1_BACKEND)/place.odb $(ECO1_COMMON) FORCE
	$(flow_stamp)

$(ECO1_BACKEND)/route.odb: $(ECO1_BACKEND)/stamps/route
	$(call ECO1_OPENROAD,eco1,route,eco/eco1.tcl)

# routed checks, and repair only where they miss
$(ECO1_BACKEND)/stamps/repair: $(ECO1_BACKEND)/route.odb $(ECO1_COMMON) FORCE
	$(flow_stamp)

# without a repair the routed database is copied, with its date, so it is touched
$(ECO1_BACKEND)/route_eco.odb: $(ECO1_BACKEND)/stamps/repair
	$(call ECO1_OPENROAD,eco1,extract,eco/eco1.tcl)
	$(call ECO1_OPENROAD,eco1,repair,eco/eco1.tcl)
	touch $@

# fill, final database and parasitics
$(ECO1_BACKEND)/stamps/finish: $(ECO1_BACKEND)/route_eco.odb $(ECO1_COMMON) FORCE
	$(flow_stamp)

$(ECO1_BACKEND)/6_final.odb: $(ECO1_BACKEND)/stamps/finish
	$(call ECO1_OPENROAD,eco1,finish,eco/eco1.tcl)

# GDS, streamed as the release's is, with the LEF paths counted from this folder
$(ECO1_BACKEND)/klayout.lyt: $(BACKEND_KLAYOUT)/sg13g2.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) \
	  --reference-dir $(ECO1_BACKEND) --map-files $(BACKEND_KLAYOUT)/sg13g2.map
	sed -i 's|<layer-properties_file>sg13g2.lyp<|<layer-properties_file>$(BACKEND_KLAYOUT)/sg13g2.lyp<|' $@

$(ECO1_BACKEND)/6_final.gds: $(ECO1_BACKEND)/6_final.odb $(ECO1_BACKEND)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  /usr/bin/time -a -o $(ECO1_BACKEND)/logs/times.txt -f "gds %e s %M kB" \
	  klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(ECO1_BACKEND)/6_final.def \
	  -rd in_files="$(BACKEND_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO1_BACKEND)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_BACKEND)/logs/gds.log 2>&1 || (tail -20 $(ECO1_BACKEND)/logs/gds.log; rm -f $@; exit 1)
	python3 -c 'import sys, klayout.lay as lay; view = lay.LayoutView(); view.load_layout(sys.argv[1]); \
	  view.load_layer_props(sys.argv[2]); view.max_hier(); view.zoom_fit(); view.save_image(sys.argv[3], 900, 600)' \
	  $@ $(BACKEND_KLAYOUT)/sg13g2.lyp $(ECO1_BACKEND)/$(FLOW_DESIGN).png

# hand-off views of the ECO database, each in a session of its own
ECO1_VIEWS := $(ECO1_BACKEND)/views

$(ECO1_VIEWS)/$(FLOW_DESIGN).lef: $(ECO1_BACKEND)/6_final.gds $(ECO1_VIEWS)/$(FLOW_DESIGN)_slow.lib \
  $(ECO1_VIEWS)/$(FLOW_DESIGN)_fast.lib $(ECO1_VIEWS)/$(FLOW_DESIGN)_func.sdc \
  $(ECO1_VIEWS)/$(FLOW_DESIGN)_shift.sdc flow/views.tcl
	$(call ECO1_OPENROAD,views,abstract,flow/views.tcl)
	cp $(ECO1_BACKEND)/6_final.max.spef $(ECO1_VIEWS)/$(FLOW_DESIGN).max.spef
	cp $(ECO1_BACKEND)/6_final.min.spef $(ECO1_VIEWS)/$(FLOW_DESIGN).min.spef
	cp $(ECO1_BACKEND)/6_final.gds $(ECO1_VIEWS)/$(FLOW_DESIGN).gds
	cp $(ECO1_BACKEND)/reports/scan_chains.txt $(ECO1_VIEWS)/$(FLOW_DESIGN)_scan_chains.txt

$(ECO1_VIEWS)/$(FLOW_DESIGN)_%.lib: $(ECO1_BACKEND)/6_final.odb flow/views.tcl
	$(call ECO1_OPENROAD,views,$*,flow/views.tcl)

$(ECO1_VIEWS)/$(FLOW_DESIGN)_%.sdc: $(ECO1_BACKEND)/6_final.odb flow/views.tcl $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC)
	$(call ECO1_OPENROAD,views,constraints_$*,flow/views.tcl)

# checks of the ECO configuration: lock, design and bench on the patched copy
# (in make test), the whole command, and the project's own checks on the ECO's
# final database and netlist, each in a work folder of its own
ECO1_CONFIG := signoff/tamegan_acq_eco1.toml
ECO1_DESIGN := $(ECO1_SOURCE)/design.json
ECO1_CHECKS := build/checks_own/eco1
ECO1_OWN_CHECKS := eco1-check-scan eco1-scan-shift eco1-xcheck eco1-idle-power \
  eco1-check-views eco1-compare-views eco1-edge-drop eco1-check-checksums

.PHONY: eco1-bench eco1-signoff-run eco1-check-scan eco1-scan-shift eco1-xcheck eco1-idle-power \
  eco1-check-views eco1-compare-views eco1-edge-drop eco1-checksums eco1-check-checksums

eco1-bench: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# RELEASE=1 applies the release bars
eco1-signoff-run: eco1 eco1-synth
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(THREADS) $(if $(RELEASE),--release)

# chain structure; the seven flops that the ECO adds are plain flops and join no chain
eco1-check-scan: eco1
	CHECK_DATABASE=$(ECO1_BACKEND)/6_final.odb $(call FLOW_OPENROAD,scripts/check_scan.tcl,check_scan_eco1)

# scan flush through every chain, which the ECO leaves as released
eco1-scan-shift: eco1
	scripts/scan_shift.sh $(ECO1_VIEWS)/$(FLOW_DESIGN).v $(ECO1_BACKEND)/reports/scan_chains.rpt $(ECO1_CHECKS)/scan_shift

eco1-xcheck: eco1
	DESIGN_JSON=$(ECO1_DESIGN) XCHECK_WORK=$(ECO1_CHECKS)/xcheck scripts/xcheck.sh $(ECO1_VIEWS)/$(FLOW_DESIGN).v

eco1-idle-power: eco1
	DESIGN_JSON=$(ECO1_DESIGN) FUNC_SDC=$(ECO1_FUNC_SDC) IDLE_POWER_WORK=$(ECO1_CHECKS)/idle_power \
	  NETLIST=$(ECO1_VIEWS)/$(FLOW_DESIGN).v SPEF=$(ECO1_BACKEND)/6_final.nominal.spef scripts/idle_power.sh

eco1-check-views: eco1
	DATABASE=$(ECO1_BACKEND)/6_final.odb CHECK_WORK=$(ECO1_CHECKS)/check_views scripts/check_views.sh $(ECO1_VIEWS)

eco1-compare-views: eco1
	DATABASE=$(ECO1_BACKEND)/6_final.odb COMPARE_WORK=$(ECO1_CHECKS)/compare_views scripts/compare_views.sh $(ECO1_VIEWS)

# at the full-load activity of eco1-idle-power
eco1-edge-drop: eco1
	DATABASE=$(ECO1_BACKEND)/6_final.odb SAIF=$(ECO1_CHECKS)/idle_power/full.pins.saif FUNC_SDC=$(ECO1_FUNC_SDC) \
	  EDGE_DROP_WORK=$(ECO1_CHECKS)/edge_drop scripts/edge_drop.sh

# stage checksums of the ECO against the record of ECO 1's runs
ECO1_RECORDED_CHECKSUMS := runs/eco1_checksums.txt

eco1-checksums: eco1
	CHECKSUM_STAGES=eco1 FLOW_BUILD=$(ECO1_FLOW) BACKEND_BUILD=$(ECO1_BACKEND) scripts/checksums.sh

eco1-check-checksums: eco1-checksums
	scripts/compare_checksums.sh $(ECO1_BACKEND)/reports/checksums.txt $(ECO1_RECORDED_CHECKSUMS)
