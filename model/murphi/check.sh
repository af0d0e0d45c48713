#!/bin/sh
# Build one Murphi model configuration with rumur and run it.
# usage: check.sh MODEL NAME DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is empty when the run must find no error, otherwise a text that the error must contain.
set -eu

model=$1
name=$2
deadlock=$3
expect=$4
shift 4

out=build/model
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "$name: FAIL, rumur is not installed (Debian package rumur)"
  exit 1
fi

# constant overrides
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
done

rumur --threads 4 --deadlock-detection "$deadlock" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 || {
  cat "$out/$name.rumur.log"
  echo "$name: FAIL, rumur could not translate the model"
  exit 1
}
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# a run past five minutes counts as a failure
start=$(date +%s)
status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, timed out after $seconds s"
  exit 1
fi

if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  grep -A2 "error trace for" "$out/$name.log" || tail -n 5 "$out/$name.log"
  echo "$name: FAIL, see $out/$name.log"
  exit 1
fi

# a variant with a rule switched off must still show its counterexample
if [ "$status" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
  echo "$name: counterexample found as expected ($expect), $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\""
exit 1
