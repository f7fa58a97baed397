#!/usr/bin/env bash
# The floorplan check must fail on the placed partition with the spare group
# nearest the core's centre taken out, and name the distance it misses.
set -euo pipefail

build=${BUILD_ROOT:-build}
stage=${STAGE:-7_detail_place}
placed=$build/osp_chan/$stage.def
work=${WORK:-$build/osp_chan/tests}
bad=$work/spare_group_removed.def
mkdir -p "$work"

# Every cell, net and pin of the group goes, and the section counts follow.
group=$(python3 - "$placed" "$bad" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
if not die:
    sys.exit("no DIEAREA")
middle_x = (int(die[1]) + int(die[3])) / 2
middle_y = (int(die[2]) + int(die[4])) / 2
places = {}
for name, x, y in re.findall(r"^\s*- (spare\d+)_\S+ \S+ \+ \w+ \( (\d+) (\d+) \)", text, re.M):
    places.setdefault(name, (int(x), int(y)))
if not places:
    sys.exit("no spare group")
group = min(places, key=lambda name: abs(places[name][0] - middle_x) + abs(places[name][1] - middle_y))


def without_group(section):
    head, body = section.split(";", 1)
    entries = re.split(r"(?m)^(?=\s*- )", body)
    kept = [entry for entry in entries
            if not re.match(rf"\s*- {group}_", entry)]
    kept = [re.sub(rf"\( {group}_\S+ \S+ \)\s*", "", entry) for entry in kept]
    count = sum(1 for entry in kept if re.match(r"\s*- ", entry))
    return re.sub(r"\d+", str(count), head, count=1) + ";" + "".join(kept)


for section in ("COMPONENTS", "NETS"):
    match = re.search(rf"^{section} \d+ ;.*?^END {section}", text, re.M | re.S)
    text = text[:match.start()] + without_group(match.group(0)) + text[match.end():]
open(sys.argv[2], "w").write(text)
print(group)
EOF
)
if [ -z "$group" ] || grep -q -- "- ${group}_" "$bad"; then
  echo "floorplan check test: FAIL, no spare group was taken out of $placed"
  exit 1
fi

if LEVEL=osp_chan STAGE=$stage DEF=$bad ${OPENROAD:-openroad} -exit -no_init \
    scripts/floorplan_check.tcl > "$work/spare_group_removed.log" 2>&1; then
  echo "floorplan check test: FAIL, the check passed the partition without $group"
  exit 1
fi
if ! grep -E "FAIL  [0-9]+ logic cells within [0-9.]+ um of a whole spare group" "$work/spare_group_removed.log"; then
  echo "floorplan check test: FAIL, the check failed but not on the spare distance"
  grep "FAIL" "$work/spare_group_removed.log" | head -5
  tail -5 "$work/spare_group_removed.log"
  exit 1
fi
echo "floorplan check test: pass, the partition without $group is refused"
