#!/usr/bin/env bash
# Murphi model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/murphi}
limit=${MODEL_TIME_LIMIT:-300}

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur is the Debian package rumur, install it with apt-get)" >&2
    exit 2
  fi
done

# Runs as name|model|constants|threads|expected errors. A run with expected errors has one of the
# model's rules taken back and must stop on one of them. One thread keeps the search
# breadth-first, so such a run shows the same shortest counterexample every time.
runs=(
  "log_messages|log_messages||0|"
  "log_dispatch|log_dispatch||0|"
  "messages_no_inbound_flush|log_messages|FLUSH_INBOUND=false|1|at most one erase in flight per channel"
  "messages_no_hold|log_messages|HOLD_UNTIL_NOTICE=false|1|at most one erase in flight per channel"
  "messages_flush_abandons_one_page|log_messages|FLUSH_ENDS_AT_ABANDONED_PAGE=false|1|deadlock;the recording closes or the replay ends"
  "messages_index_by_start|log_messages|INDEX_BY_TAIL=false|1|closing index names a record whose tail page was not programmed"
  "messages_program_no_match|log_messages|PROGRAM_MATCH=MATCH_NONE|1|an acknowledged page has a clean copy at its address"
  "messages_erase_address_match|log_messages|ERASE_READ_MATCH=MATCH_ADDRESS|1|at most one erase in flight per channel"
  "messages_read_address_match|log_messages|ERASE_READ_MATCH=MATCH_ADDRESS RECORD_START=false|1|ring page overwritten while it is present or owned by another page"
  "messages_log_before_preparation|log_messages|PREPARED_START=false|1|page logged before the preparation ended"
  "messages_one_erased_block|log_messages|POOL_TARGET=1|1|a retry finds an erased block after at most one fault"
  "messages_no_erase_withdrawal|log_messages|WITHDRAW_ERASES_AT_POWER_FAIL=false|1|erase started after power fail"
  "messages_stop_keeps_erases|log_messages|WITHDRAW_ERASES_AT_STOP=false|1|erase started after a stop in the preparation"
  "dispatch_no_interlock|log_dispatch|PAGE_INTERLOCK=false CHANNEL_INTERLOCK=false|1|at most one descriptor of a page in flight per attempt"
  "dispatch_no_page_interlock|log_dispatch|PAGE_INTERLOCK=false|1|ring page overwritten while a program of it is in flight"
  "dispatch_no_channel_interlock|log_dispatch|CHANNEL_INTERLOCK=false|1|flash page programmed twice without erase"
)

mkdir -p "$out"
summary="$out/summary.txt"
printf '%-36s %10s %11s %5s  %s\n' run states rules s result > "$summary"
passed=0
failed=0

# Write a model with some constants changed, given as NAME=VALUE
plant() {
  local source=$1 target=$2 pair
  shift 2
  cp "$source" "$target"
  for pair in "$@"; do
    if ! grep -q "^  ${pair%%=*} : " "$target"; then
      echo "model: constant ${pair%%=*} not found in $source" >&2
      return 1
    fi
    sed -i "s/^  ${pair%%=*} : .*;/  ${pair%%=*} : ${pair#*=};/" "$target"
  done
}

# Generate and compile one verifier
build() {
  local name=$1 model=$2 constants=$3 threads=$4
  rm -f "$out/$name" "$out/$name.c"
  plant "$here/$model.m" "$out/$name.m" $constants &&
  rumur --deadlock-detection stuck --threads "$threads" --output "$out/$name.c" "$out/$name.m" \
    > "$out/$name.rumur.log" 2>&1 &&
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1
}

# Run one verifier and judge its result
check() {
  local name=$1 expected=$2 log="$out/$1.log" status states rules seconds found result message
  local IFS_saved=$IFS

  echo "model: $name: running, limit $limit s"
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  read -r states rules seconds < <(sed -n 's/^\t*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\./\1 \2 \3/p' "$log" | tail -n 1)
  found=$(grep -A 2 -e 'error trace for the error' -e 'violated' "$log" \
          | grep -v -e 'error trace for the error' -e '^--$' -e '^\s*$' | head -n 1 | sed 's/^\s*//')
  [ -n "$found" ] || found=$(grep -m 1 -e 'liveness property' "$log" | sed 's/^\s*//')

  if [ "$status" -eq 124 ]; then
    result="FAIL time-out after $limit s"
  elif [ -z "${states:-}" ]; then
    result="FAIL no result line (exit status $status)"
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      result="pass"
    else
      result="FAIL $found"
    fi
  elif [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log"; then
    result="FAIL caught by another check: $found"
    IFS=';'
    for message in $expected; do
      case "$found" in
        *"$message"*) result="pass, caught: $found" ;;
      esac
    done
    IFS=$IFS_saved
  else
    result="FAIL planted fault not caught"
  fi

  printf '%-36s %10s %11s %5s  %s\n' "$name" "${states:--}" "${rules:--}" "${seconds:--}" "$result" >> "$summary"
  echo "model: $name: ${states:--} states, ${rules:--} rules, ${seconds:--} s: $result"
  if [ -z "$expected" ]; then
    grep 'cover "' "$log" | sed "s/^\s*/model: $name: /"
  fi
  case "$result" in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Build every verifier side by side
echo "model: generating and compiling ${#runs[@]} verifiers in $out"
for run in "${runs[@]}"; do
  IFS='|' read -r name model constants threads expected <<< "$run"
  build "$name" "$model" "$constants" "$threads" &
done
wait

# Run them one at a time, each on the whole machine
for run in "${runs[@]}"; do
  IFS='|' read -r name model constants threads expected <<< "$run"
  if [ -x "$out/$name" ] && [ "$out/$name" -nt "$out/$name.c" ]; then
    check "$name" "$expected"
  else
    echo "model: $name: build failed, see $out/$name.rumur.log and $out/$name.gcc.log"
    printf '%-36s %10s %11s %5s  %s\n' "$name" - - - "FAIL build" >> "$summary"
    failed=$((failed + 1))
  fi
done

cat "$summary"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
