#!/usr/bin/env bash
# Netlist equivalence with eqcheck
set -euo pipefail

usage="usage: equivalence.sh [--hold PORT=VALUE]... [--remove PORT]... [--tie-pin CELL/PIN]... [--budget SECONDS] LEVEL NETLIST OUT_DIR"
holds=()
removed=()
tied=()
budget=600
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --hold) holds+=("$2") ;;
    --remove) removed+=("$2") ;;
    --tie-pin) tied+=("$2") ;;
    --budget) budget=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
if [[ $# -ne 3 ]]; then
  echo "$usage" >&2
  exit 2
fi
level=$1
netlist=$(realpath "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Work in the real folder, because eqcheck refuses a path through a link
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/eq"
mkdir -p "$work/eq"

# Read the level's top, sources, clocks and macros
mapfile -t design < <(python3 - "designs/$level.json" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(clock["port"] for clock in design["clocks"]))
print(" ".join(design["macros"]))
EOF
)
top=${design[0]}
read -ra files <<< "${design[1]}"
read -ra clocks <<< "${design[2]}"
read -ra macros <<< "${design[3]:-}"

# Take the slow-corner libraries of synthesis, less those of the macros
mapfile -t synthesis_libs < <(echo "source flow/$level.cfg.tcl; source flow/libs.tcl; puts [join [liberty_files SS] \n]" | tclsh)
libs=()
for lib in "${synthesis_libs[@]}"; do
  name=$(basename "$lib")
  keep=1
  for macro in "${macros[@]}"; do
    if [[ $name == "$macro".* || $name == "$macro"_* ]]; then
      keep=0
    fi
  done
  if ((keep)); then
    libs+=("$lib")
  fi
done

# Write the reference, with the macros as black boxes
echo "equivalence: writing the reference of $top"
ref_args=()
models=()
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for macro in "${macros[@]}"; do
  ref_args+=(--blackbox "$macro")
  models+=("rtl/$macro.sv")
done
for port in "${removed[@]}"; do
  ref_args+=(--remove-port "$port")
done
if ! gatesyn ref --top "$top" "${ref_args[@]}" --findings "$work/eq/findings.txt" \
    -o "$work/eq/ref.v" "${models[@]}" "${files[@]}" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  exit 4
fi

# Copy the netlist, turning each removed output into an inner wire
echo "equivalence: copying $netlist${removed[*]:+ without ${removed[*]}}"
cp "$netlist" "$work/eq/net.v"
for port in "${removed[@]}"; do
  sed -E -i \
    -e "1,/\);/{s/(^|[(,])[[:space:]]*$port[[:space:]]*,/\1/;s/,[[:space:]]*$port[[:space:]]*\)/)/}" \
    -e "s/^([[:space:]]*)output[[:space:]]+(\[[0-9]+:[0-9]+\][[:space:]]*)?$port[[:space:]]*;/\1wire \2$port;/" \
    "$work/eq/net.v"
  if sed -n '1,/);/p' "$work/eq/net.v" | grep -qw -- "$port" \
      || ! grep -Eq "^[[:space:]]*wire[[:space:]]+(\[[0-9]+:[0-9]+\][[:space:]]*)?$port;" "$work/eq/net.v"; then
    echo "equivalence: could not take $port off the netlist copy" >&2
    exit 4
  fi
done

# Tie the named pins of every instance of a cell low in the copy
for pair in "${tied[@]}"; do
  count=$(python3 tools/tie_pins.py "$work/eq/net.v" "${pair%%/*}" "${pair#*/}")
  echo "equivalence: tied ${pair#*/} of $count instances of ${pair%%/*} low"
  if ((count == 0)); then
    echo "equivalence: no instance of ${pair%%/*} with pin ${pair#*/}" >&2
    exit 4
  fi
done

# Fill in the job
quoted() {
  local item list=""
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "$list"
}
constants=""
for hold in "${holds[@]}"; do
  constants+="${constants:+, }${hold%%=*}: ${hold#*=}"
done
sed -e "s|@TOP@|$top|g" \
  -e "s|@LIBERTY@|$(quoted "${libs[@]}")|" \
  -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
  -e "s|@CONSTANTS@|$constants|" \
  -e "s|@BUDGET@|$budget|" \
  tools/equivalence.yaml > "$work/job.yaml"
if [[ -z $constants ]]; then
  sed -i '/^constants: {}$/d' "$work/job.yaml"
fi

# Prove, passing on exit 0 alone
echo "equivalence: proving $(basename "$netlist") equal to the RTL of $top within $budget s"
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee eq.log \
  | grep --line-buffered -E "search is at work|Found difference|diagnosis|Verdict" \
  | sed -u -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] /  /'
status=${PIPESTATUS[0]}
set -e
echo "equivalence: eqcheck exit $status, log in $work/eq.log"
exit "$status"
