#!/usr/bin/env python3
# =============================================================================
# path_excerpts.py
# Short path excerpts from the path reports
# =============================================================================
# python3 scripts/path_excerpts.py --run RUN --commit COMMIT --command COMMAND
#     --signoff REPORT_JSON REPORTS SPEC OUTPUT
# REPORTS is a folder written by scripts/report_paths.tcl. The lines of SPEC
# are copied, apart from these:
#   @path MODE CORNER TITLE                   the path of that report section
#   @endpoints MODE CORNER CHECK COUNT GROUP  worst endpoints (CHECK max or min)
#   @slacks MODE/CORNER ...                   worst slacks against sign-off's
#   {+MODE CORNER TITLE} {MODE CORNER TITLE}  summary slack, signed or not
#   {worst MODE CORNER CHECK GROUP}           worst endpoint and its slack

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

WIRE_KEEP = 10.0
DATA_MAX  = 16
SHORT     = 40.0
PAD       = " " * 37
ROW       = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)")
TEXT      = re.compile(r"^\s*(?:-?[\d.]+\s+)?-?[\d.]+\s+(?:[\^v]\s+)?[a-z]")
ENDPOINT  = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")
GROUP     = re.compile(r"^(max|min)_delay/(?:setup|hold) group (.+)$")
IGNORED   = re.compile(r"^(|-+|\s+Required  Actual|Endpoint\s+Delay\s+Delay\s+Slack|\[WARNING .*)$")
REFERENCE = re.compile(r"\{(\+|worst )?(\w+) (\w+) ([^}]+)\}")


def fail(message):
    sys.exit("path_excerpts.py: " + message)


# =============================================================================
# Reports
# =============================================================================
def read(mode, corner):
    if (mode, corner) in sessions:
        return sessions[mode, corner]
    paths = [Path(arguments.reports) / ("paths_%s_%s%s.rpt" % (mode, corner, tail)) for tail in ("", "_summary")]
    for path in paths:
        if not path.is_file():
            fail("missing report %s" % path)
    parts = re.split(r"^={79}\n(.*)\n={79}\n", paths[0].read_text(), flags=re.M)
    sections = dict(zip(parts[1::2], parts[2::2]))
    if len(sections) != len(parts) // 2:
        fail("%s repeats a section title" % paths[0])

    lines = paths[1].read_text().splitlines() or [""]
    heading = lines[0].split(", ")
    if len(heading) != 4 or not heading[0].startswith("Mode "):
        fail("%s: cannot parse line '%s'" % (paths[1], lines[0]))
    slacks = {}
    for line in lines[1:]:
        match = re.match(r"^(.{56}) +(-?[\d.]+|none)$", line) or fail("%s: cannot parse line '%s'" % (paths[1], line))
        slacks[match.group(1).rstrip()] = match.group(2)
    sessions[mode, corner] = {"name": "%s %s" % (mode, corner), "report": paths[0], "database": heading[2],
                              "sections": sections, "slacks": slacks}
    return sessions[mode, corner]


def section(mode, corner, title):
    session = read(mode, corner)
    if title not in session["sections"]:
        fail("section '%s' is not in %s" % (title, session["report"]))
    return session["sections"][title]


def slack(mode, corner, title):
    value = read(mode, corner)["slacks"].get(title, "none")
    if value == "none":
        fail("no slack for '%s' in the summary of %s %s" % (title, mode, corner))
    return float(value)


def endpoints(mode, corner, check, group):
    found, current = [], None
    for line in section(mode, corner, "Worst endpoints").splitlines():
        heading, row = GROUP.match(line), ENDPOINT.match(line)
        if heading:
            current = heading.groups()
        elif row and current == (check, group):
            found.append((row.group(1), *map(float, row.group(2, 3, 4))))
        elif not row and not IGNORED.match(line):
            fail("cannot parse endpoint line '%s' of %s %s" % (line, mode, corner))
    if not found:
        fail("no %s endpoint of group %s in %s %s" % (check, group, mode, corner))
    return sorted(found, key=lambda entry: entry[3])


# =============================================================================
# Path excerpt
# =============================================================================
def item(line):
    match = ROW.match(line)
    if not match:
        if not TEXT.match(line):
            fail("cannot parse path line '%s'" % line.strip())
        return {"row": False, "line": line}
    fanout, _, _, delay, time, _, pin = match.groups()
    return {"row": True, "output": fanout is not None, "delay": float(delay), "time": time, "pin": pin, "line": line}


