#!/usr/bin/env python3
# Record of the worst paths, SRAM paths, hold buffers and clock arrival

import argparse
import csv
import hashlib
import json
import os
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
NEAR_WNS_PS = 10.0


# Hold margin that the routed repair aims for, above the sign-off limit of 0 ps, as flow/eco.tcl gives it
def repair_hold_margin(script="flow/eco.tcl"):
    with open(script) as handle:
        found = re.findall(r"^repair_routed\s+(\S+)\s+(\S+)\s*$", handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise SystemExit(f"paths record: {script} does not give one 'repair_routed SETUP HOLD' line")
    return float(found[0][1])


HOLD_MARGIN_PS = repair_hold_margin()
CORNERS = ("SS", "TT", "FF")
SRAM_CHECKS = [("setup", "SS"), ("hold", "SS"), ("hold", "TT"), ("hold", "FF")]
SRAM_MASTERS = ("fakeram_256x128", "fakeregfile_64x64")
SRAM_CLOCK_PINS = {"fakeram_256x128": ["clk"], "fakeregfile_64x64": ["rclk", "wclk"]}
ROOT_GATE = "u_root_gate.u_icg"
# Latest that a macro clock pin may arrive after the median of its launching flops, at every corner
SCHEDULE_LIMIT_PS = 0.0
# Sign-off's figures must be met within this by the session on its parasitics
AGREEMENT_PS = 0.1
# Endpoints near the hold margin, for the spread of the difference between parasitics
NEAR_HOLD_PS = 20.0

# Instance prefixes and the units of the specification's unit table
UNITS = [
    (r"g_lane\[(\d+)\]\.u_lane\.", "ceq_lane {0}"),
    (r"g_lane_gate\[(\d+)\]\.", "ceq_clock_gate (lane {0})"),
    (r"u_ingest\.", "ceq_ingest"),
    (r"u_bin_fetch\.", "ceq_bin_fetch"),
    (r"u_coef_bcast\.", "ceq_coef_bcast"),
    (r"u_accum\.", "ceq_accum"),
    (r"u_solver\.", "ceq_solver"),
    (r"u_decision_store\.", "ceq_decision_store"),
    (r"u_result\.", "ceq_result"),
    (r"u_ctrl\.", "ceq_ctrl"),
    (r"u_mat_arbiter\.", "ceq_mat_arbiter"),
    (r"u_ring_node\.", "ceq_ring_node"),
    (r"u_cdc_config\.", "ceq_cdc_config"),
    (r"u_cdc_status\.", "ceq_cdc_status"),
    (r"u_(core|ring)_reset_sync\.", "ceq_reset_sync ({0})"),
    (r"u_bin_buf\[(\d+)\]\.", "bin buffer {0} (ceq_sram_256x128)"),
    (r"u_mat_store\.", "matrix store (ceq_sram_256x128)"),
    (r"u_dec_buf\[(\d+)\]\.", "decision buffer {0} (ceq_sram_256x128)"),
    (r"u_scratch\.", "solver scratch (ceq_sram_64x64_2p)"),
    (r"u_\w+_gate\.", "ceq_clock_gate"),
]

CLOCK_COLUMNS = ["clock", "register", "total_ps", "late_ps", "trunk_ps", "root_gate_ps", "unit_gates_ps",
                 "leaf_gate_ps", "buffers_ps", "wires_ps", "leaf_net_ps", "trunk_buffers", "tree_buffers",
                 "unit_gates", "leaf_gate", "leaf_driver", "leaf_net"]
CLOCK_NUMBERS = CLOCK_COLUMNS[2:13]
PATH_COLUMNS = ["clock", "register", "part", "arc", "from", "to", "instance", "master", "delay_ps"]
SRAM_COLUMNS = ["instance", "master", "direction", "check", "file"]
HOLD_COLUMNS = ["buffer", "master", "area_um2", "delay_ps", "class", "sink", "sinks", "sink_slack_ps", "launch", "capture",
                "launch_leaf_net", "capture_leaf_net", "launch_leaf_driver", "capture_leaf_driver", "launch_ps",
                "capture_ps"]
SRAM_CLOCK_COLUMNS = ["macro", "master", "pin", "pin_cap_ff", "early_ps", "late_ps", "gate", "gate_master",
                      "gate_clock_ps", "gate_delay_ps", "checked_inputs", "timed_outputs", "launch_flops", "capture_flops",
                      "launch_tied", "launch_other", "capture_other"]
SRAM_CLOCK_NUMBERS = SRAM_CLOCK_COLUMNS[3:6] + SRAM_CLOCK_COLUMNS[8:]
NETLIST_COUNTS = SRAM_CLOCK_COLUMNS[10:]
FLOP_COLUMNS = ["pin", "side", "register", "arrival_ps"]
SRAM_PATH_COLUMNS = ["pin", "side", "register", "arc", "from", "to", "instance", "master", "delay_ps", "arrival_ps"]
GATING_COLUMNS = ["gate", "master", "pin", "check", "file"]
HOLD_END_COLUMNS = ["endpoint", "startpoint", "clock", "role", "slack_ps"]
PARTS = [("trunk_ps", "pin to root gate"), ("root_gate_ps", "root gate"), ("unit_gates_ps", "unit gates"),
         ("buffers_ps", "clock buffers"), ("wires_ps", "other wires"), ("leaf_gate_ps", "leaf gate"),
         ("leaf_net_ps", "leaf net")]


class Unreadable(Exception):
    pass


def unit_of(name, port=False):
    if port:
        return "port"
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "ceq_engine (top level)"


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def number(text, where, allow_dash=False):
    if allow_dash and text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


# Read a table whose first line names exactly the expected columns
def read_table(path, columns, numbers=(), dashes=()):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != columns:
            raise Unreadable(f"{path}: unexpected header {header}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                raise Unreadable(f"{path}:{line}: {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            for column in numbers:
                row[column] = number(row[column], f"{path}:{line}", column in dashes)
            rows.append(row)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


# Read a corner's summary, which must end on its closing line
SUMMARY_FIELDS = {"corner": 1, "def": 1, "spef": 1, "setup_wns_ps": 1, "hold_wns_ps": 1, "cells": 3,
                  "period_ps": 2, "core_clk_registers": 1, "ring_clk_registers": 1, "core_clk_port_um": 2,
                  "root_gate_um": 2, "hold_buffers": 1, "hold_endpoints": 1, "end": 1}
FULL_SUMMARY = ("corner", "def", "spef", "setup_wns_ps", "cells", "period_ps", "core_clk_registers", "root_gate_um",
                "core_clk_port_um")
HOLD_SUMMARY = ("corner", "def", "spef", "hold_wns_ps", "hold_endpoints")


def read_summary(path, required=FULL_SUMMARY):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    summary = {"period_ps": {}}
    lines = path.read_text().splitlines()
    for line_number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        key, values = fields[0], fields[1:]
        if key not in SUMMARY_FIELDS or len(values) != SUMMARY_FIELDS[key]:
            raise Unreadable(f"{path}:{line_number}: unparsed line '{line}'")
        where = f"{path}:{line_number}"
        if key in ("corner", "def", "spef", "end"):
            summary[key] = values[0]
        elif key == "period_ps":
            summary["period_ps"][values[0]] = number(values[1], where)
        else:
            parsed = [number(value, where) for value in values]
            summary[key] = parsed[0] if len(parsed) == 1 else parsed
    if not lines or lines[-1] != "end\tcomplete":
        raise Unreadable(f"{path} does not end with its closing line")
    for key in required:
        if key not in summary or summary[key] == {}:
            raise Unreadable(f"{path} has no '{key}' line")
    return summary


def read_checks(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} is not a report of paths ({error})")
    if not checks:
        raise Unreadable(f"{path} holds no path")
    for check in checks:
        for key in ("path_group", "startpoint", "endpoint", "source_path", "slack", "required_time"):
            if key not in check:
                raise Unreadable(f"{path}: a path has no '{key}'")
    return checks


def ps(seconds):
    return seconds * 1e12


# Split one path into its launch arc, logic cells, hold buffers, wires, skew and SRAM arcs
def analyze(check, kind, periods):
    source = check["source_path"]
    launch_clock = check.get("source_clock_path") or []
    capture_clock = check.get("target_clock_path") or []
    launch = ps(launch_clock[-1]["arrival"]) if launch_clock else 0.0
    capture = ps(capture_clock[-1]["arrival"]) if capture_clock else None
    crpr = ps(check.get("crpr", 0.0))
    margin = ps(check.get("margin", 0.0))
    start, end = check["startpoint"], check["endpoint"]
    start_cell = source[0]["cell"]
    end_cell = source[-1]["cell"]

    # Take the first arc as the launch when it leaves a register or macro clock pin
    points = (launch_clock[-1:] if launch_clock else []) + source
    launch_arc = 0.0
    first = 1
    if launch_clock and launch_clock[-1]["instance"] == source[0]["instance"]:
        launch_arc = ps(source[0]["arrival"] - launch_clock[-1]["arrival"])
        first = 2
    cells = cell_delay = holds = hold_delay = slvt = 0
    wire_delay = 0.0
    hold_names = []
    for before, after in zip(points[first - 1:], points[first:]):
        delay = ps(after["arrival"] - before["arrival"])
        if before["instance"] and before["instance"] == after["instance"]:
            cells += 1
            cell_delay += delay
            slvt += after["cell"].endswith("_SL")
            if after["instance"].startswith("hold"):
                holds += 1
                hold_delay += delay
                hold_names.append((after["instance"], delay))
        else:
            wire_delay += delay
    data = ps(source[-1]["arrival"]) - launch
    skew = capture - launch + crpr if capture is not None else None
    start_sram = start_cell in SRAM_MASTERS
    end_sram = end_cell in SRAM_MASTERS
    sram_arc = (launch_arc if start_sram else 0.0) + (margin if end_sram else 0.0)
    period = periods.get(check.get("target_clock") or check.get("source_clock") or "", 0.0)

    # Name what dominates, each share measured against its own threshold
    reasons = {}
    if kind == "setup":
        if start_sram or end_sram:
            reasons["SRAM arc"] = sram_arc / (0.25 * data) if data > 0 else 0.0
        if skew is not None and period:
            reasons["clock skew"] = -skew / (0.1 * period)
        reasons["wire delay"] = wire_delay / (0.25 * data) if data > 0 else 0.0
        uncertainty = None
    else:
        uncertainty = ps(check["required_time"]) - (capture or 0.0) - crpr - margin
        terms = {"margin": margin, "skew": skew or 0.0, "uncertainty": uncertainty}
        largest = max(terms, key=terms.get)
        if start_sram or end_sram:
            reasons["SRAM arc"] = 2.0 if largest == "margin" or start_sram else 0.0
        if largest == "skew":
            reasons["clock skew"] = 2.0
    strongest = max(reasons, key=reasons.get) if reasons else None
    dominant = strongest if strongest and reasons[strongest] >= 1.0 else "logic depth"
    return {
        "start": start, "end": end, "slack": ps(check["slack"]), "group": check["path_group"],
        "start_unit": unit_of(start, not source[0]["instance"]), "end_unit": unit_of(end, not source[-1]["instance"]),
        "launch": launch, "capture": capture, "crpr": crpr, "margin": margin, "launch_arc": launch_arc,
        "cells": cells, "cell_delay": cell_delay, "holds": holds, "hold_delay": hold_delay, "slvt": slvt,
        "hold_names": hold_names,
        "wires": wire_delay, "data": data, "skew": skew, "sram": start_sram or end_sram,
        "start_sram": start_sram, "end_sram": end_sram, "sram_arc": sram_arc,
        "uncertainty": uncertainty, "dominant": dominant,
    }


def worst_by_instance(checks, count):
    chosen = []
    seen = set()
    for check in sorted(checks, key=lambda check: check["slack"]):
        instance = instance_of(check["endpoint"])
        if instance in seen:
            continue
        seen.add(instance)
        chosen.append(check)
        if len(chosen) == count:
            break
    return chosen


def signed(value, digits=1):
    return "n/a" if value is None else f"{value:+.{digits}f}"


def path_lines(index, path, kind):
    mark = "  (estimate, typical-only SRAM view)" if path["sram"] else ""
    units = path["start_unit"] if path["start_unit"] == path["end_unit"] else f"{path['start_unit']} to {path['end_unit']}"
    launch_name = "SRAM clock to output" if path["start_sram"] else "clock to output"
    lines = [
        f"{index:2d}. slack {path['slack']:+.1f} ps, {path['group']}{mark}",
        f"    from {path['start']}",
        f"    to   {path['end']}",
        f"    unit {units}",
        f"    {launch_name} {path['launch_arc']:.1f} ps, then {path['cells']} cells {path['cell_delay']:.1f} ps"
        f" ({path['holds']} hold buffers {path['hold_delay']:.1f} ps, {path['slvt']} SLVT),"
        f" wires {path['wires']:.1f} ps",
    ]
    skew = signed(path["skew"])
    if kind == "setup":
        arc = f", SRAM setup {path['margin']:.1f} ps" if path["end_sram"] else f", setup {path['margin']:.1f} ps"
        lines.append(f"    launch {path['launch']:.1f} ps, capture {path['capture'] or 0:.1f} ps, CRPR {path['crpr']:.1f} ps,"
                     f" skew {skew} ps (positive helps){arc}")
    else:
        arc = "SRAM hold" if path["end_sram"] else "hold"
        lines.append(f"    launch {path['launch']:.1f} ps, capture {path['capture'] or 0:.1f} ps, CRPR {path['crpr']:.1f} ps,"
                     f" skew {skew} ps (positive hurts), {arc} {path['margin']:.1f} ps,"
                     f" uncertainty {path['uncertainty']:.1f} ps")
    note = ""
    if path["holds"] and path["hold_delay"] >= 0.1 * path["data"]:
        note = f", of which {path['holds']} hold buffers take {path['hold_delay']:.1f} ps"
    lines.append(f"    dominated by {path['dominant']}{note}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", help="first 8 hex digits of the DEF's sha256")
    parser.add_argument("--final", help="folder of the final layout")
    parser.add_argument("--signoff", type=Path, help="sign-off run whose hold at FF is compared")
    parser.add_argument("--hold-report", type=Path, help="only read this sign-off hold report and list its paths")
    parser.add_argument("raw", type=Path, nargs="?", help="folder of the timer's reports")
    parser.add_argument("record", type=Path, nargs="?")
    arguments = parser.parse_args()
    if arguments.hold_report:
        try:
            paths = read_hold_report(arguments.hold_report)
        except Unreadable as error:
            print(f"hold report: FAIL, {error}")
            return 1
        for path in paths:
            print(f"hold report: {path['slack']:+.4f} {path['group']} {path['end_pin']} from {path['start']}")
        print(f"hold report: read {len(paths)} paths from {arguments.hold_report}")
        return 0
    if not (arguments.layout and arguments.final and arguments.raw and arguments.record):
        parser.error("--layout, --final, raw and record are needed for a record")
    if not re.fullmatch(r"[0-9a-f]{8}", arguments.layout):
        print(f"paths record: FAIL, '{arguments.layout}' is no sha256 prefix")
        return 1
    try:
        text, schedule = build(arguments.raw, arguments.layout, arguments.final, arguments.signoff)
    except Unreadable as error:
        print(f"paths record: FAIL, {error}")
        return 1
    arguments.record.write_text(text)
    print(f"paths record: wrote {arguments.record}")

    # Fail on every macro clock pin that arrives after its median launching flop
    offset, pin, corner = schedule["latest"]
    if not schedule["late"]:
        print(f"paths record: SRAM clock schedule passed at {schedule['count']} pin arrivals, the latest {pin} at "
              f"{corner}, {offset:+.1f} ps against its median launching flop")
        return 0
    for offset, pin, corner in schedule["late"]:
        print(f"paths record: FAIL, {pin} at {corner} is {offset:+.1f} ps against its median launching flop, "
              f"over the limit of {SCHEDULE_LIMIT_PS:.0f} ps")
    print(f"paths record: FAIL, SRAM clock schedule, {len(schedule['late'])} of {schedule['count']} macro clock pin "
          f"arrivals are late against their median launching flop")
    return 1


def build(raw, layout, final, signoff=None):
    print(f"paths record: reading {raw}")
    summaries = {corner: read_summary(raw / f"{corner}_summary.tsv") for corner in CORNERS}
    for corner, summary in summaries.items():
        if summary["corner"] != corner:
            raise Unreadable(f"{corner}_summary.tsv names corner {summary['corner']}")
        if summary["def"] != summaries["SS"]["def"]:
            raise Unreadable(f"{corner}_summary.tsv read {summary['def']}, not {summaries['SS']['def']}")
    periods = summaries["SS"]["period_ps"]
    setup_checks = read_checks(raw / "SS_setup.json")
    hold_checks = read_checks(raw / "FF_hold.json")
    clocks = {corner: read_table(raw / f"{corner}_clock.tsv", CLOCK_COLUMNS, CLOCK_NUMBERS) for corner in CORNERS}
    clock_paths = {corner: read_table(raw / f"{corner}_clock_paths.tsv", PATH_COLUMNS, ["delay_ps"]) for corner in CORNERS}
    srams = {corner: read_table(raw / f"{corner}_sram.tsv", SRAM_COLUMNS) for corner in CORNERS}
    hold_numbers = ["area_um2", "delay_ps", "sinks", "sink_slack_ps", "launch_ps", "capture_ps"]
    hold_dashes = ["delay_ps", "sink_slack_ps", "launch_ps", "capture_ps"]
    holds = {corner: read_table(raw / f"{corner}_hold_buffers.tsv", HOLD_COLUMNS, hold_numbers, hold_dashes)
             for corner in ("SS", "FF")}
    instances = {}
    for corner in CORNERS:
        for row in srams[corner]:
            if instances.setdefault(row["instance"], row["master"]) != row["master"]:
                raise Unreadable(f"{corner}_sram.tsv gives {row['instance']} two masters")
    for corner in CORNERS:
        if {row["instance"] for row in srams[corner]} != set(instances):
            raise Unreadable(f"{corner}_sram.tsv does not name every macro")
    clock_data = {corner: read_sram_clocks(raw, corner, instances) for corner in CORNERS}
    for corner in CORNERS:
        if set(clock_data[corner]) != set(clock_data["SS"]):
            raise Unreadable(f"{corner}_sram_clock.tsv names other macro clock pins than SS_sram_clock.tsv")
        for pin, data in clock_data[corner].items():
            for column in NETLIST_COUNTS:
                if data["row"][column] != clock_data["SS"][pin]["row"][column]:
                    raise Unreadable(f"{corner}_sram_clock.tsv gives {pin} another {column} than SS_sram_clock.tsv")
    schedule = schedule_check(clock_data)
    gates = {data["row"]["gate"] for data in clock_data["SS"].values()}
    gating = {corner: read_gating(raw, corner, check, gates, periods) for corner, check in (("SS", "setup"), ("FF", "hold"))}

    out = []
    tag = f"layout {layout}"
    spefs = sorted({summary["spef"] for summary in summaries.values()})
    out += [f"Timing paths, SRAM paths, hold buffers, clock insertion and SRAM clock arrival of {tag}", ""]
    out += paragraph(
        f"Written by flow/report_paths.py (make paths). Layout folder {final}, DEF sha256 {layout} (first 8 hex "
        f"digits). Parasitics read: {', '.join(spefs)}. "
        "Mode func (constraints/ceq_engine_func.sdc), one corner a timer session: setup at SS, hold at FF, "
        "hold into and out of the SRAM macros, clock insertion and SRAM clock arrival at SS, TT and FF, and the "
        "gating checks at the SRAM port gates at SS and FF. Every figure of sections 1 to 9 is from this layout and these "
        "parasitics, and section 10 times hold at FF on a sign-off run's parasitics as well, where one is given. The SRAM "
        "macros have typical-only timing views, derated by the constraints, so every figure on a path that "
        "starts or ends at a macro is an estimate.")

    # Worst setup paths at SS
    worst_setup = [analyze(check, "setup", periods) for check in worst_by_instance(setup_checks, 10)]
    if len(worst_setup) < 10:
        raise Unreadable(f"SS_setup.json gives {len(worst_setup)} endpoints, fewer than ten")
    out += [f"1. Ten worst setup paths, func at SS, {tag}", ""]
    out += paragraph(
        f"WNS {summaries['SS']['setup_wns_ps']:+.1f} ps. One path is shown for each endpoint instance, so the bits "
        "of one macro bus count once. A path is dominated by an SRAM arc when the macro's clock to output and "
        "setup make at least a quarter of its data delay, by clock skew when the skew against it is at least a "
        "tenth of the period, by wire delay when wires make at least a quarter of the data delay, and by logic "
        "depth otherwise. Skew is the capture latency minus the launch latency, plus CRPR.")
    for index, path in enumerate(worst_setup, start=1):
        out += path_lines(index, path, "setup")
    out.append("")

    # Worst hold paths at FF
    worst_hold = [analyze(check, "hold", periods) for check in worst_by_instance(hold_checks, 10)]
    if len(worst_hold) < 10:
        raise Unreadable(f"FF_hold.json gives {len(worst_hold)} endpoints, fewer than ten")
    out += [f"2. Ten worst hold paths, func at FF, {tag}", ""]
    out += paragraph(
        f"WNS {summaries['FF']['hold_wns_ps']:+.1f} ps. The SI pins appear in func as well, because their "
        "hold check does not depend on scan_en. The hold requirement is the endpoint's hold time, the uncertainty and the "
        "skew against the path. A path is dominated by an SRAM arc when a macro's hold time is the largest of "
        "the three (or the path leaves a macro), by clock skew when the skew is, and by logic depth otherwise, "
        "which for hold means a short data path.")
    for index, path in enumerate(worst_hold, start=1):
        out += path_lines(index, path, "hold")
    out.append("")

    # Worst setup slack of each unit
    endpoints = {}
    for check in setup_checks:
        instance = instance_of(check["endpoint"])
        if instance not in endpoints or check["slack"] < endpoints[instance]["slack"]:
            endpoints[instance] = check
    groups = Counter(check["path_group"] for check in setup_checks)
    cut = min([ps(max(check["slack"] for check in setup_checks if check["path_group"] == group))
               for group, count in groups.items() if count >= 1000] or [float("inf")])
    wns = min(ps(check["slack"]) for check in setup_checks)
    by_unit = defaultdict(list)
    for instance, check in endpoints.items():
        by_unit[unit_of(instance, not check["source_path"][-1]["instance"])].append(ps(check["slack"]))
    out += [f"3. Setup slack of each unit, func at SS, {tag}", ""]
    coverage = f"below {cut:.1f} ps" if cut != float("inf") else "of every path group"
    out.append(f"From the worst endpoints {coverage}; a unit not listed has no endpoint there.")
    out.append("")
    out.append(f"{'unit':44s} {'worst ps':>9s} {'endpoints':>10s} {'within ' + str(int(NEAR_WNS_PS)) + ' ps of WNS':>20s}")
    ranked = sorted(by_unit.items(), key=lambda item: min(item[1]))
    for unit, slacks in ranked:
        near = sum(slack <= wns + NEAR_WNS_PS for slack in slacks)
        out.append(f"{unit:44s} {min(slacks):+9.1f} {len(slacks):10d} {near:20d}")
    out.append("")

    # Paths into and out of each macro
    out += [f"4. Worst path into and out of each SRAM macro, {tag} (estimates, typical-only views)", ""]
    out += paragraph(
        "Setup at SS and hold at SS, TT and FF, one timer session a corner. The skew is the capture latency "
        "minus the launch latency, plus CRPR, as in sections 1 and 2.")
    table = defaultdict(dict)
    details = []
    for check, corner in SRAM_CHECKS:
        rows = [row for row in srams[corner] if row["check"] == check]
        for row in rows:
            if row["direction"] not in ("into", "out_of"):
                raise Unreadable(f"{corner}_sram.tsv: unexpected row {row}")
            path = analyze(min(read_checks(raw / row["file"]), key=lambda item: item["slack"]), check, periods)
            key = (row["direction"], corner, check)
            if key in table[row["instance"]]:
                raise Unreadable(f"{corner}_sram.tsv names the {check} path {row['direction']} {row['instance']} twice")
            table[row["instance"]][key] = path
            details.append((row["instance"], row["direction"], corner, check, path))
    for corner in CORNERS:
        for row in srams[corner]:
            if (row["check"], corner) not in SRAM_CHECKS:
                raise Unreadable(f"{corner}_sram.tsv: unexpected {row['check']} check of {row['instance']}")
    if len(table) == 0:
        raise Unreadable("no SRAM macro in the reports")
    heads = "".join(f"{f'{check} {corner}':>16s}" for check, corner in SRAM_CHECKS)
    out.append(f"{'':24s}{heads}")
    out.append(f"{'macro':24s}" + f"{'into':>8s}{'out':>8s}" * len(SRAM_CHECKS))
    for instance in sorted(table):
        cells = []
        for check, corner in SRAM_CHECKS:
            for direction in ("into", "out_of"):
                key = (direction, corner, check)
                if key not in table[instance]:
                    raise Unreadable(f"no {check} path {direction} {instance} at {corner}")
                cells.append(f"{table[instance][key]['slack']:+8.1f}")
        out.append(f"{instance:24s}" + "".join(cells))
    out.append("")
    for instance, direction, corner, check, path in details:
        word = "into" if direction == "into" else "out of"
        other = path["start"] if direction == "into" else path["end"]
        extra = (f"SRAM clock to output {path['launch_arc']:.1f} ps" if direction == "out_of"
                 else f"{check} {path['margin']:.1f} ps, {path['holds']} hold buffers {path['hold_delay']:.1f} ps")
        out.append(f"{instance} {word}, {check} {corner}: {path['slack']:+.1f} ps, {'from' if direction == 'into' else 'to'}"
                   f" {other}, skew {signed(path['skew'])} ps, {extra}, {path['dominant']}")
    out.append("")

    # Hold buffers
    out += hold_section(holds, clocks["FF"], tag)

    # Clock insertion
    out += clock_section(summaries, clocks, clock_paths, tag)

    # Limiting unit and the first change
    out += advice(worst_setup, ranked, wns, summaries, holds, table, tag)

    # SRAM clock arrival and the gating checks at the port gates
    out += sram_clock_section(clock_data, clocks, schedule, tag)
    out += gating_section(gating, clock_data, tag)

    # Hold at FF on the flow's and sign-off's parasitics
    if signoff is None:
        out += [f"10. Hold at FF on the flow's and sign-off's parasitics, {tag}", ""]
        out += paragraph(
            "Not run. No sign-off run was given (the third argument of tests/paths/run.sh, or SIGNOFF_RUN), so the "
            "layout was not timed on sign-off's parasitics and no sign-off report was read.")
    else:
        out += signoff_section(raw, layout, signoff, summaries["FF"], worst_hold, tag)
    return "\n".join(out) + "\n", schedule


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False, break_long_words=False) + [""]


def spread(values, digits=1):
    if not values:
        return "none"
    return (f"min {min(values):.{digits}f}, median {statistics.median(values):.{digits}f},"
            f" max {max(values):.{digits}f}")


def hold_section(holds, clock_rows, tag):
    rows = holds["FF"]
    setup_of = {row["buffer"]: row["sink_slack_ps"] for row in holds["SS"]}
    if set(setup_of) != {row["buffer"] for row in rows}:
        raise Unreadable("the SS and FF hold buffer tables name different buffers")
    unit_gate = {row["register"]: row["unit_gates"] for row in clock_rows}
    out = [f"5. Hold buffers (instances named hold*), {tag}", ""]
    total_area = sum(row["area_um2"] for row in rows)
    out += paragraph(
        f"{len(rows)} hold buffers, {total_area:.1f} um2. Each is classed by what its chain, followed through "
        "buffers and inverters, finally drives: an SRAM input pin first, then a scan flop's SI pin (scan shift), "
        "then a flop's D pin (functional), and logic otherwise. The hold slack is the worst hold slack at FF at "
        "that sink pin.")
    out += paragraph(
        f"Spare buffers estimate, for each sink pin, how many of its buffers the hold slack above the repairs' "
        f"{HOLD_MARGIN_PS:.0f} ps margin would cover at their mean delay at FF. The slack at a pin is the worst of "
        "every path through it, so this is an upper estimate.")
    out.append(f"{'class':11s} {'buffers':>7s} {'area um2':>8s} {'pins':>5s} {'a pin':>5s} {'delay at FF':>11s}"
               f" {'hold slack at FF, ps':>33s} {'SS setup':>8s} {'spare':>6s}")
    for kind in ("sram", "scan", "functional", "logic"):
        chosen = [row for row in rows if row["class"] == kind]
        if not chosen:
            out.append(f"{kind:11s} {0:7d}")
            continue
        by_pin = defaultdict(list)
        for row in chosen:
            by_pin[row["sink"]].append(row)
        slack_of = {pin: items[0]["sink_slack_ps"] for pin, items in by_pin.items() if items[0]["sink_slack_ps"] is not None}
        delays = [row["delay_ps"] for row in chosen if row["delay_ps"] is not None]
        spare = 0
        for pin, items in by_pin.items():
            known = [row["delay_ps"] for row in items if row["delay_ps"] is not None and row["delay_ps"] > 0]
            if pin in slack_of and known:
                spare += min(len(items), int(max(0.0, slack_of[pin] - HOLD_MARGIN_PS) // statistics.fmean(known)))
        setup = [setup_of[row["buffer"]] for row in chosen if setup_of[row["buffer"]] is not None]
        mean_delay = f"{statistics.fmean(delays):.1f} ps" if delays else "n/a"
        out.append(f"{kind:11s} {len(chosen):7d} {sum(row['area_um2'] for row in chosen):8.1f} {len(by_pin):5d}"
                   f" {len(chosen) / len(by_pin):5.2f} {mean_delay:>11s} {spread(list(slack_of.values())):>33s}"
                   f" {min(setup) if setup else float('nan'):8.1f} {spare:6d}")
    out.append("SS setup is the least setup slack at SS at the sink pins.")
    out.append("")

    # Scan shift hops by the leaves of launch and capture
    scan = [row for row in rows if row["class"] == "scan"]
    same_net = [row for row in scan if row["launch_leaf_net"] != "-" and row["launch_leaf_net"] == row["capture_leaf_net"]]
    other_net = [row for row in scan if row["launch_leaf_net"] != "-" and row["launch_leaf_net"] != row["capture_leaf_net"]]
    from_port = [row for row in scan if row["launch_leaf_net"] == "-"]
    same_gate = [row for row in other_net if unit_gate.get(row["launch"]) == unit_gate.get(row["capture"])]
    other_gate = [row for row in other_net if unit_gate.get(row["launch"]) != unit_gate.get(row["capture"])]
    out += paragraph("Scan shift buffers by the leaves of the launch and capture flops, where skew is the capture "
                     "arrival minus the launch arrival at FF, midway between early and late:")
    out.append(f"{'hop':52s} {'buffers':>8s} {'area um2':>9s} {'hops':>6s} {'skew ps':>36s}")
    for label, chosen in (("same leaf net and leaf clock buffer", same_net),
                          ("other leaf net, same unit gate", same_gate),
                          ("other leaf net, other unit gate", other_gate),
                          ("launched from a port or logic", from_port)):
        hops = {row["sink"] for row in chosen}
        skews = [row["capture_ps"] - row["launch_ps"] for row in chosen if row["launch_ps"] is not None]
        skew_text = spread(skews) if skews else "no launch flop"
        out.append(f"{label:52s} {len(chosen):8d} {sum(row['area_um2'] for row in chosen):9.1f} {len(hops):6d}"
                   f" {skew_text:>36s}")
    out.append("")

    # SRAM input buffers by macro
    sram = [row for row in rows if row["class"] == "sram"]
    by_macro = defaultdict(list)
    for row in sram:
        by_macro[instance_of(row["sink"])].append(row)
    out.append("SRAM input buffers by macro:")
    for macro in sorted(by_macro):
        chosen = by_macro[macro]
        pins = {row["sink"] for row in chosen}
        out.append(f"  {macro:24s} {len(chosen):5d} buffers on {len(pins):4d} pins ({len(chosen) / len(pins):.1f} a pin),"
                   f" {sum(row['area_um2'] for row in chosen):.1f} um2")
    out.append("")
    return out


def clock_section(summaries, clocks, clock_paths, tag):
    out = [f"6. Clock insertion, {tag}", ""]
    out.append("Arrivals are midway between early and late, which removes the 5% derates, so the parts add up to")
    out.append("the tree's own delay. The trunk is the path shared with the root gate's clock pin. The typical")
    out.append("register is the one nearest the mean, the worst the latest. SRAM clock pins are left out.")
    out.append("")
    levels = {}
    for clock in ("core_clk", "ring_clk"):
        for corner in CORNERS:
            rows = [row for row in clocks[corner] if row["clock"] == clock]
            if not rows:
                raise Unreadable(f"{corner}_clock.tsv has no {clock} register")
            steps = [row for row in clock_paths[corner] if row["clock"] == clock]
            names = {}
            for kind in ("typical", "worst"):
                chosen = {row["register"] for row in steps if row["register"] == kind}
                if not chosen:
                    raise Unreadable(f"{corner}_clock_paths.tsv has no {kind} {clock} register")
                last = [row for row in steps if row["register"] == kind][-1]
                names[kind] = instance_of(last["to"])
            by_name = {row["register"]: row for row in rows}
            for kind, name in names.items():
                if name not in by_name:
                    raise Unreadable(f"{corner}: the {kind} {clock} register {name} is not in the table")
            typical, worst = by_name[names["typical"]], by_name[names["worst"]]
            mean = {key: statistics.fmean(row[key] for row in rows) for key in CLOCK_NUMBERS}
            free = sum(1 for row in rows if row["root_gate_ps"] == 0.0)
            gated = sum(1 for row in rows if row["leaf_gate"] != "-")
            out.append(f"{clock} at {corner}: {len(rows)} registers, {gated} behind a leaf gate"
                       + (f", {free} on the free-running root" if clock == "core_clk" else ", no root gate"))
            out.append(f"  typical {typical['register']}")
            out.append(f"  worst   {worst['register']}")
            out.append(f"  {'part, ps':24s} {'typical':>9s} {'worst':>9s} {'mean':>9s}")
            for key, label in PARTS:
                out.append(f"  {label:24s} {typical[key]:9.1f} {worst[key]:9.1f} {mean[key]:9.1f}")
            out.append(f"  {'total':24s} {typical['total_ps']:9.1f} {worst['total_ps']:9.1f} {mean['total_ps']:9.1f}")
            out.append(f"  {'total, late':24s} {typical['late_ps']:9.1f} {worst['late_ps']:9.1f} {mean['late_ps']:9.1f}")
            out.append(f"  {'buffers on the trunk':24s} {typical['trunk_buffers']:9.0f} {worst['trunk_buffers']:9.0f} {mean['trunk_buffers']:9.2f}")
            out.append(f"  {'buffers below it':24s} {typical['tree_buffers']:9.0f} {worst['tree_buffers']:9.0f} {mean['tree_buffers']:9.2f}")
            spread_ps = max(row["total_ps"] for row in rows) - min(row["total_ps"] for row in rows)
            out.append(f"  spread of the totals {spread_ps:.1f} ps")
            out.append("")
            levels[(clock, corner)] = (typical, worst, mean, [row for row in steps if row["register"] == "typical"])

    # Judge the trunk from the slow corner's figures
    typical, worst, mean, steps = levels[("core_clk", "SS")]
    port = summaries["SS"]["core_clk_port_um"]
    root = summaries["SS"]["root_gate_um"]
    distance = abs(port[0] - root[0]) + abs(port[1] - root[1])
    trunk_wire = sum(row["delay_ps"] for row in steps if row["part"] == "trunk" and row["arc"] == "wire")
    trunk_cells = [row for row in steps if row["part"] == "trunk" and row["arc"] == "cell"]
    trunk_cell = sum(row["delay_ps"] for row in trunk_cells)
    level = mean["buffers_ps"] / mean["tree_buffers"] if mean["tree_buffers"] else 0.0
    free = [row for row in clocks["SS"] if row["clock"] == "core_clk" and row["root_gate_ps"] == 0.0]
    text = (f"Trunk of core_clk at SS, {tag}. The core_clk pin is at ({port[0]:.1f}, {port[1]:.1f}) um and the root "
            f"gate at ({root[0]:.1f}, {root[1]:.1f}) um, {distance:.0f} um apart. The trunk takes {typical['trunk_ps']:.1f} ps: "
            f"{trunk_cell:.1f} ps in {len(trunk_cells)} buffers ({', '.join(row['master'] for row in trunk_cells)}) and "
            f"{trunk_wire:.1f} ps of wire. ")
    if free:
        text += (f"The {len(free)} registers on the free-running root leave it after "
                 f"{statistics.fmean(row['trunk_buffers'] for row in free):.1f} of its buffers on average. ")
    text += (f"Below the root gate a register sees {mean['tree_buffers']:.1f} buffer levels on average "
             f"({mean['buffers_ps']:.1f} ps, {level:.1f} ps a level), {mean['wires_ps']:.1f} ps of wire, "
             f"{mean['unit_gates_ps']:.1f} ps of unit gate and {mean['leaf_gate_ps']:.1f} ps of leaf gate. ")
    if trunk_wire < level:
        text += (f"The wire from the pin to the root gate costs {trunk_wire:.1f} ps, less than one buffer level, so a "
                 "shorter trunk would gain little, because the distance from the pin has to be covered by some "
                 f"buffer either way. Each buffer level saved, on the trunk or below the root gate, is worth about "
                 f"{level:.0f} ps of insertion, and the levels below the root gate make most of it.")
    else:
        text += (f"The wire from the pin to the root gate costs {trunk_wire:.1f} ps, more than a buffer level, so "
                 "placing the root gate nearer the pin, or a stronger trunk driver, would shorten the insertion.")
    out += paragraph(text)
    return out


# Give the unit that owns a path: a lane counts with the other lanes, and a path into a macro with its driver
def family(path):
    unit = path["end_unit"]
    if path["end_sram"] or unit == "port":
        unit = path["start_unit"]
    return re.sub(r"^ceq_lane \d+$", "ceq_lane", unit)


def slack_range(low, high):
    return f"{low:+.1f} ps" if abs(high - low) < 0.05 else f"{low:+.1f} to {high:+.1f} ps"


def advice(worst_setup, ranked, wns, summaries, holds, table, tag):
    out = [f"7. What limits setup, {tag}", ""]
    worst = worst_setup[0]
    close = [unit for unit, slacks in ranked if min(slacks) <= wns + NEAR_WNS_PS]
    counts = Counter(family(path) for path in worst_setup)
    best = {name: max(path["slack"] for path in worst_setup if family(path) == name) for name in counts}
    worst_of = {name: min(path["slack"] for path in worst_setup if family(path) == name) for name in counts}
    limiting = sorted(counts, key=lambda name: (-counts[name], worst_of[name]))[0]
    kinds = Counter(path["dominant"] for path in worst_setup if family(path) == limiting)
    cells = summaries["SS"]["cells"]
    share = 100.0 * cells[1] / sum(cells)
    out += paragraph(
        f"The worst endpoint ({worst['slack']:+.1f} ps) is {worst['end']}, in {worst['end_unit']}, launched from "
        f"{worst['start_unit']}. Units within {NEAR_WNS_PS:.0f} ps of the WNS: {', '.join(close)}. Of the ten worst "
        "endpoints, counting the lanes together and a path into a macro with the unit that drives it: "
        + ", ".join(f"{name} {count} ({slack_range(worst_of[name], best[name])})" for name, count in counts.most_common())
        + f". The unit that limits setup is {limiting}, whose paths there are "
        + ", ".join(f"{kind} ({count})" for kind, count in kinds.most_common()) + ".")
    out.append("What to change first if the margin had to grow:")
    steps = []
    if worst["holds"] and worst["hold_delay"] >= 0.1 * worst["data"]:
        hold_ff = {row["buffer"]: row for row in holds["FF"]}
        groups = defaultdict(list)
        for name, delay in worst["hold_names"]:
            if name not in hold_ff:
                raise Unreadable(f"hold buffer {name} of the worst path is not in the FF table")
            groups[hold_ff[name]["sink"]].append((delay, hold_ff[name]))
        slacks = [items[0][1]["sink_slack_ps"] for items in groups.values() if items[0][1]["sink_slack_ps"] is not None]
        fast_delay = sum(row["delay_ps"] or 0.0 for items in groups.values() for _, row in items)
        spare = max(0.0, min(slacks) - HOLD_MARGIN_PS) if slacks else 0.0
        gain = worst["hold_delay"] * min(1.0, spare / fast_delay) if fast_delay > 0 else 0.0
        chains = "; ".join(
            f"{len(items)} before {sink} (hold slack {signed(items[0][1]['sink_slack_ps'])} ps at FF)"
            for sink, items in groups.items())
        text = (f"The worst path carries {worst['holds']} hold buffers, {worst['hold_delay']:.1f} ps of its "
                f"{worst['data']:.1f} ps of data delay at SS and {fast_delay:.1f} ps at FF: {chains}. ")
        if gain >= 5.0:
            text += (f"The least of those slacks leaves {spare:.1f} ps above the repairs' {HOLD_MARGIN_PS:.0f} ps margin, so "
                     f"trimming these chains to it would give the path back about {gain:.0f} ps at SS (an estimate, "
                     "since each pin's slack is the worst of every path through it).")
        else:
            macro = instance_of(worst["end"]) if worst["end_sram"] else None
            hold_path = table.get(macro, {}).get(("into", "FF", "hold")) if macro else None
            text += "Their hold is binding at FF"
            if hold_path:
                text += (f": the macro clock arrives {signed(hold_path['skew'])} ps after the launch of its worst hold "
                         f"path, against a hold time of {hold_path['margin']:.1f} ps on the typical-only view. Bringing "
                         "the macro clock pins nearer the register mean would let the repair use fewer buffers.")
            else:
                text += ", so the short paths that share these nets need their own delay instead."
        steps.append(text)
    logic_paths = [path for path in worst_setup if path["dominant"] == "logic depth" and path["holds"] == 0]
    if logic_paths:
        path = logic_paths[0]
        slvt = sum(item["slvt"] for item in logic_paths)
        total = sum(item["cells"] for item in logic_paths)
        units = sorted({family(item) for item in logic_paths})
        steps.append(
            f"The paths of {', '.join(units)} are logic depth with no hold buffer: the worst, {path['slack']:+.1f} ps, "
            f"has {path['cells']} cells and {path['cell_delay']:.1f} ps of cell delay after the clock to output of "
            f"{path['launch_arc']:.1f} ps. Of the {total} cells on these {len(logic_paths)} paths {slvt} are SLVT, and "
            f"the block's SLVT share is {share:.1f}% of the {SLVT_LIMIT_PCT:.0f}% allowed, so these stages can move to "
            "SLVT before any change to the pipeline.")
    wire_paths = [path for path in worst_setup if path["dominant"] in ("wire delay", "clock skew", "SRAM arc")]
    for path in wire_paths:
        steps.append(f"The path to {path['end']} is dominated by {path['dominant']}, which the placement or the "
                     "tree must mend rather than the cells.")
    if not steps:
        raise Unreadable("no step could be derived from the worst paths")
    for number, text in enumerate(steps, start=1):
        lines = textwrap.wrap(text, 96, break_on_hyphens=False, break_long_words=False)
        out.append(f"{number}. {lines[0]}")
        out += [f"   {line}" for line in lines[1:]]
    out.append("")
    return out


# Read a corner's macro clock pins, the flops around each and their clock paths, and check that each is whole
def read_sram_clocks(raw, corner, instances):
    rows = read_table(raw / f"{corner}_sram_clock.tsv", SRAM_CLOCK_COLUMNS, SRAM_CLOCK_NUMBERS)
    flops = read_table(raw / f"{corner}_sram_flops.tsv", FLOP_COLUMNS, ["arrival_ps"])
    steps = read_table(raw / f"{corner}_sram_clock_paths.tsv", SRAM_PATH_COLUMNS, ["delay_ps", "arrival_ps"])
    pins = {}
    for row in rows:
        if row["master"] not in SRAM_CLOCK_PINS:
            raise Unreadable(f"{corner}_sram_clock.tsv: {row['macro']} is a {row['master']}, not an SRAM master")
        if row["pin"] in pins:
            raise Unreadable(f"{corner}_sram_clock.tsv names {row['pin']} twice")
        pins[row["pin"]] = {"row": row, "launch": [], "capture": [], "paths": defaultdict(list)}
    for instance, master in instances.items():
        found = sorted(pin.rsplit("/", 1)[1] for pin in pins if instance_of(pin) == instance)
        if found != sorted(SRAM_CLOCK_PINS[master]):
            raise Unreadable(f"{corner}_sram_clock.tsv gives {instance} the clock pins {found or 'none'}, "
                             f"not {', '.join(SRAM_CLOCK_PINS[master])}")
    for pin in pins:
        if instance_of(pin) not in instances:
            raise Unreadable(f"{corner}_sram_clock.tsv names {pin}, whose macro has no SRAM paths")
    for flop in flops:
        if flop["pin"] not in pins or flop["side"] not in ("launch", "capture"):
            raise Unreadable(f"{corner}_sram_flops.tsv: unexpected row {flop}")
        pins[flop["pin"]][flop["side"]].append(flop)
    for step in steps:
        if step["pin"] not in pins or step["side"] not in ("macro", "launch", "capture"):
            raise Unreadable(f"{corner}_sram_clock_paths.tsv: unexpected row {step}")
        pins[step["pin"]]["paths"][step["side"]].append(step)

    # Refuse a pin without a flop on a side where the macro has pins, or counts that disagree
    for pin, data in pins.items():
        row = data["row"]
        if not data["launch"]:
            raise Unreadable(f"{corner}: {pin} has no launching flop, so its clock schedule fails")
        if not data["capture"] and row["timed_outputs"] > 0:
            raise Unreadable(f"{corner}: {pin} launches {row['timed_outputs']:.0f} outputs but has no capturing flop")
        if data["capture"] and row["timed_outputs"] == 0:
            raise Unreadable(f"{corner}: {pin} launches no output but has capturing flops")
        for side in ("launch", "capture"):
            if len(data[side]) != row[f"{side}_flops"]:
                raise Unreadable(f"{corner}: {pin} has {len(data[side])} {side} flops listed, "
                                 f"{row[f'{side}_flops']:.0f} counted")
            if data[side] and not data["paths"][side]:
                raise Unreadable(f"{corner}: {pin} has no clock path of its median {side} flop")
        macro_path = data["paths"]["macro"]
        if not macro_path or macro_path[-1]["to"] != pin:
            raise Unreadable(f"{corner}: the clock path of {pin} does not end at the pin")
        if row["gate"] not in {step["instance"] for step in macro_path}:
            raise Unreadable(f"{corner}: the clock path of {pin} does not pass its port gate {row['gate']}")
        for side in ("launch", "capture"):
            data[side] = sorted(flop["arrival_ps"] for flop in data[side])
        data["middle"] = (row["early_ps"] + row["late_ps"]) / 2.0
    return pins


# Take each macro clock pin's offset against its median launching flop at every corner, and those over the limit
def schedule_check(clock_data):
    offsets = []
    for corner in CORNERS:
        for pin, data in sorted(clock_data[corner].items()):
            offsets.append((data["middle"] - statistics.median(data["launch"]), pin, corner))
    if not offsets:
        raise Unreadable("no macro clock pin for the SRAM clock schedule check")
    late = sorted((item for item in offsets if item[0] > SCHEDULE_LIMIT_PS), reverse=True)
    return {"latest": max(offsets), "late": late, "count": len(offsets)}


def read_gating(raw, corner, check, gates, periods):
    rows = read_table(raw / f"{corner}_gating.tsv", GATING_COLUMNS)
    found = {}
    for row in rows:
        if row["check"] != check or row["gate"] in found:
            raise Unreadable(f"{corner}_gating.tsv: unexpected row {row}")
        found[row["gate"]] = dict(row, path=analyze(min(read_checks(raw / row["file"]), key=lambda item: item["slack"]),
                                                   check, periods))
    for gate in gates:
        if gate not in found:
            raise Unreadable(f"{corner}_gating.tsv has no {check} check at {gate}")
    for gate in found:
        if gate not in gates:
            raise Unreadable(f"{corner}_gating.tsv checks {gate}, which drives no macro clock pin")
    return found


def span(values, style):
    low, high = min(values), max(values)
    return f"{low:{style}}" if f"{low:{style}}" == f"{high:{style}}" else f"{low:{style}} to {high:{style}}"


def counted(values, noun):
    return f"{span(values, 'd')} {noun}{'' if min(values) == max(values) == 1 else 's'}"


def short_master(master):
    return master.replace("_ASAP7_75t", "")


# Give the cells of a clock path after its first pins, with the buffer and gate counts
def levels_after(steps, start):
    cells = [step for step in steps[start:] if step["arc"] == "cell"]
    buffers = sum(1 for step in cells if step["master"].startswith("BUF"))
    gates = sum(1 for step in cells if step["master"].startswith("ICG"))
    others = [step["master"] for step in cells if not step["master"].startswith(("BUF", "ICG"))]
    if others:
        raise Unreadable(f"unexpected {', '.join(others)} in the clock path to {steps[-1]['to']}")
    wires = sum(step["delay_ps"] for step in steps[start:] if step["arc"] == "wire")
    return cells, buffers, gates, wires


def count_words(buffers, gates):
    return (f"{buffers} buffer{'s' if buffers != 1 else ''} and {gates} gate{'s' if gates != 1 else ''}")


def sram_clock_section(clock_data, clocks, schedule, tag):
    out = [f"8. SRAM clock arrival, {tag}", ""]
    out += paragraph(
        "The tables give every clock pin of every macro with its SRAM port gate, the clock gate that drives it. Arrivals are "
        "midway between early and late, as in section 6, and the pin's early and late arrivals stand beside them. "
        "The launching flops are the core_clk flops that start a path into an input checked against the pin, and "
        "the capturing flops those that end a path from an output that the pin launches, both traced through the "
        "netlist. The offset is the macro pin's arrival minus the flops' arrival, against the earliest, the median "
        "and the latest flop. A positive offset against the launching flops costs hold into the macro and gives "
        "it setup, and a positive offset against the capturing flops costs setup out of the macro and gives it "
        "hold. These arrivals rest on the standard cells' views and on the macros' clock pin capacitance, "
        "which comes from their typical-only views.")

    # Result of the schedule check
    offset, pin, corner = schedule["latest"]
    text = (f"Every macro clock pin must arrive at or ahead of its median launching flop at SS, TT and FF, "
            f"with a median offset of at most {SCHEDULE_LIMIT_PS:.0f} ps in the tables below. ")
    if schedule["late"]:
        text += (f"This check failed at {len(schedule['late'])} of the {schedule['count']} pin arrivals, and the "
                 f"latest is {pin} at {corner}, {offset:+.1f} ps.")
    else:
        text += (f"This check passed at all {schedule['count']} pin arrivals, and the latest is {pin} at {corner}, "
                 f"{offset:+.1f} ps.")
    out += paragraph(text)
    for corner in CORNERS:
        pins = clock_data[corner]
        order = sorted(pins)
        out.append(f"Macro clock pins at {corner}, ps")
        out.append(f"{'macro pin':28s} {'early':>7s} {'late':>7s} {'middle':>7s}  {'port gate':36s}"
                   f" {'gate clock':>10s} {'gate delay':>10s}")
        for pin in order:
            row = pins[pin]["row"]
            out.append(f"{pin:28s} {row['early_ps']:7.1f} {row['late_ps']:7.1f} {pins[pin]['middle']:7.1f}  "
                       f"{row['gate']:36s} {row['gate_clock_ps']:10.1f} {row['gate_delay_ps']:10.1f}")
        out.append("")
        out.append(f"Flops around each macro clock pin at {corner}, arrivals midway, and the pin's offset, ps")
        out.append(f"{'':28s} {'launching flops':>31s} {'offset':>22s}   {'capturing flops':>31s} {'offset':>22s}")
        head = f"{'count':>7s} {'min':>7s} {'median':>7s} {'max':>7s} {'earliest':>8s} {'median':>6s} {'latest':>6s}"
        out.append(f"{'macro pin':28s} {head}   {head}")
        for pin in order:
            data = pins[pin]
            fields = []
            for side in ("launch", "capture"):
                arrivals = data[side]
                if not arrivals:
                    fields.append(f"{'none, the pin launches no output':>54s}")
                    continue
                median = statistics.median(arrivals)
                fields.append(f"{len(arrivals):7d} {arrivals[0]:7.1f} {median:7.1f} {arrivals[-1]:7.1f}"
                              f" {data['middle'] - arrivals[0]:+8.1f} {data['middle'] - median:+6.1f}"
                              f" {data['middle'] - arrivals[-1]:+6.1f}")
            out.append(f"{pin:28s} {fields[0]}   {fields[1]}")
        out.append("")

    # Inputs that no flop launches
    notes = []
    for pin in sorted(clock_data["SS"]):
        row = clock_data["SS"][pin]["row"]
        if row["launch_tied"]:
            notes.append(f"{pin} checks {row['launch_tied']:.0f} inputs that a tie cell drives")
        if row["launch_other"] or row["capture_other"]:
            notes.append(f"{pin} also has {row['launch_other']:.0f} other startpoints and {row['capture_other']:.0f} "
                         "other endpoints, named in the SS log")
    if notes:
        out += paragraph("Left out of the flop counts at every corner: " + "; ".join(notes) + ".")

    # Clock path of each macro pin at SS from the root gate
    out += paragraph(
        f"Clock path of each macro clock pin at SS, from the root gate ({ROOT_GATE}) on. Each level gives the "
        "wire into the cell, the cell's own delay and the arrival at its output, midway between early and late. "
        "Below each path, its parting from the path of the median launching flop and of the median capturing "
        "flop gives what each side spends after the pins that they share.")
    levels = {}
    for pin in sorted(clock_data["SS"]):
        data = clock_data["SS"][pin]
        steps = data["paths"]["macro"]
        roots = [index for index, step in enumerate(steps) if step["instance"] == ROOT_GATE and step["arc"] == "cell"]
        if not roots:
            raise Unreadable(f"SS: the clock path of {pin} does not pass the root gate {ROOT_GATE}")
        root = roots[0]
        _, buffers, gates, _ = levels_after(steps, root + 1)
        levels[pin] = (buffers, gates)
        out.append(f"{pin}, {count_words(buffers, gates)} below the root gate, arrival {data['middle']:.1f} ps")
        out.append(f"  {'instance':36s} {'master':18s} {'wire':>6s} {'cell':>6s} {'arrival':>8s}")
        wire = steps[root - 1]["delay_ps"] if root > 0 and steps[root - 1]["arc"] == "wire" else 0.0
        for step in steps[root:]:
            if step["arc"] == "wire":
                wire = step["delay_ps"]
                continue
            out.append(f"  {step['instance']:36s} {short_master(step['master']):18s} {wire:6.1f} {step['delay_ps']:6.1f}"
                       f" {step['arrival_ps']:8.1f}")
            wire = 0.0
        out.append(f"  {pin + ' (pin)':55s} {wire:6.1f} {'':6s} {steps[-1]['arrival_ps']:8.1f}")
        for side, word in (("launch", "launching"), ("capture", "capturing")):
            other = data["paths"][side]
            if not other:
                continue
            shared = 0
            while shared < min(len(steps), len(other)) and steps[shared]["to"] == other[shared]["to"]:
                shared += 1
            if shared == 0:
                raise Unreadable(f"SS: {pin} and its median {side} flop share no clock pin")
            parting = steps[shared - 1]
            mine = levels_after(steps, shared)
            theirs = levels_after(other, shared)
            out.append(f"  median {word} flop {other[-1]['register']}, {other[-1]['arrival_ps']:.1f} ps;"
                       f" the paths part after {parting['to']} ({parting['arrival_ps']:.1f} ps)")
            for label, (cells, buffers, gates, wires), final in (("macro pin", mine, steps[-1]), ("flop", theirs, other[-1])):
                listed = ", ".join(f"{short_master(step['master'])} {step['delay_ps']:.1f}" for step in cells)
                out.append(f"    {label:9s} {final['arrival_ps'] - parting['arrival_ps']:6.1f} ps in "
                           f"{count_words(buffers, gates)} ({listed}) and {wires:.1f} ps of wire")
        out.append("")

    # Summary of what makes the macro pins late
    ss = clock_data["SS"]
    leaf = [row["leaf_gate_ps"] for row in clocks["SS"] if row["clock"] == "core_clk" and row["leaf_gate"] != "-"]
    if not leaf:
        raise Unreadable("SS_clock.tsv has no core_clk register behind a leaf gate")
    gate_delays = [ss[pin]["row"]["gate_delay_ps"] for pin in ss]
    flop_levels = []
    free = 0
    for steps in (ss[pin]["paths"]["launch"] for pin in ss):
        roots = [index for index, step in enumerate(steps) if step["instance"] == ROOT_GATE and step["arc"] == "cell"]
        if roots:
            flop_levels.append(levels_after(steps, roots[0] + 1)[1:3])
        else:
            free += 1
    offsets = {corner: [clock_data[corner][pin]["middle"] - statistics.median(clock_data[corner][pin]["launch"])
                        for pin in clock_data[corner]] for corner in CORNERS}
    caps = sorted({ss[pin]["row"]["pin_cap_ff"] for pin in ss})
    spans = [f"{span(values, '+.1f')} ps at {corner}" for corner, values in offsets.items()]
    text = ("Against the median launching flop, the macro pins' offset is " + ", ".join(spans[:-1])
            + f" and {spans[-1]}. At SS the port gates take {span(gate_delays, '.1f')} ps, where the leaf gate of a register behind "
            f"one takes {statistics.fmean(leaf):.1f} ps on average. Each port gate drives one macro clock pin of "
            f"{span(caps, '.1f')} fF in the macro's view. Below the root gate the macro pins pass "
            f"{counted([level[0] for level in levels.values()], 'buffer')} and "
            f"{counted([level[1] for level in levels.values()], 'gate')}, their port gate included")
    if flop_levels:
        text += (f", and the median launching flops {counted([level[0] for level in flop_levels], 'buffer')} and "
                 f"{counted([level[1] for level in flop_levels], 'gate')}")
    text += "."
    if free:
        text += f" Of the median launching flops, {free} are on the free-running root and are not counted here."
    out += paragraph(text)
    return out


def gating_section(gating, clock_data, tag):
    out = [f"9. Clock gating checks at the SRAM port gates, {tag}", ""]
    out += paragraph(
        "The enable (ENA) of each SRAM port gate is checked against the gate's own clock pin, setup at SS and "
        "hold at FF. The skew is the capture latency minus the launch latency, plus CRPR, and the check is the "
        "gate's setup or hold time in its library view. These checks rest on standard cells alone.")
    gate_pins = {data["row"]["gate"]: pin for pin, data in clock_data["SS"].items()}
    out.append(f"{'port gate':36s} {'macro pin':28s} {'setup SS':>9s} {'hold FF':>9s}")
    for gate in sorted(gate_pins):
        out.append(f"{gate:36s} {gate_pins[gate]:28s} {gating['SS'][gate]['path']['slack']:+9.1f}"
                   f" {gating['FF'][gate]['path']['slack']:+9.1f}")
    out.append("")
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        for gate in sorted(gate_pins):
            path = gating[corner][gate]["path"]
            out.append(f"{gate} {check} {corner}: {path['slack']:+.1f} ps, from {path['start']}, launch {path['launch']:.1f} ps,"
                       f" capture {path['capture'] or 0:.1f} ps, skew {signed(path['skew'])} ps, {check} {path['margin']:.1f} ps,"
                       f" {path['cells']} cells {path['cell_delay']:.1f} ps")
    out.append("")
    return out


# Read a sign-off hold report (report_checks -format full_clock_expanded with fanout, cap and slew), every line
# accounted for, in the report's own time unit
HOLD_HEAD = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
ADJUSTMENTS = {"clock source latency", "clock network delay (propagated)", "clock uncertainty",
               "clock reconvergence pessimism", "library hold time", "library removal time", "output external delay",
               "clock gating hold time"}
MESSAGE = re.compile(r"\[(WARNING|INFO) [A-Z]+-\d+\] .+")
DECIMAL = re.compile(r"-?\d+\.\d+")


def read_hold_report(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    paths = []
    index = 0

    def fail(message, at=None):
        at = index if at is None else at
        shown = lines[at] if at < len(lines) else "end of file"
        raise Unreadable(f"{path}:{at + 1}: {message} ('{shown.strip()}')")

    def take(pattern, message):
        nonlocal index
        match = re.fullmatch(pattern, lines[index]) if index < len(lines) else None
        if not match:
            fail(message)
        index += 1
        return match

    # Take a start or end point, whose description follows on the next line when the whole is too long
    def point(key, message):
        match = take(rf"{key}: (\S+)( \(.+\))?", message)
        if not match[2]:
            take(r"\s+\(.+\)", f"no description of the {key.lower()}")
        return match[1]

    while index < len(lines):
        line = lines[index]
        if not line.strip() or MESSAGE.fullmatch(line):
            index += 1
            continue
        start = point("Startpoint", "unparsed line")
        end = point("Endpoint", "no endpoint")
        group = take(r"Path Group: (\S+)", "no path group")[1]
        take(r"Path Type: min", "not a hold path")
        take(r"", "no blank line before the path")
        head = lines[index] if index < len(lines) else ""
        if head.split() != HOLD_HEAD:
            fail("no column heads")
        edges = [head.index(word) + len(word) for word in HOLD_HEAD[:5]]
        index += 1
        take(r"-+", "no rule under the column heads")

        # Split a row at the column heads' right ends, and allow rounding in the last decimal of the first time
        def row():
            nonlocal index, tolerance
            text = lines[index] if index < len(lines) else ""
            if len(text) <= edges[-1] or not text[edges[-1]:].startswith(" "):
                fail("unparsed path line")
            fields = [text[low:high].strip() for low, high in zip([0] + edges[:-1], edges)]
            if fields[0] and not fields[0].isdigit():
                fail("unparsed fanout")
            for field in fields[1:]:
                if field and not DECIMAL.fullmatch(field):
                    fail("unparsed number")
            if not fields[4]:
                fail("no time")
            index += 1
            if tolerance is None:
                tolerance = 1.6 * 10 ** -len(fields[4].split(".")[1])
            delay = float(fields[3]) if fields[3] else None
            return delay, float(fields[4]), text[edges[-1]:].strip()

        # Follow one side of the path to its closing line, checking that each time adds its delay
        def side(closing):
            nonlocal index
            pins = []
            time = None
            while True:
                at = index
                delay, now, description = row()
                if description == closing:
                    if delay is not None or time is None or abs(now - time) > 1e-9:
                        fail(f"{closing} is not the last time", at)
                    return now, pins
                pin = re.fullmatch(r"[\^v] (\S+) \((.+)\)", description)
                known = description in ADJUSTMENTS or re.fullmatch(r"[\^v] input external delay", description)
                if not (pin or known or re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description)):
                    fail("unparsed path line", at)
                if time is not None and delay is not None and abs(time + delay - now) > tolerance:
                    fail("time and delay do not add up", at)
                if pin:
                    pins.append(pin[1])
                time = now

        tolerance = None
        arrival, pins = side("data arrival time")
        take(r"", "no blank line before the required time")
        required, _ = side("data required time")
        take(r"-+", "no rule before the slack")
        if abs(row()[1] - required) > 1e-9:
            fail("the required time differs from the path's", index - 1)
        _, negative, description = row()
        if description != "data arrival time" or abs(negative + arrival) > 1e-9:
            fail("the arrival time differs from the path's", index - 1)
        take(r"-+", "no rule before the slack")
        _, slack, description = row()
        verdict = re.fullmatch(r"slack \((MET|VIOLATED)\)", description)
        if not verdict or abs(slack - (arrival - required)) > tolerance or (verdict[1] == "MET") != (slack >= 0):
            fail("the slack is not the arrival minus the required time", index - 1)
        if not pins or instance_of(pins[-1]) != end:
            fail(f"the path does not end at {end}", index - 1)
        if start not in pins and start not in {instance_of(pin) for pin in pins}:
            fail(f"the path does not start at {start}", index - 1)
        paths.append({"start": start, "end": end, "end_pin": pins[-1], "group": group, "slack": slack})
    if not paths:
        raise Unreadable(f"{path} holds no path")
    return paths


def read_hold_ends(path):
    rows = read_table(path, HOLD_END_COLUMNS, ["slack_ps"])
    ends = {}
    for row in rows:
        if row["endpoint"] in ends:
            raise Unreadable(f"{path} names {row['endpoint']} twice")
        ends[row["endpoint"]] = row
    return ends


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:8]


# Find what sign-off's FF timing read, from its own script
def read_signoff_script(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    spefs = re.findall(r'^set ::so::spef "([^"]*)"$', text, re.MULTILINE)
    units = re.findall(r"set_cmd_units\s+-time\s+(\w+)", text)
    if len(spefs) != 1 or not spefs[0]:
        raise Unreadable(f"{path} does not name exactly one SPEF")
    if len(units) != 1 or units[0] not in ("ns", "ps"):
        raise Unreadable(f"{path} does not set the time unit to ns or ps")
    return Path(spefs[0]), {"ns": 1000.0, "ps": 1.0}[units[0]]


def same_file(first, second):
    try:
        return os.path.samefile(first, second)
    except OSError:
        return False


def signoff_section(raw, layout, run, flow_summary, worst_hold, tag):
    out = [f"10. Hold at FF on the flow's and sign-off's parasitics, {tag}", ""]
    spef = run / "parasitics" / "FF.spef"
    timing = run / "timing" / "func" / "FF"
    report = timing / "hold.rpt"

    # Check that sign-off timed this layout on the parasitics that the second session read
    layout_def = run / "layout" / "final.def"
    if not layout_def.is_file():
        raise Unreadable(f"{layout_def} is missing")
    if digest(layout_def) != layout:
        raise Unreadable(f"sign-off run {run} timed layout {digest(layout_def)}, not {layout}")
    script_spef, scale = read_signoff_script(timing / "sta.tcl")
    if not same_file(script_spef, spef):
        raise Unreadable(f"{timing / 'sta.tcl'} read {script_spef}, not {spef}")
    summary = read_summary(raw / "FF_signoff_summary.tsv", HOLD_SUMMARY)
    if not same_file(summary["spef"], spef):
        raise Unreadable(f"FF_signoff_summary.tsv read {summary['spef']}, not {spef}")
    if summary["corner"] != "FF" or summary["def"] != flow_summary["def"]:
        raise Unreadable("FF_signoff_summary.tsv is not of the FF session's layout")
    if "hold_endpoints" not in flow_summary:
        raise Unreadable("FF_summary.tsv has no 'hold_endpoints' line")

    # Read both sessions' endpoints and sign-off's report
    flow = read_hold_ends(raw / "FF_hold_ends.tsv")
    theirs = read_hold_ends(raw / "FF_signoff_hold_ends.tsv")
    counts = (("FF", flow, flow_summary["hold_endpoints"]), ("FF_signoff", theirs, summary["hold_endpoints"]))
    for name, ends, count in counts:
        if len(ends) != count:
            raise Unreadable(f"{name}_hold_ends.tsv lists {len(ends)} endpoints, the summary {count:.0f}")
    if set(flow) != set(theirs):
        only = sorted(set(flow) ^ set(theirs))
        raise Unreadable(f"{len(only)} endpoints are timed on one parasitics only, {only[0]} first")
    for key, ends, wns in (("FF", flow, flow_summary["hold_wns_ps"]), ("FF_signoff", theirs, summary["hold_wns_ps"])):
        if abs(min(row["slack_ps"] for row in ends.values()) - wns) > 0.01:
            raise Unreadable(f"{key}_hold_ends.tsv does not hold the session's worst hold")
    for path in worst_hold:
        if path["end"] not in flow or abs(flow[path["end"]]["slack_ps"] - path["slack"]) > 0.01:
            raise Unreadable(f"FF_hold_ends.tsv disagrees with FF_hold.json at {path['end']}")
    reported = read_hold_report(report)
    for path in reported:
        path["slack"] *= scale
        if path["end_pin"] not in theirs:
            raise Unreadable(f"{report} ends a path at {path['end_pin']}, which the session did not time")
    elsewhere = [path for path in reported if instance_of(theirs[path["end_pin"]]["startpoint"]) != path["start"]]
    groups = Counter(path["group"] for path in reported)

    # Hold the session on sign-off's parasitics to sign-off's own figures
    gaps = sorted(((abs(theirs[path["end_pin"]]["slack_ps"] - path["slack"]), path["end_pin"]) for path in reported),
                  reverse=True)
    reported_worst = min(reported, key=lambda path: path["slack"])
    worst_gap = abs(summary["hold_wns_ps"] - reported_worst["slack"])
    if gaps[0][0] > AGREEMENT_PS or worst_gap > AGREEMENT_PS:
        where = gaps[0][1] if gaps[0][0] >= worst_gap else "the worst hold"
        raise Unreadable(f"the session on sign-off's parasitics disagrees with {report} by "
                         f"{max(gaps[0][0], worst_gap):.3f} ps at {where}, more than {AGREEMENT_PS} ps")

    if len(set(groups.values())) == 1:
        listed = (f"the {next(iter(groups.values()))} worst hold endpoints of each of its {len(groups)} path groups "
                  f"({', '.join(sorted(groups))})")
    else:
        listed = "the worst hold endpoints of its path groups (" + ", ".join(
            f"{count} of {group}" for group, count in sorted(groups.items())) + ")"
    unit = "ns to 4 decimals, so to 0.1 ps" if scale == 1000.0 else "ps"
    out += paragraph(
        f"This section compares the flow with sign-off run {run}, whose layout/final.def has this layout's sha256. "
        f"Sign-off's FF timing read parasitics/FF.spef, as its timing/func/FF/sta.tcl names it, and its report "
        f"timing/func/FF/hold.rpt lists {listed}, in {unit}. A second timer session at FF, set up as the one of "
        f"sections 2 to 9 with the same libraries, DEF and constraints, read sign-off's parasitics in place of "
        f"{flow_summary['spef']}. Both sessions read a SPEF as sign-off does, with the hierarchy divider that the "
        "file names. Each slack is the worst hold slack at that endpoint pin, in ps. The difference is the slack on "
        "the flow's parasitics minus the slack on sign-off's, so a positive difference is hold that only the flow's "
        "parasitics show.")
    out += paragraph(
        f"Agreement with sign-off's report: at its {len(reported)} endpoints the session on sign-off's parasitics "
        f"comes within {gaps[0][0]:.3f} ps of hold.rpt (largest at {gaps[0][1]}), and its worst hold within "
        f"{worst_gap:.3f} ps of the report's worst, against a tolerance of {AGREEMENT_PS} ps. "
        + (f"{len(elsewhere)} of the report's paths start elsewhere than the session's worst path to the same "
           "endpoint, as noted below." if elsewhere else
           "Every path of the report starts where the session's worst path to that endpoint starts."))

    # Worst hold over the whole design
    flow_worst = min(flow.values(), key=lambda row: row["slack_ps"])
    their_worst = min(theirs.values(), key=lambda row: row["slack_ps"])
    out.append(f"Worst hold at FF over all {len(flow):,} endpoints, ps:")
    out.append(f"  {'flow parasitics':24s} {flow_worst['slack_ps']:+7.1f}  at {flow_worst['endpoint']}")
    out.append(f"  {'sign-off parasitics':24s} {their_worst['slack_ps']:+7.1f}  at {their_worst['endpoint']}")
    out.append(f"  {'sign-off report':24s} {reported_worst['slack']:+7.1f}  at {reported_worst['end_pin']}")
    out.append("")

    # Both lists of endpoints side by side
    by_pin = {path["end_pin"]: path for path in reported}

    def rows(title, endpoints):
        lines = [title, f"{'':3s} {'flow':>7s} {'sign-off':>9s} {'report':>7s} {'difference':>11s}   endpoint, startpoint"]
        differences = []
        for number, (pin, start) in enumerate(endpoints, start=1):
            mine, other = flow[pin], theirs[pin]
            difference = mine["slack_ps"] - other["slack_ps"]
            differences.append(difference)
            shown = f"{by_pin[pin]['slack']:+7.1f}" if pin in by_pin else f"{'-':>7s}"
            lines.append(f"{number:2d}. {mine['slack_ps']:+7.1f} {other['slack_ps']:+9.1f} {shown} {difference:+11.1f}   {pin}")
            lines.append(f"{'':44s}from {start}")
            for label, row in (("flow", mine), ("sign-off", other)):
                if instance_of(row["startpoint"]) != instance_of(start):
                    lines.append(f"{'':44s}(worst on the {label} parasitics from {row['startpoint']})")
            if pin in by_pin and by_pin[pin]["start"] != instance_of(start):
                lines.append(f"{'':44s}(in the report from {by_pin[pin]['start']})")
        return lines + [""], differences

    table, flow_differences = rows("The flow's ten worst hold endpoints (section 2), slack in ps",
                                   [(path["end"], path["start"]) for path in worst_hold])
    out += table
    ordered = sorted(reported, key=lambda path: path["slack"])
    table, report_differences = rows(f"The {len(ordered)} hold endpoints of sign-off's report, slack in ps",
                                     [(path["end_pin"], theirs[path["end_pin"]]["startpoint"]) for path in ordered])
    out += table
    out.append("A dash in the report column marks an endpoint that is not among the report's paths.")
    out.append("")

    # Spread of the difference over the design
    every = [flow[pin]["slack_ps"] - theirs[pin]["slack_ps"] for pin in flow]
    near = [flow[pin]["slack_ps"] - theirs[pin]["slack_ps"] for pin in flow
            if min(flow[pin]["slack_ps"], theirs[pin]["slack_ps"]) < NEAR_HOLD_PS]
    def median_of(values):
        return f"{statistics.median(values):+.1f} ps ({min(values):+.1f} to {max(values):+.1f} ps)"

    out += paragraph(
        f"At the flow's ten endpoints the difference is {median_of(flow_differences)} at the median, and at the "
        f"report's {len(reported)} it is {median_of(report_differences)}. Over the {len(near):,} endpoints below "
        f"{NEAR_HOLD_PS:.0f} ps on either parasitics it is {median_of(near)}, and over all {len(every):,} endpoints "
        f"{median_of(every)}. The worst hold of the design differs by "
        f"{flow_worst['slack_ps'] - their_worst['slack_ps']:+.1f} ps between the two parasitics.")
    return out


if __name__ == "__main__":
    sys.exit(main())
