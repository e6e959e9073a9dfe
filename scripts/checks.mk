NETLIST ?=
SPEF ?=
DATABASE ?= $(PLACED_ODB)

.PHONY: xcheck idle-power

# four-state run of the RTL, and of NETLIST when given
xcheck:
	scripts/xcheck.sh $(NETLIST)

# DATABASE with estimated parasitics, or NETLIST with SPEF
idle-power:
	NETLIST=$(NETLIST) SPEF=$(SPEF) DATABASE=$(DATABASE) scripts/idle_power.sh

.PHONY: power-groups

# standard-cell power by clock-tree group of the final netlist, in the
# windows of idle-power-final and from its activity, beside release 1.2's
# record (runs/idle_power_groups_1.2.txt), and each tree's root chain if it
# has one
power-groups:
	NETLIST=$(BACKEND_VIEWS)/tamegan_acq.v PARASITICS=$(BACKEND_BUILD)/6_final scripts/power_groups.sh

.PHONY: check-views check-views-fault compare-views

# hand-off views read back in fresh sessions
check-views:
	DATABASE=$(BACKEND_BUILD)/6_final.odb scripts/check_views.sh $(BACKEND_VIEWS)

# the same check on a copy of the views without the LEF pin irq_done, with the
# slow model's area set to a cell total and with a source line in the shift
# constraints, which must fail on all three
CHECK_VIEWS_BAD := build/checks_own/check_views_bad

check-views-fault:
	rm -rf $(CHECK_VIEWS_BAD)
	mkdir -p $(CHECK_VIEWS_BAD)/views
	cp $(foreach view,.v _fast.lib _func.sdc,$(BACKEND_VIEWS)/tamegan_acq$(view)) $(CHECK_VIEWS_BAD)/views
	sed -E '0,/^ *area : [0-9.]+/s//    area : 4541134.500/' \
	  $(BACKEND_VIEWS)/tamegan_acq_slow.lib >$(CHECK_VIEWS_BAD)/views/tamegan_acq_slow.lib
	awk '$$0 == "  PIN irq_done" {skip = 1} !skip {print} $$0 == "  END irq_done" {skip = 0}' \
	  $(BACKEND_VIEWS)/tamegan_acq.lef >$(CHECK_VIEWS_BAD)/views/tamegan_acq.lef
	sed '/^current_design /a source /opt/signoff/sdc.tcl' \
	  $(BACKEND_VIEWS)/tamegan_acq_shift.sdc >$(CHECK_VIEWS_BAD)/views/tamegan_acq_shift.sdc
	! DATABASE=$(BACKEND_BUILD)/6_final.odb CHECK_WORK=$(CHECK_VIEWS_BAD)/logs \
	  scripts/check_views.sh $(CHECK_VIEWS_BAD)/views >$(CHECK_VIEWS_BAD)/check_views.log
	grep -E "^(FAIL|check views)" $(CHECK_VIEWS_BAD)/check_views.log
	grep -qx "FAIL lef pins: missing irq_done" $(CHECK_VIEWS_BAD)/check_views.log
	grep -qx "FAIL slow liberty area: area 4541134.5 um2, the die is 5277262.2 um2" $(CHECK_VIEWS_BAD)/check_views.log
	grep -q "^FAIL shift sdc portable: line [0-9]* sources a file: source /opt/signoff/sdc.tcl$$" $(CHECK_VIEWS_BAD)/check_views.log
	grep -qx "check views: FAIL" $(CHECK_VIEWS_BAD)/check_views.log

# timing models against the flat block at both corners
compare-views:
	DATABASE=$(BACKEND_BUILD)/6_final.odb scripts/compare_views.sh $(BACKEND_VIEWS)

.PHONY: edge-drop

# static drop with the grid fed only at the west and east ends of its
# TopMetal2 straps, at the full-load activity of idle-power-final
edge-drop:
	DATABASE=$(BACKEND_BUILD)/6_final.odb scripts/edge_drop.sh

.PHONY: checksums check-checksums check-checksums-fault

# stage checksums of the build, and against the record of an earlier build of
# the same sources given as CHECKSUM_RECORD
CHECKSUM_LIST := $(BACKEND_BUILD)/reports/checksums.txt

checksums:
	scripts/checksums.sh

check-checksums:
	@[ -n "$(CHECKSUM_RECORD)" ] || { echo "checksums: FAIL, no CHECKSUM_RECORD given"; exit 1; }
	scripts/checksums.sh
	scripts/compare_checksums.sh $(CHECKSUM_LIST) $(CHECKSUM_RECORD)

