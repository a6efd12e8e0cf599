# Own checks on the final netlists: scan shift, four-state reset
# simulation and clean-read latency

OWN_CHECKS_BUILD ?= build/own-checks
OWN_PARTITION_NETLIST ?= build/flow/results/asap7/ldc_partition/base/6_final.v
OWN_TOP_NETLIST ?= build/flow/results/asap7/shale_ldc/eco/6_final.v

OWN_NETLISTS = --partition $(OWN_PARTITION_NETLIST) --top $(OWN_TOP_NETLIST)

.PHONY: scan-shift reset-xsim read-latency own-checks-selftest

scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(OWN_NETLISTS) \
	    --work $(OWN_CHECKS_BUILD)/scan_shift

reset-xsim:
	python3 scripts/reset_xsim/reset_xsim.py $(OWN_NETLISTS) \
	    --work $(OWN_CHECKS_BUILD)/reset_xsim

read-latency:
	python3 scripts/read_latency.py $(OWN_NETLISTS) \
	    --work $(OWN_CHECKS_BUILD)/read_latency

# Bad inputs, each of which must fail
# Every case in tests/cases/CHECK/ is a sed script for one netlist. Its
# header names the netlist and a text that the failing run must print, so a
# run that fails for another reason does not count.
OWN_SELFTEST = $(OWN_CHECKS_BUILD)/selftest

own-checks-selftest:
	@passed=0; failed=0; \
	expect_fail() { \
	    name=$$1; expected=$$2; shift 2; \
	    mkdir -p $(OWN_SELFTEST)/$$name; \
	    "$$@" --work $(OWN_SELFTEST)/$$name/work > $(OWN_SELFTEST)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q " FAIL" $(OWN_SELFTEST)/$$name.log \
	            && grep -qF -- "$$expected" $(OWN_SELFTEST)/$$name.log; then \
	        echo "selftest $$name: failed as expected"; passed=$$((passed + 1)); \
	    else \
	        echo "selftest $$name: exit $$status, expected a failure showing '$$expected'"; \
	        tail -n 5 $(OWN_SELFTEST)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	}; \
	for case in tests/cases/scan_shift/*.sed tests/cases/reset_xsim/*.sed tests/cases/read_latency/*.sed; do \
	    check=$$(basename $$(dirname $$case)); name=$$check-$$(basename $$case .sed); \
	    target=$$(sed -n 's/^# netlist: //p' $$case); expected=$$(sed -n 's/^# expect: //p' $$case); \
	    partition=$(OWN_PARTITION_NETLIST); top=$(OWN_TOP_NETLIST); \
	    mkdir -p $(OWN_SELFTEST)/$$name; \
	    if [ "$$target" = partition ]; then \
	        partition=$(OWN_SELFTEST)/$$name/ldc_partition.v; sed -f $$case $(OWN_PARTITION_NETLIST) > $$partition; \
	        original=$(OWN_PARTITION_NETLIST); edited=$$partition; \
	    else \
	        top=$(OWN_SELFTEST)/$$name/shale_ldc.v; sed -f $$case $(OWN_TOP_NETLIST) > $$top; \
	        original=$(OWN_TOP_NETLIST); edited=$$top; \
	    fi; \
	    if [ ! -s $$edited ] || cmp -s $$original $$edited; then \
	        echo "selftest $$name: the edit did not apply to $$original"; failed=$$((failed + 1)); continue; \
	    fi; \
	    case $$check in \
	        scan_shift) script=scripts/scan_shift/scan_shift.py ;; \
	        reset_xsim) script=scripts/reset_xsim/reset_xsim.py ;; \
	        read_latency) script=scripts/read_latency.py ;; \
	    esac; \
	    expect_fail $$name "$$expected" python3 $$script --partition $$partition --top $$top; \
	done; \
	expect_fail read_latency-limit_5 "(limit 5)" python3 scripts/read_latency.py --limit 5 \
	    --partition $(OWN_PARTITION_NETLIST) --top $(OWN_TOP_NETLIST); \
	echo "selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
