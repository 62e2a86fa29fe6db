#!/usr/bin/env python3
# Release comparison of the base, the ECO, the grade and its metal revision

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

DEF_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def digest(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    with open(path, "rb") as handle:
        return digest(handle.read())


# Split a DEF into its header and its sections, each with a digest
def def_sections(path):
    sections = {"header": hashlib.sha256()}
    current = "header"
    with open(path, "rb") as handle:
        for line in handle:
            words = line.split()
            if current == "header" and words and words[0].decode() in DEF_SECTIONS:
                current = words[0].decode()
                sections[current] = hashlib.sha256()
            sections[current].update(line)
            if current != "header" and words[:2] == [b"END", current.encode()]:
                current = "header"
    return {name: section.hexdigest() for name, section in sections.items()}


# Compare two GDS files by their content, cell by cell and layer by layer
def gds_same(old, new):
    script = (
        "import sys, klayout.db as db\n"
        "a = db.Layout(); a.read(sys.argv[1])\n"
        "b = db.Layout(); b.read(sys.argv[2])\n"
        "print('same' if db.LayoutDiff().compare(a, b, db.LayoutDiff.Silent) else 'different')\n")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    result = subprocess.run([python, "-c", script, old, new], capture_output=True, text=True)
    if result.returncode != 0 or result.stdout.strip() not in ("same", "different"):
        print(f"FAIL gds: the comparison of {new} did not run: {result.stderr.strip()[-300:]}")
        return None
    return result.stdout.strip() == "same"


def main():
    parser = argparse.ArgumentParser(description="Compare the base, the ECO, the grade and the metal revision of a build with an earlier release's.")
    parser.add_argument("old_build", help="build folder of the earlier release")
    parser.add_argument("new_build", help="build folder to compare")
    parser.add_argument("--release", required=True, help="commit of the earlier release, for its RTL files")
    options = parser.parse_args()
    failures = 0

    # RTL files of the base, the grade and the metal revision, as their design files list them
    # Patched copies in the build are compared through their sources and patches, and byte for byte below.
    copies = []
    for design in ("design.json", "designs/sylph_rpe_100.json", "designs/sylph_rpe_100_meco.json"):
        with open(design) as handle:
            listed = json.load(handle)["files"]
        files = [name for name in listed if not name.startswith("build/")]
        copies += [name[len("build/"):] for name in listed if name.startswith("build/")]
        files += [path for path in subprocess.run(["git", "ls-files", "rtl/grade"], capture_output=True,
                                                  text=True).stdout.split() if design != "design.json"]
        if "meco" in design:
            files += [path for path in subprocess.run(["git", "ls-files", "eco/rpe_regs.patch", "eco/rpe_pkg.patch"],
                                                      capture_output=True, text=True).stdout.split()]
        files = list(dict.fromkeys(files))
        changed = []
        for name in files:
            old = subprocess.run(["git", "show", f"{options.release}:{name}"], capture_output=True)
            if old.returncode != 0 or digest(old.stdout) != file_digest(name):
                changed.append(name)
        failures += bool(changed)
        print(f"{'FAIL' if changed else 'PASS'} rtl of {design}: {len(files) - len(changed)} of {len(files)} files "
              f"with the hashes of {options.release}" + (f" (changed: {', '.join(changed)})" if changed else ""))

    # Netlists, DEF sections and GDS of both revisions
    views = [
        ("base synthesized netlist", "synth/sylph_rpe.v", "file"),
        ("base hand-off netlist", "views/sylph_rpe.v", "file"),
        ("base DEF", "flow/15_finish.def", "def"),
        ("base GDS", "views/sylph_rpe.gds", "gds"),
        ("ECO netlist", "eco/sylph_rpe_eco.v", "file"),
        ("ECO DEF", "eco/sylph_rpe_eco.def", "def"),
        ("ECO GDS", "eco/sylph_rpe_eco.gds", "gds"),
        ("grade synthesized netlist", "sylph_rpe_100/synth/sylph_rpe.v", "file"),
        ("grade hand-off netlist", "sylph_rpe_100/views/sylph_rpe.v", "file"),
        ("grade DEF", "sylph_rpe_100/flow/15_finish.def", "def"),
        ("grade GDS", "sylph_rpe_100/views/sylph_rpe.gds", "gds"),
        ("metal revision synthesized netlist", "sylph_rpe_100_meco/synth/sylph_rpe.v", "file"),
        ("metal revision hand-off netlist", "sylph_rpe_100_meco/views/sylph_rpe.v", "file"),
        ("metal revision DEF", "sylph_rpe_100_meco/flow/15_finish.def", "def"),
        ("metal revision GDS", "sylph_rpe_100_meco/views/sylph_rpe.gds", "gds"),
    ]
    views += [(f"patched copy {path}", path, "file") for path in dict.fromkeys(copies)]
    # Hand-off abstracts, parasitics, timing views and constraints, byte for byte
    for label, folder, stem in (("base", "views", "sylph_rpe"), ("ECO", "eco", "sylph_rpe_eco"),
                                ("grade", "sylph_rpe_100/views", "sylph_rpe"),
                                ("metal revision", "sylph_rpe_100_meco/views", "sylph_rpe")):
        for suffix in (".lef", "_slow.spef", "_fast.spef", "_typical.spef", "_slow.lib", "_fast.lib", "_typical.lib",
                       "_func.sdc", "_shift.sdc"):
            views.append((f"{label} {stem}{suffix}", f"{folder}/{stem}{suffix}", "file"))
    for label, path, kind in views:
        old = os.path.join(options.old_build, path)
        new = os.path.join(options.new_build, path)
        if not os.path.exists(old) or not os.path.exists(new):
            failures += 1
            print(f"FAIL {label}: missing {old if not os.path.exists(old) else new}")
            continue
        if kind == "file":
            same = file_digest(old) == file_digest(new)
            failures += not same
            print(f"{'PASS' if same else 'FAIL'} {label}: {'same' if same else 'different'} bytes")
        elif kind == "def":
            old_sections = def_sections(old)
            new_sections = def_sections(new)
            names = [name for name in DEF_SECTIONS if name in old_sections or name in new_sections]
            differ = [name for name in names if old_sections.get(name) != new_sections.get(name)]
            header = "same" if old_sections["header"] == new_sections["header"] else "different"
            failures += bool(differ)
            print(f"{'FAIL' if differ else 'PASS'} {label}: sections {', '.join(names)}: "
                  f"{'differ in ' + ', '.join(differ) if differ else 'same'}; header and rows {header}")
            if header != "same":
                failures += 1
                print(f"FAIL {label} header: different")
        else:
            same = gds_same(old, new)
            failures += same is not True
            if same is not None:
                print(f"{'PASS' if same else 'FAIL'} {label}: cells, instances and shapes on every layer "
                      f"{'same' if same else 'different'}")

    if failures:
        print(f"FAIL release comparison: {failures} items")
        return 1
    print("PASS release comparison")
    return 0


if __name__ == "__main__":
    sys.exit(main())
