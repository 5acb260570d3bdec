#!/usr/bin/env bash
# Continuous-integration steps

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
threads=${CI_THREADS:-8}
SIGNOFF_CMD=${SIGNOFF_CMD:-signoff}
passed=0
failed=0
failed_steps=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: $name FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
  grep -h "^SIGNOFF \|^FIGURE\|^floorplan check\|passed, .* failed" "$log_dir/$name.log" | sed 's/^/    /' | tail -n 5
}

# Judge the RTL, the testbench, its mutants and its coverage at both levels
step function-slice $SIGNOFF_CMD run signoff/lmu_slice.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/signoff_function_slice
step function-top $SIGNOFF_CMD run signoff/lmu_top.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/signoff_function_top

# Judge the 48 KB derivative's RTL and testbench copies at both levels. Coverage and mutants of the
# derivative run in its sign-off (make signoff-48k), since CI's time does not allow them here.
step rtl-48k make -s rtl-48k
step function-slice-48k $SIGNOFF_CMD run signoff/lmu_slice_48k.toml -j "$threads" --only lock,design,bench --out build/ci/signoff_function_slice_48k
step function-top-48k $SIGNOFF_CMD run signoff/lmu_top_48k.toml -j "$threads" --only lock,design,bench --out build/ci/signoff_function_top_48k

# Synthesize both levels and place the slice through global placement
step synth make -s synth
step slice-place make -s slice-ci

# Prove the placed slice netlist equal to its RTL
step equiv-slice make -s equiv-slice NETLIST=build/flow_slice/placed.v

# Hold each level's constraints to its limits
step early-slice $SIGNOFF_CMD run signoff/lmu_slice.toml -j "$threads" --early build/flow_slice/placed.def --out build/ci/signoff_early_slice
step early-top $SIGNOFF_CMD run signoff/lmu_top.toml -j "$threads" --early build/synth/lmu_top/synth.v --out build/ci/signoff_early_top

# Hold the placed slice to its floorplan and scan targets, and see the check fail on a bad case
step floorplan-slice make -s slice-floorplan-check
step floorplan-selftest make -s floorplan-check-selftest
step flow-selftest make -s slice-flow-selftest

# Run the project's own checks on the RTL and their bad-input cases
step reset-xcheck make -s reset-xcheck
step isolation-rtl make -s check-isolation-rtl
step isolation-synth make -s check-isolation
step checks-selftest make -s check-selftest
step views-selftest make -s check-views-small

# Synthesize the derivative, hold its constraints to its limits, and run its isolation audit, reset
# check and power-cycle simulations on its RTL and netlist
step synth-48k make -s synth-48k
step early-slice-48k $SIGNOFF_CMD run signoff/lmu_slice_48k.toml -j "$threads" --early build/48k/synth/lmu_slice/synth.v --out build/ci/signoff_early_slice_48k
step early-top-48k $SIGNOFF_CMD run signoff/lmu_top_48k.toml -j "$threads" --early build/48k/synth/lmu_top/synth.v --out build/ci/signoff_early_top_48k
step isolation-synth-48k make -s check-isolation-48k
step reset-xcheck-48k make -s reset-xcheck-48k
step power-cycle-48k make -s power-cycle-48k
step power-cycle-netlist-48k make -s power-cycle-netlist-48k
step bench-stride-48k make -s bench-stride-48k
step stride-selftest-48k make -s stride-selftest-48k

# Power the slices off with their outputs unknown, and shift through the slice chains
step power-cycle make -s power-cycle
step power-cycle-netlist make -s power-cycle-netlist
step power-cycle-selftest make -s power-cycle-selftest
step power-cycle-netlist-selftest make -s power-cycle-netlist-selftest
step scan-shift-slice make -s scan-shift-slice
step scan-shift-selftest make -s scan-shift-selftest

# Cut a BIST write with rst_csr_n at the edge that raises its request, with the code flops cleared
step reset-csr-edge make -s reset-csr-edge

echo "ci: failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
