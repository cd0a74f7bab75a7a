#!/usr/bin/env bash
# ============================================================================
# test_check_floorplan.sh : floorplan check on a good and a bad layout
# ============================================================================
set -u
cd "$(dirname "$0")/.."

cell_lef="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
passed=0
failed=0

run_case() {
  local case_dir=tests/cases/$1
  python3 scripts/check_floorplan.py \
    --def "$case_dir/placed.def" --targets "$case_dir/targets.toml" \
    --config "$case_dir/config.mk" --bank-config "$case_dir/bank_config.mk" \
    --lef "$cell_lef" --lef "$case_dir/mini.lef"
}

# Good layout: every check passes
if output=$(run_case floorplan_good) && ! grep -q '^FAIL' <<<"$output"; then
  echo "PASS floorplan_good"
  passed=$((passed + 1))
else
  echo "$output"
  echo "FAIL floorplan_good: the check rejected a good layout"
  failed=$((failed + 1))
fi

# Bad layout: the run fails, and on each fault put into it
faults=("bank u_bank_3" "sram " "keep-out" "pin sides" "signal layers" "bank routing layer" "chain 5")
output=$(run_case floorplan_bad)
status=$?
missed=()
for fault in "${faults[@]}"; do
  grep -q "^FAIL  $fault" <<<"$output" || missed+=("$fault")
done
if [ "$status" -ne 0 ] && [ "${#missed[@]}" -eq 0 ]; then
  echo "PASS floorplan_bad"
  passed=$((passed + 1))
else
  echo "$output"
  echo "FAIL floorplan_bad: exit $status, faults not reported: ${missed[*]:-none}"
  failed=$((failed + 1))
fi

echo "check_floorplan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