# the comparison against a copy of the build's own list whose GDS digest has one
# digit changed, after checksums
check-checksums-fault:
	mkdir -p build/checks_own
	sed -E '/^gds /s/ ([0-9a-f])/ \1x/' $(CHECKSUM_LIST) >build/checks_own/checksums_bad.txt
	! scripts/compare_checksums.sh $(CHECKSUM_LIST) build/checks_own/checksums_bad.txt \
	  >build/checks_own/checksums_bad.log
	grep -qx "checksums: FAIL, first differing stage gds" build/checks_own/checksums_bad.log

.PHONY: compare-outline compare-outline-fault compare-outline-placed compare-outline-placed-fault

OUTLINE_RECORD := flow/reference/release_1.2_outline.txt
MACRO_RECORD := flow/reference/release_1.2_macros.txt
OUTLINE_DATABASE ?= $(FLOW_BUILD)/global.odb
OUTLINE_WORK := build/checks_own/compare_outline

# outline and pins of the views LEF against release 1.2's
compare-outline:
	COMPARE_WORK=$(OUTLINE_WORK)/views scripts/compare_outline.sh $(BACKEND_VIEWS)/tamegan_acq.lef $(OUTLINE_RECORD)

# the same check on a copy of the views LEF with clk moved 0.48 um east
compare-outline-fault:
	mkdir -p $(OUTLINE_WORK)/fault
	awk '$$0 == "  PIN clk" {pin = 1} pin && $$1 == "RECT" {$$2 += 0.48; $$4 += 0.48} $$0 == "  END clk" {pin = 0} {print}' \
	  $(BACKEND_VIEWS)/tamegan_acq.lef >$(OUTLINE_WORK)/fault/tamegan_acq.lef
	! COMPARE_WORK=$(OUTLINE_WORK)/fault scripts/compare_outline.sh $(OUTLINE_WORK)/fault/tamegan_acq.lef $(OUTLINE_RECORD) \
	  >$(OUTLINE_WORK)/fault/compare_outline.log
	grep -E "^(FAIL|compare outline)" $(OUTLINE_WORK)/fault/compare_outline.log
	grep -qx "FAIL pin clk: record has Metal2 1671.260 1873.880 1671.460 1874.880, now Metal2 1671.740 1873.880 1671.940 1874.880" \
	  $(OUTLINE_WORK)/fault/compare_outline.log
	grep -qx "compare outline: FAIL" $(OUTLINE_WORK)/fault/compare_outline.log

# die, block pins and macro places of the placed database against release 1.2's
compare-outline-placed: $(OUTLINE_DATABASE)
	CHECK_DATABASE=$(OUTLINE_DATABASE) COMPARE_WORK=$(OUTLINE_WORK)/placed \
	  scripts/compare_placed.sh $(OUTLINE_RECORD) $(MACRO_RECORD)

# the same check against copies of the records with clk and ACC moved 0.48 um east
compare-outline-placed-fault: $(OUTLINE_DATABASE)
	mkdir -p $(OUTLINE_WORK)/placed_fault
	awk '$$1 == "rect" && $$2 == "clk" {$$4 = sprintf("%.3f", $$4 + 0.48); $$6 = sprintf("%.3f", $$6 + 0.48)} {print}' \
	  $(OUTLINE_RECORD) >$(OUTLINE_WORK)/placed_fault/outline_bad.txt
	awk '$$1 == "u_product.u_acc.u_macro" {$$3 = sprintf("%.3f", $$3 + 0.48)} {print}' \
	  $(MACRO_RECORD) >$(OUTLINE_WORK)/placed_fault/macros_bad.txt
	! CHECK_DATABASE=$(OUTLINE_DATABASE) COMPARE_WORK=$(OUTLINE_WORK)/placed_fault \
	  scripts/compare_placed.sh $(OUTLINE_WORK)/placed_fault/outline_bad.txt $(OUTLINE_WORK)/placed_fault/macros_bad.txt \
	  >$(OUTLINE_WORK)/placed_fault/compare_placed.log
	grep -E "^(FAIL|compare placed)" $(OUTLINE_WORK)/placed_fault/compare_placed.log
	grep -q "^FAIL pin clk: record has Metal2 1671.740 " $(OUTLINE_WORK)/placed_fault/compare_placed.log
	grep -q "^FAIL macro u_product.u_acc.u_macro: .* at (786.240, 631.260) R0 in the record" $(OUTLINE_WORK)/placed_fault/compare_placed.log
	grep -qx "compare placed: FAIL" $(OUTLINE_WORK)/placed_fault/compare_placed.log

.PHONY: check-spares check-spares-fault check-spares-placed

