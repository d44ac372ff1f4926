#!/usr/bin/env python3
# Macro clock edges against accesses

import sys
from pathlib import Path

from power_report import MACRO, InputError, read_activity, read_figures, read_instances, \
    read_workload, pin_activity, table

USAGE = "usage: scripts/check_macro_clocks.py SIGNOFF_FOLDER"
NAME = "check_macro_clocks"
TOLERANCE = 0.01


def progress(message):
    print(f"{NAME}: {message}", flush=True)


def check(folder):
    progress(f"reading {folder}")
    figures = read_figures(folder)
    period_ns, cycles, seconds = read_workload(folder, figures)
    macros = [row[0] for row in read_instances(folder) if row[1] == MACRO]
    if not macros:
        raise InputError(f"no {MACRO} instance in power/instances.tsv")
    progress(f"{len(macros)} instances of {MACRO}, {cycles} cycles of {period_ns} ns")
    activity = read_activity(folder)

    # Count rising edges and enabled cycles of each macro
    limit = TOLERANCE * cycles
    rows = []
    faults = []
    for instance in macros:
        accesses = round(pin_activity(activity, instance, "ce_in")[1] * cycles)
        edges = round(pin_activity(activity, instance, "clk")[0] / 2 * seconds)
        excess = edges - accesses
        verdict = "ok"
        if accesses < 1:
            verdict = "never accessed"
        elif excess > limit:
            verdict = "extra edges"
        if verdict != "ok":
            faults.append(instance)
        rows.append([instance, accesses, edges, excess, f"{100.0 * excess / cycles:.1f}", verdict])
    print(table(["instance", "accesses", "clk edges", "extra", "% cycles", "result"], rows))
    return faults, len(macros), cycles, limit


def main():
    if len(sys.argv) != 2 or sys.argv[1] in ("-h", "--help"):
        print(USAGE)
        sys.exit(2)
    try:
        faults, count, cycles, limit = check(Path(sys.argv[1]))
    except InputError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    if faults:
        print(f"FAIL {NAME}: {len(faults)} of {count} macros unaccessed or with more than {limit:.0f} clock edges "
              f"beyond their accesses (1% of {cycles} cycles): {', '.join(faults)}")
        sys.exit(1)
    print(f"PASS {NAME}: {count} macros, clock edges within {limit:.0f} of accesses (1% of {cycles} cycles)")


if __name__ == "__main__":
    main()
