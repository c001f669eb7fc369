#!/usr/bin/env python3
"""Tables of the hold buffers of the routed levels from the readings of scripts/hold_classes.tcl."""

import argparse
import gzip
import json
import re
import statistics
import sys
from pathlib import Path

LEVELS = ("chn_part", "degu_chn")
STAGES = ("cts", "grt", "final")
CLASSES = ("scan", "macro input", "partition input", "output port", "input port", "register", "other")
CAUSES = ("clock skew", "SRAM clock", "SRAM hold time", "margin", "not needed routed")
ENDPOINT_FIELDS = ("endpoint", "class", "pin_class", "fed_by", "slack_ps", "buffers_on_path", "buffer_delay_ps",
                   "unbuffered_ps", "startpoint", "launch_leaf", "launch_ps", "capture_pin", "capture_leaf",
                   "capture_ps", "skew_ps", "clock_ps", "uncertainty_ps", "data_ps", "hold_time_ps", "same_leaf")
BUFFER_FIELDS = ("buffer", "master", "area_um2", "endpoints")
PARTITION_COPIES = 4


class Failure(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


def read_tsv(path, fields):
    if not path.is_file():
        raise Failure(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != fields:
        raise Failure(f"{path}: header is not {' '.join(fields)}")
    rows = []
    for number_, line in enumerate(lines[1:], 2):
        cells = line.split("\t")
        if len(cells) != len(fields):
            raise Failure(f"{path} line {number_}: {len(cells)} fields, not {len(fields)}")
        rows.append(dict(zip(fields, cells)))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_meta(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    meta = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        key, tab, value = line.partition("\t")
        if not tab:
            raise Failure(f"{path} line {number_} not understood: {line}")
        meta[key] = value
    for key in ("hold_buffers", "worst_hold_ps", "parasitics"):
        if key not in meta:
            raise Failure(f"{path}: no {key}")
    return meta


def read_endpoints(path):
    rows = {}
    for row in read_tsv(path, ENDPOINT_FIELDS):
        where = f"{path} {row['endpoint']}"
        for key in ("fed_by", "slack_ps", "buffers_on_path", "buffer_delay_ps", "unbuffered_ps", "launch_ps",
                    "capture_ps", "skew_ps", "clock_ps", "uncertainty_ps", "data_ps", "hold_time_ps"):
            row[key] = number(row[key], where)
        if row["class"] not in CLASSES:
            raise Failure(f"{where}: unknown class {row['class']}")
        rows[row["endpoint"]] = row
    return rows


def read_settings(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    settings = {}
    for line in path.read_text().splitlines():
        key, colon, value = line.partition(":")
        if colon and re.fullmatch(r"[A-Z_0-9]+", key):
            settings[key] = value.strip()
    return settings


def inserted(log):
    """Hold buffers that the resizer reports in one step's log, None where it reports none."""
    if not log.is_file():
        raise Failure(f"no log {log}")
    counts = [int(found) for found in re.findall(r"Inserted (\d+) hold buffers", log.read_text())]
    return sum(counts) if counts else None


def signoff_slacks(path):
    """Hold slack in ps by endpoint from a sign-off timing table (slack rows only)."""
    if not path.is_file():
        raise Failure(f"no sign-off table {path}")
    slacks = {}
    with path.open() as handle:
        for number_, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            cells = line.rstrip("\n").split("\t")
            if len(cells) != 7:
                raise Failure(f"{path} line {number_}: slack row of {len(cells)} fields")
            if cells[1] != "min":
                continue
            value = number(cells[4], f"{path} line {number_}") * 1000
            slacks[cells[5]] = min(value, slacks.get(cells[5], value))
    if not slacks:
        raise Failure(f"{path}: no hold slack rows")
    return slacks


def instance_power(path):
    if not path.is_file():
        raise Failure(f"no power table {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        raise Failure(f"{path}: header not understood")
    total = header.index("total_w")
    power = {}
    for number_, line in enumerate(lines[1:], 2):
        cells = line.split("\t")
        if len(cells) != len(header):
            raise Failure(f"{path} line {number_}: {len(cells)} fields")
        power[cells[0]] = number(cells[total], f"{path} line {number_}")
    return power


def spread(values):
    """count, mean, min, 10%, median, 90%, max"""
    if not values:
        return (0, None, None, None, None, None, None)
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return (len(ordered), statistics.fmean(ordered), ordered[0], pick(0.1), statistics.median(ordered),
            pick(0.9), ordered[-1])


def cause_of(row, margin):
    """Why an endpoint carries hold buffers, from its routed path."""
    need = margin - row["unbuffered_ps"]
    skew = row["clock_ps"] or 0.0
    macro = row["class"] == "macro input"
    if need <= 0:
        return "not needed routed"
    if skew > 0 and skew >= need / 2:
        return "SRAM clock" if macro else "clock skew"
    return "SRAM hold time" if macro else "margin"


def table(header, rows):
    """An RST simple table."""
    text = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line[column]) for line in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in text[1:]]
    lines.append(rule)
    return "\n".join(lines)


def f1(value):
    return "-" if value is None else f"{value:.1f}"


# Liberty
def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """The brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:index + 1]
    raise Failure("unbalanced Liberty block")


def tables_of(group, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\w+\s*\)", group):
        body = block(group, match.end())
        index_1 = [float(value) for value in re.search(r'index_1\s*\("([^"]+)"', body).group(1).split(",")]
        index_2 = [float(value) for value in re.search(r'index_2\s*\("([^"]+)"', body).group(1).split(",")]
        rows = re.findall(r'"([-\d.,\s]+)"', body[body.index("values"):])
        values = [[float(value) for value in row.split(",")] for row in rows]
        if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
            raise Failure(f"Liberty {kind} table not understood")
        found.append((index_1, index_2, values))
    return found


def lookup(table_, first, second):
    index_1, index_2, values = table_
    if first not in index_1 or second not in index_2:
        raise Failure(f"Liberty table has no point ({first}, {second})")
    return values[index_1.index(first)][index_2.index(second)]


def flop_figures(libraries, cell="SDFHx1_ASAP7_75t_L"):
    """SI hold time (worst of its conditions) and CLK to QN delay of the scan flop at the fast corner."""
    library = next((Path(name) for name in libraries if "SEQ_LVT_FF" in name), None)
    if library is None or not library.is_file():
        raise Failure(f"no fast LVT sequential library among {' '.join(libraries)}")
    text = liberty_text(library)
    start = re.search(rf"\bcell\s*\(\s*{cell}\s*\)", text)
    if not start:
        raise Failure(f"{library}: no cell {cell}")
    body = block(text, start.end())
    pin_start = re.search(r"\bpin\s*\(\s*SI\s*\)", body)
    qn_start = re.search(r"\bpin\s*\(\s*QN\s*\)", body)
    if not pin_start or not qn_start:
        raise Failure(f"{library}: {cell} has no SI or QN pin")
    si = block(body, pin_start.end())
    hold_groups = [block(si, match.end()) for match in re.finditer(r"\btiming\s*\(\s*\)", si)
                   if re.search(r"timing_type\s*:\s*hold_rising", block(si, match.end()))]
    qn = block(body, qn_start.end())
    arcs = [block(qn, match.end()) for match in re.finditer(r"\btiming\s*\(\s*\)", qn)
            if re.search(r'related_pin\s*:\s*"?CLK"?', block(qn, match.end()))]
    if not hold_groups or not arcs:
        raise Failure(f"{library}: {cell} has no SI hold or CLK to QN arc")
    rows = []
    for data_slew in (10.0, 20.0):
        for clock_slew in (10.0, 20.0):
            holds = {}
            for edge in ("rise", "fall"):
                holds[edge] = max(lookup(found, data_slew, clock_slew)
                                  for group in hold_groups for found in tables_of(group, f"{edge}_constraint"))
            rows.append(("SI hold", f"data {data_slew:.0f} ps, clock {clock_slew:.0f} ps",
                         f"{holds['rise']:.1f}", f"{holds['fall']:.1f}"))
    for clock_slew in (10.0, 20.0):
        for load in (0.72, 1.44):
            delays = {}
            for edge in ("rise", "fall"):
                delays[edge] = min(lookup(found, clock_slew, load)
                                   for arc in arcs for found in tables_of(arc, f"cell_{edge}"))
            rows.append(("CLK to QN", f"clock {clock_slew:.0f} ps, load {load} fF",
                         f"{delays['rise']:.1f}", f"{delays['fall']:.1f}"))
    return library, rows


def summarise_level(level, args, out):
    level_dir = args.db_dir / level
    hold_dir = args.out / level
    settings = read_settings(level_dir / "cts.sum.vars")
    if "HOLD_SLACK_MARGIN" not in settings or "FAST_LIB_FILES" not in settings:
        raise Failure(f"{level_dir / 'cts.sum.vars'}: no HOLD_SLACK_MARGIN or FAST_LIB_FILES")
    margin = float(settings["HOLD_SLACK_MARGIN"])
    meta = {stage: read_meta(hold_dir / f"{stage}_meta.tsv") for stage in STAGES}
    buffers = {stage: read_tsv(hold_dir / f"{stage}_buffers.tsv", BUFFER_FIELDS) for stage in STAGES}
    readings = {stage: read_endpoints(hold_dir / f"{stage}_endpoints.tsv") for stage in STAGES}
    final = readings["final"]
    report = {"level": level, "margin_ps": margin}
    text = [f"{level}", "=" * len(level), ""]

    # buffers by stage
    names = {stage: {row["buffer"] for row in buffers[stage]} for stage in STAGES}
    logs = sorted(level_dir.glob("logs/*/*/*/4_1_cts.log")) + sorted(level_dir.glob("logs/*/*/*/5_1_grt.log"))
    if len(logs) != 2:
        raise Failure(f"{level_dir}/logs: no single 4_1_cts.log and 5_1_grt.log")
    logged = [inserted(log) for log in logs]
    eco_added = meta["final"].get("eco_added_buffers")
    if eco_added is None or not eco_added.isdigit():
        raise Failure(f"{hold_dir / 'final_meta.tsv'}: no count of the buffers that the ECO added")
    stage_rows = [
        ("after tree repair (cts.odb)", len(names["cts"]), len(names["cts"]), logged[0]),
        ("after global route repair (grt.odb)", len(names["grt"]), len(names["grt"] - names["cts"]), logged[1]),
        ("routed, after ECO (final.odb)", len(names["final"]), len(names["final"] - names["grt"]), eco_added),
    ]
    text += ["Hold buffers by stage", "",
             "The last column is the repair log's count for the tree and global route stages. For the routed "
             "level it counts the hold buffers of final.odb that route.odb, the ECO stage's input, does not "
             "hold, whatever their names (eco_hold_* in release 1.0, holdN from the routed repair of 1.2).", "",
             table(("database", "hold buffers", "new at stage", "log, or added by the ECO"),
                   [(a, b, c, "-" if d is None else d) for a, b, c, d in stage_rows]), ""]
    gone = names["grt"] - names["final"]
    if gone:
        text += [f"{len(gone)} hold buffers of grt.odb are not in final.odb.", ""]
    report["stages"] = {stage: len(names[stage]) for stage in STAGES}

    # buffer to its worst routed endpoint
    area = {}
    owner = {}
    for row in buffers["final"]:
        area[row["buffer"]] = float(row["area_um2"])
        timed = [final[name] for name in row["endpoints"].split(",") if name in final
                 and final[name]["slack_ps"] is not None]
        owner[row["buffer"]] = min(timed, key=lambda found: found["slack_ps"])["endpoint"] if timed else None

    # classes and causes
    # An endpoint carries the buffers whose worst endpoint it is; others they reach are counted apart.
    reached = {name: row for name, row in final.items() if row["fed_by"]}
    fed = {name: final[name] for name in set(owner.values()) if name}
    for row in fed.values():
        row["cause"] = cause_of(row, margin) if row["slack_ps"] is not None else "unconstrained"
    power = instance_power(args.signoff_dir / level / "power" / "instances.tsv")
    missing = [name for name in names["final"] if name not in power]
    if missing:
        raise Failure(f"{len(missing)} hold buffers not in the sign-off power table, such as {missing[0]}")
    class_rows = []
    cause_rows = []
    report["classes"] = {}
    for class_ in CLASSES + ("unconstrained",):
        owned = [name for name, endpoint in owner.items()
                 if (endpoint is None and class_ == "unconstrained") or (endpoint and final[endpoint]["class"] == class_)]
        ends = [row for row in fed.values() if row["class"] == class_]
        touched = sum(1 for row in reached.values() if row["class"] == class_)
        if not owned and not touched:
            continue
        same = sum(1 for row in ends if row["same_leaf"] == "1")
        skews = [row["skew_ps"] for row in ends if row["skew_ps"] is not None]
        watts = sum(power[name] for name in owned)
        class_rows.append((class_, len(owned), len(ends), touched, same, len(ends) - same, f1(statistics.fmean(skews)) if skews else "-",
                           f"{sum(area[name] for name in owned):.1f}", f"{watts * 1e6:.1f}"))
        counts = {cause: sum(1 for row in ends if row["cause"] == cause) for cause in CAUSES}
        buffers_by_cause = {cause: sum(1 for name, endpoint in owner.items() if endpoint and endpoint in fed
                                       and fed[endpoint]["class"] == class_ and fed[endpoint]["cause"] == cause)
                            for cause in CAUSES}
        cause_rows.append((class_, *[f"{counts[cause]} / {buffers_by_cause[cause]}" for cause in CAUSES]))
        report["classes"][class_] = {"buffers": len(owned), "endpoints": len(ends), "same_leaf": same,
                                     "power_uw": watts * 1e6, "causes": counts, "cause_buffers": buffers_by_cause}
    total_watts = sum(power[name] for name in names["final"])
    total_area = sum(area.values())
    class_rows.append(("all", len(owner), len(fed), len(reached), sum(1 for row in fed.values() if row["same_leaf"] == "1"),
                       sum(1 for row in fed.values() if row["same_leaf"] != "1"), "-", f"{total_area:.1f}",
                       f"{total_watts * 1e6:.1f}"))
    report["buffers"] = len(owner)
    report["area_um2"] = total_area
    report["power_uw"] = total_watts * 1e6
    text += ["Hold buffers by endpoint class (final.odb, extracted, FF)", "",
             "A buffer counts in the class of the endpoint with the least hold slack among those it reaches "
             "(endpoints); reached counts every endpoint in the buffers' fan-out. Leaf and skew are of the endpoints.",
             "", table(("class", "buffers", "endpoints", "reached", "same leaf", "other leaf", "mean skew ps", "area um2",
                        "power uW"), class_rows), ""]
    text += ["Cause by class, endpoints / buffers", "",
             "The clock term is the check's capture arrival (late, less the common path) minus the launch arrival "
             "(early). Where it covers at least half of the delay the endpoint needs to reach the margin without "
             "its hold buffers, the cause is the clock (skew, or the SRAM clock at macros); otherwise the margin "
             "(or the SRAM hold time at macros).", "", table(("class",) + CAUSES, cause_rows), ""]
    parts = []
    for class_ in CLASSES:
        ends = [row for row in fed.values() if row["class"] == class_ and row["data_ps"] is not None]
        if not ends:
            continue
        mean = lambda key: statistics.fmean(row[key] for row in ends)
        parts.append((class_, len(ends), f1(mean("data_ps")), f1(mean("skew_ps")), f1(mean("clock_ps")),
                      f1(mean("uncertainty_ps")), f1(mean("hold_time_ps")), f1(mean("unbuffered_ps")),
                      f1(margin - mean("unbuffered_ps")), f1(mean("buffer_delay_ps")), f1(mean("slack_ps"))))
    text += ["Terms of the hold check by class, means over the endpoints (ps)", "",
             "Slack without the hold buffers = data path without them (launch clock pin to endpoint) - clock term "
             "- uncertainty - hold time. Skew is both clock pins at their early arrival.", "",
             table(("class", "n", "data", "skew", "clock term", "uncertainty", "hold time", "without buffers",
                    "needed", "buffer delay", "routed slack"), parts), ""]

    # estimate to extraction and flow to sign-off
    signoff = {}
    for mode in ("func", "shift"):
        for endpoint, slack in signoff_slacks(args.signoff_dir / level / "timing" / mode / "FF" / "sta.tsv").items():
            signoff[endpoint] = min(slack, signoff.get(endpoint, slack))
    shift_rows = []
    report["shift"] = {}
    for class_ in CLASSES:
        ends = [row for row in fed.values() if row["class"] == class_ and row["slack_ps"] is not None]
        if not ends:
            continue
        line = [class_]
        for stage in ("cts", "grt"):
            moved = [row["slack_ps"] - readings[stage][row["endpoint"]]["slack_ps"] for row in ends
                     if row["endpoint"] in readings[stage] and readings[stage][row["endpoint"]]["slack_ps"] is not None]
            count, mean, low, p10, median, p90, high = spread(moved)
            line += [count, f1(mean), f1(low), f1(median), f1(high)]
            report["shift"].setdefault(class_, {})[stage] = {"count": count, "mean": mean, "min": low,
                                                            "p10": p10, "median": median, "p90": p90, "max": high}
        routed = [row["slack_ps"] for row in ends]
        line += [f1(min(routed)), sum(1 for value in routed if value < margin)]
        versus = [row["slack_ps"] - signoff[row["endpoint"]] for row in ends if row["endpoint"] in signoff]
        count, mean, low, p10, median, p90, high = spread(versus)
        line += [count, f1(mean), f1(low), f1(high)]
        report["shift"][class_]["signoff"] = {"count": count, "mean": mean, "min": low, "max": high}
        shift_rows.append(line)
    text += ["Hold slack from estimate to extraction, by class (FF, ps)", "",
             "Routed minus estimated slack at the endpoints that carry hold buffers, against cts.odb (placement "
             "estimate) and grt.odb (global route estimate); then the routed slack itself and the flow's routed "
             "reading minus sign-off's (least of func and shift at FF, same endpoint).", "",
             table(("class", "n cts", "mean", "min", "median", "max", "n grt", "mean", "min", "median", "max",
                    "routed min", f"< {margin:.0f}", "n s/o", "mean", "min", "max"), shift_rows), ""]
    figures = json.loads((args.signoff_dir / level / "report.json").read_text())["figures"]
    worst_rows = [(stage, meta[stage]["parasitics"], meta[stage]["worst_hold_ps"]) for stage in STAGES]
    for key in ("hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"):
        if key not in figures:
            raise Failure(f"sign-off report.json of {level} has no {key}")
        worst_rows.append((f"sign-off {key.split('_')[2]} FF", "sign-off", f"{figures[key] * 1000:.2f}"))
    text += ["Worst hold slack at FF", "", table(("reading", "parasitics", "worst ps"), worst_rows), ""]
    report["worst"] = {row[0]: row[2] for row in worst_rows}

    # scan links on one leaf
    links = [row for row in final.values() if row["pin_class"] == "scan" and row["class"] == "scan"
             and row["same_leaf"] == "1" and row["slack_ps"] is not None]
    other = [row for row in final.values() if row["pin_class"] == "scan" and row["class"] == "scan"
             and row["same_leaf"] == "0" and row["slack_ps"] is not None]
    scan_rows = []
    for name, group in (("same leaf", links), ("other leaf", other)):
        for label, key in (("routed slack", "slack_ps"), ("without hold buffers", "unbuffered_ps")):
            count, mean, low, p10, median, p90, high = spread([row[key] for row in group])
            scan_rows.append((name, label, count, f1(mean), f1(low), f1(p10), f1(median), f1(p90), f1(high)))
        buffered = sum(1 for row in group if row["buffers_on_path"])
        scan_rows.append((name, "links with hold buffers", buffered, "-", "-", "-", "-", "-", "-"))
    skews = spread([row["skew_ps"] for row in links if row["skew_ps"] is not None])
    holds = spread([row["hold_time_ps"] for row in links if row["hold_time_ps"] is not None])
    text += ["Scan links (SI from a register, final.odb, extracted, FF, ps)", "",
             table(("links", "figure", "n", "mean", "min", "10%", "median", "90%", "max"), scan_rows), "",
             f"Same-leaf links: skew mean {f1(skews[1])} ps (min {f1(skews[2])}, max {f1(skews[6])}); "
             f"SI hold time on the path mean {f1(holds[1])} ps (min {f1(holds[2])}, max {f1(holds[6])}).", ""]
    report["scan_same_leaf"] = {"count": len(links), "slack": spread([row["slack_ps"] for row in links]),
                                "unbuffered": spread([row["unbuffered_ps"] for row in links]),
                                "with_buffers": sum(1 for row in links if row["buffers_on_path"])}

    # per-endpoint table
    with (hold_dir / "classes.tsv").open("w") as handle:
        handle.write("endpoint\tclass\tcause\tfed_by\trouted_ps\tgrt_ps\tcts_ps\tsignoff_ps\tskew_ps\tsame_leaf\n")
        for name, row in sorted(fed.items()):
            estimate = [readings[stage].get(name, {}).get("slack_ps") for stage in ("grt", "cts")]
            handle.write("\t".join([name, row["class"], row["cause"], str(int(row["fed_by"])), f1(row["slack_ps"]),
                                    f1(estimate[0]), f1(estimate[1]), f1(signoff.get(name)), f1(row["skew_ps"]),
                                    row["same_leaf"]]) + "\n")
    out.extend(text)
    return report, settings["FAST_LIB_FILES"].split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db-dir", type=Path, required=True, help="folder with chn_part/ and degu_chn/")
    parser.add_argument("--signoff-dir", type=Path, required=True, help="sign-off outputs, LEVEL/power, LEVEL/timing")
    parser.add_argument("--out", type=Path, required=True, help="readings in OUT/LEVEL/, summary in OUT/")
    args = parser.parse_args()
    text = []
    reports = {}
    try:
        for level in LEVELS:
            reports[level], libraries = summarise_level(level, args, text)
        part, top = reports["chn_part"], reports["degu_chn"]
        chip_power = top["power_uw"] + PARTITION_COPIES * part["power_uw"]
        chip_area = top["area_um2"] + PARTITION_COPIES * part["area_um2"]
        chip_buffers = top["buffers"] + PARTITION_COPIES * part["buffers"]
        text += ["Whole chip", "=" * 10, "",
                 table(("level", "copies", "hold buffers", "area um2", "power uW"), [
                     ("chn_part", PARTITION_COPIES, part["buffers"], f"{part['area_um2']:.1f}", f"{part['power_uw']:.1f}"),
                     ("degu_chn", 1, top["buffers"], f"{top['area_um2']:.1f}", f"{top['power_uw']:.1f}"),
                     ("chip", "-", chip_buffers, f"{chip_area:.1f}", f"{chip_power:.1f}")]), ""]
        library, rows = flop_figures(libraries)
        text += ["SDFHx1_ASAP7_75t_L at FF", "=" * 24, "", f"From {library}.", "",
                 table(("figure", "at", "rise ps", "fall ps"), rows), ""]
        reports["chip"] = {"buffers": chip_buffers, "area_um2": chip_area, "power_uw": chip_power}
    except Failure as failure:
        print(f"FAIL hold-classes: {failure}", file=sys.stderr)
        return 1
    (args.out / "summary.rst").write_text("\n".join(text))
    (args.out / "summary.json").write_text(json.dumps(reports, indent=1, default=str))
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
