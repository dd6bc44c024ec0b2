# every view of the final layout for the SoC top in one folder, checked, with its figures and a manifest
HANDOFF ?= $(patsubst %/,%,$(dir $(B)))/handoff
HANDOFF_RUN ?= the build in $(B) at commit $(shell git describe --always --dirty 2>/dev/null)
SIGNOFF_REPORT ?= build/signoff/itm/report.json
HANDOFF_FILES := itm.gds itm.lef itm.v itm_pg.v itm.spef \
	$(foreach mode,func shift,$(foreach corner,ss tt ff,itm_$(mode)_$(corner).lib itm_$(mode)_$(corner).sdc)) \
	itm_scan_chains.txt views_check.txt figures.rst

.PHONY: handoff

handoff: $(F)/itm.odb $(B)/views/itm.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(F)/itm.gds $(F)/itm.v $(F)/itm.spef $(B)/views/itm.lef $(B)/views/itm_pg.v $(HANDOFF)/
	cp $(B)/cts/scan_chains.txt $(HANDOFF)/itm_scan_chains.txt
	for corner in ss tt ff; do \
		cp $(B)/views/itm_$$corner.lib $(HANDOFF)/itm_func_$$corner.lib; \
		cp $(B)/views/itm_shift_$$corner.lib $(B)/views/itm_func_$$corner.sdc $(B)/views/itm_shift_$$corner.sdc $(HANDOFF)/; \
	done
	python3 scripts/views_check.py --netlist $(HANDOFF)/itm.v --def $(F)/itm.def --lef $(HANDOFF)/itm.lef \
		$(foreach corner,ss tt ff,--$(corner) $(HANDOFF)/itm_func_$(corner).lib --shift-$(corner) $(HANDOFF)/itm_shift_$(corner).lib) \
		--func-source constraints/itm_func.sdc --func-sdc $(foreach corner,ss tt ff,$(HANDOFF)/itm_func_$(corner).sdc) \
		--shift-source constraints/itm_shift.sdc --shift-sdc $(foreach corner,ss tt ff,$(HANDOFF)/itm_shift_$(corner).sdc) \
		| tee $(HANDOFF)/views_check.txt
	python3 scripts/handoff_figures.py --handoff $(HANDOFF) --views $(B)/views --chains $(B)/cts/scan_chains.txt \
		--config signoff/itm.toml --signoff-report $(SIGNOFF_REPORT) --run "$(HANDOFF_RUN)" --output $(HANDOFF)/figures.rst
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > manifest.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in manifest.sha256"
