#!/usr/bin/env python3
# Abstract comparison

import re
import sys


# Read the macro's outline, pins and obstructions from a LEF
def read_abstract(path):
    macro = {"outline": [], "pins": {}, "obstructions": []}
    pin = None
    section = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                section = "macro"
            elif section == "macro" and words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
                macro["outline"].append(" ".join(words))
            elif words[0] == "PIN":
                pin = {"kind": [], "shapes": [], "antenna": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif section == "pin" and words[0] == "END" and len(words) == 1:
                continue
            elif section == "pin" and words[0] == "END" and len(words) > 1:
                section = "macro"
            elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
                pin["kind"].append(" ".join(words))
            elif section == "pin" and words[0].startswith("ANTENNA"):
                pin["antenna"].append(" ".join(words))
            elif section == "pin" and words[0] in ("LAYER", "RECT", "POLYGON", "VIA"):
                pin["shapes"].append(" ".join(words))
            elif words[0] == "OBS":
                section = "obs"
            elif section == "obs" and words[0] in ("LAYER", "RECT", "POLYGON"):
                macro["obstructions"].append(" ".join(words))
            elif section == "obs" and words[0] == "END":
                section = "macro"
    if not macro["outline"] or not macro["pins"]:
        sys.exit(f"FAIL read: no macro outline or pins in {path}")
    return macro


def supply(pin):
    return any(kind in ("USE POWER", "USE GROUND") for kind in pin["kind"])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstract.py REFERENCE.lef OTHER.lef")
    reference = read_abstract(sys.argv[1])
    other = read_abstract(sys.argv[2])
    print(f"Comparing {sys.argv[2]} with {sys.argv[1]}")
    failures = 0

    # Outline
    same = reference["outline"] == other["outline"]
    failures += not same
    print(f"{'PASS' if same else 'FAIL'} outline: {'; '.join(other['outline'])}")
    if not same:
        print(f"    reference: {'; '.join(reference['outline'])}")

    # Signal and supply pins, by name, kind and every shape
    for label, chosen in (("signal pins", lambda pin: not supply(pin)), ("supply pins", supply)):
        names = sorted(name for name, pin in reference["pins"].items() if chosen(pin))
        others = sorted(name for name, pin in other["pins"].items() if chosen(pin))
        missing = sorted(set(names) - set(others))
        extra = sorted(set(others) - set(names))
        changed = [name for name in names if name in other["pins"]
                   and (reference["pins"][name]["kind"] != other["pins"][name]["kind"]
                        or sorted(reference["pins"][name]["shapes"]) != sorted(other["pins"][name]["shapes"]))]
        shapes = sum(len(other["pins"][name]["shapes"]) for name in others)
        same = not missing and not extra and not changed
        failures += not same
        print(f"{'PASS' if same else 'FAIL'} {label}: {len(others)} pins with {shapes} layer and shape lines, "
              f"{len(missing)} missing, {len(extra)} extra, {len(changed)} changed")
        for name in (missing + extra + changed)[:10]:
            print(f"    {name}")

    # Antenna figures and obstructions are reported, not compared
    antenna = sum(reference["pins"][name]["antenna"] != other["pins"][name]["antenna"]
                  for name in reference["pins"] if name in other["pins"])
    print(f"NOTE antenna figures differ on {antenna} pins (the drivers behind the pins)")
    obstructions = "the same" if reference["obstructions"] == other["obstructions"] else "different"
    print(f"NOTE obstructions: {len(other['obstructions'])} lines, {obstructions}")

    if failures:
        print(f"FAIL abstract comparison: {failures} items")
        return 1
    print("PASS abstract comparison")
    return 0


if __name__ == "__main__":
    sys.exit(main())