def clock_rows(rows, edge=None):
    outputs = [row for row in rows[:-1] if row["output"]]
    if not outputs:
        return [rows[-1]["line"]]
    last = outputs[-1]
    cell = re.search(r"\((\S+?)_ASAP7", last["line"]) or fail("no cell on clock line '%s'" % last["line"].strip())
    text = "from %s, %d clock stages elided, last %s (%s) at %s" % (
        outputs[0]["pin"], len(outputs) - 2, last["pin"].split("/")[0], cell.group(1), last["time"])
    if edge is not None:
        text = "edge %s, %s" % (edge, text)
    return [PAD + "... " + text + " ...", rows[-1]["line"]]


def data_rows(rows):
    # Output rows with the long wires ahead of them
    stages, wires = [], []
    for index, row in enumerate(rows):
        if not row["row"]:
            fail("unexpected line in a data path '%s'" % row["line"].strip())
        fixed = index in (0, len(rows) - 1)
        if fixed or row["output"]:
            cell = re.search(r"\((\w+?)x[\dp]+\w*_ASAP7", row["line"])
            stages.append({"rows": wires + [row], "fixed": fixed, "type": "" if fixed else cell.group(1) if cell else row["pin"],
                           "delay": row["delay"] + (0 if fixed else sum(wire["delay"] for wire in wires))})
            wires = []
        elif row["delay"] >= WIRE_KEEP:
            wires.append(row)
    hidden = [False] * len(stages)

    # Runs of one cell type keep their ends
    index = 0
    while index < len(stages):
        end = index
        while end + 1 < len(stages) and not stages[end + 1]["fixed"] and stages[end + 1]["type"] == stages[index]["type"]:
            end += 1
        if not stages[index]["fixed"] and end - index >= 3:
            hidden[index + 1:end] = [True] * (end - index - 1)
        index = end + 1

    # Long paths also lose runs of short stages
    if hidden.count(False) > DATA_MAX:
        index = 0
        while index < len(stages):
            end = index
            while end < len(stages) and not stages[end]["fixed"] and stages[end]["delay"] < SHORT:
                end += 1
            if end - index >= 3:
                hidden[index:end] = [True] * (end - index)
            index = max(end, index + 1)

    lines, run = [], []
    for stage, skip in zip(stages, hidden):
        if skip:
            run.append(stage)
            continue
        if run:
            lines.append(PAD + "... %d stages elided (%.1f ps) ..." % (len(run), sum(s["delay"] for s in run)))
            run = []
        lines += [row["line"] for row in stage["rows"]]
    return lines


