#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove.sh
# Revision 6's RTL against revision 5's, in two steps
# ------------------------------------------------------------------------------

# prove.sh GOLDEN_SRC CANDIDATE_SRC WORK [--bad]
# Step 1: every RTL file but the scoreboard is the same in both copies.
# Step 2: the two scoreboards are equal at their ports after reset (miter.sv,
# k-induction). Without --bad both steps must pass; with --bad the candidate
# copy carries a faulty scoreboard too, and both steps must fail.
set -u
golden=$1
candidate=$2
work=$3
mode=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
changed=rtl/fbuf_scoreboard.sv
wall=${PROOF_WALL:-1800}

rm -rf "$work" && mkdir -p "$work/proof"

# Step 1
identity=0
golden_files=$(cd "$golden" && find rtl -type f | sort)
candidate_files=$(cd "$candidate" && find rtl -type f | sort)
if [ "$golden_files" != "$candidate_files" ]; then
    echo "step 1: the two copies hold different RTL files"
    identity=1
fi
for file in $golden_files; do
    [ "$file" = "$changed" ] && continue
    if ! cmp -s "$golden/$file" "$candidate/$file"; then
        echo "step 1: $file differs"
        identity=1
    fi
done
[ "$identity" -eq 0 ] && echo "step 1: every RTL file but $changed is the same"

# Step 2
fault=()
[ "$mode" = "--bad" ] && fault=(--fault)
python3 "$here/proof_copies.py" --golden "$golden/$changed" --candidate "$candidate/$changed" \
    --out "$work/proof" "${fault[@]}" || exit 1
cp "$golden/rtl/fbuf_pkg.sv" "$here/miter.sv" "$here/scoreboard.sby" "$work/proof/"
(cd "$work/proof" && timeout "$wall" sby -f scoreboard.sby > sby.log 2>&1)
proof=$?
tail -n 2 "$work/proof/sby.log"
echo "step 2: proof exit $proof (0 proved, 2 a counterexample)"

if [ "$mode" = "--bad" ]; then
    if [ "$identity" -eq 1 ] && [ "$proof" -eq 2 ]; then
        echo "PASS  both steps fail on the faulty copy"
        exit 0
    fi
    echo "FAIL  the faulty copy: step 1 status $identity (1 expected), proof exit $proof (2 expected)"
    exit 1
fi
if [ "$identity" -eq 0 ] && [ "$proof" -eq 0 ]; then
    echo "PASS  revision 6's RTL equals revision 5's at the ports"
    exit 0
fi
echo "FAIL  step 1 status $identity, proof exit $proof"
exit 1
