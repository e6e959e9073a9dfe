BACKEND_BUILD ?= build/backend
BACKEND_PLACED ?= $(FLOW_BUILD)/placed.odb
BACKEND_FUNC_SDC ?= flow/constraints/func.sdc
BACKEND_SHIFT_SDC ?= flow/constraints/shift.sdc
BACKEND_THREADS := 7

export BACKEND_BUILD BACKEND_PLACED BACKEND_FUNC_SDC BACKEND_SHIFT_SDC

BACKEND_OPENROAD = mkdir -p $(BACKEND_BUILD)/logs && BACKEND_STEP=$(2) FLOW_THREADS=$(BACKEND_THREADS) \
  /usr/bin/time -a -o $(BACKEND_BUILD)/logs/times.txt -f "$(1)$(2:%= %) %e s %M kB" \
  openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(BACKEND_BUILD)/logs/$(1)$(2:%=_%).log flow/$(1).tcl

BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC)

.PHONY: scan cts route eco final views scan-shift

scan: $(BACKEND_BUILD)/scan.odb
cts: $(BACKEND_BUILD)/cts.odb
route: $(BACKEND_BUILD)/route.odb
eco: $(BACKEND_BUILD)/route_eco.odb
final: $(BACKEND_BUILD)/6_final.gds
views: $(BACKEND_BUILD)/views/tamegan_acq.lef

# scan chains
$(BACKEND_BUILD)/stamps/scan: $(BACKEND_PLACED) flow/scan.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/scan.odb: $(BACKEND_BUILD)/stamps/scan
	$(call BACKEND_OPENROAD,scan)

# clock tree
$(BACKEND_BUILD)/stamps/cts: $(BACKEND_BUILD)/scan.odb flow/cts.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/cts.odb: $(BACKEND_BUILD)/stamps/cts
	$(call BACKEND_OPENROAD,cts)

# routing
$(BACKEND_BUILD)/stamps/route: $(BACKEND_BUILD)/cts.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/route.odb: $(BACKEND_BUILD)/stamps/route
	$(call BACKEND_OPENROAD,route)

# routed repair, as an ECO on the routed database
$(BACKEND_BUILD)/stamps/eco: $(BACKEND_BUILD)/route.odb flow/eco.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/route_eco.odb: $(BACKEND_BUILD)/stamps/eco
	$(call BACKEND_OPENROAD,eco,extract)
	$(call BACKEND_OPENROAD,eco,repair)

# fill, final database and parasitics
$(BACKEND_BUILD)/stamps/finish: $(BACKEND_BUILD)/route_eco.odb flow/finish.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(BACKEND_BUILD)/6_final.odb: $(BACKEND_BUILD)/stamps/finish
	$(call BACKEND_OPENROAD,finish)

# GDS
# KLayout reads the LEF paths in its technology file from the DEF's folder.
BACKEND_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
BACKEND_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/gds/$(macro).gds)

$(BACKEND_BUILD)/klayout.lyt: $(BACKEND_KLAYOUT)/sg13g2.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) \
	  --reference-dir $(BACKEND_BUILD) --map-files $(BACKEND_KLAYOUT)/sg13g2.map
	sed -i 's|<layer-properties_file>sg13g2.lyp<|<layer-properties_file>$(BACKEND_KLAYOUT)/sg13g2.lyp<|' $@

$(BACKEND_BUILD)/6_final.gds: $(BACKEND_BUILD)/6_final.odb $(BACKEND_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  /usr/bin/time -a -o $(BACKEND_BUILD)/logs/times.txt -f "gds %e s %M kB" \
	  klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(BACKEND_BUILD)/6_final.def \
	  -rd in_files="$(BACKEND_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BACKEND_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_BUILD)/logs/gds.log 2>&1 || (tail -20 $(BACKEND_BUILD)/logs/gds.log; rm -f $@; exit 1)
	python3 -c 'import sys, klayout.lay as lay; view = lay.LayoutView(); view.load_layout(sys.argv[1]); \
	  view.load_layer_props(sys.argv[2]); view.max_hier(); view.zoom_fit(); view.save_image(sys.argv[3], 900, 600)' \
	  $@ $(BACKEND_KLAYOUT)/sg13g2.lyp $(BACKEND_BUILD)/$(FLOW_DESIGN).png

# hand-off views, each in a session of its own
BACKEND_VIEWS := $(BACKEND_BUILD)/views

$(BACKEND_VIEWS)/$(FLOW_DESIGN).lef: $(BACKEND_BUILD)/6_final.gds $(BACKEND_VIEWS)/$(FLOW_DESIGN)_slow.lib \
  $(BACKEND_VIEWS)/$(FLOW_DESIGN)_fast.lib $(BACKEND_VIEWS)/$(FLOW_DESIGN)_func.sdc \
  $(BACKEND_VIEWS)/$(FLOW_DESIGN)_shift.sdc $(BACKEND_VIEWS)/$(FLOW_DESIGN)_spares.txt flow/views.tcl
	$(call BACKEND_OPENROAD,views,abstract)
	cp $(BACKEND_BUILD)/6_final.max.spef $(BACKEND_VIEWS)/$(FLOW_DESIGN).max.spef
	cp $(BACKEND_BUILD)/6_final.min.spef $(BACKEND_VIEWS)/$(FLOW_DESIGN).min.spef
	cp $(BACKEND_BUILD)/6_final.gds $(BACKEND_VIEWS)/$(FLOW_DESIGN).gds
	cp $(BACKEND_BUILD)/reports/scan_chains.txt $(BACKEND_VIEWS)/$(FLOW_DESIGN)_scan_chains.txt

# spare cells, one line each
$(BACKEND_VIEWS)/$(FLOW_DESIGN)_spares.txt: $(BACKEND_BUILD)/6_final.odb flow/spare_list.tcl
	$(call BACKEND_OPENROAD,spare_list)

$(BACKEND_VIEWS)/$(FLOW_DESIGN)_%.lib: $(BACKEND_BUILD)/6_final.odb flow/views.tcl
	$(call BACKEND_OPENROAD,views,$*)

$(BACKEND_VIEWS)/$(FLOW_DESIGN)_%.sdc: $(BACKEND_BUILD)/6_final.odb flow/views.tcl $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC)
	$(call BACKEND_OPENROAD,views,constraints_$*)

# scan flush through every chain of the final netlist
scan-shift: views
	scripts/scan_shift.sh $(BACKEND_VIEWS)/$(FLOW_DESIGN).v $(BACKEND_BUILD)/reports/scan_chains.rpt $(BACKEND_BUILD)/scan_shift
