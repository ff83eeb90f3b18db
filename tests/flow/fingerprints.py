#!/usr/bin/env python3
# ============================================================================
# fingerprints.py  Stage fingerprints of the implementation flow
# ============================================================================
"""Usage:
  fingerprints.py write WORK OUT.csv LABEL [--dumps DIR]
  fingerprints.py compare REFERENCE.csv WORK [--dumps DIR]

WORK is a build folder (build/matcher). The layout dumps go to DIR, by
default WORK/fingerprints. compare exits 1 at a departure and when a stage
cannot be read, dumped or parsed.
"""
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

BASE = "base"
STAGES = [
    ("1_synth", None),
    ("2_1_floorplan", "floorplan"),
    ("2_2_floorplan_macro", None),
    ("2_3_floorplan_tapcell", None),
    ("2_4_floorplan_pdn", None),
    ("3_1_place_gp_skip_io", None),
    ("3_2_place_iop", None),
    ("3_3_place_gp", "globalplace"),
    ("3_4_place_resized", "placeopt"),
    ("3_5_place_dp", "detailedplace"),
    ("4_1_cts", "cts"),
    ("5_1_grt", "globalroute"),
    ("5_2_route", "detailedroute"),
    ("5_3_fillcell", None),
    ("6_1_fill", None),
]
FIELDS = ["stage", "layout_sha1", "odb_sha1", "cells", "wire_um", "vias", "setup_ps", "hold_ps"]
FIGURES = FIELDS[3:]

# Four sessions of one thread each keep a check within four threads
SESSIONS = 4
DUMP_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_digest.tcl")
DUMP_TIMEOUT_S = 1800


class Unreadable(Exception):
    pass


def sha1_20(path):
    if not os.path.isfile(path):
        raise Unreadable("no database %s" % path)
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()[:20]


# ----------------------------------------------------------------------------
# Layout digests
# ----------------------------------------------------------------------------

def dump_layout(database, dump):
    """Dumps one database in its own openroad session, returns the dump's sha1."""
    if os.path.exists(dump):
        os.remove(dump)
    environment = dict(os.environ, LAYOUT_DB=database, LAYOUT_DUMP=dump)
    start = time.time()
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", DUMP_SCRIPT],
                                env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=DUMP_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Unreadable("the dump of %s took over %d s" % (database, DUMP_TIMEOUT_S))
    except OSError as error:
        raise Unreadable("openroad did not start: %s" % error)
    seconds = time.time() - start
    with open(dump + ".log", "w") as handle:
        handle.write(result.stdout)
    last = result.stdout.strip().splitlines()[-1:] or ["no output"]
    if result.returncode != 0 or "layout_digest: dump written" not in result.stdout:
        raise Unreadable("the dump of %s failed (status %d): %s"
                         % (database, result.returncode, last[0]))

    # An openroad error ends the script with status 0, so the dump counts
    # only when it ends with its closing line
    digest = hashlib.sha1()
    last_line = b""
    with open(dump, "rb") as handle:
        for line in handle:
            digest.update(line)
            last_line = line
    if last_line != b"end of dump\n":
        raise Unreadable("the dump of %s is cut short: %s" % (database, last[0]))
    return digest.hexdigest()[:20], seconds


def layout_digests(databases, dumps):
    """Maps each stage to its layout digest, dumping equal files once."""
    os.makedirs(dumps, exist_ok=True)
    by_checksum = {}
    for stage, (path, checksum) in databases.items():
        by_checksum.setdefault(checksum, []).append((stage, path))

    digests = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        jobs = {}
        for checksum, stages in by_checksum.items():
            stage, path = stages[0]
            dump = os.path.join(dumps, stage + ".dump")
            jobs[pool.submit(dump_layout, path, dump)] = stages
        failures = []
        for job in concurrent.futures.as_completed(jobs):
            stages = jobs[job]
            try:
                digest, seconds = job.result()
            except Unreadable as error:
                failures.append(str(error))
                continue
            names = ", ".join(stage for stage, _ in stages)
            print("fingerprints: layout of %s dumped in %.1f s" % (names, seconds))
            for stage, _ in stages:
                digests[stage] = digest
    if failures:
        raise Unreadable("; ".join(sorted(failures)))
    return digests


