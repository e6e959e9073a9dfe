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
