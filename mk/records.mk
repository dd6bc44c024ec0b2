RECORDS_SIGNOFF ?= build/signoff/itm
RECORDS_DIR = $(B)/reports

.PHONY: records clone-record stage-record paths-record worst-record slack-record power-record

# The records read a finished build and sign-off run and never start a flow stage, so that a table
# can be taken again without rebuilding; each script fails on a missing input.
records: clone-record stage-record worst-record slack-record power-record

clone-record:
	@mkdir -p $(RECORDS_DIR)
	CLONE_FINAL_DB=$(F)/itm.odb CLONE_FINAL_SPEF=$(F)/itm.spef CLONE_LIST=$(B)/clone/clones.tsv \
		CLONE_REPORT=$(B)/clone/clone_report.txt CLONE_FINAL_REPORT=$(RECORDS_DIR)/clone_final.txt \
		$(OPENROAD) scripts/clone_final.tcl 2>&1 | tee $(RECORDS_DIR)/clone_final.log

stage-record:
	@mkdir -p $(RECORDS_DIR)
	STAGE_DB=$(F)/itm.odb STAGE_SPEF=$(F)/itm.spef STAGE_REPORT=$(RECORDS_DIR)/stage_report.txt \
		$(OPENROAD) scripts/stage_report.tcl 2>&1 | tee $(RECORDS_DIR)/stage_report.log

# one session for each mode and corner, as sign-off times them
paths-record:
	@mkdir -p $(RECORDS_DIR)/paths
	for mode in func shift; do \
		for corner in ss ff; do \
			PATHS_DB=$(F)/itm.odb PATHS_SPEF=$(F)/itm.spef PATHS_DIR=$(RECORDS_DIR)/paths \
				PATHS_MODE=$$mode PATHS_CORNERS=$$corner $(OPENROAD) scripts/flow_paths.tcl 2>&1 \
				| tee $(RECORDS_DIR)/paths/paths_$${mode}_$$corner.log; \
		done; \
	done

worst-record: paths-record
	python3 scripts/worst_paths.py --signoff $(RECORDS_SIGNOFF) --paths $(RECORDS_DIR)/paths \
		--out $(RECORDS_DIR)/worst_paths.txt

slack-record: paths-record
	python3 scripts/slack_compare.py --signoff $(RECORDS_SIGNOFF) --flow $(RECORDS_DIR)/paths \
		--out $(RECORDS_DIR)/slack_compare.txt

# standard cells' power by unit and kind, from sign-off's power run on the workload
POWER_RECORD = $(RECORDS_DIR)/power
power-record:
	@mkdir -p $(POWER_RECORD)
	POWER_KINDS_DB=$(F)/itm.odb POWER_KINDS_POWER=$(RECORDS_SIGNOFF)/power/power.tcl \
		POWER_KINDS_CELLS=$(POWER_RECORD)/cells.tsv POWER_KINDS_NETS=$(POWER_RECORD)/nets.tsv \
		POWER_KINDS_MASTERS=$(POWER_RECORD)/masters.tsv \
		$(OPENROAD) scripts/power_kinds.tcl 2>&1 | tee $(POWER_RECORD)/power_kinds.log
	python3 scripts/power_breakdown.py --instances $(RECORDS_SIGNOFF)/power/instances.tsv \
		--groups $(RECORDS_SIGNOFF)/power/clocks.log --report $(RECORDS_SIGNOFF)/report.json \
		--activity $(RECORDS_SIGNOFF)/activity/activity.tcl --cells $(POWER_RECORD)/cells.tsv \
		--nets $(POWER_RECORD)/nets.tsv --masters $(POWER_RECORD)/masters.tsv --clones $(B)/clone/clones.tsv \
		--synthesis $(B)/synth/itm.v --setup flow/itm/setup.tcl --out $(RECORDS_DIR)/power_breakdown.rst \
		--units $(POWER_RECORD)/units.tsv --gates $(POWER_RECORD)/gates.tsv | tee $(POWER_RECORD)/power_breakdown.log