# ----------------------------------------------------------------------------
# Figures from the flow's metrics and the repair log
# ----------------------------------------------------------------------------

def metrics(path):
    if not os.path.isfile(path):
        raise Unreadable("no metrics file %s" % path)
    with open(path) as handle:
        return json.load(handle)


def figure(value):
    if value is None:
        return "-"
    if isinstance(value, float) and value.is_integer() and abs(value) > 1000:
        return str(int(value))
    return repr(value) if isinstance(value, float) else str(value)


def from_metrics(data, prefix):
    def first(*keys):
        for key in keys:
            if prefix + "__" + key in data:
                return data[prefix + "__" + key]
        return None
    return {
        "cells": figure(first("design__instance__count")),
        "wire_um": figure(first("route__wirelength", "global_route__wirelength",
                                "route__wirelength__estimated")),
        "vias": figure(first("route__vias", "global_route__vias")),
        "setup_ps": figure(first("timing__setup__ws")),
        "hold_ps": figure(first("timing__hold__ws")),
    }


def empty_row(stage):
    row = dict.fromkeys(FIELDS, "-")
    row["stage"] = stage
    return row


def repair_figures(work):
    log_path = os.path.join(work, "reports", "eco", "eco.log")
    if not os.path.isfile(log_path):
        raise Unreadable("no repair log %s" % log_path)
    wire = vias = after = None
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Total wire length = (\d+) um\.", line)
            if match:
                wire = match.group(1)
            match = re.match(r"Total number of vias = (\d+)\.", line)
            if match:
                vias = match.group(1)
            # The setup floor's session (restored) follows the route's (after)
            match = re.search(r"FLW-0991\] eco: (?:after|restored) +setup +(-?[\d.]+) ps, TNS +(-?[\d.]+) ps, "
                              r"hold +(-?[\d.]+) ps", line)
            if match:
                after = (match.group(1), match.group(3))
            elif "FLW-0991] eco: after" in line or "FLW-0991] eco: restored" in line:
                raise Unreadable("unparsed line in %s: %s" % (log_path, line.strip()))
    if wire is None or vias is None or after is None:
        raise Unreadable("%s has no wire length, via count or timing after repair" % log_path)
    return {"wire_um": wire, "vias": vias, "setup_ps": after[0], "hold_ps": after[1]}


def build_rows(work, dumps):
    results = os.path.join(work, "results", "asap7", "matcher")
    logs = os.path.join(work, "logs", "asap7", "matcher")
    databases = {}
    for stage, _ in STAGES:
        path = os.path.join(results, BASE, stage + ".odb")
        databases[stage] = (path, sha1_20(path))
    path = os.path.join(results, "eco", "6_1_fill.odb")
    databases["eco"] = (path, sha1_20(path))

    rows = []
    for stage, prefix in STAGES:
        row = empty_row(stage)
        if prefix:
            row.update(from_metrics(metrics(os.path.join(logs, BASE, stage + ".json")), prefix))
        rows.append(row)

    # The flow's final report on the routed database
    row = empty_row("6_report")
    final = from_metrics(metrics(os.path.join(logs, BASE, "6_report.json")), "finish")
    row.update(cells=final["cells"], setup_ps=final["setup_ps"], hold_ps=final["hold_ps"])
    rows.append(row)

    # The repair stage: its database, its routing and its own timing after
    # repair at the flow's extraction
    row = empty_row("eco")
    row["cells"] = from_metrics(metrics(os.path.join(logs, "eco", "6_report.json")),
                                "finish")["cells"]
    row.update(repair_figures(work))
    rows.append(row)

    digests = layout_digests(databases, dumps)
    for row in rows:
        if row["stage"] in databases:
            row["odb_sha1"] = databases[row["stage"]][1]
            row["layout_sha1"] = digests[row["stage"]]
    return rows


# ----------------------------------------------------------------------------
# Write and compare
# ----------------------------------------------------------------------------

