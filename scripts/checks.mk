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

.PHONY: check-views check-views-fault compare-views

# hand-off views read back in fresh sessions
check-views:
	DATABASE=$(BACKEND_BUILD)/6_final.odb scripts/check_views.sh $(BACKEND_VIEWS)

# the same check on a copy of the views without the LEF pin irq_done and with
# a source line in the shift constraints, which must fail on both
CHECK_VIEWS_BAD := build/checks_own/check_views_bad

check-views-fault:
	rm -rf $(CHECK_VIEWS_BAD)
	mkdir -p $(CHECK_VIEWS_BAD)/views
	cp $(foreach view,.v _slow.lib _fast.lib _func.sdc,$(BACKEND_VIEWS)/tamegan_acq$(view)) $(CHECK_VIEWS_BAD)/views
	awk '$$0 == "  PIN irq_done" {skip = 1} !skip {print} $$0 == "  END irq_done" {skip = 0}' \
	  $(BACKEND_VIEWS)/tamegan_acq.lef >$(CHECK_VIEWS_BAD)/views/tamegan_acq.lef
	sed '/^current_design /a source /opt/signoff/sdc.tcl' \
	  $(BACKEND_VIEWS)/tamegan_acq_shift.sdc >$(CHECK_VIEWS_BAD)/views/tamegan_acq_shift.sdc
	! DATABASE=$(BACKEND_BUILD)/6_final.odb CHECK_WORK=$(CHECK_VIEWS_BAD)/logs \
	  scripts/check_views.sh $(CHECK_VIEWS_BAD)/views >$(CHECK_VIEWS_BAD)/check_views.log
	grep -E "^(FAIL|check views)" $(CHECK_VIEWS_BAD)/check_views.log
	grep -qx "FAIL lef pins: missing irq_done" $(CHECK_VIEWS_BAD)/check_views.log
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

# stage checksums of the build, and against the release's record
RELEASE_CHECKSUMS := runs/release_checksums.txt

checksums:
	scripts/checksums.sh

check-checksums: checksums
	scripts/compare_checksums.sh $(BACKEND_BUILD)/reports/checksums.txt $(RELEASE_CHECKSUMS)

# the same comparison against a record whose GDS digest has one digit changed
check-checksums-fault:
	mkdir -p build/checks_own
	sed -E '/^gds /s/ ([0-9a-f])/ \1x/' $(RELEASE_CHECKSUMS) >build/checks_own/checksums_bad.txt
	! scripts/compare_checksums.sh $(BACKEND_BUILD)/reports/checksums.txt build/checks_own/checksums_bad.txt \
	  >build/checks_own/checksums_bad.log
	grep -qx "checksums: FAIL, first differing stage gds" build/checks_own/checksums_bad.log
