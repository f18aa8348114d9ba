# a self-checking testbench $(1) of files $(2) in the simulator, in four states from reset, with the
# cell models listed in file $(3) and the plusargs $(4), in folder $(5). The folder's status file
# holds the simulator's exit status and the run's seconds. The last line must be BENCH PASS; a run
# past BENCH_RUN_TIMEOUT seconds fails.
BENCH_RUN_TIMEOUT := 600
define run_bench
	mkdir -p $(5)
	start=$$(date +%s); \
	  timeout $(BENCH_RUN_TIMEOUT) poppy sim --threads 1 --build-threads 1 -nospecify -f $(3) $(2) --top $(1) $(4) \
	    > $(5)/sim.log 2>&1 && status=0 || status=$$?; \
	  echo "$$status $$(($$(date +%s) - start))" > $(5)/status
	test "$$(cut -d ' ' -f 1 $(5)/status)" = 0 \
	  || { tail -30 $(5)/sim.log; echo "FAIL $(5): the simulator ended with status $$(cut -d ' ' -f 1 $(5)/status)"; exit 1; }
	tail -1 $(5)/sim.log | grep -qx 'BENCH PASS' || { tail -30 $(5)/sim.log; echo "FAIL $(5): the last line is not BENCH PASS"; exit 1; }
endef

# the same for a run whose probes report after the bench has ended: the log must hold BENCH PASS and
# no BENCH FAIL, wherever they stand
define run_bench_probed
	mkdir -p $(5)
	start=$$(date +%s); \
	  timeout $(BENCH_RUN_TIMEOUT) poppy sim --threads 1 --build-threads 1 -nospecify -f $(3) $(2) --top $(1) $(4) \
	    > $(5)/sim.log 2>&1 && status=0 || status=$$?; \
	  echo "$$status $$(($$(date +%s) - start))" > $(5)/status
	test "$$(cut -d ' ' -f 1 $(5)/status)" = 0 \
	  || { tail -30 $(5)/sim.log; echo "FAIL $(5): the simulator ended with status $$(cut -d ' ' -f 1 $(5)/status)"; exit 1; }
	grep -qx 'BENCH PASS' $(5)/sim.log && ! grep -q 'BENCH FAIL' $(5)/sim.log \
	  || { tail -30 $(5)/sim.log; echo "FAIL $(5): the bench did not pass"; exit 1; }
endef
