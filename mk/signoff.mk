# make signoff: every level of A0 from its sources to GDS, the A1 respin made from it, sign-off of
# both revisions at each level, then the project's own checks. The waves run in order. Within a wave
# the lanes (split by commas) run side by side, each on NUM_THREADS, and the steps of a lane (split by
# plus signs) run one after another. The REC's build is the longest step and the top waits for it, so
# the slice's sign-off and respin run beside it, and the REC's respin beside the top. No two sign-off
# runs with --record overlap, since each rewrites its rows of runs/signoff.csv. Every step runs even
# when one before it failed, and the run fails at the end if any did. signoff exits 0 on an open
# verdict, so a sign-off step counts as failed unless its verdict line says PASS.
SIGNOFF_WAVES ?= views-slc+signoff-slc+a1-slc+signoff-slc-a1,views-rec \
	a1-rec,signoff-rec+gds-darter+report-darter+signoff-darter+targets+verify \
	signoff-rec-a1+a1-darter+signoff-darter-a1+a1-checks
SIGNOFF_LOG := build/signoff-run

.PHONY: signoff signoff-darter

# the top reads the partitions' reports, since its levels check wants a whole run at each level
signoff-darter: gds-darter report-darter
	signoff run signoff/darter.toml --out build/signoff/darter --record

signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/summary.txt $(SIGNOFF_LOG)/*.failed
	@begin=$$(date +%s); \
	for wave in $(SIGNOFF_WAVES); do \
	  for lane in $$(echo $$wave | tr , ' '); do \
	    for step in $$(echo $$lane | tr + ' '); do \
	      start=$$(date +%s); \
	      if ! $(MAKE) --no-print-directory $$step NUM_THREADS=$(NUM_THREADS) > $(SIGNOFF_LOG)/$$step.log 2>&1; then \
	        verdict=FAIL; touch $(SIGNOFF_LOG)/$$step.failed; \
	      elif grep '^SIGNOFF ' $(SIGNOFF_LOG)/$$step.log | grep -qv '^SIGNOFF PASS '; then \
	        verdict=OPEN; touch $(SIGNOFF_LOG)/$$step.failed; \
	      else \
	        verdict=PASS; \
	      fi; \
	      echo "$$verdict  $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(SIGNOFF_LOG)/summary.txt; \
	      grep -h '^SIGNOFF ' $(SIGNOFF_LOG)/$$step.log || true; \
	    done & \
	  done; \
	  wait; \
	done; \
	echo "wall time $$(( $$(date +%s) - begin )) s" | tee -a $(SIGNOFF_LOG)/summary.txt; \
	! ls $(SIGNOFF_LOG)/*.failed > /dev/null 2>&1
