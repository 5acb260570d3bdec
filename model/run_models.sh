#!/usr/bin/env bash
# Protocol model checks

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/model"
limit=300
threads=${MODEL_THREADS:-4}

usage() {
  echo "usage: $0 [--old-case1 | --set MODEL:CONSTANT=VALUE]"
  echo "  --old-case1  check the slice pipeline under the superseded lookup rule;"
  echo "               the model must find a counterexample, so the run fails"
  echo "  --set        check one model with one constant changed"
}

override=""
case "${1:-}" in
  "") ;;
  --old-case1) override="slice_pipe:OLD_CASE1_RULE=true" ;;
  --set) override="${2:-}" ;;
  *) usage; exit 2 ;;
esac
if [ "${MODEL_OLD_CASE1:-0}" = 1 ]; then
  override="slice_pipe:OLD_CASE1_RULE=true"
fi
if [ -n "$override" ] && ! [[ "$override" =~ ^(l2_link|slice_pipe):[A-Z0-9_]+=[a-z0-9]+$ ]]; then
  usage
  exit 2
fi

# Check the tools
if ! command -v rumur > /dev/null; then
  echo "model: rumur is not installed (apt-get install -y rumur)"
  exit 1
fi
command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
command -v timeout > /dev/null || { echo "model: timeout is missing"; exit 1; }
mkdir -p "$work"
echo "model: $(rumur --version)"

# Copy a model with one constant set, and fail if the constant is absent
set_constant() {
  local source=$1 target=$2 name=$3 value=$4
  sed -E "s/^([[:space:]]*$name:)[[:space:]]*[A-Za-z0-9]+;/\1 $value;/" "$source" > "$target"
  if ! grep -Eq "^[[:space:]]*$name: $value;" "$target"; then
    echo "model: constant $name not found in $source"
    return 1
  fi
}

# Generate, compile and run one model
check() {
  local name=$1 source=$2
  local log="$work/$name.log"

  echo "model: $name: generating C"
  if ! rumur --threads "$threads" --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    cat "$work/$name.rumur.log"
    echo "model: $name: FAIL (rumur did not generate the verifier)"
    return 1
  fi

  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    echo "model: $name: FAIL (verifier did not compile)"
    return 1
  fi

  echo "model: $name: checking, limit $limit s"
  local start=$SECONDS status
  set +e
  timeout "$limit" "$work/$name" 2>&1 | tee "$log" \
    | grep --line-buffered -E "^[[:space:]]*thread 0: [0-9]+000000 states" \
    | sed -u "s/^[[:space:]]*thread 0: /model: $name: thread 0: /"
  status=${PIPESTATUS[0]}
  set -e
  local elapsed=$((SECONDS - start))

  local summary
  summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | sed -e 's/^[[:space:]]*//' -e 's/\.$//' || true)
  if [ $status -eq 124 ]; then
    echo "model: $name: FAIL (time limit of $limit s reached, see $log)"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$summary" ]; then
    sed -n '/error trace for the error/,/End of the error trace/p' "$log" \
      | awk 'NR > 1 && !message && NF { sub(/^[[:space:]]+/, ""); print; message = 1; next } /^(Startstate|Rule)/' > "$work/$name.trace"
    head -60 "$work/$name.trace"
    echo "model: $name: FAIL (exit $status, $summary, full trace in $log)"
    return 1
  fi
  echo "model: $name: PASS ($summary, wall $elapsed s)"
}

failed=0

if [ -z "$override" ]; then
  check l2_link "$root/model/l2_link.m" || failed=1
  check slice_pipe "$root/model/slice_pipe.m" || failed=1
else
  model=${override%%:*}
  setting=${override#*:}
  name="${model}_$(echo "${setting%%=*}" | tr 'A-Z' 'a-z')"
  set_constant "$root/model/$model.m" "$work/$name.m" "${setting%%=*}" "${setting#*=}"
  check "$name" "$work/$name.m" || failed=1
fi

if [ $failed = 0 ]; then
  echo "MODEL PASS"
else
  echo "MODEL FAIL"
fi
exit $failed
