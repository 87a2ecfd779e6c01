"""Run the detailed router's own design-rule check on a routed database and summarize its markers.

    python3 scripts/router_check.py DATABASE.odb OUTDIR [THREADS]

OUTDIR receives the Tcl script, the log and the router's report (drt::check_drc); the summary
counts markers by rule, layer and kind of net (clock when every source net's name holds 'clk')
and says how many lie between different nets. The check is the router's, on its LEF rules; it is
not sign-off's drc. It fails when OpenROAD fails, the report is missing or a marker cannot be read.
Sign-off's drc check (the kit's deck) is the one that judges the layout.
"""
import collections
import os
import re
import subprocess
import sys

MARKER = re.compile(r"(?P<kind>[^\n]+)\n\s*srcs:(?P<srcs>[^\n]*)\n\s*bbox = \([-\d.]+, [-\d.]+\) - "
                    r"\([-\d.]+, [-\d.]+\) on Layer (?P<layer>\S+)\s*$")


def summarize(report):
    text = open(report).read()
    if text.strip() and not text.startswith("violation type: "):
        raise SystemExit(f"{report}: does not start with a marker")
    rows = collections.Counter()
    nets = collections.defaultdict(set)
    between = 0
    for number, block in enumerate(text.split("violation type: ")[1:], 1):
        match = MARKER.match(block.strip())
        if not match:
            raise SystemExit(f"{report}: marker {number} cannot be read: {block.strip()[:200]!r}")
        srcs = match["srcs"].split()
        if not srcs:
            raise SystemExit(f"{report}: marker {number} names no source")
        between += len(set(srcs)) > 1
        key = (match["kind"].strip(), match["layer"], "clock" if all("clk" in s for s in srcs) else "signal")
        rows[key] += 1
        nets[key].update(srcs)
    lines = [f"{sum(rows.values())} markers, {between} between different nets"]
    for key in sorted(rows):
        lines.append(f"  {key[0]:14s} {key[1]:7s} {key[2]:6s} nets {len(nets[key]):4d}  markers {rows[key]:4d}")
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    database, outdir = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    threads = sys.argv[3] if len(sys.argv) == 4 else "4"
    if not os.path.isfile(database):
        raise SystemExit(f"no database {database}")
    os.makedirs(outdir, exist_ok=True)
    report = os.path.join(outdir, "router_check.rpt")
    if os.path.exists(report):
        os.remove(report)
    script = os.path.join(outdir, "router_check.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nset_thread_count {threads}\n"
                     f"drt::check_drc -output_file {{{report}}}\nexit\n")
    with open(os.path.join(outdir, "router_check.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"openroad ended with {result.returncode} (log in {outdir})")
    if not os.path.isfile(report):
        raise SystemExit(f"openroad wrote no report {report}")
    print(f"{os.path.basename(database)}: {summarize(report)}")


if __name__ == "__main__":
    main()
