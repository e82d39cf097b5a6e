# Spare report of the base revision: groups and free spares by region and
# function, coverage, the groups with no logic cell within reach, spare and
# decap figures, and the spares within reach of LOSS_COUNT's logic. The
# targets read a finished base revision and never rebuild it.

SPARE_REPORT_BUILD ?= $(SPARE_BUILD)/report
SPARE_REPORT_INPUTS = $(SPARE_FINAL_DEF) $(SPARE_PLAN_BUILD)/spares.json $(SPARE_FINAL_NETLIST) $(STD_LEF) $(MACRO_LEFS)
SPARE_TT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SPARE_SPICE = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
SPARE_MODELS = $(PDK_ROOT)/sky130A/libs.tech/ngspice/corners/tt.spice
SPARE_PICTURE = runs/layout_1_6.png

spare_report = $(PYTHON) scripts/spare_report.py --liberty $(SPARE_TT_LIB) --spice $(SPARE_SPICE) --models $(SPARE_MODELS)
spare_report_base = $(spare_report) --def $(SPARE_FINAL_DEF) --lef $(STD_LEF) $(MACRO_LEFS) \
	--plan $(SPARE_PLAN_BUILD)/spares.json --netlist $(SPARE_FINAL_NETLIST)

.PHONY: spare-report spare-report-test spare-picture spare-report-inputs

spare-report-inputs:
	@test -n "$(SPARE_FINAL_DEF)" || { echo "spare-report: no SPARE_FINAL_DEF, spare/layout.mk is not included"; exit 1; }
	@for file in $(SPARE_REPORT_INPUTS); do test -f $$file || { echo "spare-report: no $$file"; exit 1; }; done

# With SPARE_REPORT_RECORD set, the report is also written as that run record,
# with SPARE_REPORT_RUN and SPARE_REPORT_COMMIT naming the run that built the
# base revision.
spare-report: spare-report-inputs
	@$(spare_report_base) --out $(SPARE_REPORT_BUILD) $(if $(SPARE_REPORT_RECORD),--record $(SPARE_REPORT_RECORD) \
		--run "$(SPARE_REPORT_RUN)" --commit "$(SPARE_REPORT_COMMIT)")

# The small case must pass with its figures, the base revision must fail at
# 50 um naming its farthest cell, and a missing input must exit 2. Group g006
# of the small case has only a tie cell of the layout in its neighbourhood,
# and g000 only buffers.
SPARE_REPORT_CASE = tests/cases/spare_report
SPARE_REPORT_TEST = $(SPARE_REPORT_BUILD)/test

spare-report-test: spare-report-inputs
	@rm -rf $(SPARE_REPORT_TEST) && mkdir -p $(SPARE_REPORT_TEST)
	@$(spare_report) --def $(SPARE_REPORT_CASE)/final.def --lef $(STD_LEF) $(SPARE_REPORT_CASE)/blocks.lef \
		--plan $(SPARE_REPORT_CASE)/spares.json --netlist $(SPARE_REPORT_CASE)/final.v --out $(SPARE_REPORT_TEST)/case \
		> $(SPARE_REPORT_TEST)/case.log; \
		test $$? -eq 0 \
		&& grep -q "^spare_report: PASS, every standard cell within 99.3 um of a group centre, limit 120 um$$" $(SPARE_REPORT_TEST)/case.log \
		&& grep -q "^spare_report: 1 group without a standard cell within 120 um of the centre and 4 with only buffers, inverters and delay cells$$" \
			$(SPARE_REPORT_TEST)/case.log \
		&& grep -q "^logic region  *33  *5  *4  *1  *31  *30  *5  *6$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^SRAM channels  *2  *1  *0  *1  *3  *3  *1  *1$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^by the coefficient macro  *2  *1  *0  *1  *3  *3  *1  *1$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^spare and tie cells  *44  *407.9 " $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^total  *8  *81.3  *-  *0.28  *-  *0.0259$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^logic region  *1  *2$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^total  *1  *4$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^g006  *small  *logic region  *426  *541  *0  *none  *368  *north of the band$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^g000  *full  *logic region  *305  *152  *5  *buf 5  *231  *within the band$$" $(SPARE_REPORT_TEST)/case/report.txt \
		&& grep -q "^count bits  *sdfrtp  *loss reports  *8  *2  *2  *0  *short by 6$$" $(SPARE_REPORT_TEST)/case/report.txt \
		|| { cat $(SPARE_REPORT_TEST)/case.log; echo "spare-report-test: the small case did not give its figures"; exit 1; }
	@echo "spare-report-test: the small case passes with its regions, free spares, decap, groups away from logic and LOSS_COUNT figures"
	@$(spare_report_base) --distance 50 --out $(SPARE_REPORT_TEST)/near > $(SPARE_REPORT_TEST)/near.log; \
		test $$? -eq 1 \
		&& grep -E "^spare_report: FAIL, [^ ]+ at \([0-9.]+, [0-9.]+\) um is [0-9.]+ um from the nearest group centre \(g[0-9]{3}\), over 50 um$$" \
			$(SPARE_REPORT_TEST)/near.log \
		|| { cat $(SPARE_REPORT_TEST)/near.log; echo "spare-report-test: the base revision passed at 50 um"; exit 1; }
	@echo "spare-report-test: the base revision fails at 50 um"
	@$(spare_report) --def $(SPARE_REPORT_CASE)/final.def --lef $(STD_LEF) $(SPARE_REPORT_CASE)/blocks.lef \
		--plan $(SPARE_REPORT_CASE)/spares.json --netlist $(SPARE_REPORT_TEST)/no_such_netlist.v \
		--out $(SPARE_REPORT_TEST)/missing > $(SPARE_REPORT_TEST)/missing.log; \
		test $$? -eq 2 || { cat $(SPARE_REPORT_TEST)/missing.log; echo "spare-report-test: a missing netlist passed"; exit 1; }
	@echo "spare-report-test: a missing netlist fails"
	@echo "3 passed, 0 failed"

# layout picture with each spare group marked
spare-picture:
	@test -f "$(SPARE_FINAL_DEF)" || { echo "spare-picture: no base revision DEF $(SPARE_FINAL_DEF)"; exit 1; }
	$(PYTHON) scripts/layout_picture.py --def $(SPARE_FINAL_DEF) --lef $(STD_LEF) $(MACRO_LEFS) --width 500 \
		--spare-groups --out $(SPARE_PICTURE)
