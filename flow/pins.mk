# PARTITION PINS (scripts/check_partition_pins.tcl)
# Sign-off judges slew at cell pins only. This check holds every data pin of the partitions in the
# top to the data slew limit, in one openroad session a corner. PINS_SPEF, where set, serves every
# corner in place of PINS_PARASITICS/CORNER.spef.
PINS_NETLIST ?= build/signoff/acl_top/layout/final.v
PINS_PARASITICS ?= build/signoff/acl_top/parasitics
PINS_SPEF ?=
PINS_VIEWS ?= build/views
PINS_OUT ?= build/pins/run
PINS_CORNERS ?= SS TT FF
PINS_SESSION = PINS_NETLIST=$(PINS_NETLIST) PINS_VIEWS=$(PINS_VIEWS) \
	openroad -no_init -no_splash -threads 2 -exit scripts/check_partition_pins.tcl

.PHONY: check-partition-pins check-partition-pins-fault

# Every corner runs even where one fails.
check-partition-pins:
	@mkdir -p $(PINS_OUT)
	@status=0; \
	for corner in $(PINS_CORNERS); do \
		rm -rf $(PINS_OUT)/$$corner; \
		PINS_CORNER=$$corner PINS_SPEF=$(or $(PINS_SPEF),$(PINS_PARASITICS)/$$corner.spef) \
			PINS_OUT=$(PINS_OUT)/$$corner $(PINS_SESSION) > $(PINS_OUT)/$$corner.log 2>&1 || status=1; \
		if grep -q '^PINS ' $(PINS_OUT)/$$corner.log; then \
			cat $(PINS_OUT)/$$corner/summary.rpt; echo; \
		else \
			status=1; tail -5 $(PINS_OUT)/$$corner.log; \
			echo "PINS $$corner ERROR  see $(PINS_OUT)/$$corner.log"; \
		fi; \
	done; \
	echo; \
	for corner in $(PINS_CORNERS); do \
		grep -h '^PINS ' $(PINS_OUT)/$$corner.log || echo "PINS $$corner ERROR"; \
	done; \
	exit $$status

# A raised net capacitance, a limit under the worst passing pin and a missing file must each fail.
check-partition-pins-fault:
	PINS_NETLIST=$(PINS_NETLIST) PINS_SPEF=$(or $(PINS_SPEF),$(PINS_PARASITICS)/SS.spef) \
		PINS_VIEWS=$(PINS_VIEWS) tests/faults/partition_pins_bad.sh build/pins/faults
