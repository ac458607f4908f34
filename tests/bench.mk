# Reference model and testbench

PYTHON ?= python3
BENCH_OUT ?= build/signoff-bench

.PHONY: model bench bench-tile bench-crossing

# Regenerate the test vectors from the reference model
model:
	$(PYTHON) model/make_vectors.py

# Run the testbench on the RTL through sign-off
bench:
	signoff run signoff/cgra_top.toml --only lock,design,bench --out $(BENCH_OUT)

bench-tile:
	signoff run signoff/cgra_tile.toml --only lock,design,bench --out $(BENCH_OUT)-tile

# Check the register-port crossing words on every bench run
CROSSING_OUT ?= build/bench-crossing

bench-crossing:
	OUT=$(CROSSING_OUT) bash tests/bench/crossing.sh

# Count the cycles of the first register accesses in Verilator and in Icarus Verilog, which must agree
BENCH_ACCESS_OUT ?= build/bench-access

.PHONY: bench-access-cycles bench-access-cycles-bad
bench-access-cycles:
	OUT=$(BENCH_ACCESS_OUT) bash tests/bench/access_cycles.sh

# The counts differ when the bench drives the register port at the cfg_clk edge itself: a copy of the bench
# whose cfg_step has lost its quarter-period wait
bench-access-cycles-bad:
	@mkdir -p $(BENCH_ACCESS_OUT)-bad
	sed '/task automatic cfg_step/,/endtask/{/#(cfg_period \/ 4.0);/d}' tests/bench/cgra_top_bench.sv > $(BENCH_ACCESS_OUT)-bad/cgra_top_bench.sv
	@if cmp -s tests/bench/cgra_top_bench.sv $(BENCH_ACCESS_OUT)-bad/cgra_top_bench.sv; then echo "FAIL $@: the copy is not altered"; exit 1; fi
	@if OUT=$(BENCH_ACCESS_OUT)-bad/run BENCH=$(BENCH_ACCESS_OUT)-bad/cgra_top_bench.sv bash tests/bench/access_cycles.sh; then \
	    echo "BAD INPUT NOT CAUGHT: $@"; exit 1; else echo "$@: failed as expected"; fi

# Both resets together inside a register access, in Verilator and in Icarus Verilog at both periods
BENCH_OVERLAP_OUT ?= build/bench-overlap

.PHONY: bench-reset-overlap bench-reset-overlap-bad
bench-reset-overlap:
	OUT=$(BENCH_OVERLAP_OUT) bash tests/bench/reset_overlap.sh

# The probe fails on a copy of the RTL whose register port front end keeps its handshake state through
# cfg_rst_n, so that an access cut by the resets can still raise cfg_ack or leave the port hung
bench-reset-overlap-bad:
	@rm -rf $(BENCH_OVERLAP_OUT)-bad && mkdir -p $(BENCH_OVERLAP_OUT)-bad/rtl
	cp rtl/*.v $(BENCH_OVERLAP_OUT)-bad/rtl/
	sed -i '0,/state <= IDLE;/s//state <= state;/' $(BENCH_OVERLAP_OUT)-bad/rtl/cgra_reg_port.v
	@if cmp -s rtl/cgra_reg_port.v $(BENCH_OVERLAP_OUT)-bad/rtl/cgra_reg_port.v; then echo "FAIL $@: the copy is not altered"; exit 1; fi
	@if OUT=$(BENCH_OVERLAP_OUT)-bad/run RTL=$(BENCH_OVERLAP_OUT)-bad/rtl bash tests/bench/reset_overlap.sh; then \
	    echo "BAD INPUT NOT CAUGHT: $@"; exit 1; else echo "$@: failed as expected"; fi

# Register-port capture and column rate tests in Verilator and in Icarus Verilog
BENCH_FIXES_OUT ?= build/bench-fixes
BAD_CAPTURE = $(BENCH_FIXES_OUT)-bad/capture
BAD_RATE = $(BENCH_FIXES_OUT)-bad/rate

.PHONY: bench-fixes bench-fixes-bad
bench-fixes:
	OUT=$(BENCH_FIXES_OUT) bash tests/bench/capture_rate.sh

# Each test must fail on a copy of the RTL that has its fault back: a register port front end that takes its command
# at every idle edge and its reset from the registered copy alone, and a stream output whose full read-ahead queue
# ignores the cycle's pops. A run that cannot be made fails the target.
bench-fixes-bad:
	@rm -rf $(BENCH_FIXES_OUT)-bad && mkdir -p $(BAD_CAPTURE) $(BAD_RATE)
	cp rtl/*.v $(BAD_CAPTURE)/
	sed -i '0,/if (port_reset) begin/s//if (!reset_n) begin/' $(BAD_CAPTURE)/cgra_reg_port.v
	sed -i '0,/if (port_reset) begin/s//if (!reset_n) begin/' $(BAD_CAPTURE)/cgra_reg_port.v
	sed -i 's/if (cfg_req & command_open) begin/if (state == IDLE) begin/' $(BAD_CAPTURE)/cgra_reg_port.v
	@if [ "$$(grep -c 'if (!reset_n) begin' $(BAD_CAPTURE)/cgra_reg_port.v)" != 2 ] || \
	    ! grep -q 'if (state == IDLE) begin' $(BAD_CAPTURE)/cgra_reg_port.v; then \
	    echo "FAIL $@: the register port copy is not altered"; exit 1; fi
	cp rtl/*.v $(BAD_RATE)/
	sed -i "s/wire issue = waiting & (!full | (queue_pop\[c\] != 2'd0));/wire issue = waiting \& !full;/" $(BAD_RATE)/cgra_stream_out.v
	@if cmp -s rtl/cgra_stream_out.v $(BAD_RATE)/cgra_stream_out.v; then echo "FAIL $@: the stream output copy is not altered"; exit 1; fi
	@OUT=$(BAD_CAPTURE)/run RTL=$(BAD_CAPTURE) bash tests/bench/capture_rate.sh regport > $(BAD_CAPTURE).log; \
	    status=$$?; cat $(BAD_CAPTURE).log; \
	    if [ $$status -eq 0 ]; then echo "BAD INPUT NOT CAUGHT: $@, regport passes on the altered register port"; exit 1; \
	    elif [ $$status -ne 1 ] || ! grep -q 'so the write left on the pins was performed' $(BAD_CAPTURE).log; then \
	    echo "FAIL $@: regport did not run to its check on the altered register port"; exit 1; fi
	@OUT=$(BAD_RATE)/run RTL=$(BAD_RATE) bash tests/bench/capture_rate.sh bubbles > $(BAD_RATE).log; \
	    status=$$?; cat $(BAD_RATE).log; \
	    if [ $$status -eq 0 ]; then echo "BAD INPUT NOT CAUGHT: $@, bubbles passes on the altered stream output"; exit 1; \
	    elif [ $$status -ne 1 ] || ! grep -q 'the last result beat was taken' $(BAD_RATE).log; then \
	    echo "FAIL $@: bubbles did not run to its check on the altered stream output"; exit 1; fi
	@echo "$@: failed as expected"