# spare cells of the final database, with the spare list view and the chain
# listing, and of the database that CI placed
check-spares:
	CHECK_DATABASE=$(BACKEND_BUILD)/6_final.odb CHECK_SPARE_LIST=$(BACKEND_VIEWS)/tamegan_acq_spares.txt \
	  CHECK_SCAN_LIST=$(BACKEND_BUILD)/reports/scan_chains.txt $(call FLOW_OPENROAD,scripts/check_spares.tcl,check_spares)

check-spares-placed: $(PLACED_ODB)
	CHECK_DATABASE=$(PLACED_ODB) $(call FLOW_OPENROAD,scripts/check_spares.tcl,check_spares_placed)

# the same check on a copy of the final database in which a spare's output
# drives another spare, which must fail
CHECK_SPARES_BAD := build/checks_own/check_spares_bad

check-spares-fault:
	mkdir -p $(CHECK_SPARES_BAD)
	CHECK_DATABASE=$(BACKEND_BUILD)/6_final.odb CHECK_OUTPUT=$(CHECK_SPARES_BAD)/connected.odb \
	  $(call FLOW_OPENROAD,scripts/spare_fault.tcl,spare_fault)
	! CHECK_DATABASE=$(CHECK_SPARES_BAD)/connected.odb $(call FLOW_OPENROAD,scripts/check_spares.tcl,check_spares_fault)
	grep -E "^(FAIL|check spares)" $(FLOW_BUILD)/logs/check_spares_fault.log
	grep -qx "FAIL open outputs: spare_g000_nand2_0/Y drives spare_g000_inv_0/A" $(FLOW_BUILD)/logs/check_spares_fault.log
	grep -qx "check spares: FAIL" $(FLOW_BUILD)/logs/check_spares_fault.log

.PHONY: clock-insertion

# clock insertion and skew of the final database by clock, tap and gate, at
# the slow and the fast corner, one corner a session
clock-insertion:
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$(BACKEND_BUILD)/6_final.odb CLOCK_PARASITICS=$(BACKEND_BUILD)/6_final \
	    CLOCK_REPORT=$(BACKEND_BUILD)/reports/clock_insertion_$$corner.rpt \
	    $(call FLOW_OPENROAD,scripts/clock_insertion.tcl,clock_insertion_$$corner) || exit 1; \
	done
	cat $(BACKEND_BUILD)/reports/clock_insertion_slow.rpt $(BACKEND_BUILD)/reports/clock_insertion_fast.rpt

.PHONY: idle-power-goal-fault

# the power step again on the traces of idle-power-final, against a goal of
# 0.5 mW, which the clock pins of the ungated flip-flops alone exceed, so it
# must fail at the goal
GOAL_FAULT_WORK := build/checks_own/idle_goal_fault
GOAL_FAULT_NETLIST ?= $(BACKEND_VIEWS)/tamegan_acq.v
GOAL_FAULT_SPEF ?= $(BACKEND_BUILD)/6_final.nominal.spef
GOAL_FAULT_ACTIVITY ?= build/checks_own/idle_power
GOAL_FAULT_MW ?= 0.5

idle-power-goal-fault:
	mkdir -p $(GOAL_FAULT_WORK)
	! NETLIST=$(GOAL_FAULT_NETLIST) SPEF=$(GOAL_FAULT_SPEF) ACTIVITY=$(GOAL_FAULT_ACTIVITY) IDLE_GOAL_MW=$(GOAL_FAULT_MW) \
	  IDLE_POWER_WORK=$(GOAL_FAULT_WORK)/work scripts/idle_power.sh >$(GOAL_FAULT_WORK)/idle_power.log
	grep -q "^idle goal: FAIL" $(GOAL_FAULT_WORK)/idle_power.log
	grep -qx "idle power: FAIL" $(GOAL_FAULT_WORK)/idle_power.log

.PHONY: named-paths

# the paths that depend on the clock tree's shape, by mode and corner
named-paths:
	for run in func:slow func:fast shift:slow shift:fast; do \
	  PATHS_MODE=$${run%:*} PATHS_CORNER=$${run#*:} PATHS_DATABASE=$(BACKEND_BUILD)/6_final.odb \
	    PATHS_PARASITICS=$(BACKEND_BUILD)/6_final \
	    $(call FLOW_OPENROAD,scripts/named_paths.tcl,named_paths_$${run%:*}_$${run#*:}) \
	    >$(BACKEND_BUILD)/reports/named_paths_$${run%:*}_$${run#*:}.rpt || exit 1; \
	  grep -q "^named paths: done" $(BACKEND_BUILD)/reports/named_paths_$${run%:*}_$${run#*:}.rpt || exit 1; \
	done
