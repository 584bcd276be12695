#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst and known-risk path tables of a level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(r"^\s*((?:%s\s+){2,5})([\^v]) (\S+) \((.+)\)$" % NUMBER)
LABEL_LINE = re.compile(
    r"^\s*((?:%s\s+){1,2})(?:[\^v] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
    r"clock network delay \((?:propagated|ideal)\)|clock reconvergence pessimism|"
    r"clock uncertainty|library (?:setup|hold) time|input external delay|"
    r"output external delay|max_delay|min_delay|data arrival time|data required time|"
    r"time borrowed from endpoint|time given to startpoint)$" % NUMBER)
SLACK_LINE = re.compile(r"^\s*(%s)\s+slack \((?:MET|VIOLATED)\)$" % NUMBER)
BORROW_LINE = re.compile(r"^(-+|[A-Za-z_][\w ]*\s+-?\d+\.\d+)$")
NET_LINE = re.compile(r"^\s+\S+ \(net\)$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
CONTINUED = re.compile(r"^\s+\((.*)\)$")
SKIPPED = [
    re.compile(r"^$"),
    re.compile(r"^-+$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^\[WARNING STA-\d+\] "),
    re.compile(r"^No paths found\.$"),
]

# And-or and or-and gates are what the multiplexers map to in this kit.
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+x")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64", "svc_bank")


def numbers(text):
    return [float(value) for value in text.split()]


def parse(path, scale, input_pins):
    """Paths of an OpenSTA report in full_clock_expanded format, times in ps."""
    if not os.path.isfile(path):
        raise ReportError("%s: no such report" % path)
    paths = []
    header = {}
    risk = None
    current = None
    borrowing = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = "%s:%d" % (path, number)

            # A latch's time borrowing follows its path's slack line and ends
            # at a blank line.
            if line == "Time Borrowing Information" and current is None:
                borrowing = True
                continue
            if borrowing:
                if not line.strip():
                    borrowing = False
                elif not BORROW_LINE.match(line):
                    raise ReportError("%s: time borrowing line not understood: %r" % (where, line))
                continue
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key == "risk":
                    risk = value
                    header.setdefault("risks", []).append(value)
                elif key == "liberty":
                    header.setdefault(key, []).append(value)
                else:
                    header[key] = value
                continue
            match = POINT_LINE.match(line)
            if match:
                if match.group(1) == "Startpoint":
                    if current is not None:
                        raise ReportError("%s: path without a slack line" % where)
                    current = {"start": match.group(2), "end": None, "group": None, "lines": [],
                               "risk": risk, "file": path}
                else:
                    if current is None:
                        raise ReportError("%s: endpoint before startpoint" % where)
                    current["end"] = match.group(2)
                continue
            if CONTINUED.match(line) and current is not None and not current["lines"]:
                continue
            if line.startswith("Path Group: ") and current is not None:
                current["group"] = line.split(": ", 1)[1]
                continue
            if line.startswith("Path Type: ") and current is not None:
                current["type"] = line.split(": ", 1)[1]
                continue
            match = PIN_LINE.match(line)
            if match and current is not None:
                values = [value * scale for value in numbers(match.group(1))]
                current["lines"].append(("pin", values, match.group(3), match.group(4)))
                continue
            match = LABEL_LINE.match(line)
            if match and current is not None:
                values = [value * scale for value in numbers(match.group(1))]
                current["lines"].append(("label", values, match.group(2), None))
                continue
            match = SLACK_LINE.match(line)
            if match and current is not None:
                current["slack"] = float(match.group(1)) * scale
                paths.append(describe(current, where, input_pins))
                current = None
                continue
            if NET_LINE.match(line) or any(pattern.match(line) for pattern in SKIPPED):
                continue
            raise ReportError("%s: line not understood: %r" % (where, line))
    if current is not None:
        raise ReportError("%s: report ends inside a path" % path)
    return header, paths


