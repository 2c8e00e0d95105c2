#!/bin/bash
# Sign-off's source checks, coverage and mutants on the top, and its early checks on every level
# usage: scripts/ci_signoff.sh design | early LEVEL FILE
set -u
cd "$(dirname "$0")/.."

case "$1" in
design)
    out=build/ci/top
    signoff run signoff/tlu_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $out > $out.log 2>&1
    ;;
early)
    level=$2
    out=build/ci/early_$level
    signoff run signoff/$level.toml -j 4 --early "$3" --out $out > $out.log 2>&1
    ;;
*)
    echo "usage: $0 design | early LEVEL FILE"
    exit 2
    ;;
esac
status=$?
tail -25 $out.log
if [ $status -eq 0 ]; then
    echo "ci: PASS signoff $*"
else
    echo "ci: FAIL signoff $* (log in $out.log)"
fi
exit $status