def read_csv(path):
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            cells = line.split(",")
            if header is None:
                header = cells
                if header != FIELDS:
                    raise Unreadable("%s: header %s, expected %s; a file of the older "
                                     "format must be written again (make fingerprints)"
                                     % (path, ",".join(header), ",".join(FIELDS)))
                continue
            if len(cells) != len(FIELDS):
                raise Unreadable("%s: unparsed line %s" % (path, line))
            rows.append(dict(zip(FIELDS, cells)))
    if not rows:
        raise Unreadable("%s has no stages" % path)
    return rows


def write(work, out, label, dumps):
    rows = build_rows(work, dumps)
    with open(out, "w") as handle:
        handle.write("# Generated by tests/flow/fingerprints.py (write) from the flow logs and\n")
        handle.write("# results of %s; do not edit.\n" % label)
        handle.write("# layout_sha1: first 20 digits of the sha1 of the database's layout dump\n")
        handle.write("# (tests/flow/layout_digest.tcl), which decides. odb_sha1: the same of the\n")
        handle.write("# database file, a note only. '-' where the flow's metrics give no\n")
        handle.write("# figure. Slack in ps at the flow's own parasitics.\n")
        handle.write(",".join(FIELDS) + "\n")
        for row in rows:
            handle.write(",".join(row[field] for field in FIELDS) + "\n")
    print("fingerprints: %d stages written to %s" % (len(rows), out))
    return 0


def compare(reference_path, work, dumps):
    reference = read_csv(reference_path)
    build = {row["stage"]: row for row in build_rows(work, dumps)}

    # A stage departs when its layout digest or a figure differs. A database
    # file whose checksum alone differs holds the same layout, because the
    # pin access data from the global route on (access point ids and each
    # point's list of pins) varies from run to run. It is printed as a note.
    first = None
    departures = []
    checksum_only = []
    print("%-22s %-22s %-22s %s" % ("stage", "reference layout", "this build layout",
                                    "differing"))
    for ref in reference:
        stage = ref["stage"]
        row = build.get(stage)
        if row is None:
            print("%-22s %-22s %-22s" % (stage, ref["layout_sha1"], "missing"))
            departures.append(stage)
            first = first or (stage, "stage missing in this build")
            continue
        differing = ["%s %s against %s" % (field, row[field], ref[field])
                     for field in FIGURES if row[field] != ref[field]]
        same_layout = row["layout_sha1"] == ref["layout_sha1"]
        if not same_layout:
            differing.insert(0, "layout digest")
        elif row["odb_sha1"] != ref["odb_sha1"]:
            checksum_only.append("%s (%s against %s)" % (stage, row["odb_sha1"], ref["odb_sha1"]))
        print("%-22s %-22s %-22s %s" % (stage, ref["layout_sha1"],
                                        "equal" if same_layout else row["layout_sha1"],
                                        "; ".join(differing)))
        if differing:
            departures.append(stage)
            first = first or (stage, "; ".join(differing))
    if reference[-1]["stage"] != "eco":
        print("fingerprints: FAIL %s does not end with the repair stage" % reference_path)
        return 1

    if checksum_only:
        print("fingerprints: note: database checksums alone differ at %s, with equal layout "
              "digests" % ", ".join(checksum_only))
    if first is None:
        print("fingerprints: every layout digest and figure equals %s" % reference_path)
        return 0
    print("fingerprints: first departure at %s: %s" % first)
    print("fingerprints: FAIL the build departs from %s at %s"
          % (reference_path, ", ".join(departures)))
    return 1


def main(argv):
    arguments = argv[1:]
    dumps = None
    if len(arguments) >= 2 and arguments[-2] == "--dumps":
        dumps = arguments[-1]
        arguments = arguments[:-2]
    try:
        if len(arguments) == 4 and arguments[0] == "write":
            work = arguments[1]
            return write(work, arguments[2], arguments[3],
                         dumps or os.path.join(work, "fingerprints"))
        if len(arguments) == 3 and arguments[0] == "compare":
            work = arguments[2]
            return compare(arguments[1], work, dumps or os.path.join(work, "fingerprints"))
    except Unreadable as error:
        print("fingerprints: FAIL %s" % error)
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
