#!/usr/bin/env python3
# Splice of the routed changed nets into the edited DEF

import re
import sys


# Split a DEF's NETS section into its entries by net name
def net_entries(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return start.end(), end + 1, body, entries


def main():
    edited_path, routed_path, changed_path, out_path = sys.argv[1:5]
    edited = open(edited_path).read()
    routed = open(routed_path).read()
    changed = [line.strip() for line in open(changed_path) if line.strip()]

    # The router's session must not have added vias of its own
    vias = [re.search(r"^VIAS .*?^END VIAS", text, re.M | re.S) for text in (edited, routed)]
    if (vias[0].group(0) if vias[0] else "") != (vias[1].group(0) if vias[1] else ""):
        sys.exit("FAIL the routed DEF has other vias than the edited DEF")

    start, end, body, edited_nets = net_entries(edited)
    _, _, _, routed_nets = net_entries(routed)
    print(f"Splicing {len(changed)} changed nets into {len(edited_nets)} nets")
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"FAIL net {name} is missing from a DEF")
        if "ROUTED" not in routed_nets[name]:
            sys.exit(f"FAIL net {name} has no wires after routing")
        # The connections must be the edited ones
        pins = lambda entry: sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))
        if pins(edited_nets[name]) != pins(routed_nets[name]):
            sys.exit(f"FAIL net {name} connects other pins after routing")
        body = body.replace(edited_nets[name], routed_nets[name], 1)

    with open(out_path, "w") as handle:
        handle.write(edited[:start] + body + edited[end:])
    print(f"Wrote {out_path}")


if __name__ == "__main__":
    main()
