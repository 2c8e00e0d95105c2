#!/bin/bash
# The slice partition's flow through legal placement, then sign-off's early checks on it
# (unconstrained endpoints, names that match nothing) and its macro and supply checks
# Macros and supplies are judged on the legal placement: in the global placement's database the
# cells are not yet legalised and overlap the macros.
set -u
cd "$(dirname "$0")/.."
placed=build/flow/tlu_slice/results/asap7/tlu_slice/base/3_place.odb

if make place-tlu_slice > build/ci/place_tlu_slice.log 2>&1; then
    echo "ci: PASS flow tlu_slice through legal placement"
else
    tail -30 build/ci/place_tlu_slice.log
    echo "ci: FAIL flow tlu_slice through legal placement"
    exit 1
fi
status=0
scripts/ci_signoff.sh early tlu_slice $placed || status=1
out=build/ci/layout_tlu_slice
signoff run signoff/tlu_slice.toml -j 4 --only macros,grid -D odb=$placed --out $out > $out.log 2>&1
if [ $? -eq 0 ]; then
    echo "ci: PASS macros and supplies of the placed slice"
else
    tail -20 $out.log
    echo "ci: FAIL macros and supplies of the placed slice (log in $out.log)"
    status=1
fi
scripts/ci_floorplan.sh tlu_slice $placed || status=1
exit $status
