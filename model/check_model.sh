#!/bin/sh
# ----------------------------------------------------------------------------
# check_model.sh  Generate, compile and run one protocol model
# ----------------------------------------------------------------------------

set -u

# model, run name, constants as NAME=VALUE, error that a seeded fault expects
model=$1
run=$2
settings=$(echo $3)
expected=${4:-}

: "${BUILD:?}" "${RUMUR:=rumur}" "${CC:=cc}" "${CFLAGS:=-O2 -mcx16 -pthread}"
: "${THREADS:=2}" "${TIME_LIMIT:=300}"

fail() {
    echo "$run: FAIL: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Tool and folder
# ----------------------------------------------------------------------------

command -v "$RUMUR" >/dev/null 2>&1 \
    || fail "$RUMUR not found (install the Debian package rumur)"
command -v timeout >/dev/null 2>&1 || fail "timeout not found"
mkdir -p "$BUILD" || fail "cannot make $BUILD"

source="$BUILD/$run.m"
log="$BUILD/$run.log"

# ----------------------------------------------------------------------------
# Model with its constants set
# ----------------------------------------------------------------------------

cp "$model.m" "$source" || fail "cannot copy $model.m"
for setting in $settings; do
    name=${setting%%=*}
    value=${setting#*=}
    matches=$(grep -c "^  $name *: *[A-Za-z0-9]*;" "$source")
    [ "$matches" -eq 1 ] || fail "no single constant $name in $model.m"
    sed -i "s/^\(  $name *: *\)[A-Za-z0-9]*;/\1$value;/" "$source"
done

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

"$RUMUR" --quiet --colour off --threads "$THREADS" \
    --deadlock-detection stuttering \
    --output "$BUILD/$run.c" "$source" || fail "rumur rejected $model.m"
$CC $CFLAGS -o "$BUILD/$run" "$BUILD/$run.c" || fail "the checker did not compile"

start=$(date +%s.%N)
timeout "$TIME_LIMIT" "$BUILD/$run" >"$log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

[ "$status" -ne 124 ] || fail "time limit of $TIME_LIMIT s reached (log $log)"

explored=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\) in .*/\1/p' "$log")
reason=$(awk '
    /error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }
    /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }
    /cover .* not hit/ { sub(/^[ \t]+/, ""); print; exit }
' "$log")

if [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
        echo "$run: pass, $explored, $seconds s ($settings)"
        exit 0
    fi
    fail "${reason:-checker exit status $status}, $explored (log $log)"
fi

# A seeded fault passes only when the checker stops on its own error
if [ "$status" -ne 0 ] && echo "$reason" | grep -qF "$expected"; then
    echo "$run: fault found as expected: $reason, $explored, $seconds s"
    exit 0
fi
fail "seeded fault not reported as '$expected' (got '${reason:-nothing}', log $log)"