# ----------------------------------------------------------------------------
# Path breakdown
# ----------------------------------------------------------------------------
def describe(path, where, input_pins):
    lines = path["lines"]
    labels = [index for index, line in enumerate(lines) if line[0] == "label"]
    try:
        arrival = next(index for index in labels if lines[index][2] == "data arrival time")
    except StopIteration:
        raise ReportError("%s: path without a data arrival time" % where)
    launch_part = lines[:arrival]
    capture_part = lines[arrival + 1:]

    # launch clock, up to the startpoint or the port's reference pin
    edge = next((line[1][-1] for line in launch_part if line[0] == "label" and line[2].startswith("clock ")
                 and line[2].endswith("edge)")), None)
    start_instance = path["start"]
    first = None
    for index, line in enumerate(launch_part):
        if line[0] != "pin":
            continue
        if line[2] == start_instance or line[2].startswith(start_instance + "/"):
            first = index
            break
    if first is None:
        raise ReportError("%s: startpoint %s not found in its path" % (where, start_instance))
    external = next((line for line in launch_part if line[0] == "label" and line[2] == "input external delay"), None)
    clock_pins = [line for line in launch_part[:first] if line[0] == "pin"]
    if external is not None:
        clock_pins = [line for line in launch_part[:launch_part.index(external)] if line[0] == "pin"]
    launch_latency = None
    if edge is not None and clock_pins:
        launch_latency = clock_pins[-1][1][-1] - edge

    # the launch itself: input delay, or clock to output of a register or macro
    if external is not None:
        launch_kind = "in"
        launch_delay = external[1][0]
        data = launch_part[first:]
    else:
        clock_pin = launch_part[first]
        output = next((index for index in range(first + 1, len(launch_part))
                       if launch_part[index][0] == "pin" and len(launch_part[index][1]) == 5), None)
        if output is None:
            raise ReportError("%s: no output after the startpoint's clock pin" % where)
        launch_kind = "mac" if clock_pin[3] in MACROS else "reg"
        launch_delay = launch_part[output][1][-2]
        data = launch_part[output + 1:]

    # Drivers carry cell delays and loads wire delays. Without input pins in
    # the report a driver's delay holds the wire into it as well, so no split.
    cell_sum = wire_sum = 0.0
    levels = and_or = buffers = 0
    end_line = None
    for line in data:
        if line[0] != "pin":
            continue
        end_line = line
        if len(line[1]) == 5:
            cell_sum += line[1][3]
            if line[3] == "in":
                continue
            levels += 1
            and_or += bool(AND_OR.match(line[3]))
            buffers += bool(BUFFER.match(line[3]))
        else:
            wire_sum += line[1][-2]
    if end_line is None or len(end_line[1]) == 5:
        raise ReportError("%s: path without an endpoint pin" % where)
    wire = wire_sum if input_pins else None

    # capture clock, up to the endpoint or the port's reference pin
    capture_edge = next((line[1][-1] for line in capture_part if line[0] == "label" and line[2].startswith("clock ")
                         and line[2].endswith("edge)")), None)
    capture_pins = []
    crpr = 0.0
    for line in capture_part:
        if line[0] == "pin":
            capture_pins.append(line)
        elif line[2] == "clock reconvergence pessimism":
            crpr = line[1][0]
        elif line[2] in ("clock uncertainty", "library setup time", "library hold time", "output external delay"):
            break
    skew = None
    if capture_edge is not None and capture_pins and launch_latency is not None:
        skew = capture_pins[-1][1][-1] - capture_edge + crpr - launch_latency

    path.update({
        "end_pin": end_line[2],
        "launch": (launch_kind, launch_delay),
        "levels": levels,
        "and_or": and_or,
        "buffers": buffers,
        "cell": cell_sum if wire is not None else cell_sum + wire_sum,
        "wire": wire,
        "skew": skew,
    })
    del path["lines"]
    return path


