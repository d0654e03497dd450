#!/usr/bin/env bash
# Runs every check of make test side by side, then prints one line per check
# and the totals. A check named in tests/known_misses.txt may fail and is
# reported as a listed miss; if it passes, the run fails until the list is
# brought up to date.
set -u

cd "$(dirname "$0")/.."
mkdir -p build/checks
rm -f build/checks/*.result
misses=$(grep -v '^#' tests/known_misses.txt | awk '{print $1}')
names=()

# CHECKS may name a subset, for a quick run by hand
selected() {
  local wanted=" ${CHECKS:-} "
  [ -z "${CHECKS:-}" ] || [[ "${wanted//-/_}" == *" $1 "* ]]
}

# one check, its exit status and time left in build/checks/NAME.result
run_one() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/checks/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "build/checks/$name.result"
}

# The checks run in the background, and each group runs its checks in order,
# because synthesis feeds the device fit.
group() {
  local members=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do members+=("$1"); shift; done
  shift
  (
    for name in "${members[@]}"; do
      selected "$name" || continue
      eval "run_one $name \${COMMAND_$name}"
    done
  ) &
  for name in "${members[@]}"; do selected "$name" && names+=("$name"); done
}

COMMAND_model_tests="env PYTHONPATH=model python3 -m pytest -q model"
COMMAND_lint="make lint"
COMMAND_units="make units"
COMMAND_clocks="make clocks"
COMMAND_testbench="make -C tests/tb smoke"
COMMAND_synthesis="make synth"
COMMAND_pins="make pincheck"
COMMAND_device_fit="make ci-pack"
COMMAND_flash_layout="make flash-bad"
COMMAND_run_report="make report-check"
COMMAND_crossings="make crossing-check"
COMMAND_release_rule="make release-check"
COMMAND_planted_faults="python3 scripts/mutate.py run"

group synthesis device_fit --
group testbench --
group units --
group planted_faults --
group model_tests lint clocks pins flash_layout run_report crossings release_rule --
wait

passed=0
failed=0
listed=0
summary=()

for name in "${names[@]}"; do
  shown=${name//_/-}
  echo "== $shown"
  tail -n 15 "build/checks/$name.log" 2> /dev/null
  if [ ! -f "build/checks/$name.result" ]; then
    failed=$((failed + 1))
    summary+=("FAIL         $shown left no result")
    continue
  fi
  read -r status seconds < "build/checks/$name.result"

  known=no
  for miss in $misses; do
    [ "$miss" = "$shown" ] && known=yes
  done

  if [ "$status" -eq 0 ] && [ $known = no ]; then
    passed=$((passed + 1))
    summary+=("pass         $shown (${seconds} s)")
  elif [ "$status" -eq 0 ]; then
    failed=$((failed + 1))
    summary+=("FAIL         $shown passes but is listed as a miss in tests/known_misses.txt (${seconds} s)")
  elif [ $known = yes ]; then
    listed=$((listed + 1))
    summary+=("listed miss  $shown, exit $status, see tests/known_misses.txt (${seconds} s)")
  else
    failed=$((failed + 1))
    summary+=("FAIL         $shown, exit $status, log build/checks/$name.log (${seconds} s)")
  fi
done

echo
printf '%s\n' "${summary[@]}"
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ ${#names[@]} -gt 0 ]
