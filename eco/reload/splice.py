#!/usr/bin/env python3
"""Splice the nets routed in the scratch session into the patched DEF."""
import argparse
import re
import sys

STATEMENT = re.compile(r"^( *- (\S+) .*? ;)$", re.M | re.S)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"splice: FAIL no {name} section")
    return match


def statements(text):
    body = section(text, "NETS")
    return {match.group(2): match for match in STATEMENT.finditer(text, body.start(1), body.end(1))}


def vias(text):
    body = section(text, "VIAS").group(1)
    return {match.group(1): match.group(0) for match in re.finditer(r"^ *- (\S+) .*? ;$", body, re.M | re.S)}


def wiring(statement, name):
    head, routed, wires = statement.partition("+ ROUTED ")
    if not routed:
        return head, None
    if re.search(r"\s\+ (?!ROUTED)", wires):
        sys.exit(f"splice: FAIL {name} has more than its wiring after + ROUTED")
    return head, wires.rstrip(" ;\n")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the new connections")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--routes", required=True, help="nets routed whole or as branches")
    parser.add_argument("--drc", required=True, help="the scratch router's DRC report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    whole, branches = [], {}
    for line in open(args.routes):
        words = line.split()
        if words[0] == "whole":
            whole.append(words[1])
        elif words[0] == "branch":
            branches[words[1]] = words[2:]
        else:
            sys.exit(f"splice: FAIL cannot read '{line.strip()}'")

    patched_text = open(args.patched).read()
    routed_text = open(args.routed).read()
    patched = statements(patched_text)
    routed = statements(routed_text)

    # Every marker of the scratch session must lie between a branch net's held wiring and
    # the pins that the session took off that net
    old_pins = {}
    for name in branches:
        old_pins[name] = set(plain(f"{inst}/{pin}") for inst, pin in
                             re.findall(r"\( (\S+) (\S+) \)", patched[name].group(1).split("+")[0]))
    markers = re.findall(r"violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = (.*?) on Layer (\S+)",
                         open(args.drc).read())
    for kind, sources, box, layer in markers:
        nets = [plain(source[4:]) for source in sources.split() if source.startswith("net:")]
        pins = [plain(source[6:]) for source in sources.split() if source.startswith("iterm:")]
        others = [source for source in sources.split() if not source.startswith(("net:", "iterm:"))]
        branch = [net for net in nets if net in map(plain, branches)]
        if len(nets) != 1 or not branch or others or any(pin not in old_pins[branch[0]] for pin in pins):
            sys.exit(f"splice: FAIL scratch marker {kind} on {layer} at {box} ({sources}) is not a held wire's own")
    print(f"splice: {len(markers)} scratch markers, each between a branch net's held wiring and its own pins")

    # Take each routed net's wiring
    edits = []
    for name in whole + list(branches):
        if name not in routed or name not in patched:
            sys.exit(f"splice: FAIL {name} is missing from a DEF")
        _, wires = wiring(routed[name].group(1), name)
        if wires is None:
            sys.exit(f"splice: FAIL {name} was not routed")
        head, old = wiring(patched[name].group(1), name)
        if name in branches:
            if old is None:
                sys.exit(f"splice: FAIL branch net {name} has no wiring to keep")
            text = f"{head}+ ROUTED {old}\n      NEW {wires} ;"
        else:
            if old is not None:
                sys.exit(f"splice: FAIL {name} still has wiring")
            head = head.rstrip(" ;\n")
            text = f"{head}\n      + ROUTED {wires} ;"
        edits.append((patched[name].start(1), patched[name].end(1), text))

    # Keep the via definitions in step
    known, made = vias(patched_text), vias(routed_text)
    used = set(re.findall(r" (\S+)(?= ;|\n)", "\n".join(text for _, _, text in edits)))
    added = []
    for via in sorted(used & made.keys()):
        if via not in known:
            added.append(made[via])
        elif known[via] != made[via]:
            sys.exit(f"splice: FAIL via {via} differs between the two DEFs")

    out = patched_text
    for start, end, text in sorted(edits, reverse=True):
        out = out[:start] + text + out[end:]
    if added:
        body = section(out, "VIAS")
        count = len(known) + len(added)
        out = (out[:body.start()] + f"VIAS {count} ;\n" + body.group(1) + "".join(f"{via}\n" for via in added)
               + out[body.end(1):])
    open(args.out, "w").write(out)
    print(f"splice: {len(whole)} nets routed whole, {len(branches)} branches added, {len(added)} vias added")


if __name__ == "__main__":
    main()