def excerpt(body):
    lines = [line for line in body.splitlines() if "WARNING" not in line]
    start = re.search(r"^Startpoint: (\S+)", body, re.M)
    if not start:
        if [line for line in lines if line.strip()] != ["No constrained path"]:
            fail("no Startpoint in section text '%s'" % body.strip()[:60])
        return ["No constrained path"]
    start = start.group(1)
    result = [line for line in lines if line.startswith(("Startpoint:", "Endpoint:"))]

    # Launch
    heads = [i for i, line in enumerate(lines) if line.startswith("Fanout")]
    arrivals = [i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    if len(heads) != 1 or not arrivals:
        fail("no path table after Startpoint %s" % start)
    launch = [item(line) for line in lines[heads[0] + 2:arrivals[0]]]
    first = [i for i, x in enumerate(launch) if x["row"] and (x["pin"] == start or x["pin"].startswith(start + "/"))]
    if not first:
        fail("startpoint %s has no row in its path" % start)
    first = first[0]
    clock = [x for x in launch[:first] if x["row"]]
    texts = [x["line"] for x in launch[:first] if not x["row"] and "0.0    0.0" not in x["line"]]
    if clock and launch[first]["pin"].startswith(start + "/"):
        result += clock_rows(clock + [launch[first]]) + data_rows(launch[first + 1:])
    else:
        result += (clock_rows(clock) if clock else []) + texts + data_rows(launch[first:])

    # Capture
    capture = []
    for line in lines[arrivals[0] + 1:]:
        if line.startswith("-----"):
            break
        if line.strip():
            capture.append(item(line))
    rows = [x for x in capture if x["row"]]
    edge = None
    for x in capture:
        line = x["line"]
        if x["row"]:
            result += clock_rows(rows, edge) if x is rows[0] else []
        elif line.rstrip().endswith(("(rise edge)", "(fall edge)")):
            edge = line.split()[1]
            result += [] if rows else [line]
        elif not ("clock source latency" in line or "data required time" in line
                  or ("clock reconvergence pessimism" in line and line.split()[0] == "0.0")):
            result.append(line)
    return result + [line for line in lines if "slack (" in line]


# =============================================================================
# Spec
# =============================================================================
parser = argparse.ArgumentParser(description="Cut path excerpts from the reports of scripts/report_paths.tcl.")
for option in ("--run", "--commit", "--command", "--signoff"):
    parser.add_argument(option, required=True)
for name in ("reports", "spec", "output"):
    parser.add_argument(name)
arguments = parser.parse_args()
sessions = {}


def reference(match):
    kind, mode, corner, title = match.groups()
    if kind == "worst ":
        worst = endpoints(mode, corner, *title.split(" ", 1))[0]
        return "%s, at %+.2f ps" % (worst[0], worst[3])
    return ("%+.2f" if kind else "%.2f") % slack(mode, corner, title)


try:
    spec = Path(arguments.spec).read_text().splitlines()
    signoff = json.loads(Path(arguments.signoff).read_text())["figures"]
except (OSError, ValueError, KeyError) as error:
    fail("cannot read the spec or the sign-off figures (%s)" % error)

body = []
for line in spec:
    words = line.split(" ")
    if line.startswith("#"):
        continue
    elif words[0] == "@path" and len(words) > 3:
        body += excerpt(section(*words[1:3], " ".join(words[3:])))
    elif words[0] == "@endpoints" and len(words) > 5 and words[4].isdigit():
        shown = endpoints(*words[1:4], " ".join(words[5:]))[:int(words[4])]
        width = max(len(entry[0]) for entry in shown) + 2
        body.append("  %-*s %8s %8s %6s" % (width, "Endpoint", "Required", "Actual", "Slack"))
        body += ["  %-*s %8.2f %8.2f %+6.2f" % (width, *entry) for entry in shown]
    elif words[0] == "@slacks" and len(words) > 1 and all(word.count("/") == 1 for word in words[1:]):
        body.append("  %-6s %-6s %7s %10s %8s %10s" % ("Mode", "Corner", "Setup", "Sign-off", "Hold", "Sign-off"))
        for mode, corner in (word.split("/") for word in words[1:]):
            figures = []
            for check in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (check, mode, corner)
                if key not in signoff:
                    fail("%s has no figure %s" % (arguments.signoff, key))
                figures += [slack(mode, corner, "Worst %s slack" % check), 1000 * signoff[key]]
            body.append("  %-6s %-6s %7.2f %10.2f %8.2f %10.2f" % (mode, corner, *figures))
    elif words[0].startswith("@") or re.search(r"[{}]", REFERENCE.sub("", line)):
        fail("cannot parse spec line '%s'" % line)
    else:
        body.append(REFERENCE.sub(reference, line))
if not sessions:
    fail("%s names no report" % arguments.spec)

# =============================================================================
# Header
# =============================================================================
names = [item["name"] for item in sessions.values()]
header = ["Worst timing paths of the layout of run %s (ps, fF)" % arguments.run, ""] + textwrap.wrap(
    "Generated by scripts/path_excerpts.py from %s and the reports of scripts/report_paths.tcl on the build of "
    "run %s (commit %s, %s), with sign-off's slacks from %s. The reports come from %s with each corner's "
    "parasitics, one session for each of %s, for example:" % (
        arguments.spec, arguments.run, arguments.commit, arguments.command, arguments.signoff,
        " and ".join(sorted({item["database"] for item in sessions.values()})),
        " and ".join([", ".join(names[:-1]), names[-1]] if len(names) > 1 else names)), 92) + [
    "",
    "  PATHS_MODE=func PATHS_CORNER=SS PATHS_SPEF=build/signoff/parasitics/SS.spef PATHS_OUT=<folder> \\",
    "    openroad -no_init -no_splash -threads 4 -exit scripts/report_paths.tcl"]
Path(arguments.output).write_text("\n".join(header + body) + "\n")
