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

# standard-cell power by group of the final netlist, in the windows of
# idle-power-final and from its activity, and the clock trees' root chains.
# It expects a balancing chain at the root of each tree, as in release 1.2.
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
