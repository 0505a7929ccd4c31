#!/bin/sh
# Check one Murphi model at one configuration with rumur.
# usage: run.sh MODEL.m NAME [CONSTANT=VALUE ...]
set -eu

model=$1
name=$2
shift 2
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"
if ! command -v rumur > /dev/null; then
  echo "model $name: rumur not found (Debian package rumur)" >&2
  exit 1
fi

# Set the configuration constants
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$build/$name.m"; then
    echo "model $name: no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*/  $constant: $value;/" "$build/$name.m"
done

# Generate and compile the verifier
echo "model $name: $*"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Check, keeping the log
start=$(date +%s)
if "$build/$name" > "$build/$name.log" 2>&1; then
  status=PASS
else
  status=FAIL
fi
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
echo "model $name: $status, ${states:-no} states, $seconds s"
if [ "$status" = FAIL ]; then
  grep -A2 "error trace for\|not hit\|violated\|deadlock" "$build/$name.log" | head -8 >&2
  echo "model $name: trace in $build/$name.log" >&2
  exit 1
fi
