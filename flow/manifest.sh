#!/bin/bash
# Usage: manifest.sh OUTPUT SIGNOFF_REPORT FILE...
set -euo pipefail
output=$1
report=$2
shift 2

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit (with uncommitted changes)"
fi
if [ -f "$report" ]; then
  verdict=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["verdict"], "release" if r.get("release") else "")' "$report")
  run="$report, verdict $verdict, written $(date -u -r "$report" '+%Y-%m-%d %H:%M UTC')"
else
  run="none: no sign-off report at $report"
fi

{
  echo "UNBRX hand-off views, configuration ${CONFIG:-unbrx}"
  echo "commit: $commit"
  echo "sign-off run: $run"
  echo
  printf '%-24s %12s  %s\n' file bytes sha256
  for file in "$@"; do
    [ -s "$file" ] || { echo "manifest: $file is missing or empty" >&2; exit 1; }
    printf '%-24s %12d  %s\n' "$(basename "$file")" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
} > "$output.new"
mv "$output.new" "$output"
