# a self-checking testbench $(1) of files $(2) in the simulator, with the cell models listed in file
# $(3), and every register and memory of module $(4) started from random values drawn from seed $(5),
# with the plusargs $(6), in folder $(7). The folder's status file holds the simulator's exit status
# and the run's seconds. The last line must be BENCH PASS; a run past RANDOM_START_TIMEOUT seconds
# fails. The simulator names a two-state part that it found with the note "--two-state is a trial:
# it runs at plain pace"; without a part, the note reads "--two-state is a trial in this release" and
# the design starts from X, so a run without the first note fails.
RANDOM_START_TIMEOUT := 600
define run_random_start
	mkdir -p $(7)
	start=$$(date +%s); \
	  timeout $(RANDOM_START_TIMEOUT) poppy sim --threads 1 --build-threads 1 --seed $(5) --two-state=random:$(5) \
	    --two-state-module $(4) -nospecify -f $(3) $(2) --top $(1) $(6) > $(7)/sim.log 2>&1 && status=0 || status=$$?; \
	  echo "$$status $$(($$(date +%s) - start))" > $(7)/status
	test "$$(cut -d ' ' -f 1 $(7)/status)" = 0 \
	  || { tail -30 $(7)/sim.log; echo "FAIL $(7): the simulator ended with status $$(cut -d ' ' -f 1 $(7)/status)"; exit 1; }
	tail -1 $(7)/sim.log | grep -qx 'BENCH PASS' || { tail -30 $(7)/sim.log; echo "FAIL $(7): the last line is not BENCH PASS"; exit 1; }
	grep -q '^poppy: note: --two-state is a trial: it runs at plain pace' $(7)/sim.log \
	  || { grep '^poppy:' $(7)/sim.log; echo "FAIL $(7): the simulator found no module $(4) to start from random values"; exit 1; }
endef
