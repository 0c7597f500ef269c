#!/usr/bin/env python3
"""Spare table on bad layouts"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def component(name):
    """A pattern for one component statement, whole."""
    return re.compile(r"^\s*- %s \S+ [^;]*;\n" % re.escape(name), re.M)


def edit(text, pattern, replacement, what, flags=0):
    text, count = re.subn(pattern, replacement, text, flags=flags)
    if count == 0:
        sys.exit(f"the case edit found nothing to change: {what}")
    return text, count


def remove_component(text, name):
    text, _ = edit(text, component(name), "", f"component {name}")
    text, _ = edit(text, r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;",
                   "COMPONENTS count", re.M)
    text, _ = edit(text, r" \( %s \S+ \)" % re.escape(name), "", f"pins of {name}")
    return text


def move_kind(text, kind, distance):
    """Move every spare of a kind by distance DEF units to the east."""
    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + distance}{match.group(3)}"
    text, _ = edit(text, r"^(\s*- spare_\d+_%s_\d+ \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))" % kind, move,
                       f"spares of kind {kind}", re.M)
    return text


def functional_net(text):
    """The first net of the NETS section that is not a spare island's."""
    nets = text[text.index("\nNETS "):]
    return re.search(r"^\s*- (?!spare_)(\S+) \(", nets, re.M).group(1)


def move_pin(text, instance, pin, net):
    text, _ = edit(text, r" \( %s %s \)" % (re.escape(instance), pin), "", f"{instance} {pin}")
    nets = text.index("\nNETS ")
    head, tail = text[:nets], text[nets:]
    tail, _ = edit(tail, r"^(\s*- %s) " % re.escape(net), r"\1 ( %s %s ) " % (instance, pin), f"net {net}", re.M)
    return head + tail


def unplace(text, name):
    text, _ = edit(text, r"^(\s*- %s \S+) \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+" % re.escape(name),
                   r"\1 + UNPLACED", f"place of {name}", re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--island", required=True)
    parser.add_argument("--reach", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open(arguments.def_path) as handle:
        clean = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", clean).group(1))
    islands = sorted(set(re.findall(r"^\s*- spare_(\d+)_tie ", clean, re.M)), key=int)
    if len(islands) < 6:
        sys.exit(f"{arguments.def_path} has {len(islands)} spare islands, the cases need 6")
    functional = functional_net(clean)

    # Each case: name, what it does, how to make its DEF text from the clean
    # one, extra arguments, and the failing check expected, or None where the
    # table must pass
    nand2 = f"spare_{islands[2]}_nand2_0"
    cases = [
        ("clean", "the DEF as it is", None, [], None),
        ("no_xnor2", f"island {islands[1]}'s xnor2 removed from COMPONENTS and its net",
         lambda text: remove_component(text, f"spare_{islands[1]}_xnor2_0"), [], "islands/complete"),
        ("far_aoi22", "every aoi22 spare moved 60 um east",
         lambda text: move_kind(text, "aoi22", 60 * units), [], "reach/aoi22"),
        ("used_nand2", f"{nand2} A moved off the tie net onto {functional}",
         lambda text: move_pin(text, nand2, "A", functional), [], "spares/free"),
        ("used_nand2_allowed", "the same with --allow-used, which must pass",
         lambda text: move_pin(text, nand2, "A", functional), ["--allow-used"], None),
        ("unplaced_dff", f"spare_{islands[3]}_dff_1 left UNPLACED",
         lambda text: unplace(text, f"spare_{islands[3]}_dff_1"), [], "spares/placed"),
        ("odd_name", f"spare_{islands[4]}_buf_0 renamed spare_{islands[4]}_buf0",
         lambda text: edit(text, r"\bspare_%s_buf_0 " % islands[4], f"spare_{islands[4]}_buf0 ", "buf name")[0],
         [], "spares/names"),
        ("open_tie", f"spare_{islands[5]}_tie L taken off spare_{islands[5]}_low",
         lambda text: edit(text, r" \( spare_%s_tie L \)" % islands[5], "", "tie output")[0], [], "spares/tied"),
    ]

    missed = 0
    for name, what, change, extra, expect in cases:
        path = arguments.def_path
        if change:
            path = os.path.join(arguments.work, name + ".def")
            with open(path, "w") as handle:
                handle.write(change(clean))
        print(f"case {name}: {what}; expecting {f'FAIL {expect}' if expect else 'a pass'}", flush=True)
        result = subprocess.run([sys.executable, os.path.join(HERE, "spare_table.py"), "--def", path,
                                 "--lef", *arguments.lef, "--units", *arguments.units, "--island", arguments.island,
                                 "--reach", arguments.reach, "--table", os.path.join(arguments.work, name + ".csv"),
                                 *extra], capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        expected = [line for line in failures if expect and line.split()[1] == expect]
        if expect is None and result.returncode == 0 and not failures:
            print("  passed, exit 0")
        elif expect and result.returncode == 1 and expected:
            print(f"  caught: {expected[0]}")
            others = [line.split()[1] for line in failures if line not in expected]
            if others:
                print(f"  also failed: {' '.join(others)}")
        else:
            print(f"  NOT caught: exit {result.returncode}, {failures or 'no FAIL line'} {result.stderr.strip()[-300:]}")
            missed += 1
    print(f"{missed} of {len(cases)} cases not caught" if missed else f"Every one of {len(cases)} cases was caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
