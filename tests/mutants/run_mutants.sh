#!/usr/bin/env bash
# Mutation test of the clock-gate enables and operand isolation: each mutant
# of mutants.txt is applied to a copy of the checkout and run against its
# tests, and its outcome compared with the expected one. Exits 1 if a mutant
# does not apply, a test cannot run, or an outcome differs from the list.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MUTANT_OUT:-$root/build/mutants}
jobs=${MUTANT_JOBS:-2}
only=${MUTANT_ONLY:-}
list=$root/tests/mutants/mutants.txt
mkdir -p "$out"

trim() { sed 's/^ *//; s/ *$//' <<< "$1"; }

# Run one mutant; write its outcome to $out/NAME.result
run_mutant() {
  local name=$1 file=$2 expression=$3 tests=$4
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  (cd "$root" && tar --exclude=./build --exclude=./.git -cf - .) | tar -C "$copy/" -xf -
  sed -i -e "$expression" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "not-applied" > "$out/$name.result"
    return
  fi
  diff "$root/$file" "$copy/$file" > "$out/$name.diff"
  local test outcome=survived
  for test in $tests; do
    case $test in
      pair)  UNIT_OUT=$copy/build/pair "$copy/tests/unit/run_pair.sh" ;;
      fma)   UNIT_OUT=$copy/build/fma "$copy/tests/unit/run_fma.sh" ;;
      top)   UNIT_OUT=$copy/build/top JOBS=2 "$copy/tests/unit/run_top_units.sh" ;;
      bench) BENCH_OUT=$copy/build/tb "$copy/tests/run_bench.sh" ;;
      *)     echo "unknown test $test"; false ;;
    esac > "$out/$name.$test.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
      # A build that fails is no kill: the mutant must compile
      if grep -q "%Error" "$out/$name.$test.log" && ! grep -q "passed\|BENCH" "$out/$name.$test.log"; then
        outcome="build-failed($test)"
      else
        outcome="killed($test)"
      fi
      break
    fi
  done
  rm -rf "$copy"
  echo "$outcome" > "$out/$name.result"
}

names=()
declare -A expected
running=0
while IFS='@' read -r name file expression tests expect; do
  name=$(trim "$name")
  [[ -z $name || $name == \#* ]] && continue
  [[ -n $only && $name != $only ]] && continue
  names+=("$name")
  expected[$name]=$(trim "$expect")
  run_mutant "$name" "$(trim "$file")" "$(trim "$expression")" "$(trim "$tests")" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done < "$list"
wait

killed=0
survived=0
wrong=0
for name in "${names[@]}"; do
  result=$(cat "$out/$name.result" 2>/dev/null || echo "no-result")
  case $result in
    killed*) killed=$((killed + 1)); kind=killed ;;
    survived) survived=$((survived + 1)); kind=survives ;;
    *) kind=$result ;;
  esac
  mark=ok
  if [ "$kind" != "${expected[$name]}" ]; then
    mark="differs from the expected ${expected[$name]}"
    wrong=$((wrong + 1))
  fi
  printf '%-20s %-20s %s\n' "$name" "$result" "$mark"
done
echo "run_mutants: ${#names[@]} mutants, $killed killed, $survived survived, $wrong differ from the list"
[ ${#names[@]} -gt 0 ] && [ $wrong -eq 0 ]
