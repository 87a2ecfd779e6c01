#!/bin/bash
# usage: [SIGNOFF_DIR=build/ofp/signoff] scripts/analyses.sh [BUILD]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
build=${1:-build/ofp}
signoff_dir=${SIGNOFF_DIR:-$build/signoff}
out=$build/analyses
logs=$out/logs
database=$build/final.odb
openroad="openroad -no_init -exit"
failed=0

fail() {
    echo "analyses: FAIL: $*"
    failed=1
}

for path in "$database" "$build/final.spef" "$build/handoff/ofp_slow.spef" "$signoff_dir/report.json"; do
    [ -f "$path" ] || { echo "analyses: FAIL: missing $path"; exit 1; }
done
rm -rf "$out"
mkdir -p "$logs"

# power and IR drop of the sign-off run, as sign-off reported them
# A run without both checks, or of another database, cannot serve, so nothing else is run.
python3 - "$signoff_dir/report.json" "$database" > "$out/power_ir.txt" <<'EOF' || { echo "analyses: FAIL: no usable power and ir checks in $signoff_dir/report.json"; cat "$out/power_ir.txt"; exit 1; }
import hashlib, json, sys
report_path, database = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))
checks = report["checks"]
for name in ("power", "ir"):
    if checks.get(name, {}).get("status") not in ("pass", "fail", "open"):
        sys.exit(f"check {name} did not run")
digest = hashlib.sha256(open(database, "rb").read()).hexdigest()
recorded = report["inputs"].get("build/ofp/final.odb")
print(f"sign-off run {report_path}, verdict {report['verdict']}, version {report['version']}")
print(f"final.odb {'matches' if recorded == digest else 'DIFFERS FROM'} the database of that run")
for name in ("power", "ir"):
    print(f"\n{name}: {checks[name]['status']}")
    for item in checks[name]["items"]:
        print(f"  {item['status']:5} {item['name']:18} {item['text']}")
    for note in checks[name].get("notes", []):
        print(f"  note: {note}")
print()
for figure, value in report["figures"].items():
    if figure.endswith("_mw") or figure.startswith("ir_drop") or figure.startswith("workload"):
        print(f"  {figure:24} {value:.4g}")
if recorded != digest:
    sys.exit("the sign-off run is of another final.odb")
EOF

# clock routing
# The report exits 1 while it counts exceptions, so only a missing table counts as a failure here.
DATABASE=$database REPORT=$logs/clock_route.rpt $openroad scripts/clock_route_report.tcl > "$logs/clock_route.log" 2>&1
if [ -s "$logs/clock_route.rpt" ]; then
    {
        grep -E '^[0-9]+ clock nets above|^FIGURE|^clock_route_report:' "$logs/clock_route.log"
        echo
        awk 'NR <= 2' "$logs/clock_route.rpt"
        grep 'exception' "$logs/clock_route.rpt" | head -n 20
    } > "$out/clock_route.txt"
else
    fail "clock routing report not written, see $logs/clock_route.log"
fi

# skew and insertion
DATABASE=$database SPEF=$build/final.spef REPORT=$logs/clock.rpt $openroad scripts/clock_report.tcl > "$logs/clock.log" 2>&1
status=$?
if [ -s "$logs/clock.rpt" ]; then
    grep -vE '^\[INFO|^OpenROAD|^Features|^This program|^Components' "$logs/clock.log" | grep -vE '^\s*$' | tail -n 20 > "$out/clock.txt"
    [ $status -eq 0 ] || echo "clock_report exited $status" >> "$out/clock.txt"
else
    fail "clock report not written, see $logs/clock.log"
fi

# SRAM read paths and input timing
for corner in slow fast; do
    DATABASE=$database SPEF=$build/final.spef CORNER=$corner REPORT=$out/sram_paths_$corner.txt \
        $openroad scripts/sram_paths.tcl > "$logs/sram_paths_$corner.log" 2>&1 \
        || fail "SRAM paths at $corner, see $logs/sram_paths_$corner.log"
done

# best-lag loop and butterfly at the slow corner
DATABASE=$database SPEF=$build/handoff/ofp_slow.spef REPORT=$logs/named_paths.rpt \
    $openroad scripts/named_paths.tcl > "$logs/named_paths.log" 2>&1 \
    || fail "named paths, see $logs/named_paths.log"
if [ -s "$logs/named_paths.rpt" ]; then
    awk '/^$/ { exit } { print }' "$logs/named_paths.rpt" > "$out/named_paths.txt"
    echo >> "$out/named_paths.txt"
    awk '/^== lag_loop/ { shown = 1 } /^== butterfly_read/ { shown = 0 } shown' "$logs/named_paths.rpt" >> "$out/named_paths.txt"
fi

# scan shift through every chain
scripts/scan_shift.sh "$database" > "$logs/scan_shift.log" 2>&1
status=$?
grep -vE '^\s*$' "$logs/scan_shift.log" | tail -n 12 > "$out/scan_shift.txt"
[ $status -eq 0 ] || fail "scan shift, see $logs/scan_shift.log"

ls "$out"
if [ $failed -ne 0 ]; then
    echo "analyses: FAIL"
    exit 1
fi
echo "analyses: written to $out"
