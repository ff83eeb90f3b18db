#!/usr/bin/env python3
"""Per-stage fingerprints of the implementation flow.

  fingerprints.py write WORK OUT.csv LABEL
      Writes the fingerprints of the build in WORK (build/matcher) to OUT.csv.
  fingerprints.py compare REFERENCE.csv WORK
      Prints the build's fingerprints beside the reference and names the
      first stage at which the build departs from it. Exits 1 on a
      departure, and on a stage or figure that cannot be read. Checksums
      alone that differ, with equal figures at every stage and an equal
      final database, are listed as a note and pass.

A stage's fingerprint is the sha1 of the database that it saved (the first
20 digits, as the flow's logs print them), its cell count, wire length and
vias, and the worst setup and hold slack at the flow's own parasitics, each
where the flow's metrics give it ('-' where they give none). The row
6_report holds the timing of the flow's final report on the routed
database, and the row eco the repair stage's database, wire and its timing
after repair at the flow's extraction.
"""
import hashlib
import json
import os
import re
import sys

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
FIELDS = ["stage", "odb_sha1", "cells", "wire_um", "vias", "setup_ps", "hold_ps"]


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


def empty_row(stage, odb):
    return {"stage": stage, "odb_sha1": odb, "cells": "-", "wire_um": "-", "vias": "-",
            "setup_ps": "-", "hold_ps": "-"}


def build_rows(work):
    results = os.path.join(work, "results", "asap7", "matcher")
    logs = os.path.join(work, "logs", "asap7", "matcher")
    rows = []
    for stage, prefix in STAGES:
        row = empty_row(stage, sha1_20(os.path.join(results, BASE, stage + ".odb")))
        if prefix:
            row.update(from_metrics(metrics(os.path.join(logs, BASE, stage + ".json")), prefix))
        rows.append(row)

    # The flow's final report on the routed database
    row = empty_row("6_report", "-")
    final = from_metrics(metrics(os.path.join(logs, BASE, "6_report.json")), "finish")
    row.update(cells=final["cells"], setup_ps=final["setup_ps"], hold_ps=final["hold_ps"])
    rows.append(row)

    # The repair stage: its database, its routing and its own timing after
    # repair at the flow's extraction
    row = empty_row("eco", sha1_20(os.path.join(results, "eco", "6_1_fill.odb")))
    final = from_metrics(metrics(os.path.join(logs, "eco", "6_report.json")), "finish")
    row["cells"] = final["cells"]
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
            match = re.search(r"FLW-0991\] eco: after +setup +(-?[\d.]+) ps, TNS +(-?[\d.]+) ps, "
                              r"hold +(-?[\d.]+) ps", line)
            if match:
                after = (match.group(1), match.group(3))
            elif "FLW-0991] eco: after" in line:
                raise Unreadable("unparsed line in %s: %s" % (log_path, line.strip()))
    if wire is None or vias is None or after is None:
        raise Unreadable("%s has no wire length, via count or timing after repair" % log_path)
    row.update(wire_um=wire, vias=vias, setup_ps=after[0], hold_ps=after[1])
    rows.append(row)
    return rows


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
                    raise Unreadable("%s: header %s, expected %s" % (path, header, FIELDS))
                continue
            if len(cells) != len(FIELDS):
                raise Unreadable("%s: unparsed line %s" % (path, line))
            rows.append(dict(zip(FIELDS, cells)))
    if not rows:
        raise Unreadable("%s has no stages" % path)
    return rows


def write(work, out, label):
    rows = build_rows(work)
    with open(out, "w") as handle:
        handle.write("# Generated by tests/flow/fingerprints.py (write) from the flow logs and\n")
        handle.write("# results of %s; do not edit.\n" % label)
        handle.write("# odb_sha1: first 20 digits of the stage database's sha1; '-' where the\n")
        handle.write("# flow's metrics give no figure. Slack in ps at the flow's own parasitics.\n")
        handle.write(",".join(FIELDS) + "\n")
        for row in rows:
            handle.write(",".join(row[field] for field in FIELDS) + "\n")
    print("fingerprints: %d stages written to %s" % (len(rows), out))
    return 0


def compare(reference_path, work):
    reference = read_csv(reference_path)
    try:
        build = {row["stage"]: row for row in build_rows(work)}
    except Unreadable as error:
        print("fingerprints: FAIL %s" % error)
        return 1
    # The first stage whose checksum or figures differ is the first
    # departure. The comparison fails when a figure differs anywhere or the
    # repair stage's final database differs. Checksums alone that differ
    # before an equal final database are listed as a note: the global route
    # stage's database was seen to differ so between two runs of equal
    # inputs (a list of object ids, same ids, some repeated), and the
    # detailed route database with it, with equal figures and layout.
    first = None
    checksum_only = []
    figures_differ = False
    print("%-22s %-22s %-22s %s" % ("stage", "reference odb", "this build odb", "differing figures"))
    for ref in reference:
        stage = ref["stage"]
        row = build.get(stage)
        if row is None:
            print("%-22s %-22s %-22s %s" % (stage, ref["odb_sha1"], "missing", ""))
            first = first or (stage, "stage missing in this build")
            figures_differ = True
            continue
        differing = ["%s %s against %s" % (field, row[field], ref[field])
                     for field in FIELDS[2:] if row[field] != ref[field]]
        same_odb = row["odb_sha1"] == ref["odb_sha1"]
        print("%-22s %-22s %-22s %s" % (stage, ref["odb_sha1"],
                                          "equal" if same_odb else row["odb_sha1"],
                                          "; ".join(differing)))
        if differing:
            figures_differ = True
        elif not same_odb:
            checksum_only.append(stage)
        if first is None and (differing or not same_odb):
            what = "odb checksum" if not same_odb else ""
            if differing:
                what = (what + "; " if what else "") + "; ".join(differing)
            else:
                what += " only (cells, wire, vias and slack equal)"
            first = (stage, what)
    final_equal = (build.get("eco") is not None
                   and build["eco"]["odb_sha1"] == reference[-1]["odb_sha1"]
                   and reference[-1]["stage"] == "eco")
    if first is None:
        print("fingerprints: every stage equals %s" % reference_path)
        return 0
    print("fingerprints: first departure at %s: %s" % first)
    if not figures_differ and final_equal:
        print("fingerprints: note: checksums alone differ at %s, with equal figures and an equal "
              "final database" % ", ".join(checksum_only))
        return 0
    print("fingerprints: FAIL the build departs from %s" % reference_path)
    return 1


def main(argv):
    try:
        if len(argv) == 5 and argv[1] == "write":
            return write(argv[2], argv[3], argv[4])
        if len(argv) == 4 and argv[1] == "compare":
            return compare(argv[2], argv[3])
    except Unreadable as error:
        print("fingerprints: FAIL %s" % error)
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
