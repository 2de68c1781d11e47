#!/bin/sh
# ----------------------------------------------------------------------
# check.sh  Build and run one Murphi verifier
# ----------------------------------------------------------------------
#
# check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or the text of the property that must be reported
# as violated. Expected failures run on one thread, so that the trace is
# the shortest one.

set -u

model=$1
name=$2
expect=$3
shift 3

out=build/murphi
limit=${MODEL_TIME_LIMIT:-600}

fail() {
    echo "model $name: FAIL, $*"
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur not found (apt-get install rumur)"
command -v cc >/dev/null 2>&1 || fail "cc not found"
[ -f "$model" ] || fail "no model $model"
mkdir -p $out

# variant
cp "$model" $out/$name.m
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $key *:\) [^;]*;/\1 $value;/" $out/$name.m
    grep -q "^  $key *: $value;" $out/$name.m || fail "no constant $key in $model"
done

# generate and compile
threads=""
[ "$expect" = pass ] || threads="--threads 1"
rumur $threads --pack-state off --output $out/$name.c $out/$name.m \
    > $out/$name.rumur.log 2>&1 || fail "rumur error, see $out/$name.rumur.log"
cc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread \
    > $out/$name.cc.log 2>&1 || fail "cc error, see $out/$name.cc.log"

# verify
start=$(date +%s)
timeout $limit $out/$name > $out/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time limit of $limit s reached"

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' $out/$name.log)
[ -n "$states" ] || fail "no state count in $out/$name.log"
result=$( { sed -n '/error trace for the error/{n;n;p;q}' $out/$name.log
            grep -m1 -e 'violated' -e 'not hit' $out/$name.log; } | head -1 | sed 's/^[[:space:]]*//')
summary="$states states, $seconds s"

if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "$result ($summary), see $out/$name.log"
    grep -q "No error found" $out/$name.log || fail "no verdict in $out/$name.log"
    echo "model $name: pass ($summary)"
else
    [ $status -ne 0 ] || fail "expected \"$expect\" to fail, but no error found ($summary)"
    case "$result" in
        *"$expect"*) echo "model $name: fails as expected, $result ($summary)" ;;
        *) fail "expected \"$expect\", got \"$result\" ($summary)" ;;
    esac
fi
