#!/bin/bash
# Usage: scripts/release.sh [RESULTS]   (from a clean checkout of the release commit, with an empty build folder)
set -u -o pipefail
commit=$(git rev-parse --short HEAD) || exit 1
out=build/release
failed=()
fail() { echo "release: $*"; exit 1; }

[ -z "$(git status --porcelain)" ] || fail "the checkout has local changes"
[ ! -e build/flow ] || fail "build/flow exists; a release starts from an empty build folder"
mkdir -p $out

# Every level, sign-off and own checks
make signoff > $out/make_signoff.log 2>&1 || failed+=("make signoff")
tail -3 $out/make_signoff.log

# Hand-off, from the unchanged checkout
for level in bwl_channel bwl_top; do
  make DESIGN=$level handoff > $out/handoff_$level.log 2>&1 || failed+=("handoff of $level")
  manifest=build/handoff/$level/MANIFEST.txt
  if [ ! -s $manifest ] || grep -q 'with local changes' $manifest; then
    failed+=("manifest of $level")
  fi
done
[ -z "$(git status --porcelain)" ] || failed+=("the build changed the checkout")

# Record runs rewrite runs/signoff.csv, so they run in a checkout of their own
# that reads the same build folder. It and the runs' folders stay outside the
# build folder, which sign-off copies with its link. The channel's runs go
# first, then the top's two side by side (three top runs at once ran the
# machine out of memory).
results=${1:-/var/tmp/bwl-release-$commit}
record=$results/checkout
rm -rf $results && mkdir -p $results
git clone -q --no-local "$(pwd)" $record && git -C $record checkout -q $commit || fail "record checkout"
ln -s "$(realpath build)" $record/build
run() {
  (cd $record && signoff run signoff/$1.toml --$2 --out $results/$2/$1 > $results/$2_$1.log 2>&1)
  local status=$?
  tail -1 $results/$2_$1.log
  return $status
}
run bwl_channel record || failed+=("record run of bwl_channel")
run bwl_channel release || failed+=("release run of bwl_channel")
run bwl_top record &
record_top=$!
run bwl_top release || failed+=("release run of bwl_top")
wait $record_top || failed+=("record run of bwl_top")
cp $record/runs/signoff.csv $results/signoff.csv

echo "release of $commit: views in build/handoff, sign-off runs and signoff.csv to commit in $results"
if [ ${#failed[@]} -gt 0 ]; then
  printf 'release: failed: %s\n' "${failed[@]}"
  exit 1
fi
