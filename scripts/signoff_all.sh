#!/usr/bin/env bash
# ----------------------------------------------------------------
# signoff_all.sh   Sign-off runs of every release, SIDE at a time
# ----------------------------------------------------------------
# Usage: scripts/signoff_all.sh SIDE JOBS RELEASE...
#
# Runs `make signoff-RELEASE` for each release named, in the order given,
# with at most SIDE of them at once; a release starts as soon as a place
# is free. With SIDE = 1 they run one after another with the make
# variables as they are; with more, each gets SIGNOFF_JOBS=JOBS. Each run
# writes build/signoff-RELEASE.log and build/signoff-RELEASE.status. All
# run to the end, then the verdict lines of each log are printed, and the
# script fails if any run failed or left no status.

set -u
side=$1
jobs=$2
shift 2
case $side in
    ''|*[!0-9]*|0) echo "signoff_all: SIDE must be a whole number of at least 1, not '$side'"; exit 2 ;;
esac

running=0
for release in "$@"; do
    if [ "$running" -ge "$side" ]; then
        wait -n
        running=$((running - 1))
    fi
    rm -f build/signoff-$release.status
    echo "signoff-$release: started $(date -u +%H:%M:%S), log build/signoff-$release.log"
    if [ "$side" -eq 1 ]; then
        extra=()
    else
        extra=(SIGNOFF_JOBS="$jobs")
    fi
    (
        make --no-print-directory signoff-$release "${extra[@]}" > build/signoff-$release.log 2>&1
        echo $? > build/signoff-$release.status
    ) &
    running=$((running + 1))
done
wait

status=0
for release in "$@"; do
    code=$(cat build/signoff-$release.status 2>/dev/null)
    if [ "$code" = 0 ]; then result=passed; else result="failed (status ${code:-missing})"; status=1; fi
    echo "==== signoff-$release: $result, log ended $(date -u -r build/signoff-$release.log +%H:%M:%S)"
    grep -E "^(SIGNOFF |FAIL |own check failed|release 1.2 own checks|ECO own checks|own checks: )" \
        build/signoff-$release.log
done
exit $status
