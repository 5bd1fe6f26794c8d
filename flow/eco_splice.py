"""Put the routed wiring of the touched nets into the patched layout's DEF."""
import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")


def net_entries(lines):
    """Net name -> (first, last) line index of its entry in the NETS section."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    if not inside:
        sys.exit("no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    nets = [name for name in open(args.nets).read().split() if name]
    if not nets:
        sys.exit("no touched nets")
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in nets:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in patched_entries else name
        if key not in patched_entries or key not in routed_entries:
            sys.exit(f"net {name} is missing from a layout")
        first, last = routed_entries[key]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"net {name} has no wire after routing")
        replacements[patched_entries[key][0]] = (patched_entries[key][1], entry)

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"spliced the wiring of {len(replacements)} nets")


main()
