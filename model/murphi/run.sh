#!/bin/sh
# Murphi model runs

# A model lists its known-bad variants as lines of the form
#   -- flaw N fails "message"
# and selects them with a constant line "  FLAW: 0;". Each variant must fail
# with that message, which shows that the check can fail at all. Variants
# run on one thread, so that the search and its shortest trace are the same
# on every run.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
limit=300
threads=4
required="tag_order credit"

passed=0
failed=0

note() {
  printf '%s\n' "$*"
}

pass() {
  passed=$((passed + 1))
  note "PASS $1"
}

fail() {
  failed=$((failed + 1))
  note "FAIL $1"
}

# Run a verifier under the time limit and echo its progress every 20 s.
run_verifier() {
  log=$2
  timeout "$limit" "$1" > "$log" 2>&1 &
  pid=$!
  start=$(date +%s)
  while kill -0 "$pid" 2> /dev/null; do
    sleep 2
    now=$(date +%s)
    if [ $(( (now - start) % 20 )) -lt 2 ] && [ "$now" -gt "$start" ]; then
      last=$(grep -E 'states explored|liveness constraints' "$log" | tail -n 2 | head -n 1 | sed 's/^[[:space:]]*//')
      [ -n "$last" ] && note "    $((now - start)) s: $last"
    fi
  done
  wait "$pid"
  return $?
}

# Generate and compile one model file into $out/NAME with THREADS threads.
build() {
  note "  generate $2.c"
  if ! rumur --threads "$3" --output "$out/$2.c" "$1" > "$out/$2.rumur.log" 2>&1; then
    sed 's/^/    /' "$out/$2.rumur.log"
    return 1
  fi
  note "  compile $2"
  if ! gcc -O2 -mcx16 -o "$out/$2" "$out/$2.c" -lpthread > "$out/$2.gcc.log" 2>&1; then
    sed 's/^/    /' "$out/$2.gcc.log"
    return 1
  fi
  return 0
}

# Check tools
if ! command -v rumur > /dev/null 2>&1; then
  note "FAIL rumur is not installed (apt package rumur)"
  exit 1
fi
if ! command -v gcc > /dev/null 2>&1; then
  note "FAIL gcc is not installed"
  exit 1
fi
mkdir -p "$out"

# Collect models, the required ones first
models=""
for name in $required; do
  if [ -f "$here/$name.m" ]; then
    models="$models $name"
  else
    fail "$name: model/murphi/$name.m is missing"
  fi
done
for file in "$here"/*.m; do
  [ -f "$file" ] || continue
  name=$(basename "$file" .m)
  case " $models " in
    *" $name "*) ;;
    *) models="$models $name" ;;
  esac
done

for name in $models; do
  source="$here/$name.m"
  note "model $name"

  # Check the model itself
  if ! build "$source" "$name" "$threads"; then
    fail "$name: does not build"
    continue
  fi
  note "  run $name (limit $limit s, $threads threads)"
  begin=$(date +%s)
  run_verifier "$out/$name" "$out/$name.log"
  status=$?
  seconds=$(( $(date +%s) - begin ))
  summary=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    fail "$name: timed out after $limit s"
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    pass "$name: $summary (${seconds} s wall)"
  else
    grep -m 1 -A 2 'error trace for' "$out/$name.log" | sed 's/^/    /'
    fail "$name: exit status $status, see $out/$name.log"
  fi

  # Check that each known-bad variant fails as listed
  flaws=$(sed -n 's/^-- flaw \([0-9][0-9]*\) fails "\(.*\)"$/\1|\2/p' "$source")
  [ -n "$flaws" ] || continue
  if ! grep -q '^  FLAW: 0;' "$source"; then
    fail "$name: flaws listed but no line '  FLAW: 0;'"
    continue
  fi
  printf '%s\n' "$flaws" > "$out/$name.flaws"
  while IFS='|' read -r number message; do
    variant="${name}_flaw$number"
    note "  variant $variant, expected to fail with \"$message\""
    sed "s/^  FLAW: 0;/  FLAW: $number;/" "$source" > "$out/$variant.m"
    if ! build "$out/$variant.m" "$variant" 1; then
      fail "$variant: does not build"
      continue
    fi
    run_verifier "$out/$variant" "$out/$variant.log"
    status=$?
    if [ "$status" -eq 124 ]; then
      fail "$variant: timed out after $limit s"
    elif [ "$status" -ne 0 ] && grep -q 'error trace for' "$out/$variant.log" &&
         grep -F -q "$message" "$out/$variant.log"; then
      pass "$variant: failed as expected"
    elif [ "$status" -eq 0 ]; then
      fail "$variant: passed, so the check cannot see this flaw"
    else
      grep -m 1 -A 2 'error trace for' "$out/$variant.log" | sed 's/^/    /'
      fail "$variant: failed with another error (status $status)"
    fi
  done < "$out/$name.flaws"
done

note "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
