# REPORT TIMES
# Every full-size report that a level's bench measures, from the sign-off command's bench group in a run folder of
# the level's own. The level's sources must be made first, and a missing design fails its run.
REPORT_TIMES = $(BUILD)/report-times
REPORT_TIME_LEVELS = elmvale_csi elmvale_csi_eco1 elmvale_csi_eco2 elmvale_csi_eco3 elmvale_csi_fast \
	elmvale_csi_compact elmvale_csi_lp elmvale_csi_eco4 elmvale_csi_tall
REPORT_TIME_JOBS ?= 3

.PHONY: report-times report-times-fails $(REPORT_TIME_LEVELS:%=report-times-%)

$(REPORT_TIME_LEVELS:%=report-times-%): report-times-%:
	mkdir -p $(REPORT_TIMES)
	set -o pipefail; signoff run signoff/$*.toml --only lock,design,bench --out $(REPORT_TIMES)/$* \
		-j $(REPORT_TIME_JOBS) 2>&1 | tee $(REPORT_TIMES)/$*.log
	! grep -E '^(FAIL|ERROR) ' $(REPORT_TIMES)/$*.log

report-times: $(REPORT_TIME_LEVELS:%=report-times-%)
	set -o pipefail; python3 scripts/report_times.py --runs $(REPORT_TIMES) $(REPORT_TIME_LEVELS) \
		| tee $(REPORT_TIMES)/report_times.txt

# Copies of B3's and A0's logs: one full report line cut short and one run's log removed at B3, and every full
# report line removed at A0. Each must give its own FAIL line.
REPORT_TIMES_DAMAGED = $(REPORT_TIMES)/damaged

report-times-fails: report-times-elmvale_csi report-times-elmvale_csi_eco4
	rm -rf $(REPORT_TIMES_DAMAGED)
	mkdir -p $(REPORT_TIMES_DAMAGED)/elmvale_csi/bench $(REPORT_TIMES_DAMAGED)/elmvale_csi_eco4/bench
	cp $(REPORT_TIMES)/elmvale_csi/bench/run.*.log $(REPORT_TIMES_DAMAGED)/elmvale_csi/bench/
	cp $(REPORT_TIMES)/elmvale_csi_eco4/bench/run.*.log $(REPORT_TIMES_DAMAGED)/elmvale_csi_eco4/bench/
	sed -i '0,/^full report/s/ cycles, / cycles /' '$(REPORT_TIMES_DAMAGED)/elmvale_csi_eco4/bench/run.test=rank4.log'
	rm '$(REPORT_TIMES_DAMAGED)/elmvale_csi_eco4/bench/run.test=short.log'
	sed -i '/^full report/d' $(REPORT_TIMES_DAMAGED)/elmvale_csi/bench/run.*.log
	! python3 scripts/report_times.py --runs $(REPORT_TIMES_DAMAGED) elmvale_csi elmvale_csi_eco4 \
		> $(REPORT_TIMES_DAMAGED)/report_times.txt
	cat $(REPORT_TIMES_DAMAGED)/report_times.txt
	grep -q "^FAIL report times: .*/run.test=rank4.log: unparsed line 'full report [0-9]*: [0-9]* cycles [0-9]* lane" \
		$(REPORT_TIMES_DAMAGED)/report_times.txt
	grep -q '^FAIL report times: elmvale_csi_eco4: missing log .*/run.test=short.log$$' \
		$(REPORT_TIMES_DAMAGED)/report_times.txt
	grep -q '^FAIL report times: elmvale_csi: no full report measured$$' $(REPORT_TIMES_DAMAGED)/report_times.txt
