#!/usr/bin/env python3
# Workload power by group

import json
import re
import sys
import tomllib
from pathlib import Path

USAGE = "usage: scripts/power_report.py SIGNOFF_FOLDER"
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "tile_decoder.limits.toml"
MACRO = "fakeram_256x128"
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC")
CONTAINERS = {"u_coef"}
LINE_REGISTERS = {"low_front", "low_back", "high_front", "high_back",
                  "even_front", "even_back", "partial_front", "partial_back"}
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK = re.compile(r"^SIGNOFF clock clk (\S+) (\d+)$")


class InputError(Exception):
    pass


def progress(name, message):
    print(f"{name}: {message}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path


def is_flop(cell):
    return cell.startswith(FLOP_PREFIXES)


# Read the sign-off figures
def read_figures(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path} has no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return figures


# Read the workload's clock from the activity run
def read_workload(folder, figures):
    path = need(folder / "activity" / "run.log")
    found = [CLOCK.match(line.strip()) for line in path.read_text().splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        raise InputError(f"{path} has {len(found)} 'SIGNOFF clock clk' lines, expected 1")
    period_ns = float(found[0].group(1))
    cycles = int(found[0].group(2))
    seconds = figures["workload_ns"] * 1e-9
    if cycles <= 0 or abs(period_ns * cycles * 1e-9 - seconds) > 0.01 * seconds:
        raise InputError(f"{cycles} cycles of {period_ns} ns do not span workload_ns {figures['workload_ns']}")
    return period_ns, cycles, seconds


# Read the per-instance power table
def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise InputError(f"{path} header is {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                powers = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            rows.append((fields[0], fields[1], *powers))
    if not rows:
        raise InputError(f"{path} has no instances")
    return rows


# Read the pin activity, rate in toggles per second and duty
def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    loader = False
    with path.open() as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and not loader:
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse '{line}'")
            elif line.startswith("foreach ") and activity:
                loader = True
            elif not loader and line.strip():
                raise InputError(f"{path}:{number}: cannot parse '{line}'")
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def pin_activity(activity, instance, pin):
    value = activity.get(f"{instance}.{pin}")
    if value is None:
        raise InputError(f"no activity for {instance}.{pin}")
    return value


# Read the fixed power that sign-off adds to each macro
def read_macro_fixed_mw():
    try:
        return float(tomllib.loads(need(LIMITS).read_text())["power"]["macro_mw"][MACRO])
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{LIMITS} gives no [power] macro_mw.{MACRO} ({error})")


def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    for index, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def power_group(name, cell):
    if cell == MACRO:
        return "macros"
    if is_flop(cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    return "other logic"


def register_group(name):
    parts = name.split(".")
    path = parts[:-1]
    unit = None
    for index, part in enumerate(path):
        if part.startswith("u_") and part not in CONTAINERS:
            unit = ".".join(path[:index + 1])
            break
    if unit is None:
        return "top level"
    register = re.sub(r"\[.*", "", re.sub(r"\$.*", "", parts[len(unit.split("."))]))
    if unit.startswith("u_coef.g_slice["):
        return unit + (" line registers" if register in LINE_REGISTERS else " other")
    if unit == "u_input":
        return unit + (" header slots" if register.startswith("slot_") else " other")
    return unit


def mw(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}"


def report(folder):
    name = "power_report"
    progress(name, f"reading {folder}/report.json and activity/run.log")
    figures = read_figures(folder)
    period_ns, cycles, seconds = read_workload(folder, figures)
    fixed_mw = read_macro_fixed_mw()
    progress(name, "reading power/instances.tsv")
    instances = read_instances(folder)
    progress(name, f"{len(instances)} instances; reading activity/activity.tcl")
    activity = read_activity(folder)
    progress(name, f"{len(activity)} pins with activity")

    # Sum the groups
    order = ["macros", "registers", "clock gates", "clock buffers", "hold buffers", "other logic"]
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in order}
    macros = []
    for instance, cell, internal, switching, leakage, total in instances:
        group = groups[power_group(instance, cell)]
        group[0] += 1
        group[1] += internal
        group[2] += switching
        group[3] += leakage
        group[4] += total
        if cell == MACRO:
            macros.append((instance, total))
    if not macros:
        raise InputError(f"no {MACRO} instance in power/instances.tsv")
    groups["macros"][4] += fixed_mw * len(macros)
    total_mw = sum(group[4] for group in groups.values())
    leakage_mw = sum(group[3] for group in groups.values())

    # Hold the table to the sign-off figures
    liberty_macro_mw = sum(power for _, power in macros)
    checks = [("power_mw", total_mw), ("macro_power_mw", groups["macros"][4]), ("leakage_power_mw", leakage_mw)]
    for figure, value in checks:
        if abs(value - figures[figure]) > 1e-3 * figures[figure] + 1e-6:
            raise InputError(f"instance table gives {figure} {value:.4f} mW against sign-off's {figures[figure]:.4f} mW")

    lines = [
        f"Workload power of {folder}",
        "",
        f"Workload: {cycles} cycles of clk at {period_ns} ns, {figures['workload_ns']:.1f} ns, SS corner",
        f"Total {mw(total_mw)} mW (sign-off power_mw {mw(figures['power_mw'])}), leakage {mw(leakage_mw)} mW",
        f"Sign-off groups: macros {mw(figures['macro_power_mw'])}, clock {mw(figures['clock_power_mw'])}, "
        f"sequential {mw(figures['sequential_power_mw'])}, combinational {mw(figures['combinational_power_mw'])} mW",
        f"macro_power_mw {mw(figures['macro_power_mw'])} = {mw(liberty_macro_mw)} mW from Liberty "
        f"+ {len(macros)} x {fixed_mw} mW fixed ([power] macro_mw)",
        "",
        "Power by group (mW)",
        "",
    ]
    rows = [[group, groups[group][0], mw(groups[group][1]), mw(groups[group][2]), mw(groups[group][3]),
             mw(groups[group][4]), percent(groups[group][4], total_mw)] for group in order]
    rows.append(["total", len(instances), mw(sum(group[1] for group in groups.values())),
                 mw(sum(group[2] for group in groups.values())), mw(leakage_mw), mw(total_mw), "100.0"])
    lines.append(table(["group", "instances", "internal", "switching", "leakage", "total", "share %"], rows))
    lines.append("")
    lines.append(f"The macro row's internal power excludes the fixed {fixed_mw} mW a macro, which its total includes.")
    hold = groups["hold buffers"]
    lines.append(f"Hold buffers: {hold[0]} instances, {mw(hold[4])} mW, {percent(hold[4], total_mw)}% of the total.")

    # List each macro's power, accesses and clock edges
    rows = []
    for instance, liberty_mw in macros:
        accesses = pin_activity(activity, instance, "ce_in")[1] * cycles
        edges = pin_activity(activity, instance, "clk")[0] / 2 * seconds
        rows.append([instance, mw(liberty_mw), mw(fixed_mw), mw(liberty_mw + fixed_mw),
                     percent(liberty_mw + fixed_mw, total_mw), f"{accesses:.0f}", percent(accesses, cycles),
                     f"{edges:.0f}", percent(edges, cycles)])
    lines += ["", f"Macros ({cycles} workload cycles)", ""]
    lines.append(table(["instance", "Liberty mW", "fixed mW", "total mW", "share %",
                        "accesses", "% cycles", "clk edges", "% cycles"], rows))

    # List the clock gates and how often they open
    rows = []
    for instance, cell, _, _, _, total in instances:
        if cell.startswith("ICG"):
            rate = pin_activity(activity, instance, "GCLK")[0]
            rows.append([instance, f"{1e3 * total:.1f}", percent(rate / 2 * seconds, cycles)])
    lines += ["", "Clock gates", ""]
    lines.append(table(["instance", "power uW", "open % cycles"], rows))

    # Group the registers by unit
    units = {}
    for instance, cell, _, _, _, total in instances:
        if not is_flop(cell):
            continue
        clock = pin_activity(activity, instance, "CLK")[0] / 2 * seconds / cycles
        output = activity.get(f"{instance}.QN") or activity.get(f"{instance}.Q")
        if output is None:
            raise InputError(f"no activity for the Q or QN pin of {instance} ({cell})")
        unit = units.setdefault(register_group(instance), [0, 0.0, 0.0, 0.0])
        unit[0] += 1
        unit[1] += total
        unit[2] += clock
        unit[3] += output[0] * seconds / cycles
    flop_mw = groups["registers"][4]
    rows = []
    for unit, (flops, power, clock, toggles) in sorted(units.items(), key=lambda item: -item[1][1]):
        rows.append([unit, flops, mw(power), percent(power, flop_mw), f"{clock / flops:.3f}",
                     f"{toggles / flops:.4f}", f"{toggles / clock:.4f}" if clock else "-"])
    lines += ["", "Registers by unit (per flop and clk cycle: rising edges at CLK, toggles at Q or QN)", ""]
    lines.append(table(["group", "flops", "mW", "% flops", "edges", "toggles", "toggles/edge"], rows))
    lines.append("")
    lines.append("Line registers are the lifting slices' low, high, even and partial front and back registers.")
    lines.append("Header slots are the input's slot_* registers, which hold the header fields of two layers.")
    lines.append("The register port and its reset are on reg_clk, so their edges are counted against clk cycles.")
    return "\n".join(lines), total_mw


def main():
    if len(sys.argv) != 2 or sys.argv[1] in ("-h", "--help"):
        print(USAGE)
        sys.exit(2)
    try:
        text, total_mw = report(Path(sys.argv[1]))
    except InputError as error:
        print(f"FAIL power_report: {error}")
        sys.exit(1)
    print(text)
    progress("power_report", f"done, {total_mw:.3f} mW in total")


if __name__ == "__main__":
    main()