# ----------------------------------------------------------------------------
# Sign-off's own figures
# ----------------------------------------------------------------------------
def signoff_slacks(path, scale):
    if not os.path.isfile(path):
        raise ReportError("%s: no such file" % path)
    ends = {"max": [], "min": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ends:
                raise ReportError("%s:%d: slack line not understood" % (path, number))
            ends[fields[1]].append((float(fields[4]) * scale, fields[2], fields[5], fields[6]))
    if not ends["max"] or not ends["min"]:
        raise ReportError("%s: no slack lines" % path)
    for side in ends:
        ends[side].sort(key=lambda end: end[0])
    return ends


def signoff_scale(directory):
    script = os.path.join(directory, "sta.tcl")
    if not os.path.isfile(script):
        raise ReportError("%s: no such file" % script)
    with open(script) as handle:
        text = handle.read()
    if "set_cmd_units -time ns" not in text:
        raise ReportError("%s: time unit of the reports not found" % script)
    return 1000.0


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def short(name):
    if SUFFIX.search(name):
        return SUFFIX.sub("", name)
    instance, slash, pin = name.rpartition("/")
    if not slash:
        return name
    if SUFFIX.search(instance) and pin in ("D", "CLK", "Q", "QN"):
        return SUFFIX.sub("", instance)
    return SUFFIX.sub("", instance) + "/" + pin


def figure(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def row(rank, slack, path, start, end):
    if path is None:
        return [str(rank), figure(slack), short(start), short(end)] + ["-"] * 7
    kind, delay = path["launch"]
    return [str(rank), figure(slack), short(start), short(end), "%s %.1f" % (kind, delay),
            str(path["levels"]), str(path["and_or"]), str(path["buffers"]),
            figure(path["cell"]), figure(path["wire"]), figure(path["skew"])]


COLUMNS = ["#", "slack", "start", "end", "launch", "lvl", "ao", "buf", "cell", "wire", "skew"]
TEXT = ("start", "end", "launch", "risk", "check")
RISK_COLUMNS = ["risk", "check", "slack", "sign-off", "start", "end", "launch", "lvl", "ao", "buf", "cell", "wire",
                "skew"]


def table(columns, rows):
    widths = [max(len(cells[index]) for cells in [columns] + rows) for index in range(len(columns))]
    text = []
    for cells in [columns] + rows:
        fitted = [cell.ljust(width) if name in TEXT else cell.rjust(width)
                  for name, cell, width in zip(columns, cells, widths)]
        text.append(("    " + "  ".join(fitted)).rstrip())
    return text


def find(paths, end, start):
    starts = (start, start.rpartition("/")[0])
    return next((path for path in paths if path["end_pin"] == end and path["start"] in starts), None)


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise ReportError("the checkout's commit cannot be read")
    return commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Worst and known-risk path tables of a level.")
    parser.add_argument("signoff", help="the level's sign-off folder, e.g. build/signoff/svc_bank")
    parser.add_argument("--retimed", help="folder of the re-timed reports, one MODE_CORNER folder each")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    level = os.path.basename(os.path.normpath(arguments.signoff))
    timing = os.path.join(arguments.signoff, "timing")
    if not os.path.isdir(timing):
        raise ReportError("%s: no timing reports" % timing)
    sessions = sorted((mode, corner) for mode in os.listdir(timing) if os.path.isdir(os.path.join(timing, mode))
                      for corner in os.listdir(os.path.join(timing, mode))
                      if os.path.isdir(os.path.join(timing, mode, corner)))
    if not sessions:
        raise ReportError("%s: no mode or corner" % timing)
    order = {"SS": 0, "TT": 1, "FF": 2}
    sessions.sort(key=lambda session: (session[0] != "func", session[0], order.get(session[1], 3), session[1]))

    out = []
    title = "Worst paths of %s" % level
    out += [title, "=" * len(title), ""]
    out += wrap("Level %s, checkout %s. Sign-off's timing reports in %s, written %s."
                % (level, checkout(), timing, stamp(os.path.join(timing, *sessions[0], "sta.tsv"))))
    notes = []
    headers = []
    risk_rows = []

    for mode, corner in sessions:
        directory = os.path.join(timing, mode, corner)
        scale = signoff_scale(directory)
        ends = signoff_slacks(os.path.join(directory, "sta.tsv"), scale)
        worst_at = {}
        for side in ends:
            for slack, _, end, _ in ends[side]:
                worst_at.setdefault((side, end), slack)
        out += ["", "%s, %s" % (mode, corner), "-" * len("%s, %s" % (mode, corner)), "", "::", ""]
        for check, side in (("setup", "max"), ("hold", "min")):
            _, signoff_paths = parse(os.path.join(directory, check + ".rpt"), scale, False)
            retimed_paths = []
            if arguments.retimed:
                session = os.path.join(arguments.retimed, "%s_%s" % (mode, corner))
                header, retimed_paths = parse(os.path.join(session, "worst_%s.rpt" % check), 1.0, True)
                if header.get("time") != "ps":
                    raise ReportError("%s: no time unit in the header" % session)
                headers.append(header)
                risk_file = os.path.join(session, "risk_%s.rpt" % check)
                if os.path.exists(risk_file):
                    risk_header, risks = parse(risk_file, 1.0, True)
                    timed = set(path["risk"] for path in risks)
                    for name in risk_header.get("risks", []):
                        if name not in timed:
                            raise ReportError("%s: no path for the risk %s" % (risk_file, name))
                    for path in risks:
                        risk_rows.append((check, corner, path, worst_at.get((side, path["end_pin"]))))

            chosen = ends[side][:arguments.count]
            if len(chosen) < arguments.count:
                notes.append("%s %s %s: %d endpoints only" % (mode, corner, check, len(chosen)))
            rows = []
            plain = []
            missing = []
            for rank, (slack, role, end, start) in enumerate(chosen, 1):
                path = find(retimed_paths, end, start)
                if path is not None and abs(path["slack"] - slack) > 0.5:
                    notes.append("%s %s %s %d: re-timed slack %.1f ps" % (mode, corner, check, rank, path["slack"]))
                if path is None:
                    path = find(signoff_paths, end, start)
                    (plain if path is not None else missing).append(str(rank))
                rows.append(row(rank, slack, path, start, end))
            if plain and arguments.retimed:
                notes.append("%s %s %s %s: sign-off's report, no wire split" % (mode, corner, check, ", ".join(plain)))
            if missing:
                notes.append("%s %s %s %s: in no report" % (mode, corner, check, ", ".join(missing)))
            out.append("    %s" % check)
            out += table(COLUMNS, rows)
            out.append("")
        out.pop()

    if risk_rows:
        out += ["", "Known risks", "-----------", "", "::", ""]
        rows = []
        for check, corner, path, signoff in risk_rows:
            cells = row(0, path["slack"], path, path["start"], path["end_pin"])
            rows.append([path["risk"].split(":")[0], "%s %s" % (check, corner), cells[1], figure(signoff)] + cells[2:])
        out += table(RISK_COLUMNS, rows)
        out += ["", "Each risk is the worst path between these points, in mode func:", ""]
        seen = set()
        for _, _, path, _ in risk_rows:
            name, _, description = path["risk"].partition(": ")
            if name not in seen:
                seen.add(name)
                out.append("- %s: %s" % (name, description))
    elif arguments.retimed:
        raise ReportError("%s: no risk report" % arguments.retimed)

    out += ["", "Sources", "-------", ""]
    text = ("Endpoint slacks are sign-off's (sta.tsv), in ps. A risk's slack is the re-timed one, and sign-off's "
            "column gives sign-off's worst slack at the same endpoint from any start. ")
    if headers:
        first = headers[0]
        libraries = sorted(set(library for header in headers for library in header.get("liberty", [])))
        copies = [library for library in libraries if "/liberty/" in library]
        if copies:
            libraries = [library for library in libraries if library not in copies]
            libraries.append("sign-off's %d edited copies in %s" % (len(copies), copies[0].split("/liberty/")[0]
                                                                     + "/liberty"))
        text += ("The breakdown comes from the re-timed reports in %s: OpenROAD at commit %s on %s (%s) with "
                 "the parasitics beside it (%s), the SDC files %s and the kit's Liberty files"
                 % (arguments.retimed, first["commit"], first["def"].split()[0], first["def"].split()[1],
                    os.path.dirname(first["spef"].split()[0]),
                    " and ".join(sorted(set(header["sdc"] for header in headers)))))
        text += (", in place of some of them " + ", ".join(libraries) + ". ") if libraries else ". "
        text += "Drivers without parasitics: %s. " % ", ".join(sorted(set(header["unannotated"] for header in headers)))
        reports = os.path.getmtime(os.path.join(timing, *sessions[0], "sta.tsv"))
        for library in libraries:
            if os.path.exists(library) and os.path.getmtime(library) > reports:
                notes.append("%s was written after sign-off's reports, so paths through it may differ" % library)
    else:
        text += "The breakdown comes from sign-off's reports, which list no input pins, so cell holds the wires too. "
    text += ("launch: input delay (in), or clock to output of a register (reg) or macro (mac). lvl: cells on the "
             "data path, of them ao and-or gates (the kit's multiplexers) and buf buffers and inverters. cell and "
             "wire: delays summed along the data path. skew: capture minus launch clock arrival with the "
             "reconvergence credit, so a positive skew helps setup and hurts hold. On a bank pin the clock ends at "
             "the bank's clock pin, and the bank's own insertion delay lies in the abstract's arcs.")
    out += wrap(text)
    if notes:
        out += ["", "Notes:", ""] + ["- " + note for note in notes]
    print("\n".join(out))


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = (line + " " + word).strip()
    return lines + [line]


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print("worst_paths: %s" % error, file=sys.stderr)
        sys.exit(1)
