#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Words in a routing statement that are neither a layer, a via nor a point
KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL",
            "SHAPE", "RING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "PADRING", "BLOCKAGEWIRE",
            "FILLWIRE", "DRCFILL", "*", "(", ")", ";"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def read_lef(path):
    """The technology's layers in order, and the layers of each via that it defines."""
    layers = []
    vias = {}
    block = None
    via = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword == "LAYER" and len(words) >= 2:
                block = words[1]
                layers.append(block)
            elif keyword == "VIA" and len(words) >= 2:
                block = via = words[1]
                vias[via] = set()
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = keyword
            elif keyword in ("NONDEFAULTRULE", "VIARULE", "SITE", "MACRO") and len(words) >= 2:
                block = words[1]
        elif keyword == "END" and len(words) >= 2 and words[1] == block:
            block = via = None
        elif via is not None and keyword == "LAYER" and len(words) >= 2:
            vias[via].add(words[1].rstrip(";"))
    return layers, vias


def read_def_vias(lines):
    """The layers of each via that the DEF itself defines."""
    vias = {}
    inside = False
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "VIAS":
            inside = True
        elif words[:2] == ["END", "VIAS"]:
            break
        elif inside and words[0] == "-":
            name = words[1]
            vias[name] = set()
        if inside and name is not None:
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
                    vias[name].add(words[index + 1])
                elif word == "LAYERS" and index > 0 and words[index - 1] == "+":
                    vias[name].update(words[index + 1:index + 4])
    return vias


def judge(lef, def_path, top):
    layers, vias = read_lef(lef)
    if top not in layers:
        return [f"the technology LEF has no layer {top}"], None
    above = set(layers[layers.index(top) + 1:])
    lines = Path(def_path).read_text(errors="replace").splitlines()
    vias.update(read_def_vias(lines))

    faults = []
    high = {}
    nets = 0
    segments = 0
    inside = False
    ended = False
    net = None
    expect_layer = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            ended = True
            break
        if not inside:
            continue
        if words[0] == "-":
            net = words[1]
            nets += 1
            expect_layer = False
            words = words[2:]
        for word in words:
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                expect_layer = True
                continue
            if expect_layer:
                expect_layer = False
                if word not in layers:
                    faults.append(f"line {number}: unknown layer {word} on net {net}")
                    continue
                segments += 1
                if word in above:
                    high.setdefault(net, set()).add(word)
                continue
            if word in vias:
                if vias[word] & above:
                    high.setdefault(net, set()).update(vias[word] & above)
            elif word[0].isalpha() and word not in KEYWORDS and not NUMBER.match(word) and word != "+":
                # a name that is neither a keyword nor a via: the statement is not understood
                if net is not None and any(w in ("ROUTED", "NEW") for w in line.split()):
                    faults.append(f"line {number}: cannot read '{word}' in the routing of net {net}")
    if not inside or not ended:
        return [f"{def_path}: no complete NETS section"], None
    if nets == 0 or segments == 0:
        return [f"{def_path}: {nets} nets and {segments} wires, nothing routed to judge"], None
    for name in sorted(high):
        faults.append(f"net {name} has wire or vias on {', '.join(sorted(high[name]))}, above {top}")
    print(f"{nets} nets, {segments} routed wires read; {len(high)} nets above {top}")
    return faults, len(high)


def main():
    parser = argparse.ArgumentParser(description="signal wiring above the top routing layer in a routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, with the layers in order")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="Metal5", help="highest layer that signal nets may use")
    args = parser.parse_args()

    try:
        faults, count = judge(args.lef, args.def_path, args.top)
    except OSError as error:
        faults, count = [f"cannot read {error.filename}: {error.strerror}"], None
    for fault in faults[:20]:
        print(f"error: {fault}")
    if len(faults) > 20:
        print(f"error: {len(faults) - 20} more")
    if faults or count is None:
        print("top_layer FAIL")
        return 1
    print(f"top_layer PASS: no signal net above {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
