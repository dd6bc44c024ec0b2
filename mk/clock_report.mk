.PHONY: clock-report hold-report cell-kinds clock-reports

# the clock tree by branch, one session a corner
clock-report:
	@mkdir -p $(B)/reports
	for corner in ss ff; do \
		CLOCK_DB=$(F)/itm.odb CLOCK_SPEF=$(F)/itm.spef CLOCK_CORNER=$$corner \
		CLOCK_REPORT=$(B)/reports/clock_tree_$$corner.txt \
			timeout 1800 $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(B)/reports/clock_tree_$$corner.log; \
	done

# hold cells by cause and by the stage that added them
hold-report:
	@mkdir -p $(B)/reports
	HOLD_BUILD=$(B) HOLD_STAGES="place clone cts route eco trim final" HOLD_REPORT=$(B)/reports/hold_buffers.txt \
		timeout 3600 $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(B)/reports/hold_buffers.log

cell-kinds:
	@mkdir -p $(B)/reports
	KINDS_DB=$(F)/itm.odb KINDS_FIGURES=$(F)/figures.tcl KINDS_REPORT=$(B)/reports/cell_kinds.txt \
		timeout 600 $(OPENROAD) scripts/cell_kinds.tcl 2>&1 | tee $(B)/reports/cell_kinds.log

clock-reports: clock-report hold-report cell-kinds
