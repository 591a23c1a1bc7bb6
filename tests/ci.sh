#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
skipped=0
failures=()
skips=()
start_all=$SECONDS

# Run one step, record its outcome and go on either way
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    step_passed=1
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    step_passed=0
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Record a step that cannot be judged yet
skip() {
  skipped=$((skipped + 1))
  skips+=("$1 ($2)")
  echo "=== $1"
  echo "--- $1: skipped, $2"
}

# Install the commands that a fresh machine may lack
install_missing() {
  local entry packages=()
  for entry in make:make tclsh:tcl cmp:diffutils md5sum:coreutils; do
    if ! command -v "${entry%%:*}" > /dev/null; then
      packages+=("${entry#*:}")
    fi
  done
  if ((${#packages[@]})); then
    echo "installing ${packages[*]}"
    apt-get update -q && apt-get install -y -q --no-install-recommends "${packages[@]}" || return 1
  fi
  local command
  tools/check_commands.sh || return 1
  for command in python3 verilator signoff make tclsh cmp md5sum; do
    command -v "$command" > /dev/null || { echo "missing: $command"; return 1; }
  done
  echo "all commands present"
}

# Compare the committed cases with a fresh run of their generator
check_cases() {
  local generated file name count=0 differ=0
  generated=$(mktemp -d)
  python3 model/gen_cases.py --out "$generated" > /dev/null || return 1
  for file in "$generated"/*; do
    [[ -f $file ]] || continue
    name=$(basename "$file")
    count=$((count + 1))
    if ! cmp -s "$file" "tests/cases/$name"; then
      echo "tests/cases/$name is missing or differs from the generator's output"
      differ=$((differ + 1))
    fi
  done
  rm -rf "$generated"
  echo "$count generated files compared, $differ differ"
  ((count > 0 && differ == 0))
}

# Run sign-off: any verdict but FAIL or ERROR stands
signoff_step() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" --out "$out" -j 8 "$@" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  ((status == 0)) && grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$out.log"
}

# Give the tools a home of their own if there is none
if [[ -z ${HOME:-} || ! -d $HOME || ! -w $HOME ]]; then
  HOME=$(mktemp -d)
  export HOME
fi
mkdir -p build/ci

step "machine set-up" install_missing

# Check that a dry run of sign-off only prints its recipe
dry_run_signoff() {
  local before=absent
  [[ -e build/signoff ]] && before=present
  mkdir -p build/ci
  make -n signoff > build/ci/dry_run_signoff.log 2>&1 || { tail -5 build/ci/dry_run_signoff.log; return 1; }
  grep -q "^signoff run signoff/conure_vpu.toml" build/ci/dry_run_signoff.log || { echo "no sign-off run in the printed recipe"; return 1; }
  if [[ $before == absent && -e build/signoff ]]; then
    echo "make -n signoff created build/signoff"
    return 1
  fi
  echo "make -n signoff printed $(wc -l < build/ci/dry_run_signoff.log) lines and ran nothing"
}

# Check the reference model and the cases it writes
step "dry run of sign-off" dry_run_signoff
step "model self-test" python3 model/test_model.py
step "cases match their generator" check_cases

# Check that the power-up reset sequence clears every start state
step "power-up reset sequence" env POWERUP_OUT=build/ci/powerup tests/powerup/run.sh

# Unit tests of the units and levels, two-state and four-state
step "unit tests" make unit
step "four-state unit tests" make unit-four-state

# Check sources and bench of each level, then the bench's coverage and its
# catch of mutants
for level in vpu_pair conure_vpu; do
  step "sign-off lock, design and bench: $level" \
    signoff_step "signoff/$level.toml" "build/ci/$level" --only lock,design,bench
  if ((step_passed)); then
    step "sign-off coverage and mutants: $level" \
      signoff_step "signoff/$level.toml" "build/ci/${level}_mutants" --only coverage,mutants
  else
    skip "sign-off coverage and mutants: $level" "the bench fails"
  fi
done

# Lay out the partition and prove its netlist
step "partition flow through placement, with its checks" make ci-flow
step "partition finished with its views, top through placement, with its floorplan and grid check" make ci-top-flow
step "equivalence of the placed partition netlist to its RTL" make ci-equivalence

# Judge constraints and taps early, the top on its synthesized netlist
step "early sign-off: vpu_pair" \
  signoff_step signoff/vpu_pair.toml build/ci/vpu_pair_early --early build/flow/vpu_pair/place.def
step "top synthesis, partitions as black boxes" make ci-top-synth
step "early sign-off: conure_vpu" \
  signoff_step signoff/conure_vpu.toml build/ci/conure_vpu_early --early build/ci/conure_vpu_synth/synth.v

# Summarize
echo "=== summary after $((SECONDS - start_all)) s"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
for name in "${skips[@]}"; do
  echo "skipped: $name"
done
if ((skipped)); then
  echo "$passed passed, $failed failed, $skipped skipped"
else
  echo "$passed passed, $failed failed"
fi
((failed == 0))
